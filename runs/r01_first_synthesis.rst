R01: first synthesis of both levels
===================================

Commit ``fc68637`` (tile) and the working tree before ``3c618cf`` (top).

We synthesized the tile at two, three and four engines to set ``ENGINES``.
The specification asks for the value within 2 to 4 that comes nearest the
planned 24,000 cells a tile.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - cells
     - flops
     - area (um2)
   * - 2
     - 12,532
     - 4,218
     - 2,197
   * - 3
     - 14,756
     - 4,500
     - 2,490
   * - 4
     - 16,307
     - 4,766
     - 2,741

These counts are from a plain Yosys and ABC run with RVT cells. Four engines
come nearest, so ``ENGINES`` is 4. The tile is still about 30% under the plan,
because the operand select is one strip shared by all engines rather than a
16:1 multiplexer in each, and the carry-save trees are smaller than the plan
assumed. We did not pad it.

The project's synthesis script (``flow/synth.tcl``, delay-driven with three Vt
flavours and register names kept) then gave:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic cells
     - flops
     - clock gates
     - area (um2)
     - SLVT / LVT / RVT
   * - eid_tile
     - 18,952
     - 17,568
     - 4,831
     - 33
     - 3,020
     - 15.5% / 27.7% / 56.8%
   * - eid_top
     - 49,111
     - 44,309
     - 7,878
     - 70
     - 6,465 plus 4,213 of SRAMs
     - 18.8% / 18.2% / 62.9%

The top is 2.6 times its planned 17,000 cells. Most of it is the merge chain
(about 18,700 cells, the select multiplexers of 44-bit candidates in the
pair, quad and final merges) and the twelve ring slices (about 8,800 cells).
The block as a whole is about 44,000 + 8 x 19,000 = 196,000 cells before
placement, against about 209,000 planned. The top's logic cells stay under
the size check's bar of 51,000. Neither figure was padded or cut.
