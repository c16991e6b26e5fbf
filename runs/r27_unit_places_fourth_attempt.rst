R27: the units' places, fourth attempt
======================================

The plan puts the APB slave at the west end and each pair merge under the
boundary of its two tiles; placement puts the APB slave and pair merges 0
and 3 near the centre. Three attempts are recorded (R19 regions, R23
anchors with one shared ``pair_capture`` register, R23 anchors with a
capture register for each pair in a scratch RTL). This one made the RTL
change for real, changed how the anchors move the registers, and placed
the top four times (A to D), and once more after R25 (E), in a scratch tree beside R25, with R25's tile (the
flow of ``1a77fe2`` otherwise, at the lowest priority, 4 threads). Each
trial ran the top's placement, clock tree and, where it got that far,
global routing.

The RTL change
--------------

Each pair merge now registers its own capture strobe from the sequencer's
``pair_next``, one cycle early, in place of the sequencer's one
``pair_capture`` register for all four merges (``eid_sequencer``,
``eid_merge_pair``, ``eid_top``; specification, RTL freeze). The strobe's
cycle is unchanged. ``signoff run signoff/eid_top.toml --only
lock,design,bench,coverage,mutants`` on the changed RTL::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
          all: 86.667 % (at least 85), 26 of 30 caught
          control: 75 % (at least 70), 15 of 20 caught

Survivors of the sample (the sample follows the RTL, so it differs from
R22's, where the top caught 27 and 15)::

  19 (all): rtl/eid_merge_pair.sv:36: gen_pair[1].u_merge_pair.capture stuck at 1
  10 (all): rtl/eid_tile_config.sv:39: '!rst_n' stuck at 0 in a bank clock gate's enable
  20 (all): rtl/eid_ring_slice.sv:164: a carry-save sum bit stuck at 1
  23 (all): rtl/eid_ring_slice.sv:54: the reset value of start_q inverted
  91 (control): rtl/eid_config.sv:117: a bit of bank_count's hold value stuck at 0
  94 (control): rtl/eid_best_four.sv:164: '~rst_n' stuck at 0 in an output clock gate's enable
  98 (control): rtl/eid_tile_feed.sv:43: the reset value of cfg_valid stuck at 1
  108 (control): rtl/eid_config.sv:232: '!rst_n' stuck at 1 in the capture gate's enable
  109 (control): rtl/eid_tile_feed.sv:32: a merge's rst_n stuck at 1 in a feed's data gate enable

Survivor 19 is new and comes from the change: a pair merge that captures
every cycle. The tiles hold their outputs for longer than the two cycles
between the pair capture and the quad capture, so we expect no legal
input to tell it apart; that is an argument, not a proof, and no bench
test was added for it.

Trials
------

Placement places the top, stitches the scan chains by location, and then
places incrementally. ``unit_anchors`` (off in the flow) moves the units'
registers and holds them for the second placement.

.. list-table::
   :header-rows: 1

   * - top at SS
     - R25 (no anchors)
     - A
     - B
     - C
   * - how the registers move
     - --
     - translated (a merge keeps its 100 to 155 um spread)
     - as A
     - as A
   * - chains stitched
     - before the second placement
     - before the move
     - after the move
     - after the move
   * - second placement
     - incremental
     - incremental
     - incremental
     - from the start, around the held registers
   * - setup WNS at placement
     - +12.8 ps
     - -2.6 ps
     - -2.6 ps
     - -41.6 ps
   * - setup WNS after the clock tree
     - -3.9 ps
     - +0.5 ps
     - -13.4 ps
     - -74.2 ps
   * - hold WNS after the clock tree, FF
     - -3.2 ps
     - +5.0 ps
     - +4.9 ps
     - +4.5 ps
   * - standard cells after the clock tree (buffers)
     - 59,748 (14,209)
     - --
     - 63,822 (18,938)
     - 60,345 (15,428)
   * - global route
     - 1,173,667 um, 14.89%, -85.8 ps before repair, -23.6 ps after
     - 1,719,379 um, 22.29%, -451.2 ps before repair (390 endpoints)
     - stopped
     - stopped

What each trial showed:

* A. Wire grew by half at global route, as in R23's third attempt. Summing
  the half-perimeter of nets over 50 um long by where they lie (``4_cts``
  databases of R25 and A), the growth sat in the north band's west end
  (the APB slave, +72,000 um) and in the south band around pair merges 0
  (+54,000 um) and 3 (+61,000 um). The chains had been stitched by the
  registers' old places.
* B. Stitching after the move took about 40,000 um off the north band, and
  nothing off the south band. Pair merge 0's longest nets there run from
  the logic before its output registers (``merged_next``, 300 of them) at
  x = 210 to 240 um to the registers at 80 to 115 um: the incremental
  placement had left the logic where the first placement put it, 130 um
  from its registers.
* C. Placing everything else afresh around the held registers brought the
  logic to them, but the configuration's compute side, which nothing held,
  followed the APB slave: its 311 registers moved from x = 330 um (R25) to
  47 um, and so did ring 0's table registers. The table read from the
  SRAMs at the centre into ``tbl_rdata`` then missed by 74.2 ps after the
  clock tree. The APB slave's own output registers take the top's net
  names (``cfg_set``, ``tbl_wdata``, ...) and were not among the moved
  ones.

Trial D
-------

The flow then stitched the chains after the move, placed afresh around the
held registers, took the APB slave's output registers with it (707
registers in all) and held the configuration's compute side (349
registers) where the first placement put it (``flow/place.tcl``,
``flow/unit_anchors.tcl``)::

  unit anchors: APB slave, 707 registers spread over 88.1 x 13.3 um moved from 331.0 to 30.5 um along the strip
  unit anchors: pair merge 0, 356 registers spread over 97.7 x 12.4 um moved from 249.7 to 117.3 um along the strip
  unit anchors: pair merge 1, 364 registers spread over 107.8 x 13.8 um moved from 345.6 to 346.8 um along the strip
  unit anchors: pair merge 2, 364 registers spread over 103.9 x 17.4 um moved from 569.8 to 576.3 um along the strip
  unit anchors: pair merge 3, 372 registers spread over 155.0 x 16.7 um moved from 657.8 to 805.8 um along the strip
  unit anchors: compute side of configuration, 349 registers held where the first placement put them

.. figure:: ../doc/images/eid_top_units_r27.png

   Trial D after placement (``flow/unit_image.tcl`` on its ``3_place.odb``):
   the APB slave with its output registers at the west end of the north
   band, the configuration's compute side at the centre beside the SRAMs,
   and pair merges 0 to 3 in the south band under the boundaries of tiles
   0 and 1, 2 and 3, 4 and 5, 6 and 7. Only the highlighted registers and
   the macros are drawn.

Registers' centres after placement (``3_place.odb``), against the boxes
that ``make check-floorplan`` reports: the APB slave at 28.2, 115.0 um
(box 0.5 to 60.5, 85.5 to 145.5), pair merges at 117.3, 346.8, 576.3 and
805.8 um along the strip and 18 to 20 um up (boxes centred on 117.3, 346.8,
576.3 and 805.8, up to 28.6 um), the configuration's compute side at 328.8,
100.9 um.

.. list-table::
   :header-rows: 1

   * - top at SS
     - R25 (no anchors)
     - D
   * - setup WNS at placement
     - +12.8 ps
     - +18.9 ps
   * - setup WNS after the clock tree
     - -3.9 ps
     - +2.3 ps
   * - hold WNS after the clock tree, FF
     - -3.2 ps
     - +5.0 ps
   * - standard cells after the clock tree (buffers)
     - 59,748 (14,209)
     - 61,036 (16,139)
   * - wire at global route, routing usage (no overflow in either)
     - 1,173,667 um, 14.89%
     - 1,317,840 um, 16.91%
   * - setup at global route, after its repair
     - -23.6 ps (TNS -94.7)
     - -21.6 ps (TNS -50.9)
   * - hold at global route, FF
     - +4.8 ps
     - -3.1 ps
   * - worst groups at global route
     - ring slice to SRAM address -23.6, tile outputs +14.5, merge +74.4
     - ``compute_rst_n`` to pair merge 0's select gate -21.6, tile 5 to
       pair merge 2 -21.3, ring slice to SRAM address -0.2, merge +0.7

Global route decided it: D is as close to timing as the flow without
anchors, whose R25 went on from there to sign-off, with 12% more wire and
no overflow. The flow now sets ``unit_anchors`` at the top. The trial
stopped after global route; only a full run can show the units in place
on the signed-off layout, so the item stays in ``signoff/pending`` until
one does.

Trial E: with the repeater rule on every net
---------------------------------------------

After R25 (runs/r25_clean_make_signoff.rst) the flow gives every design
repair at the top the 90 um repeater rule again. Trial E placed the top
with the flow of commit ``5a0cb88`` (the anchors of trial D and that rule),
beside R28, to global route:

.. list-table::
   :header-rows: 1

   * - top at SS
     - R25 (no anchors, rule on the bus)
     - D (anchors, rule on the bus)
     - E (anchors, rule on every net)
   * - setup WNS at placement
     - +12.8 ps
     - +18.9 ps
     - -5.6 ps
   * - after the clock tree, setup / hold
     - -3.9 / -3.2 ps
     - +2.3 / +5.0 ps
     - +2.0 / +5.0 ps
   * - standard cells after the clock tree (buffers)
     - 59,748 (14,209)
     - 61,036 (16,139)
     - 63,833 (18,936)
   * - wire at global route, usage (no overflow)
     - 1,173,667 um, 14.89%
     - 1,317,840 um, 16.91%
     - 1,328,264 um, 17.01%
   * - at global route, setup (TNS) / hold
     - -23.6 ps (-94.7) / +4.8 ps
     - -21.6 ps (-50.9) / -3.1 ps
     - -6.0 ps (-6.0) / -0.3 ps
   * - ring slice to SRAM address, merge, at global route
     - -23.6, +74.4 ps
     - -0.2, +0.7 ps
     - +1.0, +0.8 ps

The trial stopped after global route, the closest to timing of any top so
far at that stage. The next full run carries this flow.

