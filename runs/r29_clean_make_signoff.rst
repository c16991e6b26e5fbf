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

The leakage stage started at 08:49 UTC. Its result, the top's final stage,
sign-off, the own checks and the hand-off views had not come when this
record was written. Sign-off's power check on the timing round's database
(``-D database=5_4_timing``), for leakage before recovery, was started
beside it.
