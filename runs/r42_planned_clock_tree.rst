R42: the top's clock distribution by plan, to global route
==========================================================

Release 1.1 was to rebuild the top's ``clk`` distribution as the
specification's section Clock distribution described it at commit
``ac5eb53`` (``flow/top_clock_tree.tcl`` there). The flow on main no longer
carries it: its scripts are release 1.0's again.
R42 is the work of one session on a new machine: the build folder started
empty, from commit ``c997dea`` (release 1.0's flow), and the flow's changes
were made and judged stage by stage on that build. No stage after global
route ran in R42, so nothing here is signed off; the figures below are on
the placement's or the global route's wire estimates, with clock wires
estimated on M5 as the clock stage does, and every figure at the top rests
on the SRAMs' typical-only view and is an estimate.

The tile stays release 1.0's
----------------------------

The tile's flow shares the changed scripts (the clock stage's script, the
global route stage's, the detailed route's and the final stage's reports,
leakage recovery's order of reading). The tile was built to its final stage
and views twice on this machine: once from a clean clone of ``ece76f4``
(release 1.0) and once in R42's build with the changed scripts, every stage
from the clock stage on run again. Each output is byte for byte the same
(first 16 hex digits of the SHA-256 shown)::

  4_cts.odb        a2099df83b77dd1e    5_3_leakage.odb  aff64f49faa9ab72
  5_1_grt.odb      b33b4a41ad1c9e25    6_final.odb      047df5d71a1acdb2
  5_route.odb      23419357873671b9    6_final.v        386a4a59a8aad990
  6_final.def      c5f6c6df3d939dca    eid_tile.lef     5ad0ea2b2ad22c3d
  eid_tile_ss.lib  175077d12bba72a0    eid_tile_tt.lib  0da11c182610af56
  eid_tile_ff.lib  4f22dccafd95d05b

(The SPEF and GDS carry their date and were not compared.) The top's
synthesis, floorplan and placement have no changed input and were not run
twice.

Trials at the clock stage
-------------------------

Each trial built the trunk, the local trees and the SRAM clocks on R42's
placement in a scratch copy of the clock stage, without timing repair, and
measured each branch's mean arrival at SS (``before``: after the builder,
``after``: after the balance). Tile flops count from the clock pin plus the
view's mean clock tree path (239.1 ps at SS).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - before the balance, at SS
     - what it showed
   * - A
     - trunk of ``BUFx12`` (LVT) with repeaters at most 60 um apart,
       balance adding one buffer a round to every branch more than 8 ps
       before the latest
     - tiles 633 to 639 ps, north taps 560 to 643, south 531 to 665,
       centre 512
     - the balance leapfrogged: each round's buffers made a new latest
       branch, and after 12 rounds the target had climbed from 665 to
       812 ps. The builder also moved every tap to the middle of its net's
       sinks (``clk_tap_north_7`` from x = 855 to 758 um), off the
       trunk's repeaters.
   * - B
     - trunk of ``BUFx12`` (SLVT); target held from the first measure;
       taps at the centre of their registers, a gate counted as its
       registers
     - tiles 576 to 580 ps, north 502 to 582, south 488 to 612, centre
       342
     - 8 trunk stages of 33 to 37 ps each from the port to a column node
       (309.8 ps at tile 0's)
   * - C
     - trunk of ``INVx13`` (SLVT), eight from the port to every column;
       trunk buffers held ``FIRM`` while the builder runs
     - tiles 518 to 519 ps, north 442 to 550, south 407 to 537, centre
       358
     - the taps stay in place; branches balanced to within 570 ps at SS.
       Inside each region the builder's gate tree and ungated tree parted
       by about 100 ps (tile feed 1: ungated registers 446 ps, the data
       gate's 557 ps), which led to the balance inside each region

The clock stage
---------------

Two runs of the flow's clock stage (``make top-cts``, repair included), at
15 minutes each:

.. list-table::
   :header-rows: 1

   * - at the clock stage
     - run 1: centre tap from the root
     - run 2: centre tap from the column node nearest it (as committed)
   * - mean arrival of the top's registers, SS / FF
     - 554.6 / 363.4 ps
     - 574.4 / 384.8 ps (TT 450.1 ps)
   * - mean arrival at FF of the centre's registers, against the other
       groups' means (by branch and kind)
     - 323 to 324 ps, against 363 to 389 ps
     - 382 ps, against 376 to 409 ps
   * - worst port register from the mean (limit 47.05 ps)
     - -47.4 ps (``u_sequencer.bx_q`` at FF) before repair
     - +38.1 ps at SS and FF, +31.9 ps at TT (``g_drop_sync[4]`` at the
       west end)
   * - worst register clock-pin slew
     - 156.6 ps (two of tile feed 7's registers)
     - 76.3 ps at SS, 71.0 ps at TT (leaves split at 45 ps first)
   * - setup / hold after repair
     - +1.0 / -60.0 ps (hold repair left 1,885 endpoints)
     - +1.7 / +3.7 ps
   * - hold buffers
     - 4,077
     - 3,645
   * - delay buffers of the balance
     - 218
     - 139 inside the regions, 87 at the branches' heads
   * - clock buffers and inverters
     - 1,759
     - 1,777
   * - clock network power at TT (placement estimate)
     - --
     - 10.2 mW (internal 5.69, switching 4.47 mW)

Run 1's centre came from the root through about eight delay buffers with
no wire, in place of the trunk that every other region's clock passes:
balanced at SS, it arrived about 40 ps early at FF, which put its port
registers at the limit and cost the hold repair. Run 2 hangs the centre on
the trunk like every other region; its centre sets the target (568 ps at
SS), since its local tree, with 30 clock gates over the SRAM row's 200 um,
takes about 260 ps from its tap, and the configuration's staging gate
(283 registers) is its latest group.

Run 2's arrivals by kind (``flow/clock_report.tcl`` at ``ac5eb53``, placement
estimate)::

  corner  kind             sinks      min     mean      max
  ss      register           575    549.2    572.9    651.3
  ss      gate CLK            53    383.2    475.6    500.7
  ss      gated register    6356    556.7    574.5    595.1
  ss      SRAM clk            12    561.0    577.4    593.4
  ss      tile flops           8    562.9    564.3    565.8
  ff      register           575    375.9    388.2    456.1
  ff      gated register    6356    372.5    384.5    406.5
  ff      SRAM clk            12    376.0    384.6    393.1
  ff      tile flops           8    376.8    378.2    379.4

Derate (``flow/derate_report.tcl``, ``SPEF=placement``) on run 2::

  SRAM address, max ss: slack 8.8 ps, shared to clk_gate_delay_centre_107/Y 498.7 ps;
    not shared: launch 87.8 ps, capture 67.7 ps; the derate costs 7.7 ps
  SRAM address, min ff: slack 23.7 ps; the derate costs 4.8 ps
  worst setup, max ss: slack 1.7 ps at u_apb_slave.g_drop_sync[4].u_sync.async_in/D,
    launched at column_load[6]/CLK (centre into north_0), shared to clk_trunk_0/Y 139.2 ps;
    not shared: launch 443.7 ps, capture 401.1 ps; the derate costs 42.2 ps
  register into a gate enable of its own region, max ss: slack 79.9 ps
    (u_sequencer.holdoff[0] into ring 10's read gate, centre), shared to clk_tap_centre/Y
    288.2 ps; the derate costs 23.3 ps
  register into a gate enable of its own region, min ff: slack 90.2 ps; the derate costs 13.7 ps

The paths that part on the trunk, on run 2 (``TO=eid_tile:col_*``,
``FROM=eid_tile:clk``, ``FROM=pins:compute_rst_n*/CLK``)::

  tile feed into its tile, max ss: slack 202.7 ps (tile feed 7's col_done into col_load[5]),
    shared to clk_trunk_1_1_1/Y 231.2 ps; not shared: launch 433.9 ps, capture 76.3 ps
    to the tile's pin; the derate costs 24.7 ps
  tile feed into its tile, min ff: slack 70.1 ps; the derate costs 11.8 ps
  tile into its merge, max ss: slack 68.0 ps (tile 3 into pair merge 1), shared to
    clk_trunk_0_1/Y 201.3 ps; the derate costs 23.5 ps
  tile into its merge, min ff: slack 15.5 ps; the derate costs 15.4 ps
  compute reset, max ss: slack 13.4 ps into tile feed 7's data gate enable, shared to
    clk_trunk/Y 19.7 ps; not shared: launch 563.2 ps, capture 325.0 ps; the derate costs 43.9 ps
  compute reset, min ff: slack 26.4 ps (into a ring slice's scan input); the derate costs 16.7 ps

The tile paths are at the 22 to 26 ps that the tile's unshared tree sets
(review row C1). The compute reset still parts at the root for every gate
outside the centre (review row C2); its register stays on the centre's tree
in R42.

Against release 1.0's final top (56.4 ps on the SRAM address paths, 44.3 ps
on the worst setup path, registers at 620 / 664 / 777 ps at SS), the SRAM
address paths are inside the 20 ps figure, and a register into a gate
enable of the centre reads 23.3 ps, over it, with 79.9 ps of slack; the
centre's local tree is the deepest. The worst path's derate falls only with
the insertion delay, which is 574 ps at SS against the aim of about 500.

The worst hold path at FF that the derate report names (``u_sequencer.bx_q``
into the next bit of the same register, one leaf) reads 37.5 ps of derate
cost with 0.4 ps of unshared clock; that reading was not traced and is
listed as a weakness of the report.

Global route
------------

The flow's global route stage on run 2's clock stage (``make top-groute``,
33 minutes): no overflow; the stage's leaf-slew fix acted in three rounds
(leaves past 60 ps at SS given a larger buffer or split beside their
buffer), so it stays in the flow. At the end of the stage, on the global
route's estimate after the closing incremental route::

  setup ss: WNS 0.2 ps, TNS 0.0 ps
  hold ff: WNS -25.8 ps, TNS -2172.2 ps
  standard cells 65790 (20864 buffers), 9172.6 um2, 11.3% of the core outside macros
  port registers within -19.9 / +50.5 ps of the mean (u_apb_slave.g_drop_sync[4].u_sync.async_in, limit 47.05 ps)
  clock-pin slew 78.8 ps at SS (u_sequencer.drop_count[2], west end), 73.6 ps (gen_tile[0].cfg_data[8])

The 252 endpoints under zero hold at FF are paths between regions: 158
from the pair merges into quad merge 0 and 79 from the column bus into the
tile feeds (and a few scan inputs). The regions are balanced at SS; at FF
their means lie between 376 and 409 ps (run 2, placement estimate), and
these paths launch in an early region and capture in a later one. The
repair before the incremental route had left none.

Two faults of the tree are left for the next clock stage, and are open:

- The drop count and its synchronizer inputs sit at the west end, beside
  the APB slave, 40 to 80 um from the rest of the north band's registers,
  and hung on tile feed 0's region: on the global route's estimate they
  arrive 50.5 ps after the mean (port skew limit 47.05 ps) and slew to
  78.8 ps at SS. A region of their own at each end of the north band is
  being tried (below).
- The regions are balanced at SS only; at FF they part by up to 33 ps,
  which the hold repair pays for.

Trial D, at the clock stage only (a scratch copy of the flow, not
committed): the north band's registers beyond the SRAM row that belong to
no tile feed made two regions of their own, ``west`` (20 registers: the
drop count and its synchronizer inputs, and a few more up to x = 200 um)
and ``east`` (3 registers), each with a tap at the centre of its registers
fed from the nearest column node. After the clock stage's repair the port
registers lay within -28.3 / +15.9 ps of the mean at SS and FF, but the
west region's tap sat at x = 116 um, 76 um from the drop count, and its
registers slewed to 127.8 ps at SS on the placement estimate. Not carried
into the flow; a tap beside the drop count is the next thing to try.

The first detailed route of this version stopped at once on DRT-0222: a
leaf of one register had been split in the global route stage's third
round, which left its old buffer driving nothing (``clock_split_grt2_1``).
Commit ``55bc618`` leaves a one-register leaf alone and removes idle
balance buffers after each round. Its global route stage (the same clock
stage database, byte for byte) read at the end of the stage::

  setup ss: WNS -14.0 ps, TNS -55.5 ps (pair merge 0 into quad merge 0)
  hold ff: WNS 2.9 ps, TNS 0.0 ps
  standard cells 66023 (21097 buffers), 9188.1 um2
  port registers within -16.6 / +53.5 ps of the mean (the west end's g_drop_sync[4], limit 47.05 ps)
  clock-pin slew 78.7 ps at SS (u_sequencer.drop_count[2])

So two runs of the stage that differ only in one leaf's split end 14 ps
apart in setup and 29 ps apart in hold on the closing incremental route's
estimate, the gap that the README lists as untraced. That run wrote its
database and report and then stopped on a line of ``flow/groute.tcl``
that did not exist when it started: a comment was edited while the stage
ran, and OpenROAD reads its script as it goes. The stage was started again
(same inputs); its result and the later stages are not part of this
record.

Trial E, at the clock stage only (a scratch copy of the flow at
``e712b44``, the clock stage with its repair): the north band's registers
beyond the SRAM row that belong to no tile feed made a region for each
tile stretch they sit over (``edge_0``: 15 registers, the drop count and
its synchronizer inputs, centre at x = 42.7 um; ``edge_2``: 5; ``edge_5``:
3), each tapped from its tile's column node. After the clock stage::

  setup ss: WNS 3.6 ps; hold ff: WNS 3.8 ps; hold buffers 3,656
  mean arrival 571.8 / 383.3 ps (SS / FF)
  port registers within -17.0 / +17.2 ps of the mean (run 2: -15.2 / +38.3 ps)
  worst clock-pin slew 56.8 ps at SS (run 2: 76.3 ps)

This is carried into the flow in the commit that adds this paragraph; its
global route has not run.

The detailed route and the later stages of this version were started
after global route; their results are not part of this record.
