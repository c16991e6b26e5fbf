# Russellite-EID

Russellite-EID is the forward electron identifier of a Level-1 forward
calorimeter trigger, for one 16-column phi sector. Every bunch crossing it
takes 18 phi columns of 12 towers, looks up a log-likelihood ratio for every
tower in twelve 256x32 SRAMs, sums 3x3 windows of ET and likelihood, keeps
the ET local maxima that pass the thresholds, and sends the best eight to the
global sorter. It is built in ASAP7 for 941 ps (1.0625 GHz) at SS, 0.63 V,
100 C, as eight identical hardened tiles (`eid_tile`) in a row under a top
(`eid_top`) that holds the SRAMs, the sequencer, the merge and the APB slave.

![The routed top level: the north band with the SRAM pairs and ring
slices, the row of eight tiles, and the merge in the south band; the power
grid is drawn over everything](doc/images/eid_top_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something
are recorded in [runs/](runs/index.rst).

## Targets

Figures come from the runs named in the last column, recorded in
[runs/](runs/index.rst): the tile's whole `signoff run` on commit `95e6b7e`
(R09 for the routed tile, repeated with the same figures in R12 and R13),
and the top's whole `signoff run` on commit `95e6b7e` (R13). Figures that
rest on the typical-only SRAM model are estimates. The design is signed off
only by a `SIGNOFF PASS` of the `signoff` command at both levels. The tile
has one. The top's run ends in `SIGNOFF FAIL`, so the design is not signed
off.

| target | limit | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS | setup +151.9 ps, hold +1.9 ps over both modes and all corners (sign-off) | R09, R13 |
| clock, top | 941 ps at SS | setup -55.7 ps at SS, hold -37.0 ps at FF (whole sign-off run); after the ECO stage -8.8 ps (7 endpoints) and -4.0 ps (29 endpoints), SRAM address paths (`signoff run --only timing`, estimates) | R13 |
| flat timing, top with eight tiles | no negative slack | before the ECO stage setup -63.1 ps at SS, hold -44.7 ps at FF; after it -10.0 ps and -10.1 ps (`make check-flat`) | R13 |
| latency at four engines | 52 cycles | 48 cycles | bench `test=workload` |
| crossing interval | 26.5 cycles at most | 26.0 | bench `test=workload` |
| window engines | 2 to 4, nearest 24,000 cells a tile | 4 | R01 |
| tile cells | about 24,000 | 19,083 placed, 22,876 routed | R05, R09 |
| top cells | about 17,000 plus 12 SRAMs | 56,783 routed (44,311 logic cells) | R01, R13 |
| tile utilization | 58% | 57.9% at placement (106.4 x 56.7 um die, 6,032 um2) | R05 |
| die | strip of about 6.5:1 | 920.5 x 145.8 um (134,207 um2), 6.3:1 | R05, R13 |
| channels between tiles | 10 um at most | 8.05 um | R05 |
| global-route overflow | none before detailed routing | none at either level | R09, R12 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 15, tile 27 and 20 | R07, R13 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R13 |
| SLVT share | 25% at most | tile 9.2%, top 11.8% after the ECO stage; no recovery yet | R13, `make check-vt` |
| RVT share | 35% at least | tile 59.6%, top 58.6% after the ECO stage | R13, `make check-vt` |
| static IR drop | 1% tile, 2% top | tile 0.25%; top VDD passes, VSS 2.43% | R09, R13 |
| layers | tile M1-M6, top M1-M7, M8-M9 power | tile routed on M2-M6, top on M2-M7 | R09, R13 |
| DRC, LVS | clean | clean at both levels | R09, R13 |
| power | estimate | top 128.1 mW, leakage 1.69 mW at TT | R13 |

## Status

Closed:
- Specification, interface and review table, with the second review's cases
  R10 to R13.
- RTL of both levels at full size, four window engines. The RTL is frozen at
  commit `1c0372f` (specification, RTL freeze).
- Reference model and self-checking bench: eleven runs pass on the RTL at two,
  three and four engines. Coverage (100% of lines and branches at both
  levels) and mutants run in CI.
- Scan: every flop but the synchronizers' first stages on a chain, stitched
  by location, 7 chains per tile threaded through the eight tiles and 10 at
  the top. A shift simulation through every chain of both final netlists
  passes (`make check-scan`).
- The tile routed and streamed to GDS, with a whole `signoff run` giving
  `SIGNOFF PASS`, figures recorded in `runs/signoff.csv` (R09, R13).
- The top routed with no violation, streamed to GDS and taken through a whole
  `signoff run` (R13). The tiles have a clock tree of their own at the top
  (R12). DRC, LVS, equivalence, crossings, grid, routing, power, levels and
  the bench pass there.
- Own checks run by `make signoff` on both levels' final netlists: scan shift,
  four-state reset simulation from all-X and random starts, Vt shares, flat
  timing with each tile's parasitics, and the floorplan check of utilization
  and channels (`make check-floorplan`). Each was seen to fail on a bad input.

Open (each sign-off miss stands in `signoff/pending` with its figure):
- Top timing: setup -55.7 ps and hold -37.0 ps, and slew over 320 ps on
  160 pins (sign-off, R13). Routed, the tile tree arrives 64 ps after the
  register tree. The ECO stage (`make top-eco`) rebalances and repairs on
  extracted wires. On its database `signoff run --only timing` reads setup
  -8.8 ps at SS on 7 endpoints and hold -4.0 ps at FF on 29, all SRAM
  address paths, and still 152 pins over the slew limit (R13). The final
  stage now starts from the ECO database, which has not had a whole
  `signoff run` yet.
- Top IR drop on VSS, 2.43% at the SRAM of ring 6 against 2%.
- Top gate-level simulation from a random start: the tile's slot-reuse
  assertion is armed by a one-cycle reset from random feed registers (R13).
  The fix waits for the next tile build, since it renames the tile's netlist.
- The top's figures are not yet in `runs/signoff.csv` (sign-off's record
  check).
- Flat timing of the top after the ECO stage misses setup by 10.0 ps on a
  port path and hold by 10.1 ps on feed registers into tile 3; inside a tile
  the worst hold is +6.0 ps at FF.
- Leakage recovery, with TT leakage before and after, has not been run.
- `make signoff` has not been run from a clean checkout: the figures come from
  the build cache, each stage redone whenever its inputs' content changed.
- The top is 2.6 times its planned cell count (R01); the tile is under its
  plan by about 20%. The locked limits give each level twice its planned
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
`9afd457` with an empty home folder it took about 24 minutes on 15 cores,
beside a routing run, and closed with `ci: 13 passed, 0 failed` (R08 has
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
| `make images` | pictures of both final layouts, copied by hand to `doc/images` |
