R22: make signoff from a clean checkout, with the causes of R21's misses fixed
===============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``907cf7b`` with ``build/`` linked to an empty cache folder, from 11:59 to
18:02 UTC (6 h 3 min, 26.4 GB at most), on a checkout that did not move.
The tile signs off; the top gives ``SIGNOFF FAIL`` on one check, slew at
SS on 67 pins that the top's leakage recovery left behind. Against R20 it carries:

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
     - leakage
     - final
   * - seconds
     - 124
     - 225
     - 1,494
     - 461
     - 1,172
     - 3,617
     - 5,598
     - 94
     - 2,550
     - 250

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

Leakage recovery at the top
---------------------------

With the script of ``907cf7b`` (rounds undone whole where an endpoint stays
under its floor; none was undone here)::

  leakage recovery: 64968 candidates, 1091 clock drivers kept, flavours before R 37522 L 20803 SL 7734
  leakage recovery: before, func  setup 7.3 ps (TNS 0.0) at SS, hold 3.8 ps (TNS 0.0) at FF
  leakage recovery: before, leakage at TT 120.13 uW in standard cells, 1546.80 uW in macros
  leakage recovery: flavours after R 59432 L 4788 SL 1839
  leakage recovery: after, func  setup 8.3 ps (TNS 0.0) at SS, hold 6.8 ps (TNS 0.0) at FF
  leakage recovery: after, shift setup 9040.2 ps (TNS 0.0) at SS, hold 15.7 ps (TNS 0.0) at FF
  leakage recovery: after, leakage at TT 33.25 uW in standard cells, 1546.80 uW in macros
  leakage recovery: 42.1 minutes

The macro figure is the SRAMs' typical-only model, and the tile's view has
no leakage, so these are estimates.

Sign-off
--------

The top's whole ``signoff run`` (``-j 10 --record``, 65 minutes beside the
own checks) compared the lock and gave::

  FAIL  electrical   11 of 13 items passed, 2866 s
          fail slew/func/SS: 67 pins over; worst _78252_/A1 0.3426 ns (at most 0.32), _49126_/B2 0.3426 ns (at most 0.32)
          fail slew/shift/SS: 67 pins over; worst _78252_/A1 0.3426 ns (at most 0.32), _49126_/B2 0.3426 ns (at most 0.32)
  SIGNOFF FAIL eid_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top
     - R21
     - R22
   * - setup at SS, both modes (estimate)
     - +7.0 ps
     - +8.3 ps
   * - hold at FF, both modes
     - +0.6 ps
     - +6.8 ps
   * - port skew (limit 47.1 ps)
     - 40.3 ps
     - 34.8 ps
   * - slew over 320 ps at SS
     - 2 pins (column bus)
     - 67 pins (behind recovered drivers)
   * - LVS
     - 832 n-wells without a tap
     - passes
   * - DRC
     - clean
     - clean
   * - static IR drop (estimate)
     - 1.48%
     - 1.48%
   * - clock arrival at the top's registers, SS / TT / FF
     - 650.5 / 492.7 / 402.7 ps
     - 641.5 / 484.9 / 395.8 ps
   * - ``pclk`` arrival, SS / TT / FF
     - 353.6 / 273.1 / 229.5 ps
     - 365.0 / 283.3 / 239.2 ps
   * - leakage at TT (estimate)
     - 1.71 mW
     - 1.59 mW
   * - power (estimate)
     - 77.3 mW
     - 125.9 mW, 120.5 mW of it in the SRAMs
   * - placed standard cells
     - 62,048
     - 66,059

The LVS and column-bus misses of R21 are gone. All 67 pins lie behind ten
drivers that recovery made slower: the worst net, ``_12921_``, is driven by
an ``INVx1_ASAP7_75t_L`` with nine loads. Recovery judges setup and hold at
every endpoint but not slew. The power figure differs from R21's in the
SRAMs' share of the workload and was not looked into.

Own checks
----------

``make signoff`` ran them beside the top's sign-off, on the final netlists
and databases, and all passed:

* scan shift: the tile's 7 chains (15 checks) and the top's 17 (42 checks,
  828 s), chain 12 included;
* reset simulation: tile 12 and top 27 checks;
* Vt shares: tile 0.6% SLVT and 95.0% RVT of 22,985 cells; the top's own
  66,059 cells 2.8% and 90.0%; the block (the top and eight tiles) 1.2% and
  93.7%;
* flat timing of the top with its eight tiles, 249,951 cells: setup +3.1 ps
  at SS (``gen_tile[7].tile_rst_n`` into the tile), hold +6.8 ps at FF, both
  modes; the tile alone +20.1 and +11.8 ps;
* floorplan rules at both levels; the APB slave is centred at x = 327.9 um
  and pair merges 0 and 3 at 245.2 and 667.9 um, away from their places
  (reported, not judged).

Hand-off views
--------------

``make handoff-views`` ran on R22's build beside the top's sign-off, once
the final stage had ended (8 minutes): every view of both levels, and the
check read every Liberty and SDC into OpenSTA on the final netlists
(``36 passed, 0 failed``). Its manifest names ``907cf7b-dirty``, since the
sign-off's ``--record`` had written ``runs/signoff.csv`` in the checkout.
The views' figures::

  eid_top:  RVT 59432 90.0%, LVT 4788 7.2%, SLVT 1839 2.8% of 66059 standard cells
  eid_top:  leakage at TT 33.0 uW of standard cells, 1546.8 uW of SRAMs, 1629.9 uW with eight tiles (estimate)
  eid_tile: RVT 21843 95.0%, LVT 1003 4.4%, SLVT 139 0.6% of 22985 standard cells
  eid_tile: leakage at TT 6.243 uW

The views are of a top that is not signed off.
