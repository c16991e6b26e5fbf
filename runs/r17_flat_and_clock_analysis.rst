R17: flat timing against sign-off, and the derate on the top's clock tree
=========================================================================

Both studies read R15's build (``make signoff`` from a clean checkout of
``7ca1058``) and built nothing. Flat timing used the final netlists and SPEF
of both levels, as ``tests/flat_timing.tcl`` does, one OpenSTA session per
corner. The sign-off side used the sign-off run's database, its own
extraction and the tile's views in OpenROAD, with the committed SDC. The
flow is unchanged. ``tests/flat_timing.tcl`` now takes the same port
reference as sign-off, and ``tests/flat_timing.sh`` ran again on R15's
netlists with the arguments that ``make check-flat`` gives it.

Flat timing and sign-off on the column inputs
---------------------------------------------

In R15 flat timing missed hold at FF by 9.3 ps on 81 endpoints, the
``col_*`` inputs into the ring slices, where sign-off passed them. We
compared the two sessions item by item:

.. list-table::
   :header-rows: 1

   * - item
     - flat timing (R15)
     - sign-off (R15)
   * - SDC
     - ``constraints/eid_top.func.sdc``
     - the same file
   * - ``col_*`` input delay
     - 0 ps min, 425 ps max
     - the same
   * - derates
     - 5% early and late, SRAM cells 10%
     - the same
   * - common-path pessimism removal
     - on
     - on
   * - top parasitics
     - ``6_final.spef``
     - own extraction, identical to ``6_final.spef`` but for its date line
   * - tiles
     - netlist with each copy's own SPEF
     - ``eid_tile_ff.lib`` view
   * - port reference pin at FF
     - ``gen_pair[2].u_merge_pair.merged[217]$_DFF_P_/CLK``
     - ``column[290]$_SDFF_PP0_/CLK``

The reference pin is the one difference on these paths. ``at_mean_arrival``
picks the register nearest the mean rising clock arrival of the registers
it can see, and leaves macros out. Sign-off sees the tiles and SRAMs as
macros, so its mean covers the top's own registers. In the flat netlist the
tiles' registers are plain cells and enter the mean. The ECO stage balanced
the two trees at SS (top flops 658.5 ps, tile flops 650.1 ps in R15), and at
FF the tile flops come out 13 ps earlier, which pulls the mean forward.

Rising ``clk`` arrival at FF, midway between early and late (ps):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean
     - min
     - max
   * - top registers (sign-off's mean)
     - 6,916
     - 416.1
     - 383.6
     - 485.1
   * - tile registers, eight copies
     - 38,648
     - 403.2
     - 371.5
     - 446.0
   * - SRAM clock pins
     - 12
     - 448.7
     - 421.7
     - 466.6
   * - all of them (R15's flat mean)
     - 45,576
     - 405.1
     - 371.5
     - 485.1

A hold check on a port takes the reference pin's early arrival, which was
379.35 ps at ``merged[217]`` and 390.42 ps at ``column[290]``. The 11.07 ps
between them is the whole gap. The path from both tools, at FF::

  flat, R15 script                                    sign-off, and flat after the fix
     0.00  379.35 v input external delay                 0.00  390.42 v input external delay
     1.17  380.51 v col_long[4] (in)                     1.17  391.59 v col_long[4] (in)
    12.43  392.94 v hold20272/Y (BUFx2_ASAP7_75t_R)     12.43  404.02 v hold20272/Y
    11.64  404.68 v hold18404/Y (BUFx2_ASAP7_75t_R)     11.64  415.75 v hold18404/Y
    11.48  416.21 v hold20273/Y (BUFx2_ASAP7_75t_R)     11.48  427.28 v hold20273/Y
     9.46  425.72 v input17077/Y (BUFx2_ASAP7_75t_L)     9.46  436.79 v input17077/Y
    11.09  436.83 v hold20274/Y (BUFx2_ASAP7_75t_R)     11.09  447.91 v hold20274/Y
    11.88  448.74 v hold18405/Y (BUFx2_ASAP7_75t_R)     11.88  459.82 v hold18405/Y
           448.85   data arrival time                          459.93   data arrival time
           445.46 ^ term[22]$_DFF_P_/CLK (19 cells)            445.46 ^ term[22]$_DFF_P_/CLK
     8.00  453.46   clock uncertainty                    8.00  453.46   clock uncertainty
     0.00  453.46   clock reconvergence pessimism        0.00  453.46   clock reconvergence pessimism
     4.64  458.11   library hold time                    4.64  458.11   library hold time
            -9.26   slack (VIOLATED)                             1.82   slack (MET)

Every stage of the data path and of the capture clock agrees to the
hundredth of a picosecond. Sign-off's 1.8 ps is correct against the SDC as
written, so the design's hold on these paths is not short, and no flow stage
needs to change for them. The margin is thin, however. The ECO stage
repairs hold with a 10 ps margin, and routing every net again after it took
the stage's own estimate of +10.0 ps down to -2.5 ps in R15. These paths
ended at +1.8 ps.

No common-path credit is given between a reference pin's clock and the
capturing register's clock, although both run through ``clkbuf_0_clk``
(103.7 ps early, 116.5 ps late). With the clock derate set to 1.0 the same
path has 43.6 ps of slack, so the derate costs the port paths 41.8 ps at
FF. Sign-off and flat timing treat this alike.

The fix
-------

``tests/flat_timing.tcl`` now holds the clock pins of every register inside
a tile and of the SRAMs at 0 by case analysis while it reads the SDC, and
releases them straight after. ``at_mean_arrival`` then finds no arrival at
those pins and takes the same registers as sign-off. At SS the reference
becomes ``gen_tile[6].cfg_data[9]$_DFF_P_/CLK``, and at FF
``column[290]$_SDFF_PP0_/CLK``, the sign-off run's pins at both corners.
The tile's own check is unchanged (no macros, same reference and figures).

``tests/flat_timing.sh eid_top`` on R15's netlists (``FLAT_JOBS=2``):

.. list-table::
   :header-rows: 1

   * - session
     - R15
     - R17, same netlists
   * - ss func setup
     - -28.1 ps, 10 endpoints
     - -28.1 ps, 10 endpoints
   * - ff func hold
     - -9.3 ps, 81 endpoints
     - -2.5 ps, 4 endpoints
   * - ff hold, boundary
     - -3.1 ps (``scan_in[6]`` into tile 0)
     - -2.2 ps (``gen_tile[4].u_tile/cand_ll[8]`` into the pair merge)
   * - ff hold, inside a tile
     - +8.2 ps
     - +8.2 ps
   * - verdict
     - 5 passed, 3 failed
     - 5 passed, 3 failed

The column inputs pass, and what is left at FF is what sign-off finds plus
the tile output path below::

  ff  func   hold   FAIL  WNS     -2.5 ps  TNS       -6.4 ps      4 violating  worst cand_et[2]$_SDFF_PN0_/QN -> gen_quad[0].u_merge_quad.merged[20]$_DFF_P_/SI
                       tile          8.2 ps
                       boundary     -2.2 ps  gen_tile[4].u_tile/cand_ll[8]$_SDFF_PN0_/QN -> gen_pair[2].u_merge_pair.merged[16]$_DFF_P_/D
                       top          -2.5 ps  cand_et[2]$_SDFF_PN0_/QN -> gen_quad[0].u_merge_quad.merged[20]$_DFF_P_/SI

The four misses at FF, from a separate session with the new script:

.. list-table::
   :header-rows: 1

   * - path
     - flat (ps)
     - sign-off (ps)
   * - ``cand_et[2]`` to ``gen_quad[0].u_merge_quad.merged[20]`` ``SI``
     - -2.52
     - -2.52
   * - ``gen_tile[4].u_tile/cand_ll[8]`` to ``gen_pair[2].u_merge_pair.merged[16]`` ``D``
     - -2.20
     - +2.46
   * - ``gen_tile[6].u_tile/cand_et[38]`` to ``gen_pair[3].u_merge_pair.u_merge.west_select[5]`` ``D``
     - -1.62
     - +3.50
   * - ``gen_quad[1].u_merge_quad.merged[0]`` to ``gen_pair[2].u_merge_pair.merged[16]`` ``SI``
     - -0.03
     - -0.03

The same three sessions fail as in R15, now on two misses that sign-off
also has and two tile output paths that only the flat netlist shows. A
further 24 paths, most of them tile outputs into the pair merges, lie
between 0 and +3 ps. Setup at FF on the port paths drops from 238.3 to
227.6 ps, as the reference is 11 ps later.

An SDC copy whose ``col_*`` inputs may change 15 ps before the reference
edge (``-min -15``, the shift file unchanged), read through
``FLAT_CONSTRAINTS``, moved the column inputs to the top of the FF list,
exactly 15 ps below their +1.8 ps::

  ff  func   hold   FAIL  WNS    -13.2 ps  TNS     -591.1 ps     98 violating  worst col_long[4] -> gen_ring[0].u_ring_slice.gen_ratio[11].term[22]$_DFF_P_/D
                       top         -13.2 ps  col_long[4] -> gen_ring[0].u_ring_slice.gen_ratio[11].term[22]$_DFF_P_/D
  ff  shift  hold   FAIL  WNS     -2.5 ps  TNS       -6.4 ps      4 violating  worst cand_et[2]$_SDFF_PN0_/QN -> gen_quad[0].u_merge_quad.merged[20]$_DFF_P_/SI

The tile boundary
-----------------

``scan_in[6]`` reaches ``u_arbiter.l_ll[201]`` in tile 0 through the top's
input buffer and four buffers inside the tile. Its -3.1 ps in R15 came from
the same reference pin, and with the fix it has +8.0 ps. The tile's own
sign-off has +10.9 ps on this path against its -6 ps input budget.

The top's sign-off reads the path against the view's hold arc at the tile
pin instead (93.2 ps after the tile's clock pin), and finds +16.7 ps. In
flat timing the tile's tree adds 149.8 ps (late) to the capture clock and
the four buffers 53.1 ps (early) to the data, and the gates ask 8.5 ps more
at the pin than the view does. The view holds one table per arc, written
from the tile's own session, and on these paths it is looser than the
gates it stands for. The outputs show the same. Through the view the data
of ``gen_tile[4].u_tile/cand_ll[8]`` reaches the merge's first gate 4.5 ps
later than through the tile's gates, so that path has +2.5 ps in sign-off
and -2.2 ps flat. ``gen_tile[6].u_tile/cand_et[38]`` loses 5.1 ps the same
way.

Flat timing therefore needs about 9 ps of hold margin at the tile's inputs
and 5 ps at its outputs beyond what the view shows. The inputs have it: no
path into a tile is within 3 ps in flat timing, and the tile's internal
paths keep +8.2 ps. The outputs do not. The ECO stage (``flow/eco.tcl``)
repairs hold against the view with a 10 ps margin, and after routing every
net again 19 tile output paths into the pair merges are left with less than
8 ps in sign-off, the worst with 2.5 ps. That stage is where the two flat
misses belong. Its hold repair would need about 5 ps more margin on paths
from tile outputs, or a view that carries the tile's early paths.

The derate on the top's clock tree
----------------------------------

For each path we took the launch and capture clock paths from a full
report, found the last pin they share, and timed the same path again with
the clock derate at 1.0 (data derates kept). Levels count the buffers and
clock gates after the shared pin. Latencies are those of the registers'
clock pins, late for the launch and early for the capture at SS, the other
way round at FF. Paths that end at an SRAM rest on its typical-only view,
so those figures are estimates.

Setup at SS:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - launch / capture
     - shared to
     - unshared, launch
     - unshared, capture
     - derate cost
   * - ``u_sequencer.start_q`` to ring 11's SRAM ``addr_in[2]`` (estimate)
     - -28.1
     - 782.8 / 651.1
     - ``clkbuf_0_clk_regs``, 12 levels, CRPR 37.8
     - 439.6 ps, 9
     - 345.8 ps, 9
     - 39 (from the path)
   * - ``u_sequencer.start_q`` to ring 5's SRAM (estimate)
     - +3.0
     - 782.8 / 698.5
     - ``clkbuf_2_1_0_clk_regs``, 17 levels, CRPR 60.7
     - 238.5 ps, 4
     - 215.0 ps, 4
     - 22.7
   * - ring 5, gated to ungated flop
     - +191.7
     - 717.3 / 688.3
     - ``clk_delay_1``, 4 levels, CRPR 15.0
     - 586.3 ps, 15
     - 572.2 ps, 17
     - 58.0
   * - pair merge to quad merge
     - +53.0
     - 733.4 / 641.1
     - ``clkbuf_1_0_3_clk``, 11 levels, CRPR 45.8
     - 322.7 ps, 10
     - 276.3 ps, 8
     - 29.9
   * - quad merge to final merge
     - +115.3
     - 674.8 / 601.3
     - ``clkbuf_leaf_10_clk``, 13 levels, CRPR 60.5
     - 148.8 ps, 4
     - 135.8 ps, 5
     - 14.2
   * - tile 3 feed flop to a clock gate in tile 3
     - +213.7
     - 792.4 / 493.3
     - the ``clk`` port
     - 771.8 ps, 21
     - 472.4 ps, 11
     - 63.7
   * - tile 4 candidate to pair merge
     - +141.8
     - 669.4 / 624.2
     - the ``clk`` port
     - 645.0 ps, 16
     - 606.5 ps, 20
     - 64.7
   * - inside tile 3
     - +106.3
     - 706.1 / 623.1
     - ``clkbuf_0_clk_regs`` of the tile, 13 levels, CRPR 65.5
     - 116.1 ps, 3
     - 98.5 ps, 3
     - 10.7

Hold at FF:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - shared to
     - unshared, launch / capture
     - derate cost
   * - ``col_long[4]`` to ring 0 (reference pin)
     - +1.8
     - ``clkbuf_0_clk``, 5 levels, no credit
     - 286.7 / 329.0 ps
     - 41.8
   * - ``scan_in[6]`` into tile 0 (reference pin)
     - +8.0
     - the ``clk`` port
     - 382.1 / 429.4 ps
     - 41.6
   * - ``cand_et[2]`` to ``gen_quad[0]`` scan input
     - -2.5
     - ``clkbuf_0_clk``, 5 levels, CRPR 12.8
     - 268.2 / 328.7 ps, 12 / 13
     - 29.8
   * - ring 5, flop to flop
     - +9.7
     - ``clk_delay_1``, 4 levels, CRPR 7.9
     - 331.6 / 437.9 ps, 15 / 17
     - 38.3
   * - ring 5 to its SRAM (estimate)
     - +8.3
     - ``clk_delay_1``, 4 levels, CRPR 7.9
     - 331.8 / 420.6 ps, 15 / 17
     - 37.5
   * - quad merge to final merge
     - +32.8
     - ``clk_delay_1``, 4 levels, CRPR 7.9
     - 354.1 / 356.7 ps, 17 / 14
     - 35.6
   * - pair merge to quad merge
     - +13.9
     - ``clkbuf_leaf_11_clk``, 14 levels, CRPR 40.6
     - 73.0 / 102.1 ps, 4 / 5
     - 8.7
   * - tile 3 feed flop to tile 3
     - +11.0
     - the ``clk`` port
     - 372.9 / 433.3 ps, 18 / 15
     - 41.3
   * - tile 4 candidate to pair merge
     - -2.2
     - the ``clk`` port
     - 353.6 / 423.9 ps, 16 / 18
     - 39.9
   * - inside tile 3
     - +8.3
     - ``clkbuf_1_1__f_clk`` of the tile, 10 levels, CRPR 38.1
     - 87.6 / 108.7 ps, 5 / 5
     - 9.8

After pessimism removal the derate costs close to 5% of the unshared part
on each side, as expected. It costs more than 20 ps wherever the two
clock paths part near the root, which on this top is most of the strip:

* The tiles' tree leaves at the ``clk`` port (``tile_clk`` and its
  repeaters), so every path between a top register and a tile shares
  nothing: 64 ps at SS, 40 ps at FF.
* The clock gates hang on one tree (``clk``) and the ring slices'
  ungated flops on another (``clk_regs``), which part after
  ``clk_delay_1`` (131 ps at SS). A ring slice's gated and ungated flops
  sit side by side, yet share 4 levels: 58 ps at SS, 38 ps at FF.
* ``clk_regs`` starts with ten buffers in series that only add delay, 270
  ps at SS in all. Four of them (``clk_delay_0/1`` and
  ``clk_eco_delay_0/1``, shared with ``clk``, 110 ps) are the clock tree
  and ECO stages' balance against the tiles' tree, and six
  (``delaybuf_49`` to ``54``, 159 ps) the tree builder's balance against
  the gated tree. The two halves of ``clk_regs`` part at
  ``clkbuf_0_clk_regs`` into runs of four repeaters. The worst setup path
  crosses from one half to the other: 39 ps of derate against a miss of
  28.1 ps.
* Port paths get no credit at all, so they pay about 10% of the whole
  insertion at FF (42 ps).

What a restructure would save (estimates from the tables, not built):

.. list-table::
   :header-rows: 1

   * - change
     - paths
     - unshared per side now
     - after
     - derate cost now / after
   * - one tree for clock gates and flops, each ring slice's cluster under
       one local buffer
     - inside a ring slice
     - 580 ps
     - about 150 ps
     - 58 / about 15 ps (SS)
   * - a trunk on M8 and M9 along the 923 um strip with one tap for each
       ring slice and tile column, in place of the four-repeater runs
     - across the strip, ``start_q`` to the SRAMs
     - 350 to 440 ps, 9 levels
     - about 180 ps, 4 levels
     - 39 / about 18 ps (SS)
   * - tiles fed from the same trunk taps, not from the port, the tap point
       set by the tile's own 209 to 270 ps of insertion
     - top to tile, tile to merge
     - 470 to 770 ps
     - about 290 ps (tile) and 190 ps (top)
     - 64 / about 24 ps (SS)

The first and last changes would also take out most of the ten delay
buffers at the root of ``clk_regs``, which only wait for the gated tree and
the tiles' tree, and bring the insertion down from about 658 ps at SS to
roughly 450 ps. Only a shorter insertion helps the port paths, whose 42 ps
at FF scale with the whole of it. On the worst setup path the trunk alone
would give back about 20 ps of the 28.1 ps miss.

Not checked
-----------

* TT was not timed. SS was timed for setup and FF for hold, in ``func``
  only. The shift mode ran only inside ``tests/flat_timing.sh``.
* The restructured tree was not built, so its figures are estimates from
  the per-stage delays of R15's tree.
* Why the tile view is looser than the tile's gates was not taken apart
  further than the paths above.
* The tile delivered after R16's leakage recovery was not used. Every
  figure here is on R15's tile.
