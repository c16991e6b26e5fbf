Russellite-EID design review
============================

The plan was reviewed against the requirements before any design work, and
again later by reading the plan and requirements for cases that break it.
Each row below is a fault shown by a concrete case, with the fix that the
specification now carries and the test or run that covers it. Bench runs are
named by their plusargs (``test=towers`` and so on). Whether each cover has
run and passed is kept in the README's list of what is open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With the sort order as the local-maximum tie rule, one isolated tower of
       60 gives nine windows of ET 60 and the one at lower eta and phi wins,
       so the candidate is off-centre and judged against the wrong ring. A
       second equal tower three columns away then gives no candidate at all.
     - The local-maximum order breaks ET ties by the higher centre-tower ET,
       then lower eta, then lower phi. The sort order of the best four and the
       eight is unchanged.
     - ``test=towers``: an isolated tower, two equal towers three apart in phi
       and in eta, towers on own columns 0, 1, 14 and 15 and in both
       duplicated columns, ties decided by each term of the order.
   * - R2
     - medium
     - At two engines a tile needs 24 issue cycles, but the next crossing
       rewrites its slot 0 21 cycles after issue starts. With an eta-major
       issue order a window of one crossing reads a column of the next, and
       the bank switch reaches the threshold stage while the previous
       crossing is still judged.
     - Windows issue column by column from the west. The specification tables
       each slot's last read against its rewrite for every ``ENGINES``. Each
       window carries its bank until its thresholds are selected.
     - The slot reuse assertion in the tile, ``test=slots`` (starts 26 cycles
       apart with a deposit in every slot), and every run at ``ENGINES`` = 2
       through the project's engine script.
   * - R3
     - high
     - Tile 7's slot 5, past the duplicated column, was never written, so the
       tile either never started or took whatever the bus carried, and own
       column 15 candidates were lost. Tile 0's slot 0 kept reset or scan
       data.
     - A separate start strobe ``col_done``. The ring slices' read registers
       load an all-zero word in the cycles of input columns -1 and 18, so
       tile 0's slot 0 and tile 7's slot 5 are written with zeros every
       crossing, and tile 7 starts two cycles after tile 6 like every other
       tile.
     - ``test=towers`` (energy in own columns 0, 1, 14, 15 and both
       duplicated columns), and the gate-level runs from random and all-ones
       starts.
   * - R4
     - high
     - A table access that ended with ``apb_pslverr`` left its request on the
       compute side. It was performed later, and its acknowledge completed the
       next access, which returned the wrong word. A toggle handshake after
       ``rst_n`` alone completed at once with stale data.
     - Four-phase handshakes with a 2-bit tag; an acknowledge with another tag
       is ignored. Each domain's reset is synchronized into the other and
       clears that side of both handshakes. Both resets last at least four
       ``pclk`` periods.
     - ``test=table`` (an access timed out by back-to-back crossings, then a
       second access), ``test=reset_compute`` and ``test=reset_apb`` (each
       reset alone during a pending access, and an access right after),
       ``test=reset_sweep_table``.
   * - R5
     - high
     - A clock gate that opened only on its write enable kept its flops
       unclocked during a synchronous reset. After ``rst_n`` alone in
       mid-crossing, tiles 0 to 3 had switched threshold banks and tiles 4 to 7
       had not, for every later crossing.
     - Every clock-gate enable includes its domain's reset. ``rst_n`` clears
       both banks everywhere and the compute side reloads the committed set.
     - ``test=reset_compute`` (``rst_n`` alone during a threshold change), the
       four-state reset simulation from a random start.
   * - R6
     - medium
     - A ``col_valid`` gap or an early ``col_start`` made some tiles run late
       or not at all, while the output was timed from ``col_start``, so the
       previous crossing's candidates left under the new crossing number.
     - The sequencer takes a start only 26 cycles or more after the last
       taken start and gives output only for complete crossings. The merge
       takes each tile result once, under capture strobes of complete
       crossings.
     - ``test=malformed``: a gap, an early start, 17 and 19 columns, starts 25
       cycles apart, each followed by a good crossing that must be exact.
   * - R7
     - high
     - The stock tree clocks tile flops about 85 ps after top flops and SRAMs
       about 150 ps before, so about 2,600 tile feed bits miss hold.
     - The tile's tree has a target insertion delay carried in its timing
       view. The top's tree is balanced to the tiles' internal flops and hangs
       the SRAM clock pins on the register tree. The tile's inputs get a hold
       budget.
     - The top's clock-tree report and flat timing at SS and FF. A trial of
       the top's tree (run R10) left only 7 tile input pins under the 5 ps
       hold margin before repair; flat timing has not run.
   * - R8
     - high
     - The top cannot route east-west over a tile, so all merge wiring runs in
       the south band, and a 16 um band could not carry two sorted eights
       next to the centre.
     - Quad merges at the inner pair sites, so the busiest stretch carries
       about 530 nets, in a south band of about 28 um.
     - The top's global-route congestion at placement (run R05: no
       overflow, M4 24%, M6 21%), and the floorplan check in CI.
   * - R9
     - medium
     - The compute-clock configuration writes started at the west end, about
       800 um from tile 7, in one cycle, and table writes crossed about 540 um.
     - The compute side of configuration and table access sits at the
       centre, and tile threshold writes ride the column bus through the tile
       feed registers.
     - Placed timing at SS of the configuration and table-access paths (run
       R05: configuration +118 ps, crossings +783 ps, feeder +307 ps).
   * - R10
     - high
     - A crossing breaks off in column 10 after tiles 0 and 1 have started. The
       next complete crossing, 11 cycles later, was taken because the broken
       one was never accepted, and it rewrote tile 0's slots while the tile
       still read them. With a configuration set pending, the started tiles
       had switched threshold banks and the others had not.
     - Starts send strobes provisionally. The 26-cycle spacing counts from
       every taken start, broken or not. Tile results of a broken crossing are
       never captured. ``col_apply`` carries the bank number of each crossing
       rather than a switch.
     - ``test=malformed`` (a crossing broken in column 10, then a complete
       one 26 cycles after the broken start), the slot reuse assertion.
   * - R11
     - medium
     - A deposit of 10 and 50 across a sector boundary: each sector's window on
       the duplicated column is truncated, so both sectors report a candidate
       of ET 110, although the plan said that exactly one does.
     - The claim is withdrawn. Both sectors can report such a deposit, each
       with the sector-edge flag, and the global sorter keeps one of two
       edge-flagged candidates with adjacent centres across a boundary.
     - ``test=towers`` (the deposit as seen by each of the two sectors, as two
       crossings).
   * - R12
     - high
     - After ``rst_n`` alone the compute side had cleared thresholds and ratio
       constants, and took the first crossings before the APB side had
       restored them, so low deposits left as candidates and every tower used
       ratio bin 7.
     - After ``rst_n`` the compute domain asks for the committed set and
       refuses every start until it is loaded.
     - ``test=reset_compute``, ``test=reset_min``.
   * - R13
     - high
     - After ``rst_n`` the APB side recommitted its registers, so a set that
       software had only half written became active, and software could change
       a register while the compute side sampled it.
     - A separate committed copy in ``pclk``, loaded only by a software commit
       while no configuration handshake is outstanding. Only this copy is sent
       and replayed.
     - ``test=reset_compute`` (a threshold written but not committed before
       ``rst_n``), ``test=config``, ``test=reset_sweep_commit``.
   * - R14
     - high
     - One start register at the centre chose the ratio bank for all twelve
       ring slices. Its select ran through every ratio bin into every SRAM
       address along the north band, from a clock leaf 70 ps late, and missed
       setup by 28.1 ps at SS and the port-skew limit (run R15).
     - Both banks' ratio bins go to every ring slice, and each ring slice
       keeps its own copy of the start register to pick between them
       (specification, RTL freeze).
     - The bench, coverage and mutants on the change (pass), and the top's
       timing: port skew 40.3 ps and setup +7.0 ps at SS in R21.
   * - R15
     - medium
     - During scan shift the SRAMs' chip and write enables follow flops on the
       chains, so a shift writes random words into the likelihood tables
       (seen as enabled SRAMs in the scan-shift simulation of R15).
     - Not changed in the RTL. The integration notes require a reset and a
       table reload after any scan test.
     - Open: no test shows the tables intact after a shift.
   * - R16
     - medium
     - The column bus runs up to 480 um from a ring slice to the farthest
       tile feed register. The design repair chose its own stages, the last
       ones 119 and 126 um long at the far ends, and once routed two tile
       feed registers slewed to 335 and 362 ps at SS against 320 ps (R21).
     - Placement puts a repeater at least every 90 um on the column bus
       alone, and reports the longest stage to each tile feed register
       (specification, Timing budgets).
     - Placement's column-bus report and the top's electrical check in
       sign-off. R22 applied the length to every net (longest bus stage
       91.1 um) and lost 25 ps on the SRAM address paths at global route;
       the bus-only rule gave a longest stage of 91.0 um on R20's placement
       with 1,980 repeaters (R23).
   * - R17
     - high
     - Leakage recovery moved the tile's tap cells to RVT with its logic.
       The top uses the LVT tap, and its LVS takes as taps only the masters
       that the top itself uses, so every n-well of the eight tiles reached
       no tap (832, R21).
     - Recovery leaves tap, fill and decap cells alone, so both levels keep
       one tap master (specification, Vt and leakage).
     - The top's LVS in sign-off.
   * - R18
     - high
     - Leakage recovery judged setup and hold at every endpoint but not
       slew. It left ten drivers one flavour slower with 67 pins behind
       them over the 320 ps limit at SS (worst 342.6 ps), the top's only
       sign-off miss in R22.
     - Recovery ends by moving every driver of a pin over its slew limit at
       SS one flavour faster until none is over (specification, Vt and
       leakage).
     - On R22's recovered top it cleared all 67 pins with ten cells, and
       the top's electrical check then passed (R24, outside make). In R29,
       a clean full run, it brought 38 pins back with ten drivers, and the
       top's electrical check passed (worst 318.4 ps at SS).
   * - R19
     - high
     - With the 90 um repeater rule on the column bus alone, the routed ECO
       round left 13 pins over the 320 ps slew limit at SS (worst 351.9 ps,
       a clock gate's enable behind a ``BUFx2``); the leakage stage's
       take-back cleared all but that one, whose driver had no faster
       flavour, and the top's run stopped there (R25). R22's timing-round
       database, with the rule on every net, had no pin over.
     - Every design repair at the top takes the 90 um rule again
       (specification, Timing budgets); the narrower rule had not given the
       SRAM address paths back their 25 ps at global route.
     - R29: no pin over the limit after the timing round (worst 302.6 ps
       at SS), and the top's electrical check passed after recovery.
   * - R20
     - medium
     - The tree builder takes the top's 53 clock gates for macros and gives
       them a tree of their own, joined to the registers' tree only at the
       root. The SRAM address paths launch behind a ring slice's ingress
       gate and are captured at an SRAM hung on the registers' tree, so
       their clock paths share 92 ps of about 620 ps and the 5% derate
       costs them 55 ps after the clock stage (R30); on the final tops of
       R22 and R28 the derate cost the worst setup path 54 and 59 ps.
     - Not yet in the flow. Feeding each SRAM's clock from the net that
       feeds its ring slice's ingress gate, with buffers beside the SRAM up
       to its old arrival, cut the derate's cost on the address paths to
       11 ps and gave them 34 ps after the clock stage (R30, trial S); the
       paths from the registers' tree into gate enables still part at the
       root.
     - Open. ``flow/derate_report.tcl`` on R29's final top, which does not
       carry the change: the worst setup path shares 110.7 ps of clock and
       the derate costs it 52.4 ps. On R40's final top, the released one:
       the worst setup path shares 134.9 ps and the derate costs it
       44.3 ps, and 56.4 ps on the worst SRAM address path.
   * - R21
     - high
     - The flow never measured port skew or clock-pin slew at TT, which
       sign-off checks at every corner and at TT. In R29 the tree builder
       left the start registers of ring slices 2 to 5 on one leaf 72.8 ps
       after the mean arrival at SS (limit 47.05 ps), with hold buffers on
       ``col_start`` sized to that late clock, and tile feed 0's data-gate
       leaf slewed to 67.0 ps at TT at its two far registers (limit 60 ps).
       The top's sign-off failed on these alone.
     - The clock stage moves port registers more than 20 ps off the mean to
       a leaf near it and splits leaves over 45 ps at SS on the placement
       estimate, before routing. The global route stage does it again on
       its own estimate, which is within about 1 ps of the routed arrival,
       with new buffers beside the ones they copy, and routes again after
       each change. A clock round after recovery measures the routed top
       and routes only what it changed (specification, Clock
       distribution).
     - Closed by R40 and the release run on its databases. R31: the round
       after recovery moved five registers and split
       the leaf on R29's recovered top, but its route stopped on DRT-1231.
       R32: the clock stage's change alone left +43.8 ps at global route.
       R34, trial 3 on R29's placement: every port register within
       29.6 ps of the mean and the worst clock pin at 63.7 ps at SS on the
       global-route estimate. R37 reproduced that and stopped at detailed
       route on three buffers left driving nothing (DRT-0222, mended).
       R39, a clean run carrying it, routed the top clean: port registers
       within -37.3 / +45.9 ps of the mean at SS and the worst clock pin
       at 56.6 ps at TT after the timing round, measured as sign-off
       measures them; R40 carried it to ``SIGNOFF PASS`` at the top
       (clocks 16 of 16 items passed), and the top's release run passed
       the same 16 items.
   * - R22
     - high
     - The SDC counts each port budget from the register clock pin nearest
       the mean arrival, picked when the SDC is read. Sign-off reads the
       parasitics first; the flow's routed stages read the SDC first, so
       their pin was picked on arrivals without wires. On R39's
       timing-round database it arrived 23.3 ps before sign-off's pin, and
       the round read +7.3 ps of setup where sign-off's order reads
       -9.3 ps (``col_valid`` into ring slice 2's ingress clock gate).
     - The timing round and the clock round open their databases with the
       parasitics read before the constraints (``flow/extracted.tcl``); the
       timing round leaves a cell under 10 ps of hold slack at its flavour.
       The ECO round, the detailed route's report and the final stage's
       report keep the old order; the ECO round is followed by the timing
       round.
     - R40: the timing round and the leakage stage, which reads its modes
       as sign-off does, both read +7.3 ps of setup and +6.7 ps of hold.
       R40's top then gave ``SIGNOFF PASS`` with +7.3 ps of setup.
   * - C1
     - high
     - A plan that held a tile feed into its tile to the 20 ps derate
       figure could not be met: the tile's clock pin leaves the trunk above
       the region's tap, and the tile's own tree (208.6 to 269.5 ps at SS
       in its released view) is not shared with the feed register's local
       tree of about 239 ps, so the derate costs every feed bit of all
       eight tiles at least 22 to 25 ps, whatever the trunk.
     - A tree built by plan holds tile feed into tile and tile into merge
       to about 26 ps and to their slack; the 20 ps figure covers only
       paths inside one local tree (SRAM address, register into a gate
       enable of its region). Not in the flow: the flow builds release
       1.0's tree (specification, Clock distribution).
     - Open. The planned tree is kept at commit ``ac5eb53`` only.
   * - C2
     - high
     - The top's worst setup path in release 1.0 is the compute reset into
       pair merge 3's gate enable at the east end (+7.3 ps, 44.3 ps of
       derate). Every gate enable takes the compute reset, so the path
       crosses regions, parts at the trunk's root, and at a 500 ps mean
       still pays about 35 to 45 ps.
     - Reset-to-enable paths are listed as cross-region and reported with
       their shared and unshared clock. The reset register may take its
       clock from the trunk at the gates' level, with its hold at FF into
       the synchronous resets checked. Not in the flow.
     - Open. On the planned tree at the clock stage (R42, commit
       ``ac5eb53``) the worst setup path was a centre register into the
       drop count synchronizer at the west end, +1.7 ps, sharing 139.2 ps
       of clock, derate 42.2 ps.
   * - C3
     - high
     - One region per tile spanning the tile row (feed bank north, merge
       south) puts the builder's first branch point over the tile, where it
       is legalized into a channel on a longer net; release 1.0 saw this as
       160 ps between neighbouring tiles and an SRAM clock 100 ps late
       (R34). The final merge's output registers are port registers and
       would leave the 47.05 ps port skew.
     - A tree built by plan splits each tile's north and south halves into
       regions with their own taps; the south tap's drop runs down a
       channel. Not in the flow.
     - Open. R42 at the clock stage (commit ``ac5eb53``): port registers
       within -17.0 / +17.2 ps of the mean at SS and FF on the placement
       estimate. A clean ``make signoff`` of ``63ddc3e``, which carried
       that tree, stopped at the clock round after leakage recovery with
       register clock pins over 60 ps of slew at TT; the planned tree has
       no sign-off.
   * - C4
     - medium
     - Recovery must leave +7.3 ps of setup and +7.1 ps of hold, but the
       clock round runs after it and repairs the paths it changes to 2 ps
       margins, so the final top could sign off near 2 ps wherever the
       round acts.
     - Leakage recovery would keep every endpoint's hold at the smaller of
       its slack before and 7.1 ps, and the clock round would repair to
       +7.3 / +7.1 ps. Not in the flow.
     - Open. In R40 and R41 the clock round changed nothing, so the
       released top's margins are recovery's.
