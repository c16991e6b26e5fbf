# Russellite-EID

Russellite-EID is the forward electron identifier of a Level-1 forward
calorimeter trigger, for one 16-column phi sector. Every bunch crossing it
takes 18 phi columns of 12 towers, looks up a log-likelihood ratio for every
tower in twelve 256x32 SRAMs, sums 3x3 windows of ET and likelihood, keeps
the ET local maxima that pass the thresholds, and sends the best eight to the
global sorter. It is built in ASAP7 for 941 ps (1.063 GHz) at SS, 0.63 V,
100 C, as eight identical hardened tiles (`eid_tile`) in a row under a top
(`eid_top`) that holds the SRAMs, the sequencer, the merge and the APB slave.

![Floorplan of the signed-off top of run R40: the eight tiles in a row, the
twelve SRAMs in the north band with the ring slices, sequencer and
configuration beside them, the APB slave at the west end and the merge in
the south band, drawn as the standard cells' density without
wires](doc/images/eid_top_floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst), the notes for chip integration
in [doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something
are recorded in [runs/](runs/index.rst). The final layouts are in
doc/images (`eid_tile_route.png`, `eid_top_route.png` and
`eid_top_route_centre.png`).

## Targets

Release 1.0 is signed off at both levels: `SIGNOFF PASS eid_tile: 27 passed` and
`SIGNOFF PASS eid_top: 29 passed` in run R40, with the five own checks
passing. R40 is `make signoff SIGNOFF_FLAGS=--record` in a clean clone of
commit `c21b8f0` (run R39), moved by a fast-forward to commit `4f1f5bc` and
started again after the top's ECO round. Stages are kept by their inputs'
content, so the stages up to the ECO round are those of `c21b8f0`, whose
inputs equal `4f1f5bc`'s, and the rest ran at `4f1f5bc`
(runs/r39_clean_make_signoff.rst). R41, `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of the release commit
`ece76f4`, rebuilt every stage byte for byte as R40 did, gave the same
two verdicts and own checks, and wrote the same `runs/signoff.csv`, so
the table holds for it too. R43, a clean `make signoff` of main
(`a59f35f`, whose flow is release 1.0's byte for byte, with the
sign-offs run at `54aa372`), gave both verdicts again with the five own
checks passing and `make` exiting 0, and left `runs/signoff.csv`
unchanged, so the table holds for main as well. Figures that rest on the
SRAM's typical-only model are estimates. Only a `SIGNOFF PASS` of the `signoff`
command at both levels signs the design off.

| target | limit | measured in R40 |
|---|---|---|
| clock, tile | 941 ps at SS | setup +20.1 ps at SS, hold +11.8 ps at FF over both modes and all corners, after leakage recovery |
| clock, top | 941 ps at SS | setup +7.3 ps at SS, hold +7.1 ps at FF over both modes and all corners, after leakage recovery; 38,436 timed endpoints (estimates, SRAM view typical only) |
| clock port skew | 47.05 ps (5% of the period) | tile 38.2 ps; top 45.9 ps at SS (`gen_quad[0].u_merge_quad.west_wins[2]`, 0 of 739 port registers over) |
| clock-pin slew | 60 ps at TT | tile 19.7 ps; top 56.2 ps (0 of 7,613 register clock pins over) |
| slew | 320 ps | tile 309 ps, top 315.2 ps at SS (0 pins over) |
| flat timing, top with eight tiles | no negative slack | setup +7.3 ps at SS, hold +6.2 ps at FF, both modes; the tile alone +20.1 and +11.8 ps (`make check-flat`) |
| latency at four engines | 52 cycles | 48 cycles, margin 4 (bench `test=workload`) |
| crossing interval | 26.5 cycles at most | 26.0 (bench `test=workload`) |
| window engines | 2 to 4, nearest 24,000 cells a tile | 4 (R01) |
| tile cells | about 24,000 planned; at most 48,000 | 17,927 logic cells by sign-off's count, 22,985 placed |
| top cells | about 17,000 plus 12 SRAMs planned; at most 34,000 | 44,688 logic cells by sign-off's count, which its size check passes against its bar of 51,000; 68,797 placed standard cells |
| tile utilization | 58% | 57.9% at the floorplan; 106.704 x 56.970 um die (6,079 um2, limit 6,080) |
| die | strip of about 6.5:1, at most 134,900 um2 | 923.076 x 146.070 um (134,834 um2), 6.3:1 |
| channels between tiles | 10 um at most | 8.05 um by the outline, and none over 10 um (`make check-floorplan`) |
| global-route overflow | none before detailed routing | none at either level |
| mutants | 26 of 30 and 14 of 20 | tile 27 and 20; top 26 and 15 |
| coverage | 90% of lines and branches | 100% and 100% at both levels |
| SLVT share | 25% at most | tile 0.6%, top's own cells 7.0%, block 2.4% after recovery (`make check-vt`) |
| RVT share | 35% at least | tile 95.0%, top's own cells 83.6%, block 91.9% after recovery |
| leakage at TT, sign-off's power check | recorded before and after recovery | see the table below |
| static IR drop | 1% tile, 2% top | tile 0.30%; top 1.48% on VSS (estimate) |
| layers | tile M1-M6, top M1-M7, M8-M9 power | tile routed on M2-M6, top on M2-M7 |
| DRC, LVS | clean | clean at both levels; sign-off's DRC runs the deck on a sample of windows (36 of 66 at the tile, 279 of 1,395 at the top) |
| power | estimate | tile 6.09 mW; top 126.2 mW, of which 120.5 mW in its macros: the twelve SRAMs at 3.0 mW each (the specification's figure) and the eight tiles (estimate) |

Leakage at TT from sign-off's power check, before recovery on the last
routed database (`signoff run ... --only power -D database=...`) and after
it in the sign-off run:

| | before recovery | after recovery |
|---|---|---|
| `eid_tile`, 22,985 cells | 43.56 uW | 8.99 uW |
| `eid_top` own cells, 68,797 | 187.60 uW | 91.51 uW |
| twelve SRAMs (estimate) | 1,546.80 uW | 1,546.80 uW |
| block standard cells (top and eight tiles) | 536.08 uW | 163.43 uW |
| whole block (estimate) | 2,082.88 uW | 1,710.23 uW |

Recovery left +20.1 ps of setup and +11.8 ps of hold at the tile and +7.3
and +7.1 ps at the top, the worst of both modes and all corners in R40's
sign-off.

## Release 1.0

Release 1.0 is commit `ece76f4`. Its RTL, constraints, flow and limits
are those that R40 built and signed off, since the commits after
`4f1f5bc` change only documents and records and every stage keeps its
inputs. On R40's databases at `ece76f4`:

- `signoff run --release` passed at both levels, `SIGNOFF PASS eid_tile:
  28 passed` and `SIGNOFF PASS eid_top: 30 passed`, each with its figures
  equal to `runs/signoff.csv` by the record check;
- `make handoff` built the views for chip integration and read every
  Liberty view and SDC into OpenSTA (36 of 36). The top timed from the
  views alone in func mode gives sign-off's slacks at SS and its hold at
  every corner (doc/integration.rst, Port budgets); in shift mode
  OpenSTA leaves the registers behind clock gates untimed
  (doc/integration.rst, Scan).

R41 is `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
`ece76f4`, then `make handoff`. Every stage of both levels gave the same
output, byte for byte, as R40's (the SPEF and GDS differ only in their
date), so R40's databases are what a clean build of the release commit
makes. R41 gave `SIGNOFF PASS eid_tile: 27 passed` and `SIGNOFF PASS eid_top:
29 passed`, with the five own checks passing. Its own `make handoff` was
stopped by the end of the session. The release runs and R41 are
recorded in runs/r41_release.rst.

## The top's clock tree by plan, not in the flow

The flow on main builds release 1.0's top: every script under `flow/` is
byte for byte that of `ece76f4`. A tree built by plan (an inverter trunk
from the clock port to a column node above each tile, a tap for each
region, the tree builder's local tree from each tap, each SRAM clocked
beside its ring slice's ingress gate) is kept at commit `ac5eb53` only,
with its run record (R42, runs/r42_planned_clock_tree.rst). It was judged
on wire estimates up to global route, and a clean `make signoff` of
`63ddc3e`, which carried it, stopped at the clock round after leakage
recovery with register clock pins over 60 ps of slew at TT, so it has no
sign-off. Review rows C1 to C4 hold what it was to mend; they are open.

R43 is `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
`a59f35f`, whose flow is byte for byte release 1.0's, on a new machine
(runs/r43_clean_make_signoff.rst). The tile came out byte for byte as
R41's; every stage of the top through final gave R39 to R41's figures,
and its clock round found every port register within the limit
(+45.9 ps) and no register clock pin over 60 ps at TT. The first `make`
was stopped during the top's sign-off; a second `make signoff
SIGNOFF_FLAGS=--record` on the same build folder, with the checkout at
`54aa372` (documents and records only since `a59f35f`), found every
stage up to date by content and ran both sign-offs and the own checks
from their start: `SIGNOFF PASS eid_tile: 27 passed`, `SIGNOFF PASS
eid_top: 29 passed`, the five own checks pass and `make signoff` exits 0.
The figures it wrote to `runs/signoff.csv` equal the committed ones.
`make handoff` on R43's build then read every Liberty view and SDC into
OpenSTA (36 of 36) with nothing rebuilt.

## Status

Closed:
- Specification, interface, review table (rows R1 to R22; rows C1 to C4, on the
  tree by plan, are open) and the notes for
  chip integration (doc/integration.rst, with R40's figures, which `make
  integration-figures` writes from a finished build).
- RTL of both levels at full size, four window engines, frozen at commit
  `1c0372f` with three later changes listed in the specification (RTL
  freeze): a simulation-only assertion, each ring slice's own start
  register, and each pair merge's own capture register.
- Reference model and self-checking bench: eleven runs pass on the RTL at
  two, three and four engines. Coverage (100% of lines and branches at both
  levels) and mutants run in CI and in sign-off.
- Scan: every flop but the synchronizers' first stages on a chain, stitched
  by location, 7 chains per tile threaded through the eight tiles and 10 at
  the top; the shift simulation passes through all 17 chains of R40's
  netlists (`make check-scan`).
- The outline is held fixed from the specification's outline table, and
  both levels are at their locked die-area caps.
- Both levels' sign-off (R40), after leakage recovery at both levels with
  the Vt mix met at every level and timing met after it at SS, TT and FF in
  both modes. The clock stage and the global route stage balance port
  registers and split slow leaves, and a clock round after recovery
  measures the routed top as sign-off does (review row R21).
- The units' places at the top: the APB slave at the west end and each
  pair merge under its tile pair, held by anchors that move their
  registers before the chains are stitched (R27); `make check-floorplan`
  finds all five in place in R40 and fails where one is not.
- Own checks run by `make signoff` on both levels' final netlists, all
  passing in R40: scan shift, four-state reset simulation from all-X and
  random starts, Vt shares, flat timing with each tile's parasitics and
  sign-off's port reference, and the floorplan rules. Each was seen to fail
  on a bad input.
- `make handoff` builds the views for chip integration and reads every
  Liberty and SDC once into OpenSTA.
- A clean `make signoff` of main (R43): `SIGNOFF PASS` at both levels,
  the five own checks passing and `make` exit 0, with R40's figures.

Open:
- The ECO round and the reports of the detailed route and final stages
  still read the constraints before the parasitics, so their port paths
  are judged from a reference pin picked without wires (review row R22).
  The timing round after the ECO round, the leakage stage and the clock
  round read them as sign-off does.
- At the global route stage, the closing incremental global route reads
  setup and clock slew worse than a full global route of the same
  database (R37's: -39.7 against -12.5 ps; R39's slowest leaf: 72.7
  against 57.5 ps at SS), and the repair inside the stage sees its changed
  nets on the placement estimate. Why the incremental route reads worse
  was not traced.
- The ECO round's incremental route stopped on a kept pin without an
  access point (DRT-1231) in every run of the top from R19 to R29, so the
  top's ECO round routes every signal net again, and the timing round by
  Vt flavour takes back what that costs (R26).
- The top's clock tree. The tree builder puts the 53 clock gates on a tree
  of their own beside the registers' tree, and the two join only at the
  root, so the SRAM address paths share little of their clock path. On
  R40's final top the worst of them at SS shares 134.9 ps of a 726.9 ps
  launch clock, and the 5% derate costs it 56.4 ps of setup (+9.0 ps
  left); at FF it costs the worst hold path into an SRAM address 34.6 ps.
  The top's worst setup path (`compute_rst_n` into pair merge 3's select
  gate) pays 44.3 ps for the same reason (`flow/derate_report.tcl`,
  runs/r41_release.rst). Feeding each SRAM's
  clock from the net that feeds its ring slice's ingress gate cut the
  setup cost to 11 ps after the clock stage (R30, trial S), but no full
  run has carried it. The tree by plan (above) carries it and has no
  sign-off; review rows C1 to C4 are open.
- Scan shift writes random words into the SRAMs, since their enables are not
  gated by `scan_en` (review row R15); the integration notes ask for a table
  reload after any scan test.
- Mutant survivors: 3 of 30 at the tile and 4 of 30 and 5 of 20 at the top
  in R40's sign-off, listed in the run record; the bars are met.
- The top is 2.6 times its first estimate of cells, because of the tile
  feeds' and merges' registers (specification, Size).
- Sign-off's DRC judges a sample of windows. Two more draws at the tile
  and one at the top passed too, but the part of each die that no draw
  covered was not worked out and was not run through the deck.

## Using it

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 and GNU
make, with the ASAP7 platform under `$FLOW_HOME`. Results go to `build/`.
The test command, which CI runs, is `make ci`. On a clean clone of commit
`8ac584d` with an empty home folder it closed with `ci: 13 passed, 0 failed`
in about 19 minutes; the commits after it change documents and records only.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and coverage of both levels, engines 2 and 4, mutants, the tile through global placement, early checks of both levels, floorplan check |
| `make place` | synthesis to placement of the tile, its views, then the top |
| `make bench` | `signoff run --only lock,design,bench` for both levels |
| `make engines` | the bench at two, three and four engines |
| `make signoff` | both levels to GDS, a whole `signoff run` of each, and the own checks below; the tile's sign-off runs beside the top's flow, and the own checks beside the top's sign-off; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and `SIGNOFF_FLAGS=--release` applies the release bars |
| `make check-scan`, `check-reset`, `check-vt`, `check-flat`, `check-floorplan` | scan shift, reset simulation, Vt shares, flat timing and the floorplan rules on the final netlists and databases |
| `make handoff` | the views for chip integration in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, stand-alone SDCs, Vt shares, leakage and a manifest, each Liberty and SDC read once into OpenSTA |
| `make top-eco` | the ECO round on the top's routed database |
| `make tile-leakage`, `top-leakage` | leakage recovery on a level's last routed database |
| `make top-clocks` | the clock round on the top's recovered database: where a port register or a register clock pin is within 1 ps of sign-off's port-skew or TT clock-slew limit, the register gets a buffer of its own near the mean or the leaf a larger buffer, touched nets are routed, and the result is measured against both limits |
| `make images` | pictures of both final layouts and the top's floorplan, copied by hand to `doc/images` |
| `make integration-figures RUN=...` | the integration notes' tables from a finished build into `doc/integration_figures.rst` |
| `env LEVEL=eid_top DATABASE=... SPEF=... openroad -exit flow/derate_report.tcl` | where the worst setup and hold paths' clock paths part, and what the derate costs there (`SPEF=placement` after the clock stage; `TO` or `FROM` as `master:pin`) |
| `python3 flow/leakage_split.py .../power/instances.tsv` | leakage at TT by group from a sign-off power run |
| `env DATABASE=build/eid_top/3_place.odb OUTPUT=... openroad -gui -exit flow/unit_image.tcl` | the top's placement with the planned units' registers highlighted (with `QT_QPA_PLATFORM=offscreen`) |
