Russellite-EID specification
============================

The block is the forward electron identifier for one 16-column phi sector of a
Level-1 forward calorimeter trigger. Each bunch crossing it takes 18 phi
columns of 12 towers, looks up a log-likelihood ratio for every tower, sums
3x3 windows of ET and likelihood, keeps the windows that are ET local maxima
and pass the thresholds, and sends the best eight to the global sorter. It is
built in ASAP7 and closed at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

The block has two levels. ``eid_tile`` is a hardened partition placed eight
times in one row. ``eid_top`` holds the twelve ring slices with their SRAMs,
the crossing sequencer, the tile feeds, the merge, the APB slave and the
configuration and table access. Ports and registers are listed in the
interface document (Russellite-EID interface). This document gives the
arithmetic, the schedule and the implementation plan.

Arithmetic
----------

All arithmetic is integer and exact. Energies carry 0.5 GeV per LSB.

* Tower ET is ``long + short``, 11 bits (0 to 2046).
* The energy bin of a tower is its ET, ``E``, for ``E < 8``. Otherwise it is
  ``4 * (p - 1) + m``, where ``p`` is the bit position of the leading one of
  ``E`` and ``m`` the two bits below it, saturating at 31. Bin 8 starts at
  ``E = 8`` and bin 31 covers ``E >= 448``.
* The ratio bin counts the seven programmable 4-bit constants ``c1`` to
  ``c7`` for which ``8 * short >= ck * long``. It is defined for any order of
  the constants and for ``long = 0`` (bin 7).
* The table address is ``{energy bin, ratio bin}``, 8 bits. Bits 15:0 of a
  table word are the signed log-likelihood ratio. Bits 31:16 are reserved,
  written as zero by software and never used by a lookup.
* A window ET sum of nine towers fits 15 bits (9 x 2046 = 18414). A window
  likelihood sum of nine signed 16-bit values fits signed 20 bits.
* Towers past eta 0 and 11, and columns past the two duplicated columns, are
  zero. A window is centred on every tower of the 18 columns.

Local maximum and candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Windows are compared in the local-maximum order: higher ET sum first, then
higher centre-tower ET, then lower eta, then lower phi. A window is a local
maximum when it comes first in this order against each of its up to eight
neighbours (centres within one in phi and in eta). The centre-tower term keeps
an isolated tower's candidate centred on that tower, and keeps a second
deposit three towers away from being suppressed by the first.

A candidate is a local maximum centred on one of the 16 own columns with ET
sum at least the ET threshold (unsigned) and likelihood sum at least the
threshold of its centre ring (signed). Windows centred on the duplicated
columns take part as neighbours and are never candidates.

The window centred on a duplicated column is truncated, because the column
past it is zero here while the neighbouring sector sees it. A deposit across
the sector boundary can therefore be a local maximum in both sectors. For
example, one eta row with 10 in own column 14 and 50 in own column 15 of
sector A, which sector B sees as 50 in its own column 0 and 10 in own column
1, gives a candidate of ET 110 in both sectors. Both candidates carry the
sector-edge flag, and the global sorter keeps one of two edge-flagged
candidates whose centres are adjacent across a sector boundary. A single
sector does not suppress them.

Order of candidates
~~~~~~~~~~~~~~~~~~~

The sort order is higher ET sum first, then lower eta, then lower phi. It is a
total order, because no two candidates share a centre. A tile keeps its best
four candidates in this order and drops the rest. The block sends the best
eight of the 32 tile candidates. The reference model reproduces both steps, so
a fifth candidate of one tile is lost even when it would rank among the
block's eight.

The sector-edge flag marks a candidate centred on own column 0 or 15.

Columns, tiles and slots
------------------------

We number the input columns of a crossing 0 to 17 in arrival order. Column 0
is the duplicated column of the western neighbour, columns 1 to 16 are own
columns 0 to 15, and column 17 is the duplicated column of the eastern
neighbour. Column ``c`` reaches the ports in cycle ``c`` of the crossing,
where cycle 0 carries ``col_start``.

Tile ``t`` (0 to 7) owns own columns ``2t`` and ``2t + 1`` and stores six
slots. Slot ``k`` (0 to 5) holds input column ``2t - 1 + k``. Slots 2 and 3
are the own columns, slots 1 and 4 the neighbours whose windows are needed as
local-maximum neighbours, and slots 0 and 5 the outer operands of those
windows. Tile 0's slot 0 and tile 7's slot 5 lie past the duplicated columns:
the read registers of the ring slices load an all-zero word in the cycles that
input columns -1 and 18 would take, so the column bus carries zeros exactly
when those two slots load.

A tile computes the 48 windows centred on slots 1 to 4, judges the 24 windows
of slots 2 and 3, and keeps its best four. A candidate's phi is ``2t + k - 2``
for slot ``k``. The tile knows only the slot (own column 0 or 1), and the top
adds ``2t``.

Pipeline and schedule
---------------------

Cycle numbers below count from cycle 0 of a crossing. ``N = 48 / ENGINES`` is
the number of issue cycles of a tile (24, 16 or 12).

.. list-table:: Column path
   :header-rows: 1

   * - stage
     - register loaded at the end of cycle
   * - ingress register (ring slice)
     - ``c``
   * - tower ET, bins and table address, sampled by the SRAM
     - ``c + 1``
   * - SRAM read register (ring slice)
     - ``c + 2``
   * - column bus to the tile feed register
     - ``c + 3``
   * - tile slot, with its ``col_load`` strobe
     - ``c + 4``

Tile ``t`` writes slot ``k`` at the end of cycle ``2t + 3 + k``, and its start
strobe ``col_done`` comes with the slot 5 write, at the end of cycle
``S = 2t + 8``. Every tile therefore starts two cycles after its western
neighbour, tile 7 included, whose slot 5 is the zero word in the place of
column 18.

.. list-table:: Tile schedule from the start strobe at the end of cycle S
   :header-rows: 1

   * - stage
     - register
     - loaded at the end of cycle
   * - window issue, column by column from slot 1 to slot 4
     - operand strip
     - ``S + i`` for issue ``i`` = 1 to ``N``
   * - carry-save trees for ET and likelihood
     - carry-save register
     - ``S + i + 1``
   * - final adders, threshold select by bank and ring
     - window sum register
     - ``S + i + 2``
   * - local maximum against the earlier neighbours, thresholds
     - window line, candidate lanes
     - ``S + i + 3``
   * - best-four insertion
     - best-four register
     - ``S + i + 4``
   * - tile output register
     - output register
     - ``S + N + 6``

The tile output register therefore changes at the end of cycle ``S + N + 6``
and holds until the tile's next run. The split of stages inside the tile is
free as long as the total of ``N + 6`` and the slot rule below hold.

Tile microarchitecture
~~~~~~~~~~~~~~~~~~~~~~

* ``col_done``, ``col_apply`` and the ``cfg_*`` write are registered at the
  tile's ports. ``col_data`` goes straight into the six slots, each behind its
  own clock gate.
* An issue counter walks the four window columns (slots 1 to 4) and, within
  a column, groups of ``ENGINES`` consecutive rings. Each issue carries a tag
  (valid, column, group, bank) beside its data.
* One operand strip serves all engines: three columns by ``ENGINES + 2``
  rings of 27 bits, chosen by two one-hot AND-OR levels (ring group, then
  column), with rings past 0 and 11 forced to zero. Engine ``e`` takes rings
  ``e`` to ``e + 2`` of the strip.
* Each engine has a 9-to-2 carry-save tree for ET and one for likelihood,
  registered as sum and carry, then the final adders. The thresholds of each
  window are selected by its bank and ring in the same stage.
* The arbiter sees the windows as a stream in issue order. The newest group
  enters a line of 13 registered entries that shifts by ``ENGINES`` every
  cycle. Each new window is compared once with each neighbour already in the
  line (stream distances 1, 11, 12 and 13), and the loser's flag is cleared;
  a new window's flag starts as its threshold result. Key ties go to the
  lower eta, so the comparison against distance 11 is ``>=`` and the others
  ``>``. A window's last neighbour arrives 13 positions after it (12 for
  eta 11), so its flag is final when it leaves the line. Windows that leave the
  line with their final flag and are centred on slot 2 or 3 become candidate
  lanes.
* The best four is a sorted register. Every cycle each valid item, the four
  held and up to ``ENGINES + 1`` new lanes, gets its rank, and output slot
  ``r`` takes the item of rank ``r``. The key comparisons are made a cycle
  ahead, so the insertion cycle holds only an AND-OR, a rank count and a
  multiplexer.
* A token from the run's last group loads the output register and clears the
  best-four register.
* At two engines the line is a shift register, so each window keeps its own
  entry until it leaves, comparisons across runs are disabled by position,
  and each run's last candidates leave two cycles before the next run's first
  window sums arrive.

.. list-table:: Top schedule after the tiles
   :header-rows: 1

   * - stage
     - loaded at the end of cycle (tile 7 started at ``S = 22``)
   * - tile 7 output register
     - ``N + 28``
   * - pair merge (tiles 6 and 7), two stages
     - ``N + 30``
   * - quad merge (tiles 4 to 7), two stages
     - ``N + 32``
   * - final merge, two stages
     - ``N + 34``
   * - output register at the ``cand_*`` ports
     - ``N + 35``

A crossing's eight candidates are at the ports in exactly one cycle, cycle
``L = N + 36`` of the crossing: 60, 52 and 48 at two, three and four engines,
against the specification's bounds of 64, 56 and 52. The margin of four cycles
is kept for one more distribution or feeder stage if placed timing calls for
it. In every other cycle ``cand_valid`` is zero.

Slot reuse
~~~~~~~~~~

Crossings start at least 26 cycles apart, so the next crossing writes slot
``k`` at the end of cycle ``S + 21 + k``. Windows centred on slot ``s`` read
slots ``s - 1`` to ``s + 1``, and the window issue reads the slot registers in
its issue cycle. Column ``s`` issues in cycles ``S + (s - 1) N / 4 + 1`` to
``S + s N / 4``.

.. list-table:: Last read of each slot and its rewrite
   :header-rows: 1

   * - slot
     - last read, 2 engines
     - last read, 3 engines
     - last read, 4 engines
     - next write (end of cycle)
   * - 0
     - S + 6
     - S + 4
     - S + 3
     - S + 21
   * - 1
     - S + 12
     - S + 8
     - S + 6
     - S + 22
   * - 2
     - S + 18
     - S + 12
     - S + 9
     - S + 23
   * - 3
     - S + 24
     - S + 16
     - S + 12
     - S + 24
   * - 4
     - S + 24
     - S + 16
     - S + 12
     - S + 25
   * - 5
     - S + 24
     - S + 16
     - S + 12
     - S + 26

At two engines the margin of slot 3 is zero: its last read and the write that
replaces it fall in the same cycle, and the read still sees the old word. An
assertion in the issue control checks in every simulation that no slot is
rewritten while a window of the previous crossing still needs it.

At two engines the engines already issue the next crossing's windows while
the local-maximum and threshold stages still judge the previous one. Every
window therefore carries its crossing's threshold-bank bit from issue to the
threshold stage, and the window sums of two crossings must not share storage.

Throughput
~~~~~~~~~~

Crossings start at least 26 cycles apart, 26.5 on average at 40.08 MHz. The
SRAM of each ring is read once a cycle for the 18 columns of a crossing. The
other eight or nine cycles are spare, and table writes and readbacks use
them.

Crossing sequencer
------------------

The sequencer works on the ingress registers, one cycle behind the ports. A
start is a column with ``col_valid`` and ``col_start`` high. A start is taken
when all of these hold:

* the compute domain is out of reset,
* a configuration set is loaded (see Configuration below),
* at least 26 cycles have passed since the previous start that was taken.

A taken start sends the slot strobes of each tile as its columns arrive,
before the crossing is known to be complete, because tile 0 must start in
cycle 8. The crossing is complete when columns 1 to 17 arrive in the 17
cycles after the start, each with ``col_valid`` high and ``col_start`` low.
Only a complete crossing produces an output. Its crossing number is
``col_bx`` of column 0.

A taken crossing that breaks off (a cycle with ``col_valid`` low, or a
``col_start``, before column 17) sends no more strobes. Tiles that had already
started finish their run on whatever their slots hold, and their results are
never taken by the merge. The 26-cycle spacing counts from the broken start,
so the next crossing cannot rewrite a slot that a started tile still reads.
A ``col_start`` inside a crossing both breaks that crossing and, coming less
than 26 cycles after it, is itself refused.

Every refused start and every broken crossing adds one to the drop count
(``DROP_COUNT``). Valid columns outside a crossing (a 19th column, or the rest
of a refused crossing) are ignored and not counted. Each tile result is taken
exactly once: the sequencer sends a capture strobe to the merge only for
complete crossings.

A crossing keeps one configuration set from its first column to its output.
The start carries the number of the active threshold bank, and the sequencer
sends it to every tile with the start strobe (``col_apply``) and uses it to
select the ratio constants of the crossing's columns.

Top microarchitecture
~~~~~~~~~~~~~~~~~~~~~

* The sequencer registers ``col_valid`` and a start at the ports. ``col_bx``
  is registered only on a start, behind a clock gate. ``lookup`` is the
  registered ``col_valid``.
* A taken start loads a 5-bit hold-off counter with 25 and stores
  ``active_bank`` as the crossing's bank. Each ring slice keeps its own copy
  of the start register and takes the ratio bins of ``active_bank`` while it
  holds a start, and those of the crossing's bank otherwise.
* The slot strobes come from a 20-bit one-hot register set by the taken
  start, which moves up one bit a cycle while the crossing is alive. Bit ``i``
  loads input column ``i - 1`` into the tile feeds, and tile ``t`` takes bits
  ``2t`` to ``2t + 5`` as its ``col_load``. ``col_done`` is the slot 5 bit.
* A column with ``col_valid`` low, or a start, in cycles 2 to 18 clears the
  crossing's alive flag, which stops the remaining strobes. The crossing is
  complete when column 17 arrives good.
* The ratio bin is split in two. At the centre, ``eid_ratio_bins`` turns each
  bank's constants into the bin of each quotient 0 to 15. Each ring slice
  finds its quotient with 15 carry-save sign tests of
  ``8 * short >= j * long`` and selects the bin of the active bank on a start
  column, which its own start register marks, and of the crossing's bank on
  every other column. The constants then stay off the adder paths of the
  bin stage.
* The crossing number store has two entries, filled in turn when a crossing
  completes. Each entry counts its crossing's cycles and raises the capture
  strobes at cycles ``N + 29`` (pair merges), ``N + 31`` (quad merges),
  ``N + 33`` (final merge) and the output load at ``N + 35``. Each pair
  merge registers its own strobe from the sequencer's one-cycle-early
  ``pair_next``, so that the four merges can lie under their tile pairs. Only complete
  crossings get them, so each tile result is taken once, and tiles 0 to 6 hold
  their outputs long enough for the common capture cycle.
* Each merge level has a compare stage under its capture strobe and a select
  stage one cycle later. Two sorted lists merge by rank: an entry's slot is
  its own index plus the number of entries of the other list ahead of it.
  Each key is 20 bits (valid, ET, inverted eta), and the western list wins a
  tie because all its phi are lower.
* The output register loads at the end of ``N + 35`` and loads zero in the
  next cycle, so every output is zero outside the output cycle.
* The drop count adds refused starts and break-offs. When both come in one
  cycle the second count waits a cycle, so the Gray code changes one bit at a
  time.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - module
     - function
   * - ring slice (x12)
     - top
     - ``eid_ring_slice``
     - ingress registers of its tower, its own start register and bank select, tower ET, energy bin, the quotient of short over long, SRAM port arbitration, read register with the zero words
   * - ratio bin table
     - top, centre
     - ``eid_ratio_bins``
     - the ratio bin of each quotient 0 to 15 for both banks' ratio constants, sent to every ring slice
   * - SRAM wrapper (x12)
     - top
     - ``eid_sram_256x32``
     - one ``fakeram7_256x32``
   * - crossing sequencer
     - top, centre
     - ``eid_sequencer``
     - start rule, slot strobe register, crossing number store, ``pair_next`` and the quad, final and output strobes, drop count
   * - tile feed (x8)
     - top
     - ``eid_tile_feed``
     - one register of the column word and of the tile configuration write above each tile, reset retiming
   * - merge
     - top, south band
     - ``eid_merge_pair``, ``eid_merge_eight``, ``eid_merge_output``
     - 32 sorted-by-four candidates to the sorted eight through four pair merges, two quad merges and the final merge along the south band
   * - APB slave
     - top, west end
     - ``eid_apb_slave``
     - APB3 in ``pclk``, configuration registers and committed copy, the ``pclk`` side of both handshakes
   * - configuration and table access
     - top, centre
     - ``eid_config``
     - the ``clk`` side of both handshakes, ratio constant banks, tile threshold writes, table writes and readbacks in spare cycles
   * - column store
     - tile
     - ``eid_column_store``
     - six slots of 12 towers x 27 bits in flops, written by slot strobe
   * - issue control
     - tile
     - ``eid_tile_control``
     - issue counter, window tags, the slot reuse assertion
   * - operand strip
     - tile
     - ``eid_tile_strip``
     - operand select shared by the engines
   * - window engine (x ``ENGINES``)
     - tile
     - ``eid_window_engine``, ``eid_tile_csa9``
     - carry-save trees and final adders for ET and likelihood
   * - arbiter
     - tile
     - ``eid_arbiter``
     - local maximum against the eight neighbours, thresholds
   * - best four
     - tile
     - ``eid_best_four``
     - sorted insertion of candidates, registered output
   * - tile configuration
     - tile
     - ``eid_tile_config``
     - ET and ring thresholds in two banks
   * - wrappers
     - both
     - ``eid_clock_gate``, ``eid_sync``, ``eid_reset_sync``
     - ``ICGx1`` clock gate, two-flop synchronizer, reset synchronizer

Interfaces between top units
----------------------------

The APB slave and the compute side of configuration and table access meet at
the two handshakes. Signals marked ``clk`` or ``pclk`` are registers of that
domain; the receiving module synchronizes the request and acknowledge levels
and the Gray-coded drop count, and captures the rest while they are held.

The committed set ``cfg_set`` is 283 bits: the ET threshold in bits 14:0, the
ratio constants (as in ``RATIO_CONST``) in bits 42:15, and the likelihood
threshold of ring ``r`` in bits ``20r+62:20r+43``.

.. list-table:: ``eid_apb_slave`` (``pclk`` domain, west end)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``pclk``, ``presetn``
     - in
     - 1
     - APB clock and raw reset; the reset synchronizer is inside
   * - ``apb_*``
     - in, out
     -
     - the top's APB ports
   * - ``scan_en``
     - in
     - 1
     - clock-gate test enable
   * - ``prst_sync_n``
     - out
     - 1
     - ``pclk`` domain's synchronized reset
   * - ``compute_rst_n``
     - in
     - 1
     - ``clk`` domain's synchronized reset, synchronized inside
   * - ``cfg_needed``
     - in
     - 1
     - ``clk``: the compute domain has no set loaded
   * - ``cfg_req``, ``cfg_set``
     - out
     - 1, 283
     - ``pclk``: configuration request and the committed copy, held while the request is high
   * - ``cfg_ack``
     - in
     - 1
     - ``clk``: configuration acknowledge
   * - ``tbl_req``, ``tbl_tag``, ``tbl_write``, ``tbl_ring``, ``tbl_addr``, ``tbl_wdata``
     - out
     - 1, 2, 1, 4, 8, 32
     - ``pclk``: table request, held while the request is high
   * - ``tbl_ack``, ``tbl_ack_tag``, ``tbl_rdata``
     - in
     - 1, 2, 32
     - ``clk``: table acknowledge, tag and read word, held while the acknowledge is high
   * - ``drop_count_gray``
     - in
     - 8
     - ``clk``: drop count in Gray code

.. list-table:: ``eid_config`` (``clk`` domain, centre)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - compute clock, synchronized compute reset, clock-gate test enable
   * - ``prst_sync_n``
     - in
     - 1
     - ``pclk`` domain's reset, synchronized inside
   * - ``cfg_req``, ``cfg_set``
     - in
     - 1, 283
     - from the APB slave
   * - ``cfg_ack``, ``cfg_needed``
     - out
     - 1
     - to the APB slave
   * - ``tbl_req``, ``tbl_tag``, ``tbl_write``, ``tbl_ring``, ``tbl_addr``, ``tbl_wdata``
     - in
     -
     - from the APB slave
   * - ``tbl_ack``, ``tbl_ack_tag``, ``tbl_rdata``
     - out
     -
     - to the APB slave
   * - ``cfg_loaded``, ``active_bank``
     - out
     - 1
     - to the sequencer: starts may be taken, and the bank a start takes now
   * - ``start_taken``, ``start_bank``
     - in
     - 1
     - from the sequencer: a start was taken this cycle, with its bank
   * - ``ratio_consts``
     - out
     - 56
     - ratio constants of both banks, bank ``b`` in bits ``28b+27:28b``, to the two ratio bin decoders
   * - ``lookup``
     - in
     - 1
     - the ingress registers hold a valid column, so the SRAMs are taken this cycle
   * - ``sram_tbl_valid``, ``sram_tbl_ring``, ``sram_tbl_write``, ``sram_tbl_addr``, ``sram_tbl_wdata``
     - out
     - 1, 4, 1, 8, 32
     - a table access on ring ``sram_tbl_ring``'s SRAM this cycle, never while ``lookup`` is high
   * - ``sram_rdata``
     - in
     - 384
     - every ring's SRAM output, ring ``r`` in bits ``32r+31:32r``; a read is seen the cycle after its access
   * - ``tcfg_valid``, ``tcfg_bank``, ``tcfg_addr``, ``tcfg_data``
     - out
     - 1, 1, 4, 20
     - registered tile threshold write, broadcast to every tile feed

The sequencer takes a start only while ``cfg_loaded`` is high. ``active_bank``
changes only at a clock edge, and a start in the same cycle takes the value
before the edge. Both banks' ratio bins (96 bits) go to every ring slice,
with ``active_bank`` and ``crossing_bank``. A ring slice takes the bins of
``active_bank`` when its own start register holds a start, and those of the
crossing under way otherwise.

Memories
--------

Twelve ``fakeram7_256x32`` macros (256 words of 32 bits, single port,
8.36 x 42 um, pins on the west edge on M4), one per eta ring, behind
``eid_sram_256x32``. Their Liberty is typical only, so their timing takes a
10% derate and every figure that rests on it is an estimate.

A ring's SRAM is read in the bin stage of every valid column (the ingress
register's ``col_valid``), valid crossing or not. A table access takes the
first cycle in which the ingress register holds no valid column. Chip enable
is low in every other cycle, and the read register loads only after a lookup
or with the zero word.

Configuration
-------------

The configuration is the ET threshold (15 bits), twelve ring likelihood
thresholds (signed 20 bits) and the seven ratio constants (4 bits each).

* Software writes the registers in ``pclk`` and commits them as a set. The
  commit copies the written registers into a committed copy in ``pclk``, and
  only this copy is ever sent to the compute domain. A commit is refused with
  ``apb_pslverr`` while a configuration handshake is outstanding.
* The committed copy crosses through a four-phase request and acknowledge.
  The compute side captures the whole set into a staging register on the
  third ``clk`` edge after the request reaches its synchronizer. The
  ``pclk`` side holds the copy while the request is high, but a ``pclk``
  reset can change it, and likewise the table request word, at the ``pclk``
  edge after the one that raises the request. A ``pclk`` period must
  therefore be more than five ``clk`` periods (4.7 ns at 941 ps): one ``clk``
  period of crossing delay, one more to resolve a metastable first stage,
  and three edges to synchronize and capture.
* The compute side keeps two banks in every tile (ET and ring thresholds) and
  two banks of ratio constants at the centre. It writes the staged set into
  the bank that is not active, then makes that bank active and acknowledges.
  The write waits until no crossing in flight uses that bank, that is until
  64 cycles after the last start that used it.
* A crossing uses the bank that is active at its start. Crossings that start
  while a commit is in flight use the old set. Once one crossing uses the new
  set, all later ones do, and every crossing whose start comes after software
  reads ``CFG_STATUS.busy`` low uses it.
* The compute domain asks for a set whenever it has none loaded, after
  ``rst_n`` and at power-up. The ``pclk`` side answers by sending its committed
  copy, as if software had committed it. Until that set is loaded, every start
  is refused and counted, so no crossing is processed with cleared thresholds
  or ratio constants.

Table access
------------

APB reads and writes in the table window go to the SRAM of one ring through a
second four-phase handshake with a 2-bit tag. The ``pclk`` side raises its
request with a new tag, the compute side captures ring, address, direction,
data and tag, performs the access in the first spare cycle, and acknowledges
with the tag and the read word. An acknowledge whose tag is not the one the
``pclk`` side waits for is ignored. APB holds ``apb_pready`` low until the
acknowledge, and ends the transfer with ``apb_pslverr`` after 64 ``pclk``
cycles without one, or at once while the compute domain is in reset. After an
error the ``pclk`` side drops its request. A request that the compute side has
not yet performed is then dropped too, but one that it already performed
stays done, so a write that ended in error may or may not have been made.

Clocks, resets and modes
------------------------

* ``clk`` runs the whole compute path, tiles included. ``pclk`` runs only the
  APB slave and its side of the handshakes.
* Each domain has a reset synchronizer, two flops with the raw reset as data.
  All other flops use synchronous reset, because ASAP7 scan flops have no
  asynchronous reset. Datapath flops that are always written before they are
  read (slots, operands, sums, SRAM read registers) have no reset.
* Each tile feed retimes the compute reset for its tile through one more flop,
  so the tiles leave reset one cycle after the top.
* Every clock gate in front of flops with a reset has that reset in its
  enable, so a synchronous reset reaches every such flop behind a gate.
* The ``pclk`` reset, synchronized into ``clk``, clears the compute side of
  both handshakes. The compute reset, synchronized into ``pclk``, ends a
  table access with an error and keeps a pending configuration request.
* ``rst_n`` alone: the compute domain drops its columns and outputs,
  ``cand_valid`` is low, the compute-side configuration (both banks) and
  table request are cleared, and a table access over APB ends with
  ``apb_pslverr``. After the release the compute domain asks for the committed
  copy again and refuses every start until it is loaded.
* ``presetn`` alone: the APB registers and the committed copy return to their
  reset values. A table access under way is made again after the release
  and completes as a new access would, so a write can be stored twice. The
  compute side keeps its active set and goes on processing crossings.
* Minimum lengths: ``rst_n`` and ``presetn`` are held low for at least four
  ``pclk`` periods (40 ns), which covers both synchronizers, the cross-domain
  reset synchronizers and the clearing of both handshakes. While ``presetn``
  is low, ``pclk`` must run.
* Modes: ``func``, and ``shift`` (scan shift, ``scan_en`` high, both clocks at
  100 MHz).

Scan
----

Full scan with ``SDFHx1`` flops (QN output, so a chain inverts), stitched by
location with our own script, because OpenROAD's ``scan_replace`` crashes on
ASAP7. Every flop is on a chain except the first stage of each synchronizer.
Each clock domain has its own chains. Each tile has ``K`` chains. At the top,
chain ``k`` of each tile is threaded from ``scan_in[k]`` through tiles 0 to 7
to ``scan_out[k]``, and the top's own flops form the remaining chains. Clock
gates take ``SE`` from ``scan_en``, so every flop is clocked in shift.

From the first synthesis at four engines, a tile has 4,831 flops on seven
chains of 690, and the top has about 7,200 ``clk`` flops on nine chains of at
most 800 and 669 ``pclk`` flops on one chain. The threaded chains are 8 x 690
= 5,520 flops long and set the shift time, 55 us at 100 MHz.

Size
----

The first estimate put a tile at about 24,000 cells and the top at about
17,000 cells plus the twelve SRAMs. The first synthesis at four engines gave
about 18,000 logic cells a tile (17,927 in R15) and about 44,000 at the top
(44,311 in R15), so the block is about 196,000 cells before placement. The
size ceilings of the sign-off limits are twice the first estimates and both
levels are well under them.

The top is 2.6 times its first estimate because of its registers. Of its
7,598 flops in R15:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - Tile feeds (8)
     - 2,890
   * - Pair, quad and final merges
     - 2,325
   * - Ring slices with their read registers (12)
     - 743
   * - Configuration, APB slave and the crossing between them
     - 1,002
   * - Output registers
     - 440
   * - Sequencer, table access and the rest
     - 198

Each tile feed registers the 324-bit column bus for its tile, and the merges
compare and carry whole candidates, so most of the top's logic is
multiplexers and comparators on those registers.

Floorplan
---------

The die is a strip of about 6.5:1 with the link deserializers to the north and
the global sorter to the south. Data flows north to south.

* North band, about 60 um. The SRAM row is centred: twelve SRAMs in six
  mirrored pairs (FN and N), the pin edges of each pair facing a shared channel
  of about 16 um that holds the two rings' slices. Column input pins are on the
  north edge above their ring, and ``clk`` enters at the north edge centre. The
  sequencer and the compute side of configuration and table access sit at the
  centre, beside the SRAM row. The APB slave and the ``pclk``, ``presetn`` and
  ``apb_*`` pins are at the west end. The column bus (324 bits plus the tile
  configuration write) runs east and west from the SRAM row along the south
  side of the band on M4 and M6 to a tile feed register bank above each tile.
* Tile row. Eight tiles in orientation N, with channels of at most 10 um.
  Column pins on the tile's north edge and candidate pins on its south edge,
  both on M5. The top has no horizontal layer over a tile (M7 runs
  north-south, M8 and M9 are power), so every east-west top net runs in the
  north or south band.
* South band, about 28 um. A pair merge under the boundary of each tile pair.
  The outer pairs feed quad merges at the sites of the inner pairs (tiles 2
  and 3, tiles 4 and 5), and the final merge and output registers sit at the
  centre with the ``cand_*`` pins on the south edge under them.
* ``scan_in`` at the west edge, ``scan_out`` at the east edge.

The outline is derived from the first synthesis at four engines. A tile has
3,389 um2 of cells after the scan swap (19,083 cells, 4,831 flops), so 58%
utilization needs a core of 5,857 um2: 105.30 x 55.62 um, for a die of
106.38 x 56.70 um (6,032 um2) with the core margin. Eight tiles at a pitch of
114.43 um leave channels of 8.05 um, and with 6 um at each end the die is
920.48 um long. Its height is the south band (28.0 um), the tile row
(56.7 um) and the north band (60.0 um) plus the margins, 145.80 um, so the die
is 920.48 x 145.80 um (134,207 um2, 6.3:1). The column bus reaches about
400 um from the SRAM row's centre to the farthest tile feed. The outline
becomes a limit at RTL freeze.

With the one tile change made after the freeze (RTL freeze), synthesis gave
3,411 um2 of tile cells (19,332 cells) in run R15, and the outline of that
run is held fixed. The floorplan script reads the die
sizes below, and every other size follows from them and the core margin of
0.54 um. The tile's core is 105.624 x 55.890 um (5,903 um2, 57.8% of it
taken by cells in R15).

.. list-table:: Outline
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
   * - ``eid_tile``
     - 106.704
     - 56.970
   * - ``eid_top``
     - 923.076
     - 146.070

The tile's die is 6,079 um2 and the top's 134,834 um2 (6.3:1). The top's
width must equal eight tiles at their pitch with the 8 um channels and 6 um
ends, and its height the two bands and the tile row, or the floorplan stage
stops.

Power grid
----------

The tile has M1 rails and M5 and M6 straps, with its supply pins on M6. The
top has M5 to M7 straps and an M8 and M9 mesh fed from a modelled bump
array. The tiles' M6 pins are joined to the M7 straps and the SRAMs' M4
pins to M5. The static IR-drop limit
of 3% per rail is shared out as 1% inside a tile and 2% at the top, counted at
3 mW per SRAM.

The power analysis of the sign-off run gives each SRAM 6.0 mW, twice that
figure, and the twelve stand side by side in the north band. With M8 and M9
straps 12 um apart the top's VSS drop was 2.43% (R13); M8 and M9 carry only
supplies, so their straps now stand 6 um apart, and the drop is 1.45% on VDD
and 1.44% on VSS (R15).

Clock distribution
------------------

The tile has its own tree with a target insertion delay carried in its timing
view. The top's tree is balanced to the tiles' internal flops, not to their
``clk`` pins, and the SRAMs' clock pins are balanced with the ring-slice
flops rather than put on a separate macro tree. Flat timing of the top with
all tiles is the check.

The tree builder's own macro tree for the tiles was routed across the tile
row and skewed neighbouring tiles by 160 ps. The tiles' clock pins therefore
get a binary tree of their own in the north band, with equal lengths on
both sides of every branch and repeaters at most 60 um apart. It is
balanced against the register tree by delay buffers at the root of the
earlier of the two, counting a tile's flops from its clock pin plus the mean
insertion delay of its SS view.

Sign-off keeps every register on a port path within 5% of the period
(47.05 ps) of the mean arrival at every corner, and every register clock
pin under 60 ps of slew at TT. The tree builder does not see either rule,
and in R29 it left four ring slices' start registers 72.8 ps late and one
tile feed leaf at 67.0 ps at TT. The clock stage at the top therefore
mends both before routing, on the placement estimate. A port register
more than 20 ps off the mean moves to the nearest leaf of the same clock
source, within 60 um, whose registers lie within 10 ps of the mean; R29's
start registers read 34 ps later routed than on the estimate, hence the
tight target. A leaf whose registers slew past 45 ps at SS on the
estimate is split, and the half of its registers farther from its buffer
gets a buffer of the same size at their centre, fed from the same net.

The global route stage takes both again on its own estimate, which read
R29's late leaf within 1 ps of its routed arrival; the placement estimate
had missed 28 to 34 ps in the wire into such a leaf's buffer (R34). A
port register more than 25 ps off the mean gets a buffer of its own, the
smallest clock buffer, beside the buffer of the nearest leaf within
60 um whose registers lie near the mean, fed from the same net. A port
register more than 35 ps before the mean with no such leaf gets one
buffer more, beside its leaf's buffer and fed from that leaf. A leaf whose
registers slew past 60 ps at SS on the estimate (about 50 ps at TT once
routed, from R29's figures) gets the next larger clock buffer, or at the
largest is split beside its buffer. Every new buffer stands beside the
one it copies, since one placed away from it lengthened the feeding net
and made an SRAM clock 100 ps late (R34). After each change the nets are
routed globally again and measured, three rounds at most, before the
stage's timing repair. A buffer of the balance whose registers have all
moved on to another is removed with its net, since a net of one pin gets
no guide and stops the detailed route (DRT-0222, R37).

After leakage recovery a clock round measures the same on the routed top
at SS, FF and TT, as sign-off does, and acts only 1 ps inside sign-off's
limits (46.05 ps for port registers, 59 ps of slew at TT), since any
change costs a detailed route of the recovered top, which can stop on an
untouched pin (DRT-1231, R31). It gives port registers buffers of their
own and slewed leaves a larger buffer, as the global route stage does,
repairs the changed paths with 2 ps margins and routes only the touched
nets; with nothing to change it routes nothing. It stops where a register
stays over sign-off's limits.

Timing budgets
--------------

* Ports: columns in 425 ps, candidates out 470 ps, APB 4 ns, each counted from
  the mean clock arrival at the registers. Uncertainty 28 ps for setup and
  8 ps for hold, and 5% OCV. In ``shift`` every port has 40% of the 10 ns
  period.
* The long path is the column bus from a ring slice's read register to the
  farthest tile feed register, up to about 480 um. It has a whole cycle and nothing
  else. If placed timing misses, a stage goes in the middle of each half,
  using the latency margin. Every design repair at the top puts a
  repeater at least every 90 um, and placement reports the longest stage
  from a ring slice to each tile feed register: in R21 the repair's own
  stages of 119 and 126 um at the far ends slewed to 335 and 362 ps at SS
  against the 320 ps limit. With the rule on the column bus alone (R25),
  13 other pins came out of the routed ECO round over the limit, where
  R22, with the rule on every net, had none.
* Tile configuration writes ride the column bus from the centre through the
  tile feed registers, so no compute-clock path starts at the west end.
* The engine's operand select and its adder trees are in separate stages.
* The crossings between ``pclk`` at the west end and ``clk`` at the centre are
  bounded by ``set_max_delay`` of one ``clk`` period.

Vt and leakage
--------------

Synthesis may use SLVT, LVT and RVT. After each timing-clean routed database,
leakage recovery swaps cells towards RVT by slack, keeping setup and hold at
SS and FF. At every level SLVT must end at most 25% and RVT at least 35% of
the cells, counted by our own script. Leakage at TT is recorded before and
after.

Both levels recover leakage in a stage of their own (``flow/leakage.tcl``)
after the last routing stage: the tile after detailed route, the top after
the ECO and timing rounds, and before its clock round (Clock
distribution). It times func and
shift at SS and FF, and each endpoint keeps the smaller of its slack before
and 20 ps of setup, and of its hold slack before and zero. It leaves SRAMs,
tiles and clock drivers alone, and tap, fill and decap cells too: the top's
LVS takes as taps only the tap master that the top itself uses, so a tile
whose taps had moved to RVT failed it with every n-well (R21). A round
that leaves an endpoint under its floor takes back its cells on the path's
nets, then within 20, 60 and 180 um of the path, before it undoes the whole
round. Last, every driver of a pin over its slew limit at SS moves one
flavour faster until none is over, because recovery judged slack only, and
in R22 it left 67 pins over 320 ps behind ten slower drivers. If a pass
moves no driver and a pin is still over, the stage stops with an error.
``make check-vt`` counts the tile, the top's own cells and the whole block
(the top with eight tiles).

RTL freeze
----------

The RTL was frozen at commit ``1c0372f``. Every later RTL change needs a reason from a report, a review
finding or a failing test, given in its commit message and in the run
record that asked for it.

Changes after the freeze:

- ``eid_tile_control``: the slot-reuse assertion arms after ``rst_n`` has been
  low for eight cycles, not one. Reason: a failing test, the top's gate-level
  simulation from a random start (run R13), in which the feed registers dropped a tile's
  ``rst_n`` for one cycle before the top was reset. The history register and
  flag drive nothing but the assertion, and synthesis removes them.
- ``eid_ring_slice``, ``eid_sequencer``, ``eid_config``, ``eid_top``: each
  ring slice registers the start strobe itself and picks between the ratio
  bins of both banks, in place of one bank select at the centre. Reason: run
  R15 missed setup by 28.1 ps at SS on ten SRAM address endpoints from
  ``u_sequencer.start_q``, and that register's clock arrived 70.4 ps from the
  port registers' mean against a limit of 47.1 ps. Its select reached all
  twelve SRAM addresses through every ratio bin, along the north band. The
  crossing's behaviour is unchanged, and the bench, coverage and mutants
  were run again on the change.
- ``eid_sequencer``, ``eid_merge_pair``, ``eid_top``: each pair merge
  registers the pair capture strobe itself, from the sequencer's
  ``pair_next``, in place of the sequencer's one ``pair_capture`` register
  for all four. Reason: with the pair merges held under their tile pairs
  (Floorplan), setup after the clock tree missed by 106.4 ps on that one
  register's path, 690 um from pair merge 0 to pair merge 3's clock gate
  (run R23). The strobe's cycle and the crossing's behaviour are unchanged.
  The bench (15 of 15 runs), coverage and mutants (26 of 30, 15 of 20) were
  run again on the change (run R27). A new survivor,
  ``gen_pair[1].u_merge_pair.capture`` stuck at 1, captures every cycle.
  The tiles hold their outputs longer than the two cycles from the pair
  capture to the quad capture, so we expect no legal input to tell it
  apart; that is an argument, not a proof, and the survivor is listed in
  the run record.


Release 1.0
-----------

Release 1.0 is the RTL, constraints, flow and sign-off configuration of
commit ``ece76f4``, at four engines. Run R40 built and signed off both
levels from it, and the release runs are recorded beside it.

* ``eid_tile``: 22,985 placed cells, of which 4,831 are flops, on the
  outline above, routed on M2 to M6. Its seven scan chains of 690 or 691
  flops run through all eight tiles.
* ``eid_top``: 68,797 placed standard cells, of which 7,613 are registers,
  with the twelve SRAMs and the eight tiles, routed on M2 to M7 under the
  M8 and M9 supply mesh. Its own ten chains hold 669 to 770 flops.
* After leakage recovery the tile has 95.0% RVT and 0.6% SLVT cells, the
  top's own cells 83.6% and 7.0%, and the whole block 91.9% and 2.4%.

The views for chip integration, and the figures that the chip needs, are
in the integration notes (Russellite-EID integration notes).
