# Russellite-EID

Russellite-EID is the forward electron identifier of a Level-1 forward
calorimeter trigger, for one 16-column phi sector. Every bunch crossing it
takes 18 phi columns of 12 towers, looks up a log-likelihood ratio for every
tower in twelve 256x32 SRAMs, sums 3x3 windows of ET and likelihood, keeps
the ET local maxima that pass the thresholds, and sends the best eight to the
global sorter. It is built in ASAP7 for 941 ps (1.0625 GHz) at SS, 0.63 V,
100 C, as eight identical hardened tiles (`eid_tile`) in a row under a top
(`eid_top`) that holds the SRAMs, the sequencer, the merge and the APB slave.

![The routed top level of run R15: the north band with the SRAM pairs and
ring slices, the row of eight tiles, and the merge in the south band; the
M8 and M9 supply mesh, 6 um apart, is drawn over everything](doc/images/eid_top_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something
are recorded in [runs/](runs/index.rst).

## Targets

Figures come from the runs named in the last column, recorded in
[runs/](runs/index.rst). Run R15 is `make signoff` from a clean checkout of
commit `7ca1058`: both levels from synthesis to GDS, a whole `signoff run`
of each and the own checks. R16 is leakage recovery on R15's tile (commit
`4aa88d2`), which the next full run carries to the top. Figures that rest on
the typical-only SRAM model are estimates. The design is signed off only by
a `SIGNOFF PASS` of the `signoff` command at both levels. The tile has one
(R15, and again after recovery in R16 but for the record check of its
scratch build). The top's run in R15 ended in `SIGNOFF FAIL`, three of its failures
being pending rows that nothing failed under any more; with those rows
gone, a second whole run on the same build ends in `SIGNOFF OPEN` (slack,
clocks and electrical, each listed in `signoff/pending`), so the design is
not signed off.

| target | limit | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS | setup +106.3 ps, hold +7.7 ps over both modes and all corners; after leakage recovery +20.3 ps and +11.8 ps | R15, R16 |
| clock, top | 941 ps at SS | setup -28.1 ps at SS on 10 SRAM address endpoints (estimates), hold -2.5 ps at FF on 2 scan endpoints | R15 |
| clock port skew, top | 47.1 ps | 70.4 ps at SS on one register, `u_sequencer.start_q` | R15 |
| slew | 320 ps | tile passes; top 5 pins over at SS (worst 372 ps) | R15 |
| flat timing, top with eight tiles | no negative slack | setup -28.1 ps at SS, hold -9.3 ps at FF on input-port paths into the ring slices; inside a tile +8.2 ps (`make check-flat`) | R15 |
| latency at four engines | 52 cycles | 48 cycles | bench `test=workload` |
| crossing interval | 26.5 cycles at most | 26.0 | bench `test=workload` |
| window engines | 2 to 4, nearest 24,000 cells a tile | 4 | R01 |
| tile cells | about 24,000 | 19,332 synthesized, 17,927 logic cells by sign-off's count, 22,985 routed | R15 |
| top cells | about 17,000 plus 12 SRAMs | 44,311 logic cells by sign-off's count, 58,032 routed | R15 |
| tile utilization | 58% | 57.8% at the floorplan (106.70 x 56.97 um die, 6,079 um2) | R15 |
| die | strip of about 6.5:1 | 923.08 x 146.07 um (134,834 um2), 6.3:1 | R15 |
| channels between tiles | 10 um at most | 8.05 um | R15 (`make check-floorplan`) |
| global-route overflow | none before detailed routing | none at either level | R15 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 15, tile 27 and 20 | R07, R15 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R15 |
| SLVT share | 25% at most | tile 7.7%, 0.7% after recovery; top 11.7% | R15, R16 |
| RVT share | 35% at least | tile 61.3%, 94.8% after recovery; top 59.0% | R15, R16 |
| leakage at TT | recorded before and after recovery | tile 43.6 uW before, 9.6 uW after; top 1.69 mW before (SRAMs 1.55 mW) | R15, R16 |
| static IR drop | 1% tile, 2% top | tile 0.30%; top 1.45% VDD, 1.44% VSS | R15 |
| layers | tile M1-M6, top M1-M7, M8-M9 power | tile routed on M2-M6, top on M2-M7 | R15 |
| DRC, LVS | clean | clean at both levels | R15 |
| power | estimate | top 127.5 mW with each tile at 6.30 mW | R15 |

## Status

Closed:
- Specification, interface and review table, with the second review's cases
  R10 to R13.
- RTL of both levels at full size, four window engines. The RTL is frozen at
  commit `1c0372f` (specification, RTL freeze); one change since, to a
  simulation-only assertion, for a failing gate-level test.
- Reference model and self-checking bench: eleven runs pass on the RTL at two,
  three and four engines. Coverage (100% of lines and branches at both
  levels) and mutants run in CI.
- Scan: every flop but the synchronizers' first stages on a chain, stitched
  by location, 7 chains per tile threaded through the eight tiles and 10 at
  the top. A shift simulation through every chain of both final netlists
  passes (`make check-scan`, R15).
- `make signoff` from a clean checkout (R15): both levels built from
  synthesis, a whole `signoff run` of each, and the own checks. The tile
  gives `SIGNOFF PASS`; its figures and the top's are in
  `runs/signoff.csv`.
- At the top, DRC, LVS, equivalence, crossings, grid, routing, IR drop,
  power, gate-level simulation, levels and the bench pass (R15).
- Own checks run by `make signoff` on both levels' final netlists: scan shift,
  four-state reset simulation from all-X and random starts, Vt shares, flat
  timing with each tile's parasitics, and the floorplan check of utilization
  and channels. Each was seen to fail on a bad input.
- Leakage recovery at the tile (R16): a stage of its own between routing and
  the final stage, with the whole tile sign-off passing after it.

Open (each sign-off miss stands in `signoff/pending` with its figure):
- Top timing (R15): setup -28.1 ps at SS on the SRAM address paths from
  `u_sequencer.start_q`, whose clock leaf arrives 70 ps after the port
  registers' mean (also a port-skew miss); hold -2.5 ps at FF on two scan
  paths into a quad merge; slew on 5 column-bus pins at SS. The fixes are a
  scripted ECO on the routed database, or a copy of the register in each
  ring slice.
- Flat timing of the top: hold -9.3 ps at FF on input-port paths into the
  ring slices, which the sign-off run, timing the tiles by their views,
  passes.
- The top has not been built on the recovered tile's views, and has no
  leakage recovery of its own yet; `make` now builds the tile through
  recovery, so the next full run rebuilds the top.
- The flow derives the outline from each synthesis; after the post-freeze
  change it is 0.8% (tile) over the one in doc/plan.rst (Floorplan).
- The top is 2.6 times its planned cell count (R01); the tile is under its
  plan by about 25%. The locked limits give each level twice its planned
  cell count as `cells`, which loosens the size check; this stands in
  `signoff/pending`.
- The placer put the APB slave and the pair merges away from their planned
  sites (R03); they need fences.
- The tile's hold budget on `col_data` costs hold buffers at the top (R06).

## Using it

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 and GNU
make, with the ASAP7 platform under `$FLOW_HOME`. Results go to `build/`.
The test command, which CI runs, is `make ci`. On a clean clone of commit
`4eb0570` with an empty home folder it took about 20 minutes on 15 cores,
beside a sign-off run, and closed with `ci: 13 passed, 0 failed` (R08 has
the first such run).

| command | what it does |
|---|---|
| `make ci` | the test command: bench and coverage of both levels, engines 2 and 4, mutants, the tile through global placement, early checks of both levels, floorplan check |
| `make place` | synthesis to placement of the tile, its views, then the top |
| `make bench` | `signoff run --only lock,design,bench` for both levels |
| `make engines` | the bench at two, three and four engines |
| `make signoff` | both levels to GDS, a whole `signoff run` of each, and the own checks below; the tile's sign-off runs beside the top's flow, and the own checks beside the top's sign-off; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-scan`, `check-reset`, `check-vt`, `check-flat` | scan shift, reset simulation, Vt shares and flat timing on the final netlists |
| `make top-eco` | the ECO round on the top's routed database |
| `make tile-leakage` | leakage recovery on the tile's routed database |
| `make images` | pictures of both final layouts, copied by hand to `doc/images` |
