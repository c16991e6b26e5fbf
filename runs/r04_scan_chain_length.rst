R04: scan chains over the length limit
======================================

CI dry run on commit ``1ed4043``.

The floorplan check failed the tile's globally placed database::

  FAIL: chain 0 has 806 flops, over 800
  FAIL: chain 1 has 805 flops, over 800
  ...
  check_floorplan: 6 errors in build/eid_tile/3_gpl.odb

At four engines the tile has 4,831 flops, so six chains hold 805 or 806. The
top's own 7,190 ``clk`` flops were on seven chains of about 1,028. We moved to
seven chains per tile (690 flops) and nine own ``clk`` chains at the top
(about 768), so the top has 17 scan ports: chains 0 to 6 through the tiles, 7
to 15 for the top's ``clk`` flops and 16 for its ``pclk`` flops. The threaded
chains are 5,520 flops long and set the shift time.
