# Russellite-EID

Russellite-EID is the forward electron identifier of a Level-1 forward
calorimeter trigger, for one 16-column phi sector. Every bunch crossing it
takes 18 phi columns of 12 towers, looks up a log-likelihood ratio for every
tower in twelve 256x32 SRAMs, sums 3x3 windows of ET and likelihood, keeps
the ET local maxima that pass the thresholds, and sends the best eight to the
global sorter. It is built in ASAP7 for 941 ps (1.0625 GHz) at SS, 0.63 V,
100 C, as eight identical hardened tiles (`eid_tile`) in a row under a top
(`eid_top`) that holds the SRAMs, the sequencer, the merge and the APB slave.

![Centre of the top level after placement: SRAM pairs with their ring slices
in the north band, the column bus, tiles 3 and 4, and the merge in the south
band](doc/images/eid_top_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something
are recorded in [runs/](runs/index.rst).

## Targets

Figures come from commits up to `f9e5f28` and the runs named in the last
column, recorded in [runs/](runs/index.rst). Timing before the clock tree
uses ideal clocks. Figures that rest on the typical-only SRAM model are
estimates. The design is signed off only by a `SIGNOFF PASS` of the
`signoff` command at both levels. The tile has one, on commit `ce3cf78`
(R09); later commits changed only comments in its RTL, so the next `make`
rebuilds it. The top has not been routed, so the design is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS | routed: setup +151.9 ps, hold +1.9 ps over both modes and all corners (sign-off) | R09 |
| clock, top | 941 ps at SS | placement +42.4 ps; clock tree +0.4 ps, hold -1.9 ps at FF (estimates, not routed) | R05, R11 |
| latency at four engines | 52 cycles | 48 cycles | bench `test=workload` |
| crossing interval | 26.5 cycles at most | 26.0 | bench `test=workload` |
| window engines | 2 to 4, nearest 24,000 cells a tile | 4 | R01 |
| tile cells | about 24,000 | 19,083 placed, 22,772 with the clock tree | R05, R06 |
| top cells | about 17,000 plus 12 SRAMs | 51,726 placed (44,309 logic cells at synthesis) | R01, R05 |
| tile utilization | 58% | 57.9% at placement (106.4 x 56.7 um die) | R05 |
| die | strip of about 6.5:1 | 920.5 x 145.8 um, 6.3:1 | R05 |
| channels between tiles | 10 um at most | 8.05 um | R05 |
| global-route overflow | none before detailed routing | none at placement, both levels | R05 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 15, tile 27 and 20 | R07 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` |
| SLVT share | 25% at most | routed tile 9.2%, placed top 12.8%; no recovery yet | R09, `tests/vt_shares.py` |
| RVT share | 35% at least | routed tile 59.6%, placed top 57.2% | R09, `tests/vt_shares.py` |
| static IR drop | 1% tile, 2% top | tile 0.25%; top not run | R09 |
| layers | tile M1-M6, top M1-M7, M8-M9 power | tile routed on M2-M6; top not routed | R09 |
| DRC, LVS | clean | tile clean; top not run | R09 |

## Status

Closed:
- Specification, interface and review table, with the second review's cases
  R10 to R13.
- RTL of both levels at full size, four window engines.
- Reference model and self-checking bench: eleven runs pass on the RTL at two,
  three and four engines.
- Both levels placed at 941 ps with scan flops, clock gates, OCV and
  uncertainty in place.
- The tile routed and streamed to GDS, and a whole `signoff run` of it gave
  `SIGNOFF PASS` with its figures recorded in `runs/signoff.csv` (R09).

Open:
- The top's clock tree, routing, GDS and `signoff run` have not been
  finished (the tree in R11, routing trials in R10), so the design is not
  signed off. At the top, static IR
  drop, power, DRC, LVS, equivalence, crossings, gate-level simulation, flat
  timing and hold are unmeasured.
- The tile's hold slack at FF is 1.9 ps, less than the margin flat timing may
  need inside a tile.
- At the top, hold after global routing is -63 ps at FF, worst on the scan
  links between neighbouring tiles, which need hold buffers in the channels
  (R11).
- Leakage recovery and the Vt shares after it; the shares at synthesis are
  already inside the limits.
- The top is 2.6 times its planned cell count (R01); the tile is under its
  plan by about 20%.
- The placer put the APB slave and the pair merges away from their planned
  sites (R03); they need fences.
- The tile's hold budget on `col_data` costs about 1,200 hold buffers (R06).
- RTL freeze is not declared. Coverage is in CI already: 100% of lines and
  branches at both levels (`signoff run --only coverage`).
- The locked limits give each level twice its planned cell count as `cells`,
  which loosens the size check; this stands in `signoff/pending`.

## Using it

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 and GNU
make, with the ASAP7 platform under `$FLOW_HOME`. Results go to `build/`.
The test command, which CI runs, is `make ci`. On commit `1c0372f` it took
21 minutes on 15 cores and closed with `ci: 13 passed, 0 failed` (R08).

| command | what it does |
|---|---|
| `make ci` | the test command: bench and coverage of both levels, engines 2 and 4, mutants, the tile through global placement, early checks of both levels, floorplan check |
| `make place` | synthesis to placement of the tile, its views, then the top |
| `make bench` | `signoff run --only lock,design,bench` for both levels |
| `make engines` | the bench at two, three and four engines |
| `make signoff` | both levels to GDS and a whole `signoff run` of each |
