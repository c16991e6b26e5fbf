R10: trials of the top's clock tree and routing
===============================================

Trial runs outside make, on the top placement built with the clock-tree tile
views (working tree after ``a6e3009``); the code they led to is in
``f9e5f28``. No top database from make has passed the clock tree yet.

The first trial, with the first ``cts.tcl``, put the SRAMs on leaves of the
tree builder's macro tree, because the builder puts clock gates there and the
script counted a gate as a register leaf. Four SRAMs shared one leaf of
129 fF with a 223 ps slew. Hold was -238 ps before repair, repair added 4,671
hold buffers, and setup ended at -31.9 ps.

Each SRAM clock pin now gets its own buffer beside the leaf buffer of its
nearest flops on the ungated register tree. Rising clock arrival (ps, SS and
FF):

.. list-table::
   :header-rows: 1

   * - sinks
     - min
     - mean
     - max
   * - tile flops (clock pin plus the view's insertion)
     - 616 / 382
     - 632 / 399
     - 653 / 408
   * - tile feed flops
     - 654 / 383
     - 682 / 408
     - 746 / 458
   * - other top flops
     - 619 / 371
     - 685 / 410
     - 768 / 471
   * - SRAM clock pins
     - 756 / 456
     - 766 / 464
     - 779 / 474

After repair setup was -3.6 ps and hold +3.4 ps, with 4,366 hold buffers.
The hold failure of review finding R7 at the tile feed registers does not
appear: before repair only 7 tile input pins were under the 5 ps margin, the
worst at -15.7 ps. The hold buffers go to flop-to-flop skew inside the top
(100 ps of spread at FF: 722 scan inputs and 780 data inputs) and to the SRAM
inputs (342 endpoints), since the SRAMs are clocked about 80 ps after the
flops' mean at SS. The late SRAM clock was kept, because the SRAM address
paths have only 10 to 20 ps of setup slack and gain from it.

The worst setup path after the tree is the compute reset to the clock gates of
the far tile feeds, about 450 um in one cycle, at -3.6 ps. The plan gives it
no budget; if routing cannot close it, it needs a retiming register.

A routing trial had no global-route overflow (3 min 17 s), but hold repair
after global routing stopped short::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin

at -8.8 ps at FF, and detailed routing had 17,460 violations at 60% of its
first pass after 20 minutes. It was stopped.
