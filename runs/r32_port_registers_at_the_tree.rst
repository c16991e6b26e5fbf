R32: port registers to the mean at the clock stage, to global route
===================================================================

R31 showed that a clock change on the recovered top cannot be routed
without the ECO round's DRT-1231 stop, and that R29's late start
registers were already 42.6 ps late on the clock stage's placement
estimate. So the clock stage of ``453c307`` (``flow/cts.tcl`` with
``flow/clock_balance.tcl``) moves port registers more than 20 ps off the
mean to a leaf near it, and splits leaves that slew past 45 ps at SS on
the estimate, before timing repair. It ran by hand in a scratch tree on
R29's ``3_place.odb``, the clock stage and then global route, from 13:26
UTC at 4 threads beside CI. The trial's script differed from the commit
only in how it printed registers that stay.

What it did
-----------

::

  clock balance: mean arrival 619.1 / 375.2 ps, port registers held within 20.0 ps
  clock balance: gen_ring\[8\].u_ring_slice.start_q$_DFF_P_ 39.2 ps off the mean, moved from clknet_leaf_47_clk_regs to clknet_leaf_42_clk_regs (32.8 um)
  clock balance: gen_ring\[5\].u_ring_slice.start_q$_DFF_P_ 43.7 ps off the mean, moved from clknet_leaf_24_clk_regs to clknet_leaf_34_clk_regs (54.9 um)
  ...
  clock balance: leaf clknet_leaf_18_gen_tile\[0\].u_feed.data_clk slews 64.7 ps at SS (estimate)
  clock balance: clknet_leaf_18_gen_tile\[0\].u_feed.data_clk split, 6 of 12 registers on clock_split_0
  clock balance: clknet_leaf_68_clk_regs split, 3 of 5 registers on clock_split_1
  clock balance: clknet_leaf_25_gen_tile\[7\].u_feed.data_clk split, 6 of 11 registers on clock_split_2

Fourteen registers moved (the twelve ring slices' and the sequencer's
start registers, and ring 0's lookup register), and three leaves were
split, among them the one that slewed to 67.0 ps at TT in R29. Some 150
registers over the target had no leaf nearer the mean within 60 um and
stayed, most of them candidate output registers 20 to 22 ps early and
tile feed 0's registers up to 41.9 ps early.

Result
------

.. list-table::
   :header-rows: 1

   * - top
     - R29
     - R32
   * - after the clock stage, setup / hold
     - +2.0 / +5.0 ps
     - +1.2 / +5.0 ps
   * - hold buffers at the clock stage
     - 3,284
     - 3,283
   * - at global route, setup (TNS) / hold
     - -6.0 (-6.0) / -0.3 ps
     - -12.9 (-21.5) / +0.3 ps
   * - standard cells at global route
     - 65,320
     - 66,074
   * - global-route overflow
     - none
     - none
   * - rings 2 to 5 start registers, global-route estimate
     - +75.6 to +76.4 ps
     - within +32.6 ps
   * - latest port register, global-route estimate
     - +76.4 ps
     - +43.8 ps (rings 6 to 11 start registers)
   * - earliest port register, global-route estimate
     - -34.9 ps
     - -33.7 ps

The port-register figures come from ``flow/clock_balance.tcl``'s
measurement on ``estimate_parasitics -global_routing`` in a scratch
session. On R29 the global-route estimate read the late leaf within 1 ps
of its routed value (+76.4 against +77.0 ps), where the clock stage's
placement estimate read 42.6 ps.

What it means
-------------

The move cured rings 2 to 5, but the leaf that took rings 6 to 11 was
near the mean only on the placement estimate: at global route it reads
+43.8 ps, 3.3 ps inside the limit, and routing has added up to 34 ps to
such a leaf before. The clock stage judges arrivals on an estimate that
is too far from the routed one for a 47 ps window. The global-route
estimate is close, so the next change moves the balancing to the global
route stage, after global routing and before its repair, with the same
procedures, and judges it there. The setup cost at global route (-12.9
against -6.0 ps) is within what the later stages took back in R25 and
R29, but was not traced here.

A first try at that, by hand in the same scratch tree on R32's clock
database (not committed), measured on the global-route estimate and moved
rings 6 to 11's start registers and ring 0's lookup register (41.6 to
44.5 ps off the mean) to another leaf, with 452 port registers between
25 and 33.4 ps left for want of a nearer leaf. The stage then stopped when
it estimated the parasitics again after the moves, with and without an
incremental global route around them::

  [ERROR EST-0104] inconsistent parasitics state

Not done: no detailed route, ECO round or sign-off ran on this trial, and
the TT clock slew of the split leaves was not measured.
