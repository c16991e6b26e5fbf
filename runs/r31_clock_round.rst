R31: the clock round on R29's recovered top
===========================================

R29's top failed sign-off on the clocks check alone: four ring slices'
start registers 72.8 ps after the mean arrival at SS (limit 47.05 ps), and
two tile feed registers at 67.0 ps of clock-pin slew at TT (limit 60 ps).
The flow had never measured either; its scenes are SS and FF, and the tree
builder balances registers against each other, not port registers against
the mean. Commit ``445b3ef`` adds a clock round after the top's leakage
recovery (``flow/clock_eco.tcl``, ``make top-clocks``) and puts it between
the leakage and final stages. ``make signoff SIGNOFF_FLAGS=--record`` and
``make handoff`` then ran in R29's tree, moved to ``445b3ef``, from 12:20
UTC. The round's check, run beside it on a bad input, stopped on an error
of its own (below), so that run was stopped six minutes in, and the same
command ran again at ``1d90120`` from 12:26 UTC. Every stage up to the
top's leakage stage kept R29's result, since their inputs had not changed,
so this is not a run from a clean checkout.

The round
---------

A first run of the script by hand on R29's recovered database (before the
commit) showed what it does; its incremental detailed route was stopped
by the kernel's out-of-memory killer while R29's sign-off still ran beside
it, and the script went on to a full route, which we stopped::

  clock eco: mean arrival 650.0 / 399.2 ps, port registers held within 42.1 ps
  clock eco: gen_ring\[8\].u_ring_slice.start_q$_DFF_P_ 43.1 ps off the mean, moved from clknet_leaf_47_clk_regs to clknet_leaf_44_clk_regs (45.4 um)
  clock eco: gen_ring\[5\].u_ring_slice.start_q$_DFF_P_ 72.8 ps off the mean, moved from clknet_leaf_24_clk_regs to clknet_leaf_23_clk_regs (38.4 um)
  ...
  clock eco: gen_tile[0].col_data[294]$_DFF_P_/CLK slews 67.0 ps at TT
  clock eco: clknet_leaf_18_gen_tile\[0\].u_feed.data_clk split, 6 of 12 registers on clock_split_0
  clock eco: 5 registers moved, 3 cells new, resized or moved, 14 nets touched, 10 wires removed

The flow's figures equal sign-off's here: 72.8 ps for ring 5's start
register and 67.0 ps at TT for ``gen_tile[0].col_data[294]``. Moving the
five start registers cost 9.8 ps of setup at SS on the ``col_start``
paths into them and 5.3 ps of hold; the repair took them back with one
Vt swap and one hold buffer (setup +7.0 ps, hold +3.0 ps at FF, flow).

In the run under make the round did the same, with the same figures, and
its incremental route then stopped in its third pass on a pin that the
round had not touched::

  clock eco: 5 registers moved, 3 cells new, resized or moved, 14 nets touched, 10 wires removed
  clock eco: detailed route, incremental
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 523 violations.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 100% with 396 violations.
  [INFO DRT-0195] Start 2nd optimization iteration.
  [ERROR DRT-1231] Pin u_apb_slave.g_ll\[11\].threshold\[5\]$_DFF_P_/SE does not have access point
  clock eco: detailed route, full
  clock eco: 70243 wires removed, every signal net is routed again

This is the ECO round's stop (R19 to R29) on the recovered database: the
router counted some 500 violations over the whole die although only 14
nets had lost their wires, and stopped on a kept scan-enable pin. The full
route that follows would route every net of the recovered top again, which
cost R29's ECO round 41 ps of setup that only the timing round before
recovery took back, so we stopped the run at 13:23 UTC, before the top's
final stage and sign-off.

Check seen to fail
------------------

The round's last session (``CHECK=1``) was run on R29's recovered
database, before the round, in a scratch tree whose ``5_5_clocks.odb`` and
``5_5_clocks.spef`` were R29's ``5_3_leakage.odb`` and ``5_4_timing.spef``.
At ``445b3ef`` its TT session inherited ``CHECK`` and ran the check branch
again, which stopped on the missing SS scene; ``1d90120`` starts it
without. Then it failed as it should::

  clock eco: worst port register gen_ring\[5\].u_ring_slice.start_q$_DFF_P_ at +72.8 ps from the mean (limit 47.1)
  Error: clock_eco.tcl, 134 clock eco: register clock pins over 60.0 ps at TT:
  {gen_tile[0].col_data[251]$_DFF_P_/CLK} 61.614902
  {gen_tile[0].col_data[294]$_DFF_P_/CLK} 66.969551

Where the late leaf comes from
------------------------------

The same measurement on R29's earlier databases shows the start
registers already late after the clock stage, on the placement estimate,
and growing with routing:

.. list-table::
   :header-rows: 1

   * - R29 database
     - rings 2 to 5 start registers
     - worst early port register
   * - after the clock stage (placement estimate, clock wires on M5)
     - +42.2 to +42.6 ps
     - -41.9 ps (tile feed 0)
   * - after detailed route (extracted)
     - +76.4 to +77.0 ps
     - -44.0 ps
   * - after recovery (extracted), sign-off
     - +72.8 ps
     - -44.7 ps

So the tree stage is where to mend it, before any wire is routed: the
clock stage now moves port registers more than 20 ps off the mean to a
leaf near it, and splits leaves whose registers slew past 45 ps at SS on
the estimate (R32). The round after recovery stays, and with nothing to
move it routes nothing.

Not done
--------

* No sign-off of the top ran on the round's result, so R29's figures
  stand for the top.
* The round's touched-net and route parts repeat the ECO round's
  (``flow/eco.tcl``); they are not yet shared.
