R13: the top routed, streamed and signed off as it stands
=========================================================

``make top-route`` and ``make top-final`` on commit ``38bf7d9`` (R12's
clock tree), then a whole ``signoff run signoff/eid_top.toml`` on commit
``95e6b7e``, which changed no input of the layout. The tile's whole run on
the same commit gave ``SIGNOFF PASS`` again.

Detailed routing on eight threads took 75 minutes and nine passes::

  [INFO DRT-0199]   Number of violations = 36460.   (first pass)
  [INFO DRT-0199]   Number of violations = 8867.
  [INFO DRT-0199]   Number of violations = 7706.
  ...
  [INFO DRT-0199]   Number of violations = 0.       (8th pass)

Extracted, the top missed setup and hold on paths that had passed at
global route::

  setup ss: WNS -55.7 ps, TNS -340.1 ps
  hold ff: WNS -37.0 ps, TNS -19016.6 ps

  tile_outputs  -55.7  gen_tile[2].u_tile/cand_eta[6] -> gen_pair[1].u_merge_pair.u_merge.west_select[2]$_DFF_P_/D
  merge         -32.3  gen_quad[1].u_merge_quad.west_wins[13]$_DFF_P_/QN -> gen_quad[1].u_merge_quad.merged[343]$_DFF_P_/D

The cause is the clock. On the extracted wires the tile flops' mean arrival
at SS (clock pin plus the view's insertion) is 665.5 ps against 601.3 ps
for the top's own flops, where R12's placement estimate had them within
9 ps. A tile launches late into the merge, and captures the feed
registers' data late. The tile clock pins themselves spread from 413 to
450 ps, the west half later. The ECO stage (``flow/eco.tcl``) takes the
balance again on the extracted wires and adds three delay buffers at the
register tree's root (662.1 against 662.8 ps), after which repair found 42
setup and 249 hold misses and fixed them with 8 resized cells and 340 hold
buffers. Its first detailed route, which kept the untouched wires, had
1,312,382 violations at 30% of its first pass and was stopped. The stage now
routes every signal net again along the incremental guides. Through
``make top-eco`` on commit ``c4657e5`` that took 75 minutes on eight threads
and ended with no violation, and the stage's own report on the extracted
wires reads::

  setup ss: WNS -8.8 ps, TNS -23.6 ps
  hold ff: WNS -4.0 ps, TNS -32.3 ps
  standard cells 57126 (12601 buffers), 7878.7 um2

  tile_outputs    7.8  gen_tile[2].u_tile/cand_eta[6] -> gen_pair[1].u_merge_pair.u_merge.west_select[2]$_DFF_P_/D
  merge          25.7  gen_quad[1].u_merge_quad.west_wins[13]$_DFF_P_/QN -> gen_quad[1].u_merge_quad.merged[343]$_DFF_P_/D

These are the flow's figures, not sign-off's. From the commit after ``ab37450``,
the top's final stage starts from the ECO database. The sign-off figures
below are from the database before the ECO.

Sign-off of the top (``build/signoff/eid_top/report.json``)
-----------------------------------------------------------

``SIGNOFF FAIL eid_top: 24 passed; failed: gatesim, structure, ir, slack,
electrical, record``. Each miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -55.7 ps at SS (47 endpoints), hold -37.0 ps at FF (1,408
       endpoints), -35.5 ps at SS
   * - electrical
     - slew over 320 ps on 160 pins at SS, worst 377 ps
   * - ir
     - VDD passes, VSS 2.43% (17.0 mV) at the SRAM of ring 6, limit 2%
   * - gatesim
     - synthesised netlist passes; final netlist fails from the first random
       start (see below)
   * - structure
     - ``apb_paddr[1:0]`` unread; now listed under ``[[allow]]``, since
       registers are whole words
   * - record
     - no top figures in ``runs/signoff.csv`` yet
   * - passed
     - lock, size, design, equiv, bench, rtl, coverage (100% lines and
       branches), placement, crossings (387 crossings, 10 entries), grid,
       lvs, mutants (90%, control 75%), routing (no violation), parasitics,
       corners, clocks, constrained, exceptions, sdc, drc (0), power, levels,
       goals

Figures of the run: 56,783 placed cells (44,311 logic cells), 7,853 um2 of
cells in a 920.5 x 145.8 um die (134,207 um2), 1,020,671 um of wire and
808,582 vias, power 128.1 mW of which 122.9 mW is in the tiles and SRAMs,
leakage 1.69 mW at TT, clock latency 601 ps at SS with 96 ps of skew over
the top's own registers. Figures that involve the SRAMs are estimates, since
their view is typical only.

Gate-level simulation from a random start
-----------------------------------------

The tile is simulated as its RTL inside the top. From the first random
start every run stops at 2 ns on the tile's slot-reuse assertion::

  [2000] %Error: eid_tile_control.sv:141: Assertion failed in
  eid_tb.dut.u_gen_tile[4].u_tile.u_control: eid_tile: slot rewritten
  (col_load=010110) while the run in progress still reads it

The assertion waits for a first reset, but the top's feed registers start
at random and can hold a tile's ``rst_n`` low for a single cycle before the
top itself is reset. That arms the assertion on random state. Arming it
only after eight low cycles removes the miss in RTL, and synthesis drops the
history register, but the tile's netlist still came out with other
generated names, which would rebuild the tile and the top. The change waits
for the next tile build.

Own checks on the final netlists
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - tile
     - top
   * - scan shift (``make check-scan``)
     - 15 passed, 0 failed (7 chains)
     - 42 passed, 0 failed (17 chains, 0 to 6 through the eight tiles)
   * - reset simulation (``make check-reset``)
     - 12 passed, 0 failed
     - 27 passed, 0 failed
   * - Vt shares (``make check-vt``)
     - SLVT 9.2%, RVT 59.6%
     - SLVT 11.9%, RVT 58.3%
   * - flat timing (``make check-flat``)
     - 8 passed (hold +1.9 ps at FF, +8.2 ps at SS)
     - 3 passed, 5 failed

Flat timing of the top with all eight tiles and each copy's parasitics:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - SS, func
     - -63.1
     - -49.1
     - -11,668
   * - SS, shift
     - +664.2
     - -49.1
     - -11,668
   * - FF, func
     - +183.9
     - -44.7
     - -129,734
   * - FF, shift
     - +1,162.1
     - -44.7
     - -129,734

The worst hold paths cross a tile's edge (feed register to the tile's slot
registers). Inside a tile the worst hold is +6.0 ps at FF, inside the top
-12.6 ps. Flat timing counts every capturing flop inside a tile, so its
counts are larger than sign-off's, which stops at the tile's pins.

After the ECO stage
-------------------

The own checks were run again on the final netlist from the ECO database:
reset simulation 27 passed, 0 failed; Vt shares SLVT 11.8%, RVT 58.6%;
flat timing 5 passed, 3 failed. The scan shift was not repeated.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - SS, func
     - -10.0
     - +6.7
     - 0
   * - SS, shift
     - +664.0
     - +6.7
     - 0
   * - FF, func
     - +212.5
     - -10.1
     - -1,186
   * - FF, shift
     - +1,157.1
     - -10.1
     - -1,186

The setup miss is the port path from ``col_valid`` to a ring slice's
ingress clock gate. Flat timing counts port budgets from the mean arrival
over every register, tiles included, so it reads port paths about 15 ps
differently from sign-off. The hold misses are feed registers into tile 3's
slot registers (422 endpoints). Inside a tile the worst hold is +6.0 ps.

A ``signoff run --only timing`` on the ECO database (commit ``c9bce61``,
``build/signoff_eco``) read, where its slack and electrical checks had
finished when this record was written::

  OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.00877 ns, u_sequencer.start_q$_SDFF_PN0_/QN to gen_ring[9].u_ring_slice.u_sram.u_ram/addr_in[2]; 7 of 18681 endpoints miss
        fail hold/func/FF: -0.004029 ns, gen_ring[10].u_ring_slice.gen_ratio[10].base[12]$_DFF_P_/QN to gen_ring[10].u_ring_slice.u_sram.u_ram/addr_in[7]; 29 of 18664 endpoints miss
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 152 pins over; worst _76403_/A 0.3846 ns (at most 0.32)

The remaining misses are SRAM address paths, whose view is typical only,
so these figures are estimates. The slew misses were not touched by the ECO
stage, which runs no design repair.
