R19: incremental ECO routing and placement regions, tried on R15's top
======================================================================

Two changes for the next full run were tried in scratch builds before it
and beside it: the ECO stage routing only what it touched, on R15's routed
top and on R20's routed tile, and regions for the APB slave and the pair
merges in global placement, on the top synthesized from the changed RTL
(commit ``009a0ba``, each ring slice with its own start register). Neither
trial was signed off.

ECO stage on R15's routed top
-----------------------------

In R15 the ECO stage repaired the top to setup +5.2 ps and hold +10.0 ps on
its estimate, then routed every signal net again, and sign-off read setup
-28.1 ps and hold -2.5 ps. The stage now locks every cell that kept its
master around legalisation, and takes the wires off only the nets that
gained or lost a pin or have a new, resized or moved cell. It reads the
routing stage's SPEF, because an extraction in the session drops the
router's patches from the wires it keeps.

::

  clock balance: top flops 658.5 ps, tile flops 650.1 ps at SS
  [INFO RSZ-0038] Inserted 84 buffers in 93 nets.
  [INFO RSZ-0032] Inserted 837 hold buffers.
  eco: 948 cells new, resized or moved, 1891 nets touched, 966 wires removed
  [ERROR DRT-1231] Pin cand_et\[16\]$_SDFF_PN0_/SE does not have access point
  eco: cand_et\[16\]$_SDFF_PN0_/SE has no access point, 357 wires around it removed

The detailed router stopped 15 minutes into its first pass on the scan
enable pin of a kept flop (DRT-1231). We tried three ways on from there:

* Routing again in the same session, with the wires of every net of the
  cells within 3 um of the stopped one taken off. The second route started
  from the stopped pass's 4,045 violations and ended with exactly those
  after 64 passes (shorts between the hold buffers' nets and kept wires).
  The router keeps the stopped pass's state in the session.
* Each route in a session of its own, on the placed database that the
  stage writes (``5_2_eco_placed.odb``). On R20's tile, run through the
  same stage in a scratch build, the incremental route stopped on
  ``slots[1449]``'s scan enable pin. The next session cleared 3 um around
  it and got through its first pass, then stopped in its third pass on
  another flop's D pin (``ll_thr[363]``).
* A session that routes every signal net again on the placed database got
  through its first pass without a stop (tile, 10,628 violations after
  it, 1,823 after the second pass) and was then stopped to free the cores.

So the stage routes only the touched nets first, each route in a session of
its own, and after a stop routes every signal net in a new session. Why the
router finds no access point on a kept pin that it reached before the ECO
was not worked out.

Regions in global placement
---------------------------

R03 and R15 found the APB slave's registers centred at x = 325 um instead of
the west end, and pair merges 0 and 3 at 256 and 655 um instead of under
their tile boundaries at 117 and 806 um. Synthesis is flat, so only the
registers carry their unit's name. We gave each unit an inclusive region
placed by query from the tiles' positions: 60 x 60 um at the west end of the
north band for the APB slave, and 90 um of the south band centred on each
pair boundary.

The detailed placer treats a region as a fence for every other cell, so the
first try stopped on a repair buffer inside the APB region (DPL-0036). With
the regions taken off after global placement, placement finished, but the
global placer, run region by region, inflated the cells by 36% against 23%
without regions and spread the ring slices out of the SRAM channels:

.. list-table::
   :header-rows: 1

   * - top at placement, SS
     - without regions
     - with regions
   * - setup WNS
     - +29.4 ps
     - -172.8 ps
   * - ring slice to SRAM address
     - +29.4 ps
     - -150.5 ps
   * - tile outputs to pair merges
     - +135.1 ps
     - -49.4 ps
   * - buffers
     - 7,427
     - 13,936
   * - routability inflation
     - +22.7%
     - +36.3%

The regions are not in the flow. The floorplan check reports where the
units lie, and the item stays open in ``signoff/pending``. This is the first
recorded attempt on it. The run without regions also shows that the RTL
change keeps the top's placement where R15 had it (+25.6 ps).

Not checked
-----------

Neither trial went on to sign-off. The placement trials used R15's tile
views, whose outline is the one now held fixed.
