# Russellite-EID

Russellite-EID is the forward electron identifier of a Level-1 forward
calorimeter trigger, for one 16-column phi sector. Every bunch crossing it
takes 18 phi columns of 12 towers, looks up a log-likelihood ratio for every
tower in twelve 256x32 SRAMs, sums 3x3 windows of ET and likelihood, keeps
the ET local maxima that pass the thresholds, and sends the best eight to the
global sorter. It is built in ASAP7 for 941 ps (1.0625 GHz) at SS, 0.63 V,
100 C, as eight identical hardened tiles (`eid_tile`) in a row under a top
(`eid_top`) that holds the SRAMs, the sequencer, the merge and the APB slave.

![Floorplan of the top in run R20: the eight tiles in a row, the twelve SRAMs
in the north band with the ring slices, sequencer and configuration beside
them, and the merge in the south band, drawn as the standard cells' density
without wires](doc/images/eid_top_floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst), the notes for chip integration
in [doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something
are recorded in [runs/](runs/index.rst).

## Targets

Figures come from the runs named in the last column, recorded in
[runs/](runs/index.rst). Run R20 is `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit `9a4101c`, whose checkout moved during the
run to `043861a` (a change to `flow/eco.tcl` only, before the top's ECO
round began; runs/r20_clean_make_signoff.rst). Figures that rest on the
typical-only SRAM model are estimates. The design is signed off only by a
`SIGNOFF PASS` of the `signoff` command at both levels. The tile has one
(R20). The top is not signed off: R20's ECO round left it 18.7 ps short of setup at SS,
and R21, a timing round by Vt flavour on that database with the final stage
and a whole `signoff run` of the top, gives `SIGNOFF FAIL` with 25 checks passed and
three failed: LVS (832 n-wells that reach no tap), electrical (slew on two
column-bus pins) and levels (the scratch tree of R21 had no tile sign-off
of its own; R20's passed on the same tile GDS). Setup and hold pass at
every corner in both modes (runs/r21_top_timing_round.rst).

| target | limit | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS | setup +20.0 ps at SS, hold +11.8 ps at FF over both modes and all corners, after leakage recovery | R20 |
| clock, top | 941 ps at SS | setup +7.0 ps at SS, hold +0.6 ps at FF over both modes and all corners at sign-off (estimates, SRAM view typical only); R20's ECO round had left -18.7 ps | R20, R21 |
| clock port skew, top | 47.1 ps | 40.3 ps at SS | R21 |
| slew | 320 ps | tile passes; top 2 pins over at SS (worst 362 ps at `gen_tile[7].col_data[249]`) | R20, R21 |
| flat timing, top with eight tiles | no negative slack | setup +1.1 ps at SS, hold +0.6 ps at FF, both modes; inside a tile +20.0 and +13.7 ps (`make check-flat`) | R21 |
| latency at four engines | 52 cycles | 48 cycles | bench `test=workload` |
| crossing interval | 26.5 cycles at most | 26.0 | bench `test=workload` |
| window engines | 2 to 4, nearest 24,000 cells a tile | 4 | R01 |
| tile cells | about 24,000 planned; at most 48,000 | 19,332 synthesized, 17,927 logic cells by sign-off's count, 22,985 placed | R20 |
| top cells | about 17,000 plus 12 SRAMs planned; at most 34,000 | 45,301 logic cells at synthesis (44,311 in R15), 62,048 standard cells after the ECO round | R20 |
| tile utilization | 58% | 57.8% at the floorplan, 106.704 x 56.970 um die (6,079 um2, limit 6,080) | R20 |
| die | strip of about 6.5:1, at most 134,900 um2 | 923.076 x 146.070 um (134,834 um2), 6.3:1 | R20 |
| channels between tiles | 10 um at most | 8.05 um | R20 (`make check-floorplan`) |
| global-route overflow | none before detailed routing | none at either level | R20 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 15, tile 27 and 20 | R07, R20 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R20 |
| SLVT share | 25% at most | tile 0.9% after recovery; top 12.5% (own cells), block 3.8% (no recovery at the top yet) | R20 |
| RVT share | 35% at least | tile 94.9% after recovery; top 58.9% (own cells), block 85.7% | R20 |
| leakage at TT | recorded before and after recovery | tile 43.6 uW before (R15), 10.5 uW after (R20); top 1.71 mW before recovery (mostly the SRAMs' typical-only model, estimate), none after yet; R18 trial 101.7 to 22.9 uW of standard cells (estimate) | R15, R20, R21 |
| static IR drop | 1% tile, 2% top | tile 0.30%; top 1.48% (estimate) | R20, R21 |
| layers | tile M1-M6, top M1-M7, M8-M9 power | tile routed on M2-M6, top on M2-M7 | R20 |
| DRC, LVS | clean | tile clean; top DRC clean, LVS fails on n-well taps | R20, R21 |
| power | estimate | tile 6.09 mW; top 77.3 mW with its SRAMs at 71.9 mW (estimate) | R20, R21 |

## Status

Closed:
- Specification, interface, review table (rows R1 to R15) and the notes for
  chip integration (doc/integration.rst, R15's figures where R20 has none).
- RTL of both levels at full size, four window engines, frozen at commit
  `1c0372f` with two later changes listed in the specification (RTL freeze):
  a simulation-only assertion, and since R20 each ring slice's own start
  register, which took the top's R15 setup miss and port-skew miss away.
- Reference model and self-checking bench: eleven runs pass on the RTL at
  two, three and four engines. Coverage (100% of lines and branches at both
  levels) and mutants run in CI.
- Scan: every flop but the synchronizers' first stages on a chain, stitched
  by location, 7 chains per tile threaded through the eight tiles and 10 at
  the top, with a shift simulation through every chain of both final
  netlists (`make check-scan`).
- The outline is held fixed: the floorplan reads the die sizes from the
  specification's outline table (Floorplan), and both levels are at their
  locked die-area caps.
- The tile: `SIGNOFF PASS` in R20 from a clean checkout, after leakage
  recovery (RVT 94.9%, TT leakage 10.5 uW).
- Own checks run by `make signoff` on both levels' final netlists: scan
  shift, four-state reset simulation from all-X and random starts, Vt
  shares, flat timing with each tile's parasitics and sign-off's port
  reference (R17), and the floorplan rules. Each was seen to fail on a bad
  input.
- `make handoff` builds the views for chip integration and reads every
  Liberty and SDC once into OpenSTA (tried on R15's databases, 36 of 36).

Open (each sign-off miss stands in `signoff/pending` with its figure):
- The top's sign-off (R21, `SIGNOFF FAIL`): LVS finds 832 n-wells that
  reach no tap, the first at x = 863 um inside tile 7's outline, where the
  top places no cell (R15's top passed LVS); slew on two far ends of the
  column bus (362 and 335 ps against 320 ps at SS), which has no planned
  repeaters. Both stand in `signoff/pending`.
- The scan-shift simulation of the top fails on one chain of 17 (chain 12,
  769 tile-feed flops, one bit off from cycle 770) on the final netlists
  of R20 and R21; in R15 all 17 passed. The cause is not found.
- Leakage recovery at the top is written and tried on R15's ECO database
  (R18: the top's standard-cell leakage at TT 101.7 to 22.9 uW, estimate)
  and is now the last stage before the top's final stage, but no full run
  has carried it yet, so the top of R20 has no recovery.
- The ECO round's incremental route stops on a kept pin without an access
  point (DRT-1231) in every trial and in R20, and every signal net is then
  routed again, which gives back part of the repair (R19, R20).
- The APB slave and pair merges 0 and 3 are not where the plan puts them.
  Regions in global placement held them there but cost 200 ps of setup
  (R19); the floorplan check reports their places without judging them.
- The column bus has no planned repeaters; the design repair at placement
  and in the ECO round buffers it.
- The top's clock tree: the 5% derate costs 39 to 64 ps on paths whose
  launch and capture part early in a 640 ps tree (R17). A trunk along the
  strip with taps per ring slice and tile column is estimated to cut that
  by half, and was not built.
- Scan shift writes random words into the SRAMs, since their enables are not
  gated by `scan_en` (review row R15); the integration notes ask for a table
  reload after any scan test.
- The top is 2.6 times its first estimate of cells, because of the tile
  feeds' and merges' registers (specification, Size).

## Using it

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 and GNU
make, with the ASAP7 platform under `$FLOW_HOME`. Results go to `build/`.
The test command, which CI runs, is `make ci`. On a clean clone of commit `63cc98c` with an empty home folder it took
about 50 minutes at low priority beside a layout run, and closed with
`ci: 13 passed, 0 failed` (about 20 minutes on an idle machine, R15).

| command | what it does |
|---|---|
| `make ci` | the test command: bench and coverage of both levels, engines 2 and 4, mutants, the tile through global placement, early checks of both levels, floorplan check |
| `make place` | synthesis to placement of the tile, its views, then the top |
| `make bench` | `signoff run --only lock,design,bench` for both levels |
| `make engines` | the bench at two, three and four engines |
| `make signoff` | both levels to GDS, a whole `signoff run` of each, and the own checks below; the tile's sign-off runs beside the top's flow, and the own checks beside the top's sign-off; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-scan`, `check-reset`, `check-vt`, `check-flat`, `check-floorplan` | scan shift, reset simulation, Vt shares, flat timing and the floorplan rules on the final netlists and databases |
| `make handoff` | the views for chip integration in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, stand-alone SDCs, Vt shares, leakage and a manifest, each Liberty and SDC read once into OpenSTA |
| `make top-eco` | the ECO round on the top's routed database |
| `make tile-leakage`, `top-leakage` | leakage recovery on a level's last routed database |
| `make images` | pictures of both final layouts and the top's floorplan, copied by hand to `doc/images` |
