Russellite-EID interface
========================

This is what is seen at the ports and registers of ``eid_top`` and
``eid_tile``. It is written to verify from: every number and rule that a
testbench needs is here, and the arithmetic it refers to is in the
specification (Russellite-EID specification, Arithmetic).

Top ports
---------

All ports are in ``clk`` unless stated. Vectors are little-endian, slot or
tower ``i`` in the ``i``-th field from bit 0.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - compute clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - compute reset, active low, asynchronous to everything, synchronized inside
   * - ``col_valid``
     - in
     - 1
     - this cycle carries a column
   * - ``col_start``
     - in
     - 1
     - this column is column 0 of a crossing
   * - ``col_bx``
     - in
     - 12
     - crossing number, read on column 0
   * - ``col_long``
     - in
     - 120
     - long-fiber energy of tower ``r`` in bits ``10r+9:10r``, unsigned
   * - ``col_short``
     - in
     - 120
     - short-fiber energy of tower ``r`` in bits ``10r+9:10r``, unsigned
   * - ``cand_valid``
     - out
     - 8
     - slot ``i`` holds a candidate
   * - ``cand_edge``
     - out
     - 8
     - the candidate is centred on own column 0 or 15
   * - ``cand_phi``
     - out
     - 32
     - own column 0 to 15 of slot ``i`` in bits ``4i+3:4i``
   * - ``cand_eta``
     - out
     - 32
     - eta ring 0 to 11 of slot ``i`` in bits ``4i+3:4i``
   * - ``cand_et``
     - out
     - 120
     - window ET sum of slot ``i`` in bits ``15i+14:15i``
   * - ``cand_ll``
     - out
     - 160
     - window likelihood sum of slot ``i`` in bits ``20i+19:20i``, two's complement
   * - ``cand_bx``
     - out
     - 96
     - crossing number of slot ``i`` in bits ``12i+11:12i``
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, synchronized inside
   * - ``apb_paddr``
     - in
     - 16
     - byte address, in ``pclk``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control, in ``pclk``
   * - ``apb_pwdata``
     - in
     - 32
     - write data, in ``pclk``
   * - ``apb_prdata``
     - out
     - 32
     - read data, in ``pclk``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB3 response, in ``pclk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     - scan chain inputs
   * - ``scan_out``
     - out
     - 17
     - scan chain outputs, 0 in the RTL, driven by the chains after scan insertion

Scan chains 0 to 6 thread chain ``k`` of tiles 0 to 7 in that order. Chains 7
to 15 hold the top's ``clk`` flops and chain 16 its ``pclk`` flops.

Column input
------------

A crossing is 18 consecutive cycles with ``col_valid`` high: column 0 with
``col_start`` high and ``col_bx`` holding the crossing number, then columns 1
to 17 with ``col_start`` low. Column order is west to east: column 0 is the
western neighbour's duplicated column, columns 1 to 16 are own columns 0 to 15,
and column 17 is the eastern neighbour's duplicated column. ``col_bx`` of
columns 1 to 17 is ignored, and so are ``col_long``, ``col_short``,
``col_start`` and ``col_bx`` whenever ``col_valid`` is low.

The block takes a start (``col_valid`` and ``col_start`` high) when the compute
domain is out of reset, a configuration set is loaded, and the last start it
took was at least 26 cycles earlier. It refuses every other start. A taken
crossing that is not complete breaks off at its first cycle with ``col_valid``
low or ``col_start`` high before column 17, and gives no output. A crossing is
counted in ``DROP_COUNT`` when its start is refused and when it breaks off.
Valid columns outside a taken crossing are ignored and not counted.

A start refused because it came less than 26 cycles after a taken start is
refused even when the earlier crossing broke off. A refused or broken
crossing has no effect on any later crossing.

Candidate output
----------------

A complete crossing whose column 0 came in cycle 0 gives its output in cycle
``L = 48 / ENGINES + 36``, which is 48 cycles at the four engines of this
design, and only then.
In that cycle slot 0 holds the best candidate and the slots follow the sort
order (higher ET sum, then lower eta, then lower phi). Slots past the last
candidate have ``cand_valid`` low. In every slot with ``cand_valid`` low, and
in every cycle that is not an output cycle, all ``cand_*`` fields are zero.
``cand_bx`` is the crossing number in every valid slot.

Which windows are candidates, and which of them are sent, is given in the
specification (Russellite-EID specification, Arithmetic). Note that each
tile keeps only its best four, so a tile's fifth candidate is never sent.

Clocks and resets
-----------------

``rst_n`` and ``presetn`` are each held low for at least four ``pclk`` periods
(40 ns). They may be asserted and released in any order and at any time
relative to traffic. ``pclk`` may stop while both resets are high; table
accesses, commits and the reload then wait for it.

While ``rst_n`` is low, and for up to four ``clk`` cycles after it rises, the
compute domain is in reset: it ignores columns, and ``cand_valid`` and every
``cand_*`` field are zero from the fourth ``clk`` cycle after ``rst_n`` falls.
An output due in the first three ``clk`` cycles after ``rst_n`` falls is the
crossing's result or all zero. After the release the block refuses starts
until the committed configuration has been reloaded. Counted from the rise of
``rst_n``, or of ``presetn`` if it rises later, ``CFG_STATUS.ready`` reads 1
in every read that completes more than 7 ``pclk`` plus 24 ``clk`` cycles
after it, and, with no commit made meanwhile, ``busy`` reads 0 in every read
that completes more than 12 ``pclk`` plus 30 ``clk`` cycles after it. The
first crossing taken after the reload is processed with the committed set,
never with cleared thresholds. The SRAM contents are kept.

From the second ``pclk`` edge after ``presetn`` falls (the third when its
synchronizer's first stage goes metastable), and for up to three ``pclk``
cycles after it rises, the APB slave is in reset and holds ``apb_pready`` low.
A transfer that completes at that edge or earlier completes normally, and
its effect on the registers is then reset. A transfer that is under way in the
reset waits and completes after the release. A table access under way is
made again after the release and completes as a new access would, so a
write can be stored twice. The registers and the committed copy take their
reset values, ``CFG_STATUS.busy`` clears and ``ready`` is kept. Crossings go
on with the active set.

An APB table access that is waiting when ``rst_n`` falls, or that starts
while the compute domain is in reset, ends with ``apb_pslverr``. The one
exception is an access whose acknowledge was already on its way to ``pclk``:
it completes normally, and a read returns the stored word. A
configuration commit made while the compute domain is in reset is kept and
loaded after the release.

APB
---

APB3 in ``pclk``. Register accesses complete in their first access cycle.
Table accesses hold ``apb_pready`` low until the compute domain answers.
``apb_prdata`` is zero except in the cycle that completes a read, and
``apb_pslverr`` is high only in the cycle that completes a failed transfer.
Outside the access phase of a table access and outside the slave's reset,
``apb_pready`` is high.

A transfer ends with ``apb_pslverr`` and has no effect when its address is
unmapped, when it writes a read-only register, or when it commits while a
commit is still busy. The address's bits 1:0 are ignored.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``CFG_STATUS``
     - RO
     - 0 (``presetn`` alone clears ``busy`` only)
     - bit 0 ``busy``: a commit or a reload is in flight. Bit 1 ``ready``:
       the compute domain is out of reset and has a set loaded.
   * - 0x0004
     - ``CFG_COMMIT``
     - WO
     - --
     - a write with bit 0 set commits the written registers as a set; a write
       with bit 0 clear does nothing. Reads end with ``apb_pslverr``.
   * - 0x0008
     - ``DROP_COUNT``
     - RO
     - 0
     - bits 7:0 count refused and broken crossings, modulo 256. It is cleared
       by ``rst_n``, and ``presetn`` leaves it alone. Each bit is synchronized
       from a Gray-coded count, so a read lags the refused start or break-off
       at the ports by up to three ``pclk`` cycles plus two ``clk`` cycles
       (plus three ``clk`` cycles for the second count of a start that breaks
       off a crossing and is itself refused, which is counted a cycle later),
       and is exact once nothing has been counted for that long. While it
       changes faster than once a ``pclk`` period, a read can return a value
       the count never had. The clear by ``rst_n`` changes several bits at
       once, so a read that completes within four ``pclk`` cycles after
       ``rst_n`` falls can return any value.
   * - 0x0010
     - ``ET_THRESHOLD``
     - RW
     - 0x0001
     - bits 14:0, unsigned ET threshold in 0.5 GeV
   * - 0x0014
     - ``RATIO_CONST``
     - RW
     - 0x0ECA8642
     - ratio constant ``ck`` in bits ``4k-1:4k-4`` for ``k`` = 1 to 7
   * - 0x0040 + 4r
     - ``LL_THRESHOLD[r]``
     - RW
     - 0
     - ring ``r`` (0 to 11), bits 19:0, signed; reads return it sign-extended to 32 bits
   * - 0x4000 + 0x400r + 4a
     - table word
     - RW
     - --
     - word ``a`` (0 to 255) of ring ``r``'s table, ``r`` from 0 to 11

Bits outside a register's fields read as zero. A register read returns the
written value, not the committed or active one.

Configuration
~~~~~~~~~~~~~

A write of 1 to ``CFG_COMMIT`` while ``CFG_STATUS.busy`` is low copies
``ET_THRESHOLD``, ``RATIO_CONST`` and ``LL_THRESHOLD[0..11]`` into the
committed copy and sets ``busy``. ``busy`` falls when the compute domain has
made the set active and the handshake has closed: it reads 0 in every read
that completes more than 8 ``pclk`` plus 88 ``clk`` cycles after the commit,
up to 62 of those ``clk`` cycles being the wait for a bank that a crossing in
flight still uses. Later register writes do not change the committed copy.

* Crossings taken before the commit (the ``pclk`` edge that completes the
  ``CFG_COMMIT`` write) use the old set, crossings taken after
  ``busy`` is read low use the new set, and in between each crossing uses one
  of the two, the order being free. Once a crossing has used the new set, every
  later one does. A crossing never mixes two sets.
* A commit while ``busy`` is high ends with ``apb_pslverr`` and changes
  nothing. This includes the reload after ``rst_n``, during which ``busy`` is
  high.
* After ``rst_n`` the compute domain asks for a set and the ``pclk`` side sends
  its committed copy without a software commit. After ``presetn`` the
  committed copy is the reset values, so a later ``rst_n`` alone reloads them.
* At power-up, after both resets, the reset values are loaded.
* A commit or reload in flight when ``presetn`` falls is completed or
  cancelled, never mixed; a cancelled reload is made again with the reset
  values.

Table access
~~~~~~~~~~~~

A write to a table word stores all 32 bits of ``apb_pwdata``. A read returns
the stored word. Bits 31:16 are reserved: software writes them as zero, and
lookups use bits 15:0 only. Ring numbers 12 to 15 are unmapped.

* The access waits with ``apb_pready`` low for the first cycle in which the
  ring slices' ingress registers hold no valid column. Without an answer it
  ends with ``apb_pslverr`` in its 65th access cycle, and a read then returns
  zero.
* A table access against column lookups: lookups always win the SRAM. A
  written word is used by every lookup whose bin stage comes after the write
  cycle, so a crossing under way may see the old word in some columns and the
  new word in later ones. Software that needs a clean change writes tables
  between crossings.
* An access that ended in error is never completed by a later acknowledge:
  each request has a tag, and an acknowledge with another tag is ignored. A
  write that ended in error may or may not have been stored. A later access
  behaves normally.
* While ``rst_n`` is low, and until the compute domain's reset is seen in
  ``pclk``, table accesses end with ``apb_pslverr``. A table access started in
  the first ``pclk`` cycle after the compute domain's reset ends may also end
  with ``apb_pslverr``, and later ones behave normally.

Tile ports
----------

``eid_tile`` is hardened and placed eight times. All ports are in ``clk``.
The tile never knows its index.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, retimed by the tile feed
   * - ``col_data``
     - in
     - 324
     - ring ``r`` in bits ``27r+26:27r``: ET in bits ``27r+10:27r``, likelihood (signed 16 bits) in ``27r+26:27r+11``
   * - ``col_load``
     - in
     - 6
     - slot ``k`` takes ``col_data`` at this edge
   * - ``col_done``
     - in
     - 1
     - start strobe, given with the slot 5 load
   * - ``col_apply``
     - in
     - 1
     - threshold bank of the crossing started by ``col_done``
   * - ``cfg_valid``
     - in
     - 1
     - write ``cfg_data`` into threshold ``cfg_addr`` of bank ``cfg_bank``
   * - ``cfg_bank``
     - in
     - 1
     - bank written
   * - ``cfg_addr``
     - in
     - 4
     - 0 the ET threshold (``cfg_data[14:0]``), 1 to 12 the likelihood threshold of ring 0 to 11; 13 to 15 are ignored
   * - ``cfg_data``
     - in
     - 20
     - threshold value
   * - ``cand_valid``
     - out
     - 4
     - slot ``i`` of the best four holds a candidate
   * - ``cand_et``
     - out
     - 60
     - 15 bits per slot
   * - ``cand_ll``
     - out
     - 80
     - 20 bits per slot, two's complement
   * - ``cand_eta``
     - out
     - 16
     - 4 bits per slot
   * - ``cand_phi``
     - out
     - 4
     - own column of the tile (0 or 1) per slot
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 7
     - scan chain inputs
   * - ``scan_out``
     - out
     - 7
     - scan chain outputs, 0 in the RTL

A run starts at the edge where ``col_done`` is high (end of cycle ``S``). The
tile reads its slots in cycles ``S + 1`` to ``S + 48 / ENGINES`` and must see
each slot unchanged until its last read (Russellite-EID specification, Slot
reuse). The ``cand_*`` outputs change at the end of cycle
``S + 48 / ENGINES + 6`` and hold until the next run. Their fields are zero
in slots with ``cand_valid`` low, and all outputs are zero after reset until
the first run ends. A threshold write to the bank that a run in progress uses
is not allowed; the top never makes one.
