R23: unit anchors and leakage recovery, tried beside R22
========================================================

Two changes were tried in scratch builds while R22 ran, neither of which
is in R22's commit: anchors that hold the APB slave and the pair merges at
their planned places for the incremental placement, and a recovery round
that takes back cells by distance before it gives up a whole round. Neither
trial was signed off.

Unit anchors (second attempt at the units' places)
--------------------------------------------------

R19 held the units with regions in global placement and lost 200 ps at
placement, since the placer spread the whole design region by region. Here
the first global placement and the scan stitch run as before; then the
registers of each unit move, keeping their arrangement, to the box that the
floorplan check reports against, and stay fixed only for the incremental
global placement, which pulls each unit's logic after them
(``flow/unit_anchors.tcl``, ``unit_anchors`` in the level's settings, off in
the flow). The trial placed the top from R20's floorplan database with the
flow of ``d60a94e``::

  unit anchors: APB slave, 374 registers moved from centre 333.1 101.0 to 30.5 115.5 um
  unit anchors: pair merge 0, 356 registers moved from centre 326.7 50.5 to 117.3 14.6 um
  unit anchors: pair merge 1, 363 registers moved from centre 337.1 17.2 to 346.8 14.6 um
  unit anchors: pair merge 2, 363 registers moved from centre 578.8 16.8 to 576.3 14.6 um
  unit anchors: pair merge 3, 371 registers moved from centre 620.5 16.1 to 805.8 14.6 um

.. list-table::
   :header-rows: 1

   * - top, SS
     - R22 (no anchors)
     - anchors
   * - setup WNS at placement
     - +8.9 ps
     - +2.6 ps
   * - tile outputs to pair merges, at placement
     - +137.6 ps
     - +43.1 ps
   * - merge, at placement
     - +135.5 ps
     - +20.7 ps
   * - standard cells at placement (buffers)
     - 56,461 (11,160)
     - 63,698 (18,397)
   * - setup WNS after the clock tree
     - -0.1 ps
     - -106.4 ps
   * - standard cells after the clock tree (buffers)
     - 61,313 (15,775)
     - 67,968 (22,431)

The units stayed at their places, but after the clock tree the worst path
runs 690 um from ``gen_pair[0].u_merge_pair.capture`` to the enable of
pair merge 3's compare clock gate, through nine buffers that are already
SLVT. That register is the sequencer's one ``pair_capture`` strobe, which
all four pair merges share, and it is what held the pair merges near the
centre without anchors. The trial was stopped in global routing. Placing
the merges by the plan needs a capture register for each pair, beside it,
which is an RTL change (and one that synthesis must not merge back); it was
not made. This is the second recorded attempt; the item stays open in
``signoff/pending``.

Leakage recovery by distance
----------------------------

Recovery at the top moves cells one flavour towards RVT in rounds of falling
slack thresholds. A cell that falls below its own floor goes back, and an
endpoint below its floor takes back the round's cells on its path's nets.
On R21's timing-round database, with the script of ``907cf7b`` (the one in
R22), one endpoint stayed 0.04 ps under its floor after that, and from the
third round on every round was undone whole::

  leakage recovery: round 3 undone, 1 endpoints below their floors, ss_func gen_pair[0].u_merge_pair.u_merge.west_select[2]$_DFF_P_/D 6.98 ps (floor 7.02)
  leakage recovery: round 3, threshold 160 ps:     0 moved up, 4783 taken back, setup 7.0 ps, hold 2.2 ps, 5.5 minutes

Its capture clock runs through a clock gate whose leaf also clocks flops
that are not on the path, so their pin loads move the path by hundredths of
a picosecond without being its neighbours. The round now takes back its
cells within 20, 60 and 180 um of the missing paths, checking after each
circle, before it undoes the whole round. Both scripts ran on the same
database (4 threads, the top's standard cells at TT, estimates):

.. list-table::
   :header-rows: 1

   * - R21's timing-round top
     - before
     - ``907cf7b`` (whole rounds undone)
     - by distance
   * - leakage at TT, standard cells
     - 112.37 uW
     - 73.80 uW
     - 34.23 uW
   * - RVT / LVT / SLVT cells
     - 36,562 / 17,739 / 7,747
     - 48,818 / 7,048 / 6,182
     - 54,684 / 5,365 / 1,999
   * - setup at SS, func
     - +7.0 ps
     - +7.0 ps
     - +7.0 ps
   * - hold at FF, func
     - +0.8 ps
     - +2.2 ps
     - +6.4 ps
   * - minutes
     - --
     - 85.8
     - 55.8

Rounds 3 to 8 now keep 3,820, 3,508, 2,136, 520, 65 and 0 cells. The
change is committed after R22's commit, so R22's top and tile ran the
earlier script; the next full run carries it.

Repeaters on the column bus alone
---------------------------------

R22 gives every design repair at the top ``-max_wire_length 90``. Its
placement had the longest column-bus stage at 91.1 um, but 3,490 more
buffers than R20 at placement (11,160), and at global route the ring
slices' SRAM address paths missed by 25.1 ps at SS where R20 had +0.4 ps.
The worst path now passes two pairs of long-wire buffers between the ratio
bins and the SRAM's address pins.

The flow now holds every other signal net (dont-touch) while one design
repair with the 90 um length runs, just after placement's own repair, and
the other repairs take no length. On R20's placed top (``3_place.odb``, no
length rule), with parasitics estimated from placement::

  column bus: 2648 tile feed registers, longest stage 167.1 um, 1714 over 100.0 um
  column bus: 2652 nets, 52326 other nets held
  [INFO RSZ-0038] Inserted 1980 buffers in 1911 nets.
  column bus: 2648 tile feed registers, longest stage 91.0 um, 0 over 100.0 um

It took 13 s. Its timing at placement and global route was not measured
here.

Unit anchors with a capture register for each pair (third attempt)
------------------------------------------------------------------

The second attempt failed on the one ``pair_capture`` register. In a
scratch tree the sequencer gave each pair merge a register of its own,
loaded from the same ``pair_next``, so that the anchors carry each copy
with its pair (synthesis keeps every register of the RTL, so the four do
not merge back)::

  -  output logic        pair_capture,
  +  output logic [3:0]  pair_capture,    // one register for each pair merge
  ...
  +  for (genvar p = 0; p < 4; p++) begin : gen_pair_capture
  +    always_ff @(posedge clk) begin
  +      if (!rst_n) begin
  +        pair_capture[p] <= 1'b0;
  +      end else begin
  +        pair_capture[p] <= pair_next;
  +      end
  +    end
  +  end

and ``eid_top`` connects ``pair_capture[p]`` to pair merge ``p``. The
netlist then holds ``gen_pair[0..3].u_merge_pair.capture``. The tree was
the flow of ``88196d0`` (repeaters on the column bus alone) with
``unit_anchors`` set, synthesized, floorplanned, placed and given its clock
tree at the lowest priority beside R22's ECO round, with R22's tile views:

.. list-table::
   :header-rows: 1

   * - top, SS
     - R22
     - second attempt
     - third attempt
   * - setup WNS at placement
     - +8.9 ps
     - +2.6 ps
     - -10.7 ps
   * - standard cells at placement (buffers)
     - 56,461 (11,160)
     - 63,698 (18,397)
     - 60,298 (15,537)
   * - setup WNS after the clock tree
     - -0.1 ps
     - -106.4 ps
     - 0.0 ps
   * - hold WNS after the clock tree, FF
     - -3.2 ps
     - +3.4 ps
     - +2.6 ps
   * - standard cells after the clock tree
     - 61,313
     - 67,968
     - 64,740

The placement miss is a ``clk`` register of the APB slave, the source of a
drop-count synchronizer (``u_apb_slave.g_drop_sync[6].u_sync.async_in``),
which the anchors take to the west end with the ``pclk`` registers, 430 um
from the sequencer that loads it; the clock tree stage's repair closed it.

Global route then decided it:

.. list-table::
   :header-rows: 1

   * - top at global route, SS
     - R22
     - third attempt
   * - setup WNS
     - -25.1 ps
     - -106.5 ps (TNS -2,305.3)
   * - tile outputs to pair merges
     - +40.9 ps
     - -106.5 ps
   * - merge
     - +70.5 ps
     - -55.5 ps
   * - ring slice to SRAM address
     - -25.1 ps
     - -36.9 ps
   * - hold WNS at FF
     - -3.8 ps
     - -27.0 ps
   * - wire length
     - 1,181,507 um
     - 1,730,240 um
   * - routing usage (no overflow in either)
     - 14.96%
     - 22.30%
   * - standard cells (buffers)
     - 63,033 (17,495)
     - 69,076 (24,092)

With each pair merge's logic pulled into 90 um of the 28 um south band
under its tile boundary, the merges' own paths and the tile outputs into
them lost 100 to 150 ps, and the wires grew by half. The plan's places for
the merges cost more than the band gives at this clock. This third
attempt is recorded, the anchors stay off, and the item stands in
``signoff/pending`` with the floorplan check reporting the units' places.
The trial was stopped after global route.
