R30: the top's clock tree, where the derate's cost comes from
=============================================================

Beside R29, in a scratch tree at the lowest priority on 4 threads, the
top's clock stage ran three times on trial E's placement (R27: the flow of
``5a0cb88``, every unit in its place), with R25's tile views. Each trial
was judged after the clock stage, on the placement's wire estimates with
clock wires as the clock stage estimates them, by
``flow/derate_report.tcl`` (``SPEF=placement``, added for these trials;
``CLOCK_POINTS=1`` lists both clock paths pin by pin). No trial was
routed, and none changed the flow.

Where the two clock paths part
------------------------------

Trial E's own clock database, as the flow builds it::

  max ss: slack 3.5 ps at gen_ring[8].u_ring_slice.u_sram.u_ram/addr_in[2],
          launched at gen_ring[8].u_ring_slice.gen_ratio[11].term[27]$_DFF_P_/CLK
    launch clock 658.1 ps, capture clock 615.6 ps (derated)
    shared to clk_delay_2/Y: 91.6 ps; not shared: launch 566.5 ps (17 stages), capture 534.0 ps (16 stages)
    slack with the clock derate at 1.0: 58.6 ps; the derate costs 55.1 ps
  min ff: slack 2.9 ps at gen_ring[1].u_ring_slice.gen_ratio[11].term[26]$_DFF_P_/D,
          launched at u_merge_final.west_select[5]$_DFF_P_/CLK
    shared to clkbuf_0_clk/Y: 74.6 ps; not shared: launch 261.8 ps (13 stages), capture 294.5 ps (14 stages)
    slack with the clock derate at 1.0: 39.8 ps; the derate costs 37.0 ps

The clock stage's log says why the paths part so early::

  [INFO CTS-0011]  Clock net "clk" for macros has 53 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 575 sinks.

The tree builder takes the 53 clock gates as macros and builds them a tree
of their own beside the registers' tree; the two join only at the root,
behind the flow's balancing buffers (``clk_delay_0`` to ``clk_delay_2``),
and the registers' tree starts with five of the builder's delay buffers
(``delaybuf_54_clk`` to ``delaybuf_58_clk``) that match it to the gates'
tree. Each SRAM's clock hangs on the registers' tree (flow/eid_top.tcl,
``hang_sram_clocks``), while the ratio bins that address it sit behind
their ring slice's read gate, on the gates' tree. So the SRAM address
paths, the worst setup paths of every full run since R15, launch and
capture through trees that share 92 ps of some 620 ps. The worst setup
path of R28's final top is of the same kind: a register of the final merge
into a ring slice's gate enable.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change in the clock stage
     - top flops' arrival at SS (mean, spread)
     - setup / hold at the stage (ps)
     - hold buffers
     - derate's cost on the worst setup path
   * - E (as built)
     - none
     - 620.9 ps, 101.0 ps
     - +2.0 / +5.0
     - 3,284
     - 55.1 ps, parting at ``clk_delay_2``
   * - A
     - every clock gate moved onto the registers' tree after the builder:
       a ``BUFx8`` beside the gate fed from the registers' tree buffer
       output (up to 120 um away) whose arrival plus the gate's own
       subtree came nearest the registers' mean, estimated at 20 ps and
       0.2 ps an um; the gates' old tree (430 buffers) removed
     - 660.0 ps, 359.8 ps
     - -59.7 / +4.7
     - 10,691
     - 47.6 ps, on an unbalanced path
   * - B
     - as A, from the input pin of a registers' tree buffer within 40 um
       (whose arrival counts the wire to it), with the buffer beside that
       pin; stopped after the move, before repair
     - gated groups -42 to +169 ps from the registers' mean; 9 of 53
       gates had no point within 40 um
     - --
     - --
     - --
   * - 2
     - clock wires estimated on M7 instead of M5, and ``BUFx16f`` and
       ``BUFx24`` offered to the builder
     - 566.8 ps, 150.0 ps (tile flops 572.7 ps against 611.1 ps)
     - -0.4 / -3.1
     - 3,253
     - 51.2 ps, parting at ``clk_delay_2``
   * - S
     - each SRAM's clock taken off the registers' tree and fed from the net
       that feeds its ring slice's ingress gate, through a ``BUFx8`` beside
       the gate, one beside the SRAM, and more beside the SRAM (2 to 6 in
       all) until it arrives at SS where it arrived before
     - 620.5 ps, 92.8 ps (SRAM pins 667.3 ps against 672.9 ps)
     - +3.1 / +5.0
     - 3,089
     - 43.3 ps, on a path that is no SRAM's (below)

Trial S against E on the SRAMs' own paths (``TO=fakeram7_256x32:addr_in*``
and ``FROM=fakeram7_256x32:clk``)::

  E  max ss into addr_in: slack  3.5 ps, shared  91.6 ps, not shared 566.5 / 534.0 ps, derate costs 55.1 ps
  S  max ss into addr_in: slack 37.8 ps, shared 526.8 ps, not shared 101.2 / 123.2 ps, derate costs 11.3 ps
  E  min ff into addr_in: slack  5.2 ps, derate costs 33.4 ps
  S  min ff into addr_in: slack  5.5 ps, shared 205.8 ps, derate costs 16.5 ps
  E  max ss out of clk:   slack 37.2 ps, shared  91.6 ps, derate costs 53.0 ps
  S  max ss out of clk:   slack 60.0 ps, shared 473.2 ps, derate costs 17.9 ps

Trial S's worst setup path is now a reset register at the centre into a
pair merge's gate enable::

  max ss: slack 3.1 ps at gen_pair[3].u_merge_pair.u_merge.u_select_gate.u_icg/ENA,
          launched at compute_rst_n$_DFF_P_/CLK
    shared to clk_delay_2/Y: 91.6 ps; not shared: launch 561.6 ps (16 stages), capture 314.2 ps (8 stages)
    slack with the clock derate at 1.0: 46.4 ps; the derate costs 43.3 ps

Trial S went on to global route (the flow's stage, repair included),
against trial E's global route (R27), which R29 equals:

.. list-table::
   :header-rows: 1

   * - at global route
     - E
     - S
   * - setup at SS (WNS / TNS)
     - -6.0 / -6.0 ps
     - -6.9 / -23.7 ps
   * - hold at FF
     - -0.3 ps
     - -3.5 ps
   * - SRAM address group (worst)
     - +1.0 ps
     - +2.7 ps
   * - standard cells (buffers), area
     - 65,320 (20,423), 9,127.2 um2
     - 65,019 (20,122), 9,111.9 um2

The repairs spend the address paths' new margin: the group ends near zero
either way, with 301 buffers fewer in S, and the worst paths of both are a
pair merge into a quad merge. So the 34 ps that S shows after the clock
stage does not survive as slack at global route. What it buys is fewer
repair buffers and, since the derate's cost on the address paths is a
fifth of what it was, margin that does not depend on the repair.

What they show:

- Moving the gates onto the registers' tree after the builder does not
  balance: the registers' tree has no point early enough near the gates
  with large subtrees (a tile feed's gate drives 324 registers through a
  subtree of 130 to 170 ps at SS, and wants a point near 440 ps where the
  nearest buffers' inputs arrive at 470 ps or later). Those gates need a
  branch of their own, which is what the builder gives them. Trial A
  quadrupled the hold buffers; A and B were not carried further.
- The M7 estimate takes 54 ps out of the registers' insertion, but only on
  paper: the flow lets the router put clock nets on M4 to M7, and trial 2's
  derate cost stayed at 51 ps because the worst path still parts at the
  root.
- The cost follows from the two trees, not from the number of levels.
  Sharing locally, class by class, works on the clock: trial S gave the
  SRAM address paths 34 ps of setup at the clock stage, cut the derate's
  cost on them from 55 to 11 ps, and took 195 hold buffers out, but at
  global route the repair had used the margin up and the worst slack did
  not move. It is not in the flow: it changes the top's clock stage, and
  no full run has carried it.
- What is left is the paths from registers on the registers' tree into
  the gates' enables (the compute reset, the final merge's outputs), whose
  gates sit on the other tree. Their fix is of the same kind (the enable's
  register on the gate's branch, or the gate fed beside it) and was not
  tried.

The trial script is ``runs/r30_clock_gate_hang.tcl`` as trial B ran it
(trial A took buffer outputs within 120 um and the estimate above); it was
sourced by a scratch copy of ``flow/cts.tcl`` after the constraints are
read, and is not part of the flow. Trial 2 ran that copy with its clock
wire layer and buffer list set from the environment.
