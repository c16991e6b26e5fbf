R22: make signoff from a clean checkout, with the causes of R21's misses fixed
===============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``907cf7b`` with ``build/`` linked to an empty cache folder, from 11:59 UTC,
on a checkout that did not move. Against R20 it carries:

* the top's timing round (Vt flavours on paths under 5 ps, no wire change)
  and the top's leakage recovery before its final stage;
* recovery that leaves tap, fill and decap cells alone, so that the tile
  keeps the top's tap master (R21's LVS miss);
* a repeater at least every 90 um in every design repair at the top
  (R21's slew miss), and placement's report of the column bus's stages;
* the scan-shift simulation with 10 ps on flop and latch outputs (R21's
  chain 12).

The top's sign-off compared the lock (the locked files were beside the
checkout from 12:48); the tile's, which had ended by then, reports it as
not applicable.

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
     - 44
     - 29
     - 159
     - 88
     - 51
     - 1,224
     - 605
     - 52
     - 77

The tile's whole ``signoff run`` gave ``SIGNOFF PASS`` (26 checks passed;
lock, frozen, macros, antenna, rebuilt, levels, faults and record not
applicable): setup +20.1 ps at SS and hold +11.8 ps at FF over both modes,
port skew 38.2 ps, IR drop 0.30%, leakage 9.0 uW at TT, power 6.09 mW, DRC
and LVS clean, 22,985 placed cells. Leakage recovery::

  leakage recovery: 22268 candidates, 717 clock drivers kept, flavours before R 14079 L 7130 SL 1776
  leakage recovery: before, leakage at TT 33.02 uW in standard cells, 0.00 uW in macros
  leakage recovery: after, func  setup 20.1 ps (TNS 0.0) at SS, hold 10.5 ps (TNS 0.0) at FF
  leakage recovery: flavours after R 21843 L 1003 SL 139
  leakage recovery: after, leakage at TT 6.29 uW in standard cells, 0.00 uW in macros

The 832 tap cells are no longer counted or moved, and stay
``TAPCELL_ASAP7_75t_L`` as at the top.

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
     - 124
     - 225
     - 1,494
     - 461
     - 1,172
     - 3,617
     - 5,598
     - 94

.. list-table::
   :header-rows: 1

   * - top at SS
     - R20
     - R22
   * - setup WNS at placement
     - +12.8 ps
     - +8.9 ps
   * - standard cells at placement (buffers)
     - 52,971 (7,670)
     - 56,461 (11,160)
   * - longest column-bus stage at placement
     - 167.1 um (R20's placement, read later)
     - 91.1 um
   * - setup WNS after the clock tree
     - -3.9 ps
     - -0.1 ps
   * - setup WNS at global route
     - +0.4 ps (ring slice to SRAM address)
     - -25.1 ps (ring slice to SRAM address)
   * - standard cells at global route
     - 58,849
     - 63,033
   * - after detailed route, setup / hold
     - -18.9 / -28.5 ps
     - -7.9 / -19.6 ps
   * - after the ECO round, setup / hold
     - -18.7 / +7.5 ps
     - -36.5 / +3.8 ps
   * - after the timing round, setup / hold
     - +7.0 / +7.5 ps (R21)
     - +7.3 / +3.8 ps
   * - standard cells after the ECO round
     - 62,048
     - 66,059

The 90 um rule on every net cost the ring slices' SRAM address paths 25 ps
at global route: the worst path now passes two pairs of long-wire buffers
between the ratio bins and the address pins. The flow after R22 applies the
rule to the column bus alone (R23).

Detailed route came out better than global route had estimated (setup
-7.9 ps, ring slices +4.1 ps). The ECO round balanced the trees again (top
flops 635.5 ps, tile flops 639.0 ps at SS), inserted 41 buffers and 1,298
hold buffers, and touched 5,845 nets. Its incremental route stopped on
DRT-1231 again, and every signal net was routed again::

  eco: 3028 cells new, resized or moved, 5845 nets touched, 2817 wires removed
  eco: detailed route, incremental
  Error: eco.tcl, 61 detailed route (incremental) stopped: DRT-1231
  eco: 61712 wires removed, every signal net is routed again
  eco: routed by the full route

After it the worst setup path was a clock-gating check, ``compute_rst_n`` to
the enable of tile 0's feed data gate, at -36.5 ps. The timing round moved
42 cells on the nine paths under 5 ps one flavour faster::

  timing eco: round 1, 9 endpoints under 5 ps, 42 cells one flavour faster, setup 7.3 ps at SS
  timing eco: 42 swaps, setup 7.3 ps at SS, hold 3.8 ps at FF
