# Russellite-EID

Russellite-EID is the forward electron identifier of a Level-1 forward
calorimeter trigger, for one 16-column phi sector. Every bunch crossing it
takes 18 phi columns of 12 towers, looks up a log-likelihood ratio for every
tower in twelve 256x32 SRAMs, sums 3x3 windows of ET and likelihood, keeps
the ET local maxima that pass the thresholds, and sends the best eight to the
global sorter. It is built in ASAP7 for 941 ps (1.063 GHz) at SS, 0.63 V,
100 C, as eight identical hardened tiles (`eid_tile`) in a row under a top
(`eid_top`) that holds the SRAMs, the sequencer, the merge and the APB slave.

![Floorplan of the top in run R29: the eight tiles in a row, the twelve SRAMs
in the north band with the ring slices, sequencer and configuration beside
them, the APB slave at the west end and the merge in the south band, drawn
as the standard cells' density without wires](doc/images/eid_top_floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst), the notes for chip integration
in [doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs that decided something
are recorded in [runs/](runs/index.rst).

## Targets

Figures come from run R29 unless the last column says otherwise: `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit `553a745`
on a checkout that did not move (runs/r29_clean_make_signoff.rst). The
session that ran it stopped in the top's leakage stage, and the same
checkout was started again with the same command; the stages that had
ended were kept by their inputs' content. Figures that rest on the
typical-only SRAM model are estimates. The design is signed off only by a
`SIGNOFF PASS` of the `signoff` command at both levels.

**Both levels are signed off by R40 (R39's checkout at `4f1f5bc`, see
below): `SIGNOFF PASS eid_tile: 27 passed` and `SIGNOFF PASS eid_top: 29
passed`, with the five own checks passing. The table below still holds
R29's figures, in which the top failed the clocks check; R40's top gives
setup +7.3 ps, hold +7.1 ps, 38,436 timed endpoints, power 126.2 mW and
9,386.1 um2 of cells (`runs/signoff.csv`), flat timing +7.3 / +6.2 ps,
and Vt shares of 83.6% RVT and 7.0% SLVT in the top's own cells and 91.9%
and 2.4% in the block. No release has been made.** The flow now balances port registers and clock slew at
the global route stage. R39, `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of `c21b8f0`, signed off the tile again (and its `signoff
run --release` passed), and routed the top clean with every port register
within -37.3 / +45.9 ps of the mean at SS and the worst register clock pin
at 56.6 ps at TT after the timing round, both inside sign-off's limits.
Its leakage stage, which reads the port budgets as sign-off does, then
found a setup miss of 9.3 ps (`col_valid` into a ring slice's ingress
clock gate) that the timing round had read as +7.3 ps: that round picked
the port budgets' reference pin before reading the wires (review row
R22). `4f1f5bc` reads the parasitics first in the timing and clock
rounds. R40, R39's checkout moved to `4f1f5bc` and started again, kept
every stage up to the top's ECO round by content; its timing round and
leakage stage both read +7.3 ps of setup and +6.7 ps of hold; after
recovery the top had +7.3 ps of setup at SS and +7.1 ps of hold at FF in
both modes, 62.1 uW of leakage at TT in its own cells (129.6 before, the
stage's figures), and the clock round found every port register within
45.9 ps of the mean and no clock pin over 60 ps at TT, so it changed
nothing. The top's sign-off then gave `SIGNOFF PASS` at 02:55 UTC
(runs/r39_clean_make_signoff.rst).

| target | limit | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS | setup +20.1 ps at SS, hold +11.8 ps at FF over both modes and all corners, after leakage recovery | R29 |
| clock, top | 941 ps at SS | setup +7.0 ps at SS, hold +8.3 ps at FF over both modes and all corners, after leakage recovery (estimates, SRAM view typical only) | R29 |
| clock port skew | 47.05 ps (5% of the period) | tile 38.2 ps; **top 72.8 ps at SS** (4 of 739 port registers over) | R29 |
| clock-pin slew | 60 ps at TT | tile passes; **top 67.0 ps** (2 of 7,613 register clock pins over) | R29 |
| slew | 320 ps | both pass (top worst 318.4 ps at SS after leakage recovery and its take-back of ten drivers) | R29 |
| flat timing, top with eight tiles | no negative slack | setup +3.2 ps at SS, hold +8.3 ps at FF, both modes; the tile alone +20.1 and +11.8 ps (`make check-flat`) | R29 |
| latency at four engines | 52 cycles | 48 cycles | bench `test=workload` |
| crossing interval | 26.5 cycles at most | 26.0 | bench `test=workload` |
| window engines | 2 to 4, nearest 24,000 cells a tile | 4 | R01 |
| tile cells | about 24,000 planned; at most 48,000 | 17,927 logic cells by sign-off's count, 22,985 placed | R29 |
| top cells | about 17,000 plus 12 SRAMs planned; at most 34,000 | 44,688 logic cells by sign-off's count, which its size check passes against its bar of 51,000; 68,730 placed standard cells | R29 |
| tile utilization | 58% | 57.8% at the floorplan; 106.704 x 56.970 um die (6,079 um2, limit 6,080) | R29 |
| die | strip of about 6.5:1, at most 134,900 um2 | 923.076 x 146.070 um (134,834 um2), 6.3:1 | R29 |
| channels between tiles | 10 um at most | 8.05 um | R29 (`make check-floorplan`) |
| global-route overflow | none before detailed routing | none at either level | R29 |
| mutants | 26 of 30 and 14 of 20 | tile 27 and 20; top 26 and 15 | R29 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R29 |
| SLVT share | 25% at most | tile 0.6%, top's own cells 3.6%, block 1.4% after recovery (`make check-vt`) | R29 |
| RVT share | 35% at least | tile 95.0%, top's own cells 88.8%, block 93.3% after recovery | R29 |
| leakage at TT, sign-off's power check | recorded before and after recovery | tile 43.6 to 9.0 uW; top's own cells 189.4 to 57.2 uW; the twelve SRAMs 1.55 mW (estimate); whole block 2.08 to 1.68 mW (estimate) | R29 |
| static IR drop | 1% tile, 2% top | tile 0.30%; top 1.48% on VSS (estimate) | R29 |
| layers | tile M1-M6, top M1-M7, M8-M9 power | tile routed on M2-M6, top on M2-M7 | R29 |
| DRC, LVS | clean | clean at both levels | R29 |
| power | estimate | tile 6.09 mW; top 126.0 mW, of which 120.5 mW in its macros: the twelve SRAMs at 3.0 mW each (the specification's figure) and the eight tiles (estimate) | R29 |

## Status

Closed:
- Specification, interface, review table (rows R1 to R22) and the notes for
  chip integration (doc/integration.rst, with R29's figures, which `make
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
  the top; the shift simulation passes through all 17 chains of R29's
  netlists (`make check-scan`).
- The outline is held fixed from the specification's outline table, and
  both levels are at their locked die-area caps.
- The tile: `SIGNOFF PASS` from a clean checkout in R39, R37, R29, R25,
  R22 and R20, after leakage recovery, and `signoff run --release` passed
  on R39's tile (28 passed, its recorded figures equal to
  `runs/signoff.csv`).
- The units' places at the top: the APB slave at the west end and each
  pair merge under its tile pair, held by anchors that move their
  registers before the chains are stitched (R27). R29's placement has all
  five in place (doc/images/eid_top_units_r29.png), and `make
  check-floorplan` fails where one is not (seen to fail on R25's
  placement).
- Leakage recovery at both levels in a full run, with the Vt mix met at
  every level and timing met after it at SS, TT and FF in both modes (R29).
  Sign-off's own power check on the databases before and after recovery
  gives the leakage table of runs/r29_clean_make_signoff.rst.
- Own checks run by `make signoff` on both levels' final netlists, all
  passing in R29: scan shift, four-state reset simulation from all-X and
  random starts, Vt shares, flat timing with each tile's parasitics and
  sign-off's port reference, and the floorplan rules. Each was seen to fail
  on a bad input.
- `make handoff` builds the views for chip integration and reads every
  Liberty and SDC once into OpenSTA (36 of 36 on R29's databases; the top's
  views are of a top that is not signed off).

Open:
- **The top's sign-off.** R29's top fails the clocks check on port skew
  (72.8 ps against 47.05 ps at SS, the start registers of ring slices 2 to
  5 on one late leaf) and on clock-pin slew at TT (67.0 ps against 60 ps,
  two registers at the far end of tile feed 0's data-gate leaf). The flow
  had measured neither. The clock stage moves port registers more than
  20 ps off the mean to a leaf near it and splits leaves that slew past
  45 ps at SS on the placement estimate; the global route stage then does
  the same on its own estimate, with each new buffer beside the one it
  copies, port registers far before the mean delayed by one buffer, and a
  global route again after each change (`flow/clock_balance.tcl`,
  `flow/groute.tcl`, review row R21, specification, Clock distribution).
  A clock round after recovery (`flow/clock_eco.tcl`) measures the routed
  top as sign-off does and routes only if it changes something; on R29's
  recovered top its incremental route stopped on DRT-1231 (R31). Judged at global route on
  R29's placement (R34, trial 3): port registers within 29.6 ps, worst
  clock pin 63.7 ps at SS, setup -39.7 ps and hold -19.7 ps on that
  estimate, which the later stages repair on extracted wires. The clock
  round acts only 1 ps inside sign-off's limits. R39 carried all of it:
  its routed top has every port register within 45.9 ps of the mean at SS
  and no register clock pin over 56.6 ps at TT after the timing round;
  after recovery the clock round found nothing to change; sign-off's
  verdict waits on R40.
- The ECO round and the reports of the detailed route and final stages
  still read the constraints before the parasitics, so their port paths
  are judged from a reference pin picked without wires (review row R22);
  the timing round after the ECO round reads them as sign-off does.
- At the global route stage, the closing incremental global route reads
  setup and clock slew worse than a full global route of the same
  database (R37's: -39.7 against -12.5 ps; R39's slowest leaf: 72.7
  against 57.5 ps at SS), and the repair inside the stage sees its changed
  nets on the placement estimate; why the incremental route reads worse
  was not traced.
- The ECO round's incremental route stopped on a kept pin without an
  access point (DRT-1231) in every run of the top from R19 to R29, and
  every signal net was then routed again; the timing round by Vt flavour
  takes back what that costs. Clearing the stopped pin's net only moved the
  stop to the next kept scan-enable pin (R26). The top's ECO round now goes
  to the route of every signal net at once, which saves the 40 minutes of
  the attempt that always stopped.
- The top's clock tree. The tree builder puts the 53 clock gates on a tree
  of their own beside the registers' tree, and the two join only at the
  root, so the SRAM address paths (ring slice registers behind the ingress
  gate into an SRAM hung on the registers' tree) share about 110 ps of
  some 650 ps of clock, and the 5% derate costs the worst of them 52.4 ps
  on R29's final top. Feeding each SRAM's clock from the net that feeds
  its ring slice's ingress gate cut that to 11 ps after the clock stage
  (R30, trial S), but no full run has carried it.
- Scan shift writes random words into the SRAMs, since their enables are not
  gated by `scan_en` (review row R15); the integration notes ask for a table
  reload after any scan test.
- The top is 2.6 times its first estimate of cells, because of the tile
  feeds' and merges' registers (specification, Size).
- Release 1.0 is not made, since the top is not signed off, and `signoff
  run --release` was not run.

## Using it

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 and GNU
make, with the ASAP7 platform under `$FLOW_HOME`. Results go to `build/`.
The test command, which CI runs, is `make ci`. On a clean clone of commit
`e30f2d6` with an empty home folder it closed with `ci: 13 passed, 0 failed`
in about 18 minutes, at a lower priority beside R37.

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
| `make top-clocks` | the clock round on the top's recovered database: where a port register or a register clock pin is within 1 ps of sign-off's port-skew or TT clock-slew limit, the register gets a buffer of its own near the mean or the leaf a larger buffer, touched nets are routed, and the result is measured against both limits |
| `make images` | pictures of both final layouts and the top's floorplan, copied by hand to `doc/images` |
| `make integration-figures RUN=...` | the integration notes' tables from a finished build into `doc/integration_figures.rst` |
| `env LEVEL=eid_top DATABASE=... SPEF=... openroad -exit flow/derate_report.tcl` | where the worst setup and hold paths' clock paths part, and what the derate costs there (`SPEF=placement` after the clock stage; `TO` or `FROM` as `master:pin`) |
| `python3 flow/leakage_split.py .../power/instances.tsv` | leakage at TT by group from a sign-off power run |
| `env DATABASE=build/eid_top/3_place.odb OUTPUT=... openroad -gui -exit flow/unit_image.tcl` | the top's placement with the planned units' registers highlighted (with `QT_QPA_PLATFORM=offscreen`) |
