R34: port registers and clock slew balanced at global route
===========================================================

R32 balanced port registers at the clock stage, on the placement
estimate, and left rings 6 to 11's start registers at +43.8 ps on the
global-route estimate. This record covers the trials that moved the
balance into the global route stage, each run by hand in a scratch tree
on R32's clock database (R29's placement, the clock stage of ``453c307``,
which the later commits leave unchanged), and two clean runs that were
stopped because of what the trials found (R33 and R35).

Why the estimates differ
------------------------

The capture clock path of ``gen_ring[9].u_ring_slice.start_q`` on R32's
clock database, at SS, on the placement estimate (clock wires on M5) and
after ``global_route`` on its estimate, in one session::

  placement      clkbuf_3_6_2_clk_regs/Y  10 fanout 35.11 fF  39.34 ps
                 clkbuf_leaf_42_clk_regs/Y 16 fanout 20.44 fF  48.99 ps  arrival 1539.71
  global route   clkbuf_3_6_2_clk_regs/Y  10 fanout 45.40 fF  38.76 ps
                 clkbuf_leaf_42_clk_regs/Y 16 fanout 21.58 fF  77.55 ps  arrival 1594.83

The 28.6 ps lie in the wire from ``clkbuf_3_6_2`` into the leaf's buffer,
whose routed length and layers the placement estimate does not see. On
R29's databases the global-route estimate read the late leaf within 1 ps
of its routed arrival (R32).

Clock-pin slew, R29's worst register clock pin
(``gen_tile[0].col_data[294]``), in sessions of one corner each::

  global-route estimate at SS   84.0 ps
  global-route estimate at TT   74.6 ps
  routed (5_route.spef) at TT   71.4 ps
  sign-off at TT, after recovery 67.0 ps

So the global-route estimate at SS reads about 1.2 times the routed TT
figure there; the stage's slew target of 60 ps at SS stands for about
50 ps routed at TT against sign-off's 60 ps.

Parasitics after a change
-------------------------

After registers were moved on the global-route estimate, ``repair_design``
stopped with ``[ERROR EST-0104] inconsistent parasitics state``, also
after a second, full ``global_route``. With ``estimate_parasitics
-placement`` and then ``estimate_parasitics -global_routing`` after the
second route, it ran. A second ``global_route`` on an unchanged netlist
gave the same wire length (1,328,658 and 1,328,641 um) and no worse
timing before repair (WNS -294.9 and -290.0 ps), so routing again is not
a cost in itself.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial (commit)
     - what the stage does
     - port registers, global-route estimate
     - worst clock-pin slew at SS
     - setup at SS, WNS (TNS)
     - hold at FF, WNS (TNS)
   * - R32 (``453c307``), no balance at global route
     - --
     - +43.8 ps
     - not measured
     - -12.9 (-21.5) ps
     - +0.3 ps
   * - 1 (``8862bf2``)
     - moves to the near-mean leaf itself; leaves over 60 ps split with the far half's buffer at their centre, fed from the leaf buffer's net
     - -38.6 / +27.1 ps
     - 85.0 ps
     - -29.2 (-346.5) ps
     - -21.2 (-714.1) ps
   * - 2 (``1ef368b``)
     - moves to one copy of the leaf buffer beside it; slewed leaves get the next larger buffer, then a split beside it; three rounds
     - -44.0 / +25.4 ps
     - 54.2 ps
     - -27.8 (-588.1) ps
     - +0.5 ps
   * - 3 (``2c877aa``)
     - each moved register gets a buffer of its own beside the leaf buffer; registers over 35 ps early get one buffer more, fed from their leaf
     - -29.6 / +23.3 ps
     - 63.7 ps
     - -39.7 (-99.2) ps
     - -19.7 (-2,266.1) ps

In trial 1 the split of ``clknet_leaf_34_clk_regs`` put a buffer at the
far half's centre on the net of ``clkbuf_3_3_2_clk_regs``, which also
feeds ring 4's SRAM clock buffer; that buffer's delay rose to 162.6 ps
and the SRAM-to-``tbl_rdata`` path failed by 29.2 ps. Trial 2 keeps every
new buffer beside the one it copies. There the seven moved registers on
one copy, 45 to 55 um away, slewed 75.2 ps; a larger buffer took it to
70.1 ps, and splits beside the buffer gained only 3 ps each, since the
slew is in the wires. Tile feed 0's column registers, for which no leaf
near the mean lies within 60 um, fell to -44.0 ps as the mean moved
6.9 ps later over the rounds. Trial 3 gives each moved register its own
buffer and delays those early registers by one buffer (five registers on
three leaves of tile feed 0's data gate, -35.5 to -38.3 ps), and held
every port register within 29.6 ps.

In every trial the repair's own estimate ended setup at +0.07 to +0.33 ps
and hold at +3.1 to +5.0 ps, and the report after the stage's closing
detailed placement and incremental global route read worse (R29 itself:
-6.0 ps of setup). Trial 3's hold report (-19.7 ps) is the largest such
gap. Its hold misses are at the pair merges' ``merged`` registers, from
the tiles' candidate outputs at FF: tile 2's clock pin at 215.7 ps, its
view's clock-to-output 199.1 ps, the merge register's clock at 443.0 ps.
That is the balance of the tiles' tree against the registers' tree, which
the ECO round takes again on extracted wires before it repairs hold (R29:
-26.8 ps after detailed route, +8.5 ps after the ECO round).

Clean runs stopped
------------------

* R33: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
  ``8862bf2``, from 15:13 UTC; stopped by hand at 15:58 UTC in the top's
  placement, once trial 1 showed its defects.
* R35: the same from ``1ef368b``, from 15:58 UTC; stopped at 16:48 UTC in
  the top's placement, once trial 2 showed the early tile feed registers
  at -44.0 ps.

* R36: the same from ``2c877aa``, from 16:49 UTC; stopped at 17:30 UTC in
  the top's placement. Its clock round after recovery would have acted on
  any register clock pin over 52 ps at TT, and trial 3's worst pin,
  63.7 ps at SS on the global-route estimate, stands for about 51 ps at TT
  after recovery by R29's figures (84.0 ps against 67.0 ps), so the round
  might have split a leaf and routed the recovered top for a pin that
  sign-off passes. ``a52a052`` lets the round act only 1 ps inside
  sign-off's limits, with the global route stage's buffer rules.

R37 is the same command from a clean clone of ``a52a052``, from 17:31 UTC
(runs/r37_clean_make_signoff.rst).

Not done
--------

No detailed route, ECO round or sign-off ran on these trials. The gap
between the repair's estimate and the stage's closing report was not
traced.
