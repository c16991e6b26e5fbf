R11: the top's clock tree through make
======================================

``make top-final`` on commit ``f9e5f28`` (the flow) with the routed tile's
views, stopped by the end of the session in detailed routing.

::

  setup ss: WNS 0.4 ps, TNS 0.0 ps
  hold ff: WNS -1.9 ps, TNS -3.2 ps
  standard cells 57292 (12758 buffers), 7893.0 um2
  [INFO RSZ-0032] Inserted 4022 hold buffers.

Rising clock arrival after the tree (ps):

.. list-table::
   :header-rows: 1

   * - sinks
     - corner
     - count
     - min
     - mean
     - max
   * - SRAM clock pins
     - SS
     - 12
     - 708.8
     - 713.4
     - 718.9
   * - tile feed flops
     - SS
     - 2,890
     - 618.8
     - 652.8
     - 703.2
   * - other top flops
     - SS
     - 4,026
     - 599.3
     - 647.6
     - 721.8
   * - tile clock pins plus the view's insertion
     - SS
     - 8
     - 582.8
     - 606.4
     - 621.7
   * - SRAM clock pins
     - FF
     - 12
     - 427.4
     - 430.5
     - 434.4
   * - tile clock pins plus the view's insertion
     - FF
     - 8
     - 361.1
     - 380.0
     - 394.7

The SRAMs are clocked about 65 ps after the top's flops at SS, which the
SRAM address paths use (the ring slice's worst setup slack is 10.8 ps, the
configuration path's 38.4 ps). Tiles sit about 45 ps before the top's flops.
Setup is met with 0.4 ps to spare, and hold misses by 1.9 ps at FF on a few
endpoints after 4,022 hold buffers; both are left to the repair after global
routing. Whether this holds after routing and extraction is not known yet.

The same run went on to the route stage. Global routing had no overflow
(1,140,438 um of wire). Repair after it brought setup back to +0.4 ps, but
hold repair stopped short::

  0 |  0 |  0 | 0 | +0.0% | -83.368 | -40751.449 | gen_tile[3].u_tile/cfg_addr[3]
  final |  0 | 18 | 0 | +0.6% | -63.011 | -545.408 | gen_tile[2].u_tile/scan_in[1]
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst hold endpoints left are the scan links between neighbouring tiles,
where one tile's last chain flop drives the next tile's scan input across an
8 um channel with nothing in between. Detailed routing had 14,222 violations
at 40% of its first pass after 13 minutes when the session ended, so the top
has no routed database yet.
