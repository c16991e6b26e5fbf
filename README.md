# Russellite-EID

Russellite-EID is the forward electron identifier of a Level-1 forward
calorimeter trigger, for one 16-column phi sector. Every bunch crossing it
takes 18 phi columns of 12 towers, looks up a log-likelihood ratio for every
tower in twelve 256x32 SRAMs, sums 3x3 windows of ET and likelihood, keeps
the ET local maxima that pass the thresholds, and sends the best eight to the
global sorter. It is built in ASAP7 for 941 ps (1.0625 GHz) at SS, 0.63 V,
100 C, as eight identical hardened tiles (`eid_tile`) in a row under a top
(`eid_top`) that holds the SRAMs, the sequencer, the merge and the APB slave.

![Floorplan of the top in run R22: the eight tiles in a row, the twelve SRAMs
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
[runs/](runs/index.rst). Run R22 is `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit `907cf7b` (runs/r22_clean_make_signoff.rst);
R21 is the top's timing round and whole sign-off on R20's database
(runs/r21_top_timing_round.rst). Figures that rest on the typical-only SRAM
model are estimates. The design is signed off only by a `SIGNOFF PASS` of
the `signoff` command at both levels. The tile has one from a clean
checkout (R20, and again R22). The top is not signed off: R21 gave
`SIGNOFF FAIL` (LVS, electrical, and levels in its scratch tree), and R22,
which carries the fixes for all three, had reached the top's ECO round when
this was written.

| target | limit | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS | setup +20.1 ps at SS, hold +11.8 ps at FF over both modes and all corners, after leakage recovery | R22 |
| clock, top | 941 ps at SS | R21: setup +7.0 ps at SS, hold +0.6 ps at FF over both modes (estimates, SRAM view typical only); R22 after detailed route: setup -7.9 ps, hold -19.6 ps before the ECO round | R21, R22 |
| clock port skew | 47.1 ps | tile 38.2 ps; top 40.3 ps at SS | R22, R21 |
| slew | 320 ps | tile passes; top 2 pins over at SS in R21 (worst 362 ps at `gen_tile[7].col_data[249]`); R22 has a repeater at least every 90 um (longest column-bus stage 91.1 um at placement) | R21, R22 |
| flat timing, top with eight tiles | no negative slack | setup +1.1 ps at SS, hold +0.6 ps at FF, both modes; inside a tile +20.0 and +13.7 ps (`make check-flat`) | R21 |
| latency at four engines | 52 cycles | 48 cycles | bench `test=workload` |
| crossing interval | 26.5 cycles at most | 26.0 | bench `test=workload` |
| window engines | 2 to 4, nearest 24,000 cells a tile | 4 | R01 |
| tile cells | about 24,000 planned; at most 48,000 | 17,927 logic cells by sign-off's count, 22,985 placed | R22 |
| top cells | about 17,000 plus 12 SRAMs planned; at most 34,000 | 45,301 logic cells at synthesis, 62,048 standard cells after R21's ECO round | R20, R21 |
| tile utilization | 58% | 57.8% at the floorplan, 106.704 x 56.970 um die (6,079 um2, limit 6,080) | R22 |
| die | strip of about 6.5:1, at most 134,900 um2 | 923.076 x 146.070 um (134,834 um2), 6.3:1 | R22 |
| channels between tiles | 10 um at most | 8.05 um | R20 (`make check-floorplan`) |
| global-route overflow | none before detailed routing | none at either level | R22 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 15, tile 27 and 20 | R07, R20, R22 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R20, R22 |
| SLVT share | 25% at most | tile 0.6% after recovery (recovery stage's count); top 12.5% (own cells), block 3.8% before the top's recovery | R22, R21 |
| RVT share | 35% at least | tile 95.0% after recovery (recovery stage's count); top 58.9% (own cells), block 85.7% before the top's recovery | R22, R21 |
| leakage at TT | recorded before and after recovery | tile 33.0 uW before, 6.3 uW after in the recovery stage, 9.0 uW at sign-off (R22); top 1.71 mW before recovery, mostly the SRAMs' typical-only model (estimate, R21); top standard cells 112.4 to 34.2 uW in a trial of the later recovery script (estimate, R23) | R22, R21, R23 |
| static IR drop | 1% tile, 2% top | tile 0.30%; top 1.48% (estimate) | R22, R21 |
| layers | tile M1-M6, top M1-M7, M8-M9 power | tile routed on M2-M6, top on M2-M7 | R22, R21 |
| DRC, LVS | clean | tile clean; top DRC clean, LVS failed on n-well taps in R21 (cause found and fixed, R21 record) | R22, R21 |
| power | estimate | tile 6.09 mW; top 77.3 mW with its SRAMs at 71.9 mW (estimate) | R22, R21 |

## Status

Closed:
- Specification, interface, review table (rows R1 to R17) and the notes for
  chip integration (doc/integration.rst, R15's figures where later runs have
  none).
- RTL of both levels at full size, four window engines, frozen at commit
  `1c0372f` with two later changes listed in the specification (RTL freeze):
  a simulation-only assertion, and each ring slice's own start register,
  which took the top's R15 setup and port-skew misses away.
- Reference model and self-checking bench: eleven runs pass on the RTL at
  two, three and four engines. Coverage (100% of lines and branches at both
  levels) and mutants run in CI.
- Scan: every flop but the synchronizers' first stages on a chain, stitched
  by location, 7 chains per tile threaded through the eight tiles and 10 at
  the top, with a shift simulation through every chain of both final
  netlists (`make check-scan`). Its flop and latch outputs take 10 ps, since
  with none a zero-delay race shifted chain 12 of R20's and R21's tops by
  one bit; with them R21's netlists pass all 17 chains.
- The outline is held fixed from the specification's outline table, and
  both levels are at their locked die-area caps.
- The tile: `SIGNOFF PASS` from a clean checkout in R20 and R22, after
  leakage recovery (RVT 95.0%, TT leakage 9.0 uW in R22).
- The causes of R21's top misses: the tile's recovery had moved its tap
  cells to RVT, which the top's LVS does not take as taps (recovery now
  leaves tap, fill and decap cells alone); the column bus's last stages ran
  119 to 126 um (the bus now gets a repeater at least every 90 um). R22
  carries both.
- Own checks run by `make signoff` on both levels' final netlists: scan
  shift, four-state reset simulation from all-X and random starts, Vt
  shares, flat timing with each tile's parasitics and sign-off's port
  reference (R17), and the floorplan rules. Each was seen to fail on a bad
  input.
- `make handoff` builds the views for chip integration and reads every
  Liberty and SDC once into OpenSTA (tried on R15's databases, 36 of 36).

Open:
- The top's sign-off. R22 was in the top's ECO round when this was written.
- Leakage recovery at the top runs in R22 for the first time in a full
  run, with the script of `907cf7b`, which undoes a whole round when one
  endpoint stays under its floor; on R21's database it took the top's
  standard cells from 112.4 to 73.8 uW in 86 minutes, and the later script,
  which takes cells back by distance first, to 34.2 uW in 56 minutes (R23,
  estimates). The next full run carries the later one.
- In R22 the 90 um repeater rule applies to every net at the top and cost
  the SRAM address paths 25 ps at global route; the flow now applies it to
  the column bus alone (R23), not yet in a full run.
- The ECO round's incremental route stops on a kept pin without an access
  point (DRT-1231), and every signal net is then routed again; the timing
  round by Vt flavour takes back what that costs (R19, R20, R21).
- The APB slave and pair merges 0 and 3 are not where the plan puts them.
  Three attempts are recorded: regions cost 200 ps at placement (R19);
  anchored registers missed by 106 ps after the clock tree on the one
  `pair_capture` register that all four pair merges share (R23); with a
  capture register per pair (RTL in a scratch tree) they met setup after
  the clock tree but missed by 106.5 ps at global route, each merge packed
  into the 28 um south band under its tile boundary (R23). The flow leaves
  the units where placement puts them, and the floorplan check reports
  their places without judging them (`signoff/pending`).
- The top's clock tree: the 5% derate costs 39 to 64 ps on paths whose
  launch and capture part early in a 640 ps tree (R17). A trunk along the
  strip was estimated, not built.
- Scan shift writes random words into the SRAMs, since their enables are not
  gated by `scan_en` (review row R15); the integration notes ask for a table
  reload after any scan test.
- The top is 2.6 times its first estimate of cells, because of the tile
  feeds' and merges' registers (specification, Size).
- No release is made: the top is not signed off, and `signoff/pending`
  holds an own row.

## Using it

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 and GNU
make, with the ASAP7 platform under `$FLOW_HOME`. Results go to `build/`.
The test command, which CI runs, is `make ci`. On a clean clone of commit
`c4168f6` with an empty home folder it closed with `ci: 13 passed, 0 failed`
in 25 minutes at the lowest priority beside a layout run.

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
