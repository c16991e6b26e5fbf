R20: make signoff from a clean checkout, with the ring slices' own start registers
=================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``9a4101c`` with ``build/`` linked to an empty cache folder, from 05:58 UTC.
It carries every change since R15: each ring slice with its own start
register (RTL freeze), the outline held fixed (106.704 x 56.970 um tile,
923.076 x 146.070 um top), the top's supply pins on M9, a 10 ps hold margin
over the flow's in the ECO round, the ECO round routing only what it
touched, and detailed route on 12 threads at the tile and 14 at the top.

The checkout moved twice while the top was in placement and routing, each
time to a commit that changed ``flow/eco.tcl`` only (and pictures and
documents that no stage reads): ``18a0da4`` at 06:55 and ``043861a`` at
07:33, after the ECO trials of R19 showed that a second route in a stopped
session fails. Every stage before the ECO round had the same inputs at all
three commits, so its result is the one ``043861a`` gives. The top's ECO
round ran from ``043861a``.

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
     - 34
     - 20
     - 154
     - 87
     - 50
     - 1,626
     - 270
     - 52
     - 73

The tile's whole ``signoff run`` gave ``SIGNOFF PASS`` (26 checks): setup
+20.0 ps at SS and hold +11.8 ps at FF over both modes, IR drop 0.30%,
leakage 10.5 uW at TT, power 6.09 mW, DRC and LVS clean. Leakage recovery
moved the cells from ``R 14079 L 7962 SL 1776`` to ``R 22593 L 1016 SL 208``
(RVT 59% to 95% of the flavoured cells) and setup from +105.1 to +20.0 ps.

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
   * - seconds
     - 98
     - 225
     - 1,328
     - 422
     - 848
     - 3,794
     - 5,575

The top synthesized to 45,301 logic cells (44,311 in R15), 990 more for the
second bank's ratio bins and each ring slice's bank select. Its figures at
SS from the flow's own reports (estimates, the SRAM view being typical
only):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS (FF)
     - standard cells
   * - placement
     - +12.8 ps
     - --
     - 52,971
   * - global route
     - -0.8 ps
     - +3.0 ps
     - 58,849
   * - detailed route
     - -18.9 ps
     - -28.5 ps (TNS -1,637.6)
     - 58,849
   * - ECO round, routed again
     - -18.7 ps (TNS -78.9, 8 endpoints)
     - +7.5 ps
     - 62,048

The clock and balance held: top flops 640.2 ps and tile flops 647.1 ps at
SS after the ECO round's balance. ``u_sequencer.start_q`` is gone from the
worst paths, and the ring slices' own start registers are far from them
(column inputs +84.6 ps).

The ECO round
-------------

The round inserted 63 buffers for slew and 3,135 hold buffers, with
3,201 cells new, resized or moved and 6,155 nets touched. Its incremental
route got through two passes and stopped in the third on
``u_sequencer.drop_pending``'s scan input, which had no access point
(DRT-1231). The stage then started the route that clears 3 um around the
stopped pin. R19 had just shown that this route stops on another pin, so
it was stopped by hand after a minute, and the stage went on to route every
signal net again in a new session, which ended with no violation after
1 h 10 min.

::

  eco: 3201 cells new, resized or moved, 6155 nets touched, 2954 wires removed
  [ERROR DRT-1231] Pin u_sequencer.drop_pending$_SDFF_PN0_/SI does not have access point
  eco: 57392 wires removed, every signal net is routed again
  eco: routed by the full route

After it, setup missed by 18.7 ps at SS on eight SRAM address endpoints of
the ring slices, from the ratio test registers. On the worst one a hold
buffer of the round (``hold23279``, 73 ps) sits on the setup path, since the
register's output also feeds a path that the 15 ps hold target reached. The
path is launched through the ring slice's ingress clock gate at 696.4 ps,
42.5 ps after the SRAM's clock pin (653.9 ps), and the two clock paths part
after the third buffer, so pessimism removal gives back only 15.2 ps of the
derate (R17)::

  696.4 ^ gen_ring[0].u_ring_slice.gen_ratio[11].term[27]$_DFF_P_/CLK
  795.3 v gen_ring[0].u_ring_slice.gen_ratio[11].term[27]$_DFF_P_/QN
  868.4 v hold23279/Y (BUFx2_ASAP7_75t_R)

The top's ``signoff run`` started after the final stage and was stopped by
hand once this report was read, with size, design, equivalence, structure,
bench, RTL, coverage and gate-level simulation passed. Run R21 carries the
same ECO database on through a timing round.

Not checked
-----------

The top of R20 had no whole sign-off run. Leakage recovery at the top was
not in the flow of this run.
