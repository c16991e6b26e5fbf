R15: ``make signoff`` from a clean checkout
===========================================

A clean clone of commit ``7ca1058``, with ``build/`` linked to an empty
cache folder, ran ``make signoff SIGNOFF_FLAGS=--record`` from 22:52 to
03:19 (4 h 27 min) on 15 cores. Every stage of both levels ran from
synthesis; the tile's whole sign-off ran beside the top's flow, and the own
checks beside the top's sign-off. The commit holds, over R13: the tile
assertion armed after eight low reset cycles, the ECO stage's design repair
and margins, detailed routing on 8 (tile) and 12 (top) threads, and the
top's M8 and M9 straps 6 um apart (R14).

Stage times (seconds)::

  tile  synth 32  floorplan 20  place 120  cts 75  groute 41  route 1288  final 49  views 77
  top   synth 83  floorplan 219  place 1055  cts 403  groute 650  route 4016  eco 3809  final 211

Verdicts::

  SIGNOFF PASS eid_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL eid_top (not signed off): 24 passed; failed: gatesim, ir, clocks, record; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults

Three of the top's four failures are rows of ``signoff/pending`` under which
nothing failed any more, each reported as ``nothing fails under the pending
row ...: remove the row``: gate-level simulation (the tile assertion fix),
the VSS drop (the new straps) and the record (``--record`` wrote the top's
figures). The rows are gone since. The fourth is new::

  fail port_skew/func/SS/clk: 0.070444 ns (at most 0.04705), u_sequencer.start_q$_SDFF_PN0_/CLK at 0.7378,
       mean 0.6674; 1 of 727 port registers over

The same register launches the setup misses. Its leaf buffer drives a long
wire (106.6 ps through ``clkbuf_leaf_31_clk_regs``), and its cone reaches the
address pins of all twelve SRAMs::

  fail setup/func/SS: -0.028116 ns, u_sequencer.start_q$_SDFF_PN0_/QN to
       gen_ring[11].u_ring_slice.u_sram.u_ram/addr_in[2]; 10 of 18681 endpoints miss, by 0.07712 ns in all
  fail hold/func/FF: -0.002521 ns, cand_et[2]$_SDFF_PN0_/QN to gen_quad[0].u_merge_quad.merged[20]$_DFF_P_/SI;
       2 of 18664 endpoints miss
  fail slew/func/SS: 5 pins over; worst gen_tile[0].col_data[153]$_DFF_P_/D 0.3716 ns (at most 0.32)

The SRAM paths rest on the SRAM's typical-only view, so these setup figures
are estimates.

With the pending list brought up to date (commit ``4eb0570``: the three
rows removed, the slack and slew rows given R15's figures, a port-skew row
added), a second whole ``signoff run signoff/eid_top.toml`` on the same
build, from 03:20 to 04:28, gave::

  SIGNOFF OPEN eid_top (not signed off): 27 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults

Every miss of the top stands in ``signoff/pending`` with its figure.

The top through its stages
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - note
   * - placement
     - +25.6
     - --
     - 51,673 cells
   * - clock tree
     - +1.2
     - -0.2
     - 3,103 hold buffers; top flops 599.0 ps, tile flops 608.7 ps at SS
   * - global route
     - -6.5
     - +4.0
     - no overflow (M2 25.7%, M4 24.0%, M6 21.9%); 665 hold buffers
   * - detailed route
     - -13.5
     - -11.2
     - 0 violations after 68 minutes on 12 threads
   * - ECO stage
     - -28.1
     - -2.5
     - balance on extracted wires: top flops 658.5 ps, tile flops 650.1 ps;
       84 buffers for slew on 93 nets, 28 cells resized for setup, 837 hold
       buffers; all signal nets routed again, 0 violations
   * - sign-off
     - -28.1
     - -2.5
     - 58,032 cells, 1.02 m of wire

The ECO stage's own estimate after repair was setup +5.2 ps and hold
+10.0 ps; routing every net again took that back on the SRAM address paths.
Hold buffers at the top: 4,605 in all (3,103 after the tree, 665 at global
route, 837 in the ECO stage).

Clock latency at SS on the extracted wires: the top's flops 658.5 ps and the
tiles' flops 650.1 ps (mean arrival, clock pin plus the view's insertion, by
the ECO stage's balance), the port registers' mean 667.4 ps (sign-off's
port-skew item), and the clock pin of ring 11's SRAM 651.1 ps (sign-off's
worst setup path).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS, sign-off
     - +106.3 ps
     - -28.1 ps (10 endpoints, estimates)
   * - hold, sign-off
     - +7.7 ps
     - -2.5 ps at FF (2 endpoints)
   * - static IR drop
     - VDD 0.20%, VSS 0.30% (limit 1%)
     - VDD 1.45%, VSS 1.44% at the SRAMs of rings 8 and 10 (limit 2%;
       R14's what-if gave 1.42% and 1.32%), 624 VSS and 672 VDD feed points
   * - DRC, LVS, routing
     - clean
     - clean
   * - die
     - 106.70 x 56.97 um (6,079 um2)
     - 923.08 x 146.07 um (134,834 um2)
   * - utilization at the floorplan
     - 57.8%
     - --
   * - cells (sign-off's logic count)
     - 17,927
     - 44,311
   * - power, sign-off workload
     - 6.30 mW
     - 127.5 mW, each tile counted at 6.30 mW
   * - leakage at TT (sum of the power report)
     - 43.6 uW
     - 1.69 mW, of which the SRAMs 1.55 mW
   * - SLVT / RVT (``make check-vt``)
     - 7.7% / 61.3%
     - 11.7% / 59.0%

Own checks (``make signoff``)::

  check-scan: exit 0       tile 15 passed, top 42 passed, 17 chains
  check-reset: exit 0      tile 12 passed, top 27 passed
  check-vt: exit 0
  check-flat: exit 2       5 passed, 3 failed
  check-floorplan: exit 0

Flat timing of the top with all eight tiles and their own parasitics:

::

  ss  func   setup  FAIL  WNS    -28.1 ps  10 violating  u_sequencer.start_q -> gen_ring[11] SRAM addr_in[2]
                       tile        106.3 ps
                       boundary     49.1 ps
  ff  func   hold   FAIL  WNS     -9.3 ps  81 violating  col_long[4] -> gen_ring[0].u_ring_slice.gen_ratio[11].term[22]
                       tile          8.2 ps
                       boundary     -3.1 ps  scan_in[6] -> gen_tile[0].u_tile/u_arbiter.l_ll[201]/SI

The boundary hold miss into the tiles fell from -10.1 ps (R13 after the ECO
stage) to -3.1 ps with the ECO stage's 10 ps hold margin. The port path
``col_long`` into the ring slices misses by 9.3 ps in flat timing, where the
sign-off run, which takes its port budget from the tiles' views, passes it.

What next
---------

* Give ``u_sequencer.start_q`` a clock leaf of its own beside it, or copy the
  register into each ring slice, so that the SRAM address cone no longer
  starts 70 ps late and from one place (a scripted ECO on the routed
  database first).
* Buffer the column bus ends at tiles 0 and 7 for slew, and add the two
  hold buffers on the quad merge's scan path.
* Hold margin on the input ports' paths into the ring slices, for flat
  timing.
