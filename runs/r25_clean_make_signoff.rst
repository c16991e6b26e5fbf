R25: make signoff from a clean checkout, with the slew take-back
================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``1a77fe2`` with ``build/`` linked to an empty cache folder, from 19:28 to
00:26 UTC (4 h 58 min, 26.7 GB at most), on a checkout that did not move.
Against R22's commit it carries the slew take-back at the end of the
leakage stage (R24), recovery that takes cells back by distance before it
undoes a round (R23), and the 90 um repeater rule on the column bus alone
instead of on every net. The tile signs off again. The top's leakage stage
stopped on one pin that the take-back could not bring under the slew
limit, so the top reached neither its final stage nor its sign-off, and
the own checks and hand-off views, which need both final databases, did
not run.

The tile
--------

.. list-table::
   :header-rows: 1

   * - stage
     - synth
     - floorplan
     - place
     - cts
     - groute
     - route
     - leakage
     - final
     - views
   * - seconds
     - 33
     - 21
     - 119
     - 76
     - 45
     - 1,380
     - 441
     - 43
     - 66

The tile's whole ``signoff run`` gave ``SIGNOFF PASS`` (27 checks passed;
frozen, macros, antenna, rebuilt, levels, faults and record not
applicable, the last since ``--record`` wrote its 15 figures), with the
same figures as R22: setup +20.1 ps at SS, hold +11.8 ps at FF, 19,720
timed endpoints, power 6.09 mW, cell area 3,806.6 um2 on a 6,078.9 um2 die.
After its leakage recovery: flavours R 21,843, L 1,003, SL 139; func setup
+20.1 ps, hold +10.5 ps in the flow.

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
     - leakage
   * - seconds
     - 90
     - 196
     - 1,248
     - 379
     - 883
     - 3,488
     - 5,387
     - 138
     - 3,977 (stopped)

.. list-table::
   :header-rows: 1

   * - top at SS
     - R22
     - R25
   * - setup WNS at placement
     - +8.9 ps
     - +12.8 ps
   * - after the clock tree, setup / hold
     - -0.1 / -3.2 ps
     - -3.9 / -3.2 ps
   * - at global route, setup (TNS) / hold
     - -25.1 ps / -3.8 ps
     - -23.6 ps (-94.7) / +4.8 ps
   * - after detailed route, setup / hold
     - -7.9 / -19.6 ps
     - -22.3 / -18.6 ps
   * - after the ECO round, setup / hold
     - -36.5 / +3.8 ps
     - -6.2 / +4.1 ps
   * - after the timing round, setup / hold
     - +7.3 / +3.8 ps
     - +6.4 / +4.1 ps

The ECO round's incremental route stopped on DRT-1231 again, and every
signal net was routed again (59,197 wires)::

  eco: 3434 cells new, resized or moved, 6570 nets touched, 3143 wires removed
  eco: detailed route, incremental
  Error: eco.tcl, 61 detailed route (incremental) stopped: DRT-1231
  eco: 59197 wires removed, every signal net is routed again
  eco: routed by the full route

Leakage recovery ran its eight rounds in 65.8 minutes, and then the slew
take-back::

  leakage recovery: 63179 candidates, 1090 clock drivers kept, flavours before R 37020 L 19457 SL 7792
  leakage recovery: before, func  setup 6.4 ps (TNS 0.0) at SS, hold 1.2 ps (TNS 0.0) at FF
  leakage recovery: before, leakage at TT 116.30 uW in standard cells, 1546.80 uW in macros
  leakage recovery: round 1, threshold 400 ps:  7515 moved up,  308 taken back, setup 6.4 ps, hold 2.6 ps, 3.5 minutes
  ...
  leakage recovery: round 8, threshold  28 ps:    28 moved up, 6196 taken back, setup 6.4 ps, hold 8.4 ps, 65.8 minutes
  slew take-back: pass 1, 91 pins over at ss_func, 20 drivers one flavour faster
  slew take-back: pass 2, 13 pins over at ss_func, 3 drivers one flavour faster
  slew take-back: pass 3, 1 pins over at ss_func, 0 drivers one flavour faster
  Error: leakage.tcl, 421 slew take-back: 1 pins stay over their limit at ss_func, first gen_tile[0].u_feed.u_data_gate.u_icg/SE

The cause
---------

The pins were over the limit before recovery. On the timing round's
database (``5_4_timing.odb`` with its SPEF, SS, OpenSTA in OpenROAD, with
and without ``scan_en`` held at 0) 13 pins are over 320 ps::

  gen_tile[0].u_feed.u_data_gate.u_icg/SE  320.00  351.92  -31.92 (VIOLATED)
  place15410/A                             320.00  349.93  -29.93 (VIOLATED)
  place15351/A                             320.00  347.48  -27.48 (VIOLATED)
  _66517_/B1                               320.00  346.49  -26.49 (VIOLATED)
  ...
  gen_quad[0].u_merge_quad.merged[9]$_DFF_P_/QN  320.00  338.90  -18.90 (VIOLATED)

The same report on R22's timing-round database lists none. The clock
gate's enable is driven by ``wire25076``, a ``BUFx2_ASAP7_75t_L`` with one
load, which the take-back had brought to SLVT with the pin still over.
R22 gave every design repair at the top a repeater at least every 90 um;
R25 gave that rule to the column bus alone, so that the other long nets
kept the repair's own stages, whose slew the estimate before routing
under-read. The narrower rule had been meant to give the SRAM address
paths back 25 ps at global route, and did not (-23.6 ps against R22's
-25.1). The flow after R25 gives every design repair at the top the 90 um
rule again. A miss that no flavour can fix needs a larger driver, which
the leakage stage, whose cells keep their layout, cannot give; it stops,
as it should.

Not run
-------

The top's final stage and sign-off, ``make check-scan``, ``check-reset``,
``check-vt``, ``check-flat`` and ``check-floorplan``, and ``make
handoff``. The log of the top's leakage stage was written over by R28,
which ran the stage again in the same tree; the lines above were read from
it before that.
