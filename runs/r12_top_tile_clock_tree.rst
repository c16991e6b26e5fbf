R12: a clock tree of our own for the tiles
==========================================

Global routing of R11's top on commit ``3875ee0`` (the same flow, the
stage split out as ``flow/groute.tcl``) again stopped hold repair at -63 ps at
FF. The worst paths were the scan links between neighbouring tiles and the
feed registers into tiles 2 and 3::

  -63.0  gen_tile[1].u_tile/scan_out[1] -> gen_tile[2].u_tile/scan_in[1]
  -83.4  gen_tile[3].cfg_addr[3]$_DFF_P_ -> gen_tile[3].u_tile
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The paths themselves were short. The clock was not: tile 1's clock pin was
reached at 268 ps and tile 2's at 429 ps at FF. The tree builder had put the
eight tile clock pins on a macro tree of their own, whose buffer for tiles 2
and 3 stood in the south band (y = 26 um) while its driver and the pins are
on the north edge of the tile row. Over a tile only M7 is free, so the routed
wire crossed the row twice, and repair added long-wire buffers on it::

  max_length18062/Y  (300.0, 87.5)   north band
  clkbuf_leaf_14/Y   (289.7, 26.2)   south band     113.4 ps
  wire18063/Y        (290.1, 87.5)   north band     114.9 ps

With the clock wires estimated on M5 after the tree, none of this showed,
and the tile flops' arrivals spread only 34 ps. The tiles' clock pins now
leave the tree builder as the SRAMs' do (``flow/tile_clock_tree.tcl``). They
get a binary tree in the north band, from the clock port through a buffer at
the centre of the row, repeaters at most 60 um apart, a buffer between each
pair and one above each pin. Every level is the same length on both sides.
The trees are then balanced on the tiles' flops, counted from the clock pin
plus the mean insertion delay of the tile's SS view (245 ps), against the
top's own flops. The later tree sets the pace, and the other gets delay
buffers at its root one at a time::

  clock balance 0: top flops 557.2 ps, tile flops 634.6 ps at SS
  clock balance 1: top flops 570.6 ps, tile flops 602.2 ps at SS
  clock balance 2: top flops 593.1 ps, tile flops 602.2 ps at SS

After the tree (commit ``38bf7d9``, placement parasitics, clock wires on M5):

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R12
   * - setup at SS (ps)
     - +0.4
     - -1.5
   * - hold at FF (ps)
     - -1.9
     - +4.8
   * - tile flops' spread at SS (ps)
     - 39.0
     - 2.6
   * - tile flops' mean at SS (ps)
     - 606.4
     - 604.7
   * - top flops' mean at SS (ps)
     - 647.6
     - 590.0
   * - SRAM clock pins' mean at SS (ps)
     - 713.4
     - 637.9
   * - hold buffers
     - 4,022
     - 2,924
   * - standard cells
     - 57,292
     - 56,145

The register tree no longer carries the tree builder's chain of eleven delay
buffers at its root, so the top's flops are clocked 58 ps earlier at SS.

Global route through ``make top-groute`` on ``38bf7d9`` found 496 hold
misses at FF (worst -31.2 ps, on scan inputs inside the top) where R11 had
1,327 (worst -83.4 ps), and repaired them all with 563 hold buffers::

  setup ss: WNS 0.6 ps, TNS 0.0 ps
  hold ff: WNS 4.2 ps, TNS 0.0 ps
  standard cells 56783 (12258 buffers), 7853.1 um2

No layer overflowed (M2 25.7%, M4 24.5%, M6 21.5% of the resources used).
The tile's whole ``signoff run`` was repeated on the same commit, since the
tile's RTL comments had changed since R09, and gave ``SIGNOFF PASS`` with
the same figures (27 checks passed).
