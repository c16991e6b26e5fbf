R29: make signoff from a clean checkout, with the unit anchors
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``553a745`` with ``build/`` linked to an empty cache folder, from 03:30 UTC,
on a checkout that did not move, followed by ``make handoff``. Against R25's
commit it carries the 90 um repeater rule on every design repair at the top
again (R25's cause), each pair merge's own capture register (RTL), and the
unit anchors (R27). The clock stage trials of R30 and other OpenROAD
sessions ran beside it at 4 threads until global route, so the stage times
of this run are longer than R25's where they overlapped.

The tile
--------

The tile's stages and figures equal R25's: ``SIGNOFF PASS`` (27 checks
passed; frozen, macros, antenna, rebuilt, levels, faults and record not
applicable), setup +20.1 ps at SS, hold +11.8 ps at FF, 19,720 timed
endpoints, power 6.09 mW, leakage 9.0 uW at TT, cell area 3,806.6 um2.

Sign-off's power check on the tile's database before leakage recovery
(``signoff run signoff/eid_tile.toml --only power -D database=5_route``,
4 min 26 s) and the run's own, split by ``flow/leakage_split.py``::

  before recovery (5_route)   logic cells  22985   43.56 uW
  after recovery (6_final)    logic cells  22985    8.99 uW

The top
-------

.. list-table::
   :header-rows: 1

   * - stage
     - synth
     - floorplan
     - place
     - cts
     - groute
     - route
     - eco
     - timing
   * - seconds
     - 107
     - 308
     - 2,209
     - 539
     - 1,446
     - 5,021
     - 6,995
     - 136

The placement is trial E's of R27, and so are the clock stage and global
route, to the picosecond:

.. list-table::
   :header-rows: 1

   * - top at SS and FF
     - R25
     - R29
   * - setup WNS at placement
     - +12.8 ps
     - -5.6 ps
   * - after the clock tree, setup / hold
     - -3.9 / -3.2 ps
     - +2.0 / +5.0 ps
   * - at global route, setup (TNS) / hold
     - -23.6 ps (-94.7) / +4.8 ps
     - -6.0 ps (-6.0) / -0.3 ps
   * - after detailed route, setup (TNS) / hold (TNS)
     - -22.3 / -18.6 ps
     - -31.5 (-151.9) / -26.8 ps (-1,460.5)
   * - after the ECO round, setup (TNS) / hold
     - -6.2 / +4.1 ps
     - -41.0 (-462.5) / +8.5 ps
   * - after the timing round, setup / hold
     - +6.4 / +4.1 ps
     - +5.7 / +1.4 ps

The anchors put every planned unit in its place (``make check-floorplan``
on ``3_place.odb``)::

  unit anchors: APB slave, 707 registers spread over 88.1 x 13.3 um moved from 331.0 to 30.5 um along the strip
  unit anchors: pair merge 0, 356 registers spread over 97.7 x 12.4 um moved from 249.7 to 117.3 um along the strip
  unit anchors: pair merge 3, 372 registers spread over 155.0 x 16.7 um moved from 657.8 to 805.8 um along the strip
  APB slave: 374 registers centred at 28.2 115.0 um, place 0.5 85.5 to 60.5 145.5 um
  pair merge 0: 356 registers centred at 117.3 19.5 um, place 72.3 0.5 to 162.3 28.6 um
  pair merge 3: 372 registers centred at 805.8 18.2 um, place 760.8 0.5 to 850.8 28.6 um
  check_floorplan: build/eid_top/3_place.odb passes

.. figure:: ../doc/images/eid_top_units_r29.png

   R29's placement with the registers of the APB slave (west end), the
   compute side of configuration (centre, north band) and the four pair
   merges (south band) highlighted (``flow/unit_image.tcl``).

The ECO round's incremental route got further than before, into its third
pass, and then stopped on DRT-1231 on two scan inputs that it had not
touched; every signal net is routed again::

  eco: 3423 cells new, resized or moved, 6485 nets touched, 3073 wires removed
  [ERROR DRT-1231] Pin tbl_wdata\[30\]$_SDFF_PN0_/SI does not have access point
  [ERROR DRT-1231] Pin gen_quad\[0\].u_merge_quad.merged\[165\]$_DFF_P_/SI does not have access point
  eco: 63770 wires removed, every signal net is routed again
  eco: routed by the full route

The full route again cost setup (-41.0 ps), and the timing round by Vt
flavour took it back. Unlike R25's, the timing round's database has no pin
over the slew limit at SS (OpenSTA in OpenROAD on ``5_4_timing.odb`` with
its SPEF)::

  gen_quad[0].u_merge_quad.merged[158]$_DFF_P_/D  320.00  302.55   17.45 (MET)

The session that ran R29 ended in the top's leakage stage at about
09:10 UTC, and every process stopped with it. The same checkout, still at
``553a745``, was started again with the same command at 09:19 UTC. The
stages keep their results by the content of their inputs, so the tile and
the top up to the timing round were taken as they were, the tile's
sign-off ran again (``SIGNOFF PASS``, 27 passed, the same figures), and the
top's leakage stage ran from its start.

Leakage recovery at the top
---------------------------

The stage ran its eight rounds in 57.7 minutes (3,460 s), and the slew
take-back then brought 38 pins back under the limit by moving ten drivers
one flavour faster::

  leakage recovery: 67641 candidates, 1089 clock drivers kept, flavours before R 36696 L 23527 SL 8507
  leakage recovery: before, func  setup 5.7 ps (TNS 0.0) at SS, hold 1.4 ps (TNS 0.0) at FF
  leakage recovery: before, leakage at TT 131.70 uW in standard cells, 1546.80 uW in macros
  leakage recovery: round 8, threshold  28 ps:    11 moved up, 3845 taken back, setup 7.0 ps, hold 8.3 ps, 56.4 minutes
  slew take-back: pass 1, 38 pins over at ss_func, 10 drivers one flavour faster
  slew take-back: no pin over its limit at ss_func after 10 cells moved
  leakage recovery: flavours after R 61065 L 5195 SL 2470
  leakage recovery: after, func  setup 7.0 ps (TNS 0.0) at SS, hold 8.3 ps (TNS 0.0) at FF
  leakage recovery: after, shift setup 9070.7 ps (TNS 0.0) at SS, hold 18.8 ps (TNS 0.0) at FF
  leakage recovery: after, leakage at TT 40.35 uW in standard cells, 1546.80 uW in macros

The macro figure is the SRAMs' typical-only model, an estimate. The final
stage took 293 s.

Sign-off
--------

The tile signed off again with the same figures. The top's sign-off
failed one check, clocks, on two causes::

  FAIL  clocks       11 of 16 items passed, 4484 s
          fail port_skew/func/SS/clk: 0.072761 ns (at most 0.04705), gen_ring[5].u_ring_slice.start_q$_DFF_P_/CLK at 0.7228, mean 0.65; 4 of 739 port registers over
          fail slew/func/TT: 66.97 ps (at most 60), gen_tile[0].col_data[294]$_DFF_P_/CLK; 2 of 7613 pins over
          fail port_skew/func/TT/clk: 0.065018 ns (at most 0.04705), ...
          fail port_skew/func/FF/clk: 0.060475 ns (at most 0.04705), ...
          fail slew/shift/TT: 66.97 ps (at most 60), gen_tile[0].col_data[294]$_DFF_P_/CLK; 2 of 7613 pins over
  SIGNOFF FAIL eid_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup and hold at every corner in both modes,
electrical (no pin over the slew limit, worst 318.4 ps at SS), LVS, DRC,
the grid, IR drop (VDD 1.42%, VSS 1.48%, estimates), the crossings,
port skew of ``pclk``, the SDC and exception checks, mutants, coverage
and the gate-level simulation.

* Port skew. The start registers of ring slices 2 to 5, which take
  ``col_start``, sit on one leaf of the register tree
  (``clknet_leaf_24_clk_regs``) with two sequencer registers, 72.8 ps
  after the mean arrival of 650.0 ps at SS, against 47.05 ps. The path
  into them from ``col_start`` carries hold buffers sized to that late
  clock (setup +18.5 ps at SS). R28's tree had them within the limit (34.6
  ps at worst); the flow itself never measured port skew.
* Clock slew at TT. The leaf of tile feed 0's data gate
  (``clknet_leaf_18_gen_tile[0].u_feed.data_clk``, a ``BUFx8`` with twelve
  registers) slews to 67.0 and 61.6 ps at its two far registers at TT,
  against 60 ps. The flow loads SS and FF only and never looked at TT.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``eid_tile``
     - ``eid_top``
   * - verdict
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF FAIL``, 28 passed, clocks failed
   * - setup slack, SS / TT / FF (func)
     - +20.1 / +271.8 / +412.2 ps
     - +7.0 / +147.2 / +223.5 ps
   * - hold slack, SS / TT / FF (func)
     - +42.1 / +25.4 / +11.8 ps
     - +36.8 / +23.4 / +8.3 ps
   * - port skew at SS, ``clk``
     - 38.2 ps
     - **72.8 ps** (limit 47.05)
   * - register clock-pin slew at TT
     - passes
     - **67.0 ps** (limit 60)
   * - timed endpoints
     - 19,720
     - 38,436
   * - logic cells by sign-off's count / placed
     - 17,927 / 22,985
     - 44,688 / 68,730
   * - cell area
     - 3,806.6 um2
     - 9,377.0 um2
   * - power at TT (top: estimate)
     - 6.09 mW
     - 126.0 mW, of which 120.5 mW in macros
   * - static IR drop, worst rail
     - 0.30%
     - 1.48% (estimate)

Leakage before and after recovery
---------------------------------

Sign-off's own power check at TT on each level's database before recovery
(tile ``5_route``, top ``5_4_timing``, run with ``--only power -D
database=...``) and the run's own on ``6_final``, split by
``flow/leakage_split.py``. The SRAM figure is the typical-only model, an
estimate; the tiles' view carries no leakage, so the block counts eight
times the tile's own figure.

.. list-table::
   :header-rows: 1

   * - leakage at TT
     - before recovery
     - after recovery
   * - ``eid_tile``, 22,985 cells
     - 43.56 uW
     - 8.99 uW
   * - ``eid_top`` own cells, 68,730
     - 189.37 uW
     - 57.16 uW
   * - twelve SRAMs (estimate)
     - 1,546.80 uW
     - 1,546.80 uW
   * - block standard cells (top and 8 tiles)
     - 537.85 uW
     - 129.08 uW
   * - whole block (estimate)
     - 2,084.65 uW
     - 1,675.88 uW

The flow's own figures for the top's standard cells, from OpenROAD's
power report in the leakage stage, are 131.70 uW before and 40.35 uW
after; we have not traced why they read lower than sign-off's. The slack
that recovery left at each corner is in the table above. Vt shares after recovery
(``make check-vt``)::

  eid_tile: SLVT at most 25%: pass  0.6%        RVT at least 35%: pass  95.0%
  eid_top own cells: SLVT at most 25%: pass  3.6%   RVT at least 35%: pass  88.8%
  block (eid_top own cells and 8 x eid_tile): SLVT at most 25%: pass  1.4%   RVT at least 35%: pass  93.3%

Own checks
----------

All five passed on R29's final databases: scan shift through all 17
chains, reset simulation, Vt shares, flat timing and the floorplan rules
(the placement check as at ``553a745``). Flat timing of the top with its
eight tiles::

  ss  func   setup  pass  WNS      3.2 ps   worst gen_tile[4].tile_rst_n$_DFF_P_/QN -> gen_tile[4].u_tile/u_config.g_bank[1].g_addr[3].u_cg.u_icg/ENA
  ff  func   hold   pass  WNS      8.3 ps   worst gen_ring[4].u_ring_slice.gen_ratio[10].base[5]$_DFF_P_/QN -> gen_ring[4].u_ring_slice.et_q[5]$_DFF_P_/SI

The derate on the final top (``flow/derate_report.tcl``, func, the flow's
scenes): the worst setup path at SS, into ring 0's SRAM address, shares
110.7 ps of clock and the derate costs it 52.4 ps; the worst hold path at
FF shares 55.9 ps and the derate costs it 35.0 ps.

What was not done
-----------------

The top is not signed off, so no release was made, and ``make handoff``
built its views from a top that is not signed off. The cause of each
miss and the clock round that answers them are in R31.
