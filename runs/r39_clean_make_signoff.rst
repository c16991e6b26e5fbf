R39 and R40: make signoff from a clean checkout, idle balance buffers removed
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``c21b8f0``, with ``build/`` linked to an empty cache folder, on a checkout
that does not move; ``make handoff`` follows. Against R37's commit it
removes every balance buffer that drives nothing after a round of the
global route stage's balance (R37 stopped on three of them, DRT-0222), and
keeps the stage's closing incremental global route. The RTL, constraints and every stage before the top's global route are as
in R37.

The run started at 20:28 UTC on 2026-12-27. The session that started it
ended at about 20:50 UTC, in the tile's detailed route, and every process
stopped with it. The same checkout, still at ``c21b8f0``, was started again
with the same command at 21:05 UTC; the stages that had ended were kept by
their inputs' content, and the tile's detailed route ran from its start.

Stage times (seconds): tile synthesis 29, floorplan 18, placement 101,
clock 66, global route 40, detailed route 859, leakage 395, final 39,
views 60; top synthesis 79, floorplan 170, placement 1,339, clock stage
415, global route 2,113 (three balance rounds), detailed route 3,059, ECO
round 3,147, timing round 95.

The tile
--------

``SIGNOFF PASS`` (27 passed; frozen, macros, antenna, rebuilt, levels,
faults and record not applicable), setup +20.1 ps at SS, hold +11.8 ps at
FF, 19,720 timed endpoints, 22,985 placed cells, cell area 3,806.6 um2,
power 6.09 mW, as in R29 and R37.

Sign-off's power check on the tile's database before recovery
(``signoff run signoff/eid_tile.toml -j 2 --only power -D
database=5_route --out build/power_before/eid_tile``, 266 s), split by
``flow/leakage_split.py``: 43.56 uW in 22,985 logic cells at TT, against
8.99 uW after recovery (R29's figure; the run's own power check passed).

The tile's release run, ``signoff run signoff/eid_tile.toml -j 3
--release --out build/release/eid_tile`` in the same checkout after the
recorded run (17 minutes): ``SIGNOFF PASS eid_tile: 28 passed``; the
``record`` check, not applicable in the recorded run, compared 17 figures
with the ones that run wrote to ``runs/signoff.csv`` and passed.

The top
-------

.. list-table::
   :header-rows: 1

   * - top
     - R37
     - R39
   * - after the clock stage, setup / hold
     - +1.2 / +5.0 ps
     - +1.2 / +5.0 ps
   * - balance rounds at global route
     - 3: 15 port registers moved or delayed, 5 leaves changed
     - 3: 15 port registers moved or delayed, 5 leaves changed, three idle buffers removed
   * - port registers, stage's closing estimate, earliest / latest
     - -29.6 / +23.3 ps
     - -33.7 / +25.3 ps
   * - worst register clock-pin slew at SS, stage's closing estimate
     - 63.7 ps
     - 72.7 ps
   * - at global route, setup WNS (TNS)
     - -39.7 (-99.2) ps
     - -10.6 (-15.9) ps
   * - at global route, hold WNS (TNS)
     - -19.7 (-2,266.1) ps
     - -1.0 (-2.7) ps
   * - detailed route
     - stopped at once (DRT-0222)
     - 51 minutes, no violation
   * - after detailed route, setup WNS (TNS)
     - --
     - -18.5 (-35.3) ps
   * - after detailed route, hold WNS (TNS)
     - --
     - -28.5 (-1,667.2) ps
   * - standard cells after detailed route
     - --
     - 65,709 (9,160.1 um2)
   * - after the ECO round's full route, setup WNS (TNS)
     - --
     - -94.5 (-1,231.9) ps
   * - after the ECO round's full route, hold WNS (TNS)
     - --
     - +6.7 (0) ps
   * - after the timing round, setup / hold
     - --
     - +7.3 / +6.7 ps

The ECO round (3,147 s) put two buffers ahead of the top's register tree
to meet the tiles' (top registers 616.9 ps against the tiles' 653.4 ps at
SS before, 655.8 against 650.7 after), added 43 buffers on long wires or
slew and 3,043 hold buffers, and routed all 64,326 signal nets again: from
37,098 violations in the first pass to none. Its worst setup path after
that route was ``u_sequencer.drop_count[6]`` at -94.5 ps (a path through
the resizer's earlier rebuffering). The timing round by Vt flavour then
moved 131 cells one flavour faster in four rounds and ended at +7.3 ps of
setup at SS and +6.7 ps of hold at FF (R29: -41.0 ps after the ECO round,
+5.7 ps after the timing round).

The clocks measured as sign-off measures them (``flow/clock_balance.tcl``
procedures, in a session of their own on each database with its SPEF;
clock-pin slew in a session at TT alone):

.. list-table::
   :header-rows: 1

   * - top
     - after detailed route
     - after the timing round
   * - port registers, earliest / latest from the mean at SS (limit 47.05 ps)
     - -37.5 / +45.4 ps
     - -37.3 / +45.9 ps
   * - latest port register
     - ``gen_quad[0].u_merge_quad.west_wins[2]``
     - the same
   * - worst register clock-pin slew at TT (limit 60 ps)
     - 56.5 ps, ring slice 5's start register
     - 56.6 ps, the same

Both are inside sign-off's limits; the latest port register is 0.15 ps
inside the clock round's 46.05 ps, so the round acts only if recovery
moves it.

The stop in the leakage stage
-----------------------------

The top's leakage stage started at 00:25 UTC on 2026-12-28 and read
setup 17 ps worse than the timing round had left it::

  timing eco: 131 swaps, setup 7.3 ps at SS, hold 6.7 ps at FF
  leakage recovery: before, func  setup -9.3 ps (TNS -40.9) at SS, hold 6.7 ps (TNS 0.0) at FF

Recovery keeps every endpoint at the smaller of its slack before and its
margin, and repairs nothing, so its rounds held -9.1 ps, and sign-off
would have failed setup. The worst path in the leakage stage's order
(``flow/leakage.tcl`` up to its modes, then ``report_checks`` at
``ss_func``) runs from ``col_valid`` into the enable of ring slice 2's
ingress clock gate::

  clock network delay (propagated)   708.65   (input's reference)
  input external delay               425.00
  ...gen_ring[2].u_ring_slice.u_ingress_gate.u_icg/ENA arrives 1391.01
  clock network delay at the gate    536.21
  library setup time                 -67.49
  slack                               -9.29

The SDC counts each port budget from the register clock pin nearest the
mean arrival (``at_mean_arrival``), and picks that pin when it is read.
Sign-off reads the parasitics first and the SDC after them (its
``timing/func/SS/sta.tcl``), and so does the leakage stage's mode setup.
The timing round, the ECO round, the clock round and the final stage's
report open the database with the SDC and read the parasitics after it,
so their pin was picked on arrivals without wires: on the timing round's
database it was ``u_merge_final.west_select[5]``, whose extracted arrival
(685.31 ps) lies 23.3 ps before the pin picked with wires. The same path
read +14.05 ps there. In R29 the worst path was not a port path, and the
two orders agreed.

The leakage stage was stopped by hand at 00:40 UTC in its fifth round.
``4f1f5bc`` opens the timing round's and the clock round's databases with
their parasitics read before the constraints (``flow/extracted.tcl``),
and leaves a cell under 10 ps of hold slack at its flavour in the timing
round, since no later stage repairs hold. The ECO round, the detailed
route's report and the final stage's report keep the old order: the ECO
round's repair is followed by the timing round, which now reads as
sign-off does, and changing them would have meant routing the top again.

R40: the same checkout at 4f1f5bc
---------------------------------

The R39 checkout was moved to ``4f1f5bc`` (a fast-forward; nothing else
changed) and started again with the same command at 00:45 UTC. Stages are
kept by their inputs' content: the tile and the top up to the ECO round
were taken from R39, since none of their inputs changed, and the top's
timing round and everything after it ran at ``4f1f5bc``. A clean clone of
``4f1f5bc`` gives those earlier stages the same inputs.

The timing round now read the port paths as sign-off does (setup -94.5 ps,
TNS -1,272.9 ps before it, against -1,231.9 ps in R39's round), moved 137
cells one flavour faster in four rounds, left two at theirs for hold, and
ended at +7.3 ps of setup and +6.7 ps of hold; the leakage stage then read
the same::

  leakage recovery: before, func  setup 7.3 ps (TNS 0.0) at SS, hold 6.7 ps (TNS 0.0) at FF

The global route stage's estimates
----------------------------------

The stage reports on the estimate of its closing incremental global
route, and read both setup and clock slew worse than a full global route
of the same database:

* R37's ``5_1_grt.odb``: setup +19.1 ps (TNS 0) on the placement
  estimate, -12.5 ps (TNS -13.0) after a full global route, against the
  stage's own -39.7 ps. The stage's worst path (``compute_rst_n`` into a
  pair merge's clock gate) is not among the worst after the full route,
  whose worst are SRAM address paths.
* R39's ``5_1_grt.odb``: the leaf of ring slices 2 to 5's start registers
  (``clock_split_grt2_1``, a BUFx12 some 40 um west of them) slews 13.7 ps
  on the placement estimate and 57.5 ps after a full global route,
  against the stage's own 72.7 ps.

The repair inside the stage sees each net that it changed on the
placement estimate until the closing route (repair_timing ended at
+0.156 ps in R39), which accounts for the gap between its last figure and
the report. Why the incremental route reads worse than a full one was not
traced. The detailed route follows the incremental route's guides.

The tile's stages were all kept, and its sign-off ran again beside the
top's flow: ``SIGNOFF PASS eid_tile: 27 passed``, the same figures.

Leakage recovery at the top ran its eight rounds in 58.8 minutes, and the
slew take-back then moved ten drivers one flavour faster to bring 52 pins
back under 320 ps at SS::

  leakage recovery: 67691 candidates, 1106 clock drivers kept, flavours before R 36818 L 23532 SL 8447
  leakage recovery: before, leakage at TT 129.59 uW in standard cells, 1546.80 uW in macros
  leakage recovery: round 8, threshold  28 ps:     5 moved up, 9135 taken back, setup 7.3 ps, hold 7.1 ps, 58.3 minutes
  slew take-back: pass 1, 52 pins over at ss_func, 10 drivers one flavour faster
  leakage recovery: flavours after R 57480 L 6481 SL 4836
  leakage recovery: after, func  setup 7.3 ps (TNS 0.0) at SS, hold 7.1 ps (TNS 0.0) at FF
  leakage recovery: after, shift setup 9066.3 ps (TNS 0.0) at SS, hold 8.3 ps (TNS 0.0) at FF
  leakage recovery: after, leakage at TT 62.14 uW in standard cells, 1546.80 uW in macros

These are the stage's own figures; the leakage table from sign-off's power
check before and after recovery is for the end of the run. The clock round
(257 s) measured the recovered top as sign-off does and changed nothing,
so nothing was routed::

  clock eco: worst port register gen_quad\[0\].u_merge_quad.west_wins\[2\]$_DFF_P_ at +45.9 ps from the mean (limit 47.1)
  clock eco: every port register within the limit, no register clock pin over 60.0 ps at TT

Stage times of R40 (seconds): timing round 96, leakage 3,553, clock round
257, final 201. The top's sign-off (3,699 s for its longest check,
routing) and the own checks started at about 01:54 UTC::

  SIGNOFF PASS eid_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eid_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... synth_cells=49747 die_area_um2=1.3483e+05 cell_area_um2=9386.1 power_mw=126.19
           setup_slack_ns=0.007333 hold_slack_ns=0.007147 timed_endpoints=38436 latency_margin_cycles=4

The own checks all passed (scan, reset, Vt shares, flat timing, floorplan).
Vt shares by ``make check-vt``: tile RVT 95.0%, SLVT 0.6% of 22,985; the
top's own cells RVT 83.6%, SLVT 7.0% of 68,797; the block RVT 91.9%,
SLVT 2.4% of 252,677. Flat timing of the top with its eight tiles: setup
+7.3 ps at SS, hold +6.2 ps at FF in both modes. ``make handoff``, sign-off's
power check before recovery at the top, the integration figures, the
pictures and the release runs were still to run when this was written.

