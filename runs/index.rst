Runs
====

Each run that decided something has a record beside this table. Commits are
those of the tree the run was made from; a run made between two commits
names the earlier one and says so in its record. Timing before the clock
tree uses ideal clocks. Figures at the top rest on the SRAMs' typical-only
view and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps, SS)
     - TNS (ps)
     - hold (ps, FF)
     - overflow
     - DRC
     - area (um2 of cells)
     - record
   * - R01
     - both
     - synthesis
     - +377 (tile), +161 (top), no wires
     - 0
     - --
     - --
     - --
     - 3,020 (tile), 6,465 (top)
     - ``r01_first_synthesis.rst``
   * - R02
     - tile
     - placement
     - +127.1
     - 0
     - --
     - 0
     - --
     - 3,386
     - ``r02_tile_placement.rst``
   * - R03
     - top
     - placement, three attempts
     - crash, fail, then +27.2
     - 0
     - --
     - 0
     - --
     - 7,319
     - ``r03_top_placement.rst``
   * - R04
     - tile
     - global placement, floorplan check
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r04_scan_chain_length.rst``
   * - R05
     - both
     - placement after the chain change
     - +150.1 (tile), +42.4 (top)
     - 0
     - --
     - 0
     - --
     - 3,389 (tile), 7,320 (top)
     - ``r05_placement_seven_chains.rst``
   * - R06
     - tile
     - clock tree
     - +156.3
     - 0
     - +9.5
     - 0
     - --
     - 3,791
     - ``r05_placement_seven_chains.rst``
   * - R07
     - top
     - bench and mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r07_bench_and_mutants.rst``
   * - R08
     - both
     - CI on a clean clone
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r08_ci.rst``
   * - R09
     - tile
     - route, GDS, ``SIGNOFF PASS``
     - +154.2 (extracted), +151.9 at sign-off
     - 0
     - +1.0, +1.9 at sign-off
     - 0
     - 0 (15,518 stock markers)
     - 3,798
     - ``r09_tile_route_signoff.rst``
   * - R10
     - top
     - clock tree and route, trials
     - -3.6 after the tree
     - --
     - +3.4 after the tree, -8.8 after global route
     - 0
     - stopped
     - --
     - ``r10_top_clock_tree_trials.rst``
   * - R11
     - top
     - clock tree, global route (make)
     - +0.4
     - 0
     - -1.9 after the tree, -63.0 after global route
     - 0
     - --
     - 7,893
     - ``r11_top_clock_tree.rst``
   * - R12
     - top
     - clock tree with its own tile tree, global route
     - -1.5 after the tree, +0.6 after global route
     - 0
     - +4.8 after the tree, +4.2 after global route
     - 0
     - --
     - 7,798 after the tree, 7,853 after global route
     - ``r12_top_tile_clock_tree.rst``
   * - R13
     - top
     - route, GDS, whole ``signoff run`` (``SIGNOFF FAIL``)
     - -55.7 at sign-off
     - -340.1
     - -37.0 at sign-off
     - 0
     - 0 (router and deck)
     - 7,853
     - ``r13_top_route_signoff.rst``
   * - R14
     - top
     - what-if on R13's database
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r14_top_ir_grid.rst``
   * - R15
     - both
     - ``make signoff`` from a clean checkout
     - +106.3 (tile), -28.1 (top) at sign-off
     - -77.1 (top)
     - +7.7 (tile), -2.5 (top) at sign-off
     - 0
     - 0 (router and deck)
     - 3,807 (tile), 7,951 (top)
     - ``r15_clean_make_signoff.rst``
   * - R16
     - tile
     - leakage recovery, final, sign-off
     - +20.3 at sign-off
     - 0
     - +11.8 at sign-off
     - --
     - 0 (deck)
     - --
     - ``r16_tile_leakage.rst``
   * - R17
     - top
     - analysis of R15's final databases
     - --
     - --
     - -2.5 in flat timing with sign-off's port reference
     - --
     - --
     - --
     - ``r17_flat_and_clock_analysis.rst``
   * - R18
     - top
     - leakage recovery on R15's ECO database (trial)
     - -27.0 (from -28.1)
     - -69.9 (from -77.1)
     - +4.1 (from -2.5)
     - --
     - --
     - --
     - ``r18_top_leakage_trial.rst``
   * - R19
     - top
     - ECO round on R15's routed top; placement with regions
     - +29.4 without regions, -172.8 with them, at placement
     - --
     - --
     - --
     - ECO route stopped (DRT-1231), 4,045 shorts left
     - --
     - ``r19_eco_and_placement_trials.rst``
   * - R20
     - both
     - ``make signoff`` from a clean checkout; the top's sign-off stopped by hand
     - +20.0 (tile) at sign-off, -18.7 (top) after the ECO round
     - -78.9 (top)
     - +11.8 (tile) at sign-off, +7.5 (top)
     - 0
     - 0 (router; tile deck)
     - 3,807 (tile)
     - ``r20_clean_make_signoff.rst``
   * - R21
     - top
     - timing round on R20's ECO database, final, sign-off
     - +7.0 (flow)
     - 0
     - +7.5 (flow)
     - --
     - 0 (router)
     - --
     - ``r21_top_timing_round.rst``
   * - R22
     - both
     - ``make signoff`` from a clean checkout of ``907cf7b``: tile SIGNOFF PASS, top SIGNOFF FAIL (slew on 67 pins)
     - +20.1 (tile), +8.3 (top) at sign-off
     - 0
     - +11.8 (tile), +6.8 (top) at sign-off
     - 0
     - 0 at both levels
     - 3,807 (tile), 9,049 (top)
     - ``r22_clean_make_signoff.rst``
   * - R23
     - top
     - unit anchors to the clock tree, and with a capture register per pair to global route; leakage recovery by distance on R21's timing-round database
     - anchors: +2.6 at placement, -106.4 after the clock tree; per-pair capture: 0.0 after the clock tree, -106.5 at global route; +7.0 after recovery
     - -2,305.3 at global route (per-pair capture)
     - +6.4 after recovery
     - --
     - --
     - --
     - ``r23_anchors_and_recovery_trials.rst``
   * - R24
     - top
     - slew take-back on R22's recovered top, final stage, sign-off: every design check passes, record fails on the scratch tree's R21 figures
     - +8.3 (flow)
     - 0
     - +6.8 (flow)
     - --
     - --
     - --
     - ``r24_top_slew_takeback.rst``
   * - R25
     - both
     - ``make signoff`` from a clean checkout of ``1a77fe2``: tile ``SIGNOFF PASS``; the top stopped in its leakage stage on a pin over the slew limit that no flavour could fix
     - tile +20.1; top +6.4 (flow, timing round)
     - 0
     - tile +11.8; top +4.1 (flow)
     - 0
     - tile clean
     - 3,806.6 (tile)
     - ``r25_clean_make_signoff.rst``
   * - R26
     - top
     - ECO round's incremental route on R22's placed ECO database, with each stopped pin's net cleared: the DRT-1231 stop moves to the next kept scan-enable pin
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r26_eco_route_trial.rst``
   * - R27
     - top
     - unit anchors, five trials to global route beside R25 and R28 (D and E: every unit in its place)
     - -21.6 (D), -6.0 (E) at global route
     - -50.9 (D), -6.0 (E)
     - -3.1 (D), -0.3 (E)
     - 0
     - --
     - 8,472.9 (D, standard cells at global route)
     - ``r27_unit_places_fourth_attempt.rst``
   * - R28
     - top
     - R25's top carried past the slew stop outside make (take-back reporting instead of stopping), final stage and sign-off: electrical fails on that one pin (336.8 ps), slack, LVS, DRC and the rest pass
     - +6.4 (flow)
     - 0
     - +8.4 (flow)
     - 0
     - clean
     - --
     - ``r28_top_signoff_past_the_slew_stop.rst``
   * - R29
     - both
     - ``make signoff`` from a clean checkout of ``553a745`` (anchors, capture registers, 90 um rule on every repair), resumed in the same checkout after the session stopped in the top's leakage stage: tile ``SIGNOFF PASS``; top ``SIGNOFF FAIL`` on clocks alone (port skew 72.8 ps at SS, clock-pin slew 67.0 ps at TT); own checks and hand-off pass
     - tile +20.1; top +7.0
     - 0
     - tile +11.8; top +8.3
     - 0
     - clean
     - 3,806.6 (tile), 9,377.0 (top)
     - ``r29_clean_make_signoff.rst``
   * - R30
     - top
     - clock stage on trial E's placement: the clock gates' own tree parts every SRAM address path at the root; moving the gates onto the registers' tree does not balance; each SRAM clocked from its ring slice's gate feed (S) cuts the derate's cost on its paths from 55 to 11 ps
     - +2.0 (E), -59.7 (A), -0.4 (2), +3.1 (S) after the clock tree
     - --
     - +5.0 (E), +4.7 (A), -3.1 (2), +5.0 (S)
     - --
     - --
     - --
     - ``r30_top_clock_tree_trials.rst``
   * - R31
     - top
     - clock round (``flow/clock_eco.tcl``) on R29's recovered top in R29's tree at ``1d90120``: five start registers moved and one leaf split, repaired to +7.0 / +3.0 ps (flow); its incremental route stopped on DRT-1231 at an untouched pin, and the full route that followed was stopped
     - +7.0 (flow, before routing)
     - 0
     - +3.0 (flow, before routing)
     - --
     - --
     - 9,377.3
     - ``r31_clock_round.rst``
   * - R32
     - top
     - clock stage on R29's placement with port registers moved to the mean and long leaves split before routing, to global route: rings 2 to 5 cured, but their destination leaf for rings 6 to 11 reads +43.8 ps at global route (limit 47.05); the balancing belongs at global route
     - -12.9 at global route (R29: -6.0)
     - -21.5
     - +0.3
     - 0
     - --
     - 9,186.1 at global route
     - ``r32_port_registers_at_the_tree.rst``
   * - R33
     - both
     - ``make signoff`` from a clean clone of ``8862bf2``, stopped by hand in the top's placement when R34's first trial showed its defects
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r34_balance_at_global_route.rst``
   * - R34
     - top
     - balance of port registers and clock slew at the global route stage, three trials on R29's placement and R32's clock stage: trial 3 holds every port register within 29.6 ps of the mean and the worst clock pin at 63.7 ps at SS on the global-route estimate
     - -39.7 at global route (trial 3)
     - -99.2
     - -19.7 (pair merges from the tiles, at FF)
     - 0
     - --
     - 9,166.2 at global route
     - ``r34_balance_at_global_route.rst``
   * - R35
     - both
     - ``make signoff`` from a clean clone of ``1ef368b``, stopped by hand in the top's placement when R34's second trial left tile feed 0's column registers at -44.0 ps
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r34_balance_at_global_route.rst``
   * - R36
     - both
     - ``make signoff`` from a clean clone of ``2c877aa`` (R34's trial 3), stopped by hand in the top's placement when the clock round's targets were set to sign-off's limits
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r34_balance_at_global_route.rst``
   * - R37
     - both
     - ``make signoff`` from a clean clone of ``a52a052``: tile ``SIGNOFF PASS``; the top's global route equals R34's trial 3, and its detailed route stopped at once on three balance buffers left driving nothing (DRT-0222)
     - -39.7 at global route
     - -99.2
     - -19.7
     - 0
     - --
     - 9,166.2 at global route
     - ``r37_clean_make_signoff.rst``
   * - R38
     - both
     - ``make signoff`` from a clean clone of ``df19f0a`` (a full global route at the end of the top's global route stage), stopped by hand in the tile's flow when R37's stop was traced to idle buffers instead
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r37_clean_make_signoff.rst``
   * - R39
     - both
     - ``make signoff`` from a clean clone of ``c21b8f0`` (idle balance buffers removed after each round): tile ``SIGNOFF PASS`` and its release run passed; the top routed clean and met +7.3 / +6.7 ps after the timing round on that round's reading, but the leakage stage, reading the port budgets as sign-off does, found -9.3 ps (``col_valid`` into an ingress clock gate); stopped by hand in recovery
     - -9.3 (after the timing round, sign-off's reference)
     - -40.9
     - +6.7
     - 0
     - 0 (detailed route)
     - 9,386.1 after the ECO round
     - ``r39_clean_make_signoff.rst``
   * - R40
     - top
     - R39's checkout moved to ``4f1f5bc`` (timing and clock rounds read parasitics before the constraints) and started again; stages up to the ECO round kept by content; timing round +7.3 / +6.7 ps, equal to the leakage stage's reading; after recovery +7.3 / +7.1 ps, port registers within 45.9 ps, and the clock round changed nothing; ``SIGNOFF PASS`` at both levels (tile 27, top 29 passed) and the own checks pass
     - +7.3 at sign-off
     - 0
     - +7.1
     - 0
     - clean
     - 9,386.1
     - ``r39_clean_make_signoff.rst``
   * - R40, release
     - both
     - R40's checkout at ``ece76f4`` (release 1.0; documents only since ``4f1f5bc``): ``signoff run --release`` passed at both levels (tile 28, top 30, record check against ``runs/signoff.csv``), sign-off's power check on the top before recovery (187.6 uW of leakage at TT, 91.5 after), ``make handoff`` (36 of 36 read checks)
     - +7.3 at sign-off
     - 0
     - +7.1
     - 0
     - clean
     - 9,386.1
     - ``r41_release.rst``
   * - R41
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``ece76f4``, then ``make handoff``: every stage's output equal byte for byte to R40's (SPEF and GDS aside, which carry their date); ``SIGNOFF PASS`` at both levels (tile 27, top 29 passed) and the five own checks pass; its own ``make handoff`` was stopped by the end of the session
     - +7.3 at sign-off
     - 0
     - +7.1
     - 0
     - clean (detailed route)
     - 9,386.1
     - ``r41_release.rst``
   * - R42
     - both
     - release 1.1's planned top clock tree on a new machine's build of ``c997dea``'s flow: the tile rebuilt through every stage with the new scripts, byte for byte release 1.0's; three trials at the top's clock stage, two runs of the clock stage (the centre's tap from the root, then from the trunk), the global route stage; nothing signed off
     - +0.2 at global route (estimate)
     - 0
     - -25.8 at global route (estimate)
     - 0
     - --
     - 9,172.6
     - ``r42_planned_clock_tree.rst``
   * - R43
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``a59f35f`` (main's flow, byte for byte release 1.0's) on a new machine: the tile byte for byte R41's; the top's every stage through final with R39 to R41's figures, the clock round within both limits; after a stop in the top's sign-off, a second ``make signoff`` on the same build (nothing rebuilt, main at ``54aa372``): ``SIGNOFF PASS`` at both levels (tile 27, top 29 passed), the five own checks pass, ``make`` exit 0, ``runs/signoff.csv`` unchanged; ``make handoff`` on that build (36 of 36 read checks)
     - +7.3 at sign-off
     - 0
     - +7.1
     - 0
     - clean (sign-off, sampled windows)
     - 9,386.1
     - ``r43_clean_make_signoff.rst``
