R05 and R06: both levels placed after the chain change, tile clock tree
=======================================================================

Working tree after ``cb7f4bf``, placed by ``make place``.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ps, SS)
     - TNS
     - hold (ps, FF)
     - cells
     - area (um2)
     - utilization
   * - eid_tile
     - placement
     - +150.1
     - 0
     - --
     - 19,083
     - 3,389
     - 57.9%
   * - eid_tile
     - clock tree
     - +156.3
     - 0
     - +9.5
     - 22,772
     - 3,791
     - 64.7%
   * - eid_top
     - placement
     - +42.4
     - 0
     - --
     - 51,726
     - 7,320
     - 9.1% outside macros

Worst setup slack by path group at the top (review finding R9 asks for the
column bus, feeder and configuration paths)::

  column_inputs     301.0  col_valid -> u_sequencer.start_q
  ring_slice        106.0  gen_ring[0].u_ring_slice.gen_ratio[11].term[25] -> SRAM addr_in[1]
  column_bus        353.4  column[227] -> gen_tile[0].col_data[227]
  feeder            307.4  gen_tile[7].col_done -> gen_tile[7].u_tile/col_load[5]
  configuration     117.8  u_config.g_ratio_bank[1].constants[15] -> ring 6 SRAM addr_in[2]
  crossings         783.0  cfg_set[23] -> u_config.staging[23]
  tile_outputs       90.7  gen_tile[7].u_tile/cand_eta[12] -> pair merge 3
  merge             167.0  gen_quad[1].u_merge_quad.merged[5] -> u_merge_final.west_select[20]
  cand_outputs      276.0  cand_ll[83] -> cand_ll[83]

The worst path of the top runs from the sequencer's start register through
the ratio bank select and the ratio bin table to a ring's SRAM address, as
the RTL's own estimate had predicted. The column bus to the farthest feed has
353 ps to spare, so no stage was added.

Global routing at the top (review finding R8) shows no overflow::

  M2  24.97%   M3  9.64%   M4  23.93%   M5  3.04%   M6  21.19%   M7  0.11%

The tile's clock tree has 233 to 307 ps of latency and 74 ps of skew, and its
view carries 266 and 301 ps of insertion. It needed 2,794 hold buffers: about
1,500 on the scan inputs of the shift paths and 1,196 on the slot inputs,
which the -6 ps hold budget of ``col_data`` asks for. Whether that budget is
right is open until the top's tree and flat timing exist.
