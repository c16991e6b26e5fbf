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

Figures come from run R22 unless the last column says otherwise: `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit `907cf7b`,
which did not move during the run (6 h 3 min; runs/r22_clean_make_signoff.rst).
Figures that rest on the typical-only SRAM model are estimates. The design
is signed off only by a `SIGNOFF PASS` of the `signoff` command at both
levels. **The tile is signed off (R29, R25, R22 and R20, each from a clean
checkout); the top is not, and no release has been made.**

- R29, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
  `553a745`, started at 03:30 UTC and was still running when this was
  written. It carries the 90 um repeater rule on every design repair at
  the top again, each pair merge's own capture register and the unit
  anchors. Its tile signed off with R25's and R22's figures. Its top put
  every planned unit in its place and reached global route at -6.0 ps of
  setup and -0.3 ps of hold at SS and FF (trial E of R27 gave the same);
  after detailed routing -31.5 and -26.8 ps. The ECO round's incremental
  route stopped on DRT-1231 once more, in its third pass, and every signal
  net was routed again (-41.0 ps); the timing round took the top to
  +5.7 ps of setup and +1.4 ps of hold, with no pin over the slew limit
  (worst 302.6 ps at SS, where R25 had 13 over). Its leakage stage started
  at 08:49 UTC; the top's sign-off is not in this commit.
- R22's top gives `SIGNOFF FAIL` with 28 checks passed and one failed:
  slew at SS on 67 pins behind drivers that its leakage recovery had made
  slower. R25 carried the take-back of such drivers, and stopped in the
  top's leakage stage on one pin that no flavour of its driver could bring
  under 320 ps; R25 had given the 90 um repeater rule to the column bus
  alone (runs/r25_clean_make_signoff.rst).
- R28 carried R25's top on outside make: the top's sign-off failed
  electrical on that pin alone (336.8 ps against 320 ps at SS) and record
  (run without `--record`); setup +6.4 ps, hold +8.3 ps, LVS, DRC, IR drop
  and the other checks passed (runs/r28_top_signoff_past_the_slew_stop.rst).

| target | limit | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS | setup +20.1 ps at SS, hold +11.8 ps at FF over both modes and all corners, after leakage recovery | R22, R25, R29 |
| clock, top | 941 ps at SS | setup +8.3 ps at SS, hold +6.8 ps at FF over both modes and all corners, after leakage recovery (estimates, SRAM view typical only) | R22 |
| clock port skew | 47.1 ps | tile 38.2 ps, top 34.8 ps at SS | R22 |
| slew | 320 ps | tile passes; **top 67 pins over at SS (worst 342.6 ps at `_78252_/A1`)**, behind drivers that recovery slowed; the column bus passes (longest stage 91.1 um at placement). R25: 13 pins over before recovery (worst 351.9 ps), one left after the take-back | R22, R25 |
| flat timing, top with eight tiles | no negative slack | setup +3.1 ps at SS, hold +6.8 ps at FF, both modes; the tile alone +20.1 and +11.8 ps (`make check-flat`) | R22 |
| latency at four engines | 52 cycles | 48 cycles | bench `test=workload` |
| crossing interval | 26.5 cycles at most | 26.0 | bench `test=workload` |
| window engines | 2 to 4, nearest 24,000 cells a tile | 4 | R01 |
| tile cells | about 24,000 planned; at most 48,000 | 17,927 logic cells by sign-off's count, 22,985 placed | R22 |
| top cells | about 17,000 plus 12 SRAMs planned; at most 34,000 | 45,301 logic cells by sign-off's count, 66,059 placed standard cells | R22 |
| tile utilization | 58% | 57.8% at the floorplan, 57.9% at placement; 106.704 x 56.970 um die (6,079 um2, limit 6,080) | R22 |
| die | strip of about 6.5:1, at most 134,900 um2 | 923.076 x 146.070 um (134,834 um2), 6.3:1 | R22 |
| channels between tiles | 10 um at most | 8.05 um | R22 (`make check-floorplan`) |
| global-route overflow | none before detailed routing | none at either level | R22 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 15, tile 27 and 20; top 26 and 15 on the RTL with each pair merge's capture register | R22; R27 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R22 |
| SLVT share | 25% at most | tile 0.6%, top's own cells 2.8%, block 1.2% after recovery (`make check-vt`) | R22 |
| RVT share | 35% at least | tile 95.0%, top's own cells 90.0%, block 93.7% after recovery | R22 |
| leakage at TT | recorded before and after recovery | tile standard cells 33.0 to 6.3 uW, 9.0 uW at sign-off; top standard cells 120.1 to 33.3 uW (estimate); top at sign-off 1.59 mW, almost all the SRAMs' typical-only model (estimate) | R22 |
| static IR drop | 1% tile, 2% top | tile 0.30%; top 1.48% (estimate) | R22 |
| layers | tile M1-M6, top M1-M7, M8-M9 power | tile routed on M2-M6, top on M2-M7 | R22 |
| DRC, LVS | clean | clean at both levels | R22 |
| power | estimate | tile 6.09 mW; top 125.9 mW, of which 120.5 mW in its macros: the twelve SRAMs at 3.0 mW each (the specification's figure) and the eight tiles (estimate) | R22 |

## Status

Closed:
- Specification, interface, review table (rows R1 to R20) and the notes for
  chip integration (doc/integration.rst; R22's sign-off figures, R15's
  where no later run measured them). `make integration-figures` now writes
  their tables from a finished build.
- RTL of both levels at full size, four window engines, frozen at commit
  `1c0372f` with three later changes listed in the specification (RTL
  freeze): a simulation-only assertion, each ring slice's own start
  register, and each pair merge's own capture register (bench, coverage
  and mutants run again on it, R27).
- Reference model and self-checking bench: eleven runs pass on the RTL at
  two, three and four engines. Coverage (100% of lines and branches at both
  levels) and mutants run in CI and in sign-off.
- Scan: every flop but the synchronizers' first stages on a chain, stitched
  by location, 7 chains per tile threaded through the eight tiles and 10 at
  the top; the shift simulation passes through all chains of both R22
  netlists (`make check-scan`).
- The outline is held fixed from the specification's outline table, and
  both levels are at their locked die-area caps.
- The tile: `SIGNOFF PASS` from a clean checkout in R29, R25, R22 and R20,
  after leakage recovery.
- The units' places at the top: the APB slave at the west end and each
  pair merge under its tile pair, held by anchors that move their
  registers before the chains are stitched (R27). R29's placement has all
  five in place (doc/images/eid_top_units_r29.png), and `make
  check-floorplan` now fails where one is not (seen to fail on R25's
  placement).
- Leakage recovery at both levels in a full run (R22), with the Vt mix met
  at every level, and timing met after it at SS and FF in both modes.
  Sign-off's own power check can read the database before recovery
  (`-D database=5_route` at the tile): 43.6 uW of leakage at TT before and
  9.0 uW after in R29's tile.
- Own checks run by `make signoff` on both levels' final netlists, all
  passing in R22: scan shift, four-state reset simulation from all-X and
  random starts, Vt shares, flat timing with each tile's parasitics and
  sign-off's port reference, and the floorplan rules. Each was seen to fail
  on a bad input.
- `make handoff` builds the views for chip integration and reads every
  Liberty and SDC once into OpenSTA (36 of 36 on R22's databases; the top's
  views are of a top that is not signed off).

Open:
- **The top's sign-off.** No clean `make signoff` has signed off the top,
  so there is no release. R29 is the next attempt (Targets).
- The ECO round's incremental route stops on a kept pin without an access
  point (DRT-1231), and every signal net is then routed again (R19 to R22,
  R25, R29); the timing round by Vt flavour takes back what that costs.
  Clearing the stopped pin's net only moved the stop to the next kept
  scan-enable pin (R26).
- The top's clock tree. The tree builder puts the 53 clock gates on a tree
  of their own beside the registers' tree, and the two join only at the
  root, so the SRAM address paths (ring slice registers behind the ingress
  gate into an SRAM hung on the registers' tree) share 92 ps of some
  620 ps of clock, and the 5% derate costs them 55 ps (R30; 54.3 ps on
  R22's final top, 59.0 ps on R28's). Feeding each SRAM's clock from the
  net that feeds its ring slice's ingress gate cut that to 11 ps after the
  clock stage and took 301 repair buffers out by global route, where the
  repair had spent the margin (R30, trial S). Moving the gates onto the
  registers' tree did not balance. Not in the flow; no full run has
  carried a change to the tree.
- Scan shift writes random words into the SRAMs, since their enables are not
  gated by `scan_en` (review row R15); the integration notes ask for a table
  reload after any scan test.
- The top is 2.6 times its first estimate of cells, because of the tile
  feeds' and merges' registers (specification, Size).
- Release 1.0 is not made: the top is not signed off, so `signoff run
  --release` was not run. `signoff/pending` is empty.

## Using it

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 and GNU
make, with the ASAP7 platform under `$FLOW_HOME`. Results go to `build/`.
The test command, which CI runs, is `make ci`. On a clean clone of commit
`e56fcfd` with an empty home folder it closed with `ci: 13 passed, 0 failed`
in about 28 minutes, at a lower priority beside R29's detailed routing.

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
| `make integration-figures RUN=...` | the integration notes' tables from a finished build into `doc/integration_figures.rst` |
| `env LEVEL=eid_top DATABASE=... SPEF=... openroad -exit flow/derate_report.tcl` | where the worst setup and hold paths' clock paths part, and what the derate costs there (`SPEF=placement` after the clock stage; `TO` or `FROM` as `master:pin`) |
| `python3 flow/leakage_split.py .../power/instances.tsv` | leakage at TT by group from a sign-off power run |
| `env DATABASE=build/eid_top/3_place.odb OUTPUT=... openroad -gui -exit flow/unit_image.tcl` | the top's placement with the planned units' registers highlighted (with `QT_QPA_PLATFORM=offscreen`) |
