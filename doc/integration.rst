Russellite-EID integration notes
================================

``eid_top`` goes into the chip as one hard block, a strip between the link
deserializers to the north and the global sorter to the south. Its north
band holds the twelve ``fakeram7_256x32`` SRAMs with their ring slices, the
sequencer, the configuration logic and, at the west end, the APB slave.
Eight copies of the hardened ``eid_tile`` stand in a row below it, and the
merge fills the south band. Columns enter on the north edge and candidates
leave on the south edge. Ports and registers are defined in Russellite-EID
interface, and the constraints in Russellite-EID timing constraints.

Figures come from run R40 (``make signoff`` at commit ``4f1f5bc``), in
which both levels are signed off. They are read from its final database
and parasitics or from its sign-off reports by ``make
integration-figures``, which also writes them to Russellite-EID
integration figures of R40. Figures that rest on the SRAM's typical-only
timing model are marked as estimates. The outline is held fixed in the
flow (Russellite-EID specification, Floorplan), so later runs keep it.

Outline
-------

.. table:: Outline (R40)

   ============  =================  =================  ===================================================
   level         die (um)           core (um)          placed at
   ============  =================  =================  ===================================================
   ``eid_top``   923.076 x 146.070  921.996 x 144.990  --
   ``eid_tile``  106.704 x 56.970   105.624 x 55.890   8 at y = 28.560, x = 6.576 to 809.808, N
   SRAM          8.360 x 42.000     --                 12 at y = 103.440, x = 363.420 to 551.380, FN and N
   ============  =================  =================  ===================================================

The south band runs from y = 0 to 28.56 um, the tile row to 85.53 um and the
north band to the top edge. The channels between tiles are 8.02 to 8.06 um
wide. The top routes its signals on M2 to M7, and M8 and M9 carry only the
supply mesh. The chip must route nothing over the block. The GDS has no
shapes above M9.

Pins
----

Every signal pin is a 0.024 x 0.084 um rectangle on the die edge, M5 on the
north and south edges and M4 on the west and east edges. Bits of a bus stand
on a 0.096 um pitch, bit 0 westmost on the north and south edges and
northmost on the west and east edges. The block has 834 signal pins. Its
supply pins are the M9 straps (Supply grid and bumps).

.. table:: Signal pins (R40)

   ========================================  ====  =====  =====  =======================
   ports                                     pins  edge   layer  span (um)
   ========================================  ====  =====  =====  =======================
   ``col_long``, ``col_short``               240   north  M5     x = 377.916 to 545.532
   ``col_bx``, ``col_valid``, ``col_start``  14    north  M5     x = 459.420 to 460.860
   ``clk``, ``rst_n``                        2     north  M5     x = 460.092 and 460.284
   ``cand_*``                                456   south  M5     x = 421.596 to 496.956
   ``scan_en``, ``scan_in``                  18    west   M4     y = 56.700 to 58.332
   ``pclk``, ``presetn``, ``apb_*``          87    west   M4     y = 90.012 to 98.268
   ``scan_out``                              17    east   M4     y = 65.148 to 66.684
   ========================================  ====  =====  =====  =======================

On the west edge, ``pclk`` and ``presetn`` come first from the south, then
the APB control pins, ``apb_paddr``, ``apb_prdata`` and ``apb_pwdata``.
``scan_en`` sits just south of ``scan_in``.

The column pins of ring ``r`` sit above that ring's SRAM as one group of 20
pins over 1.824 um, ``col_long[10r+9:10r]`` followed by
``col_short[10r+9:10r]``.

.. table:: West end of each ring's column pins (R40)

   ======  =======  =======  =======  =======  =======  =======
   ring    0        1        2        3        4        5
   ======  =======  =======  =======  =======  =======  =======
   x (um)  377.916  385.884  410.652  418.620  443.388  451.356
   ring    6        7        8        9        10       11
   x (um)  470.268  478.332  503.004  511.068  535.740  543.708
   ======  =======  =======  =======  =======  =======  =======

The candidate pins of slot ``i`` form one group of 57 pins over 5.376 um,
in the order ``cand_valid``, ``cand_edge``, ``cand_phi``, ``cand_eta``,
``cand_et``, ``cand_ll`` and ``cand_bx`` of that slot. The groups start at
x = 421.596, 431.580, 441.564, 451.548, 461.628, 471.612, 481.596 and
491.580 um for slots 0 to 7.

Supply grid and bumps
---------------------

The top's supply pins are its M9 straps, VDD and VSS, from run R20 on. The
M8 and M9 straps cover the whole die, and the chip's bump pads are meant to
land on the M9 straps of their own net.
Each net's straps repeat every 6 um, with VSS and VDD alternating 3 um apart.
M9 runs from y = 0.53 to 145.54 um and M8 from x = 2.27 to 922.34 um.
Stacked vias join the mesh to the tiles' M6 supply pins and the SRAMs' M4
pins.

.. table:: Top supply straps (R40)

   =====  ==========  ==========  =========================================================  ===============================================================
   layer  direction   width (um)  VSS                                                        VDD
   =====  ==========  ==========  =========================================================  ===============================================================
   M9     vertical    1.6         154 at x = 3.54 + 6k                                       153 at x = 6.54 + 6k
   M8     horizontal  1.6         24 at y = 3.54 + 6k                                        24 at y = 6.54 + 6k
   M7     vertical    0.544       86 at x = 2.54 + 10.8k, 2 more at x = 461.904 and 461.968  86 at x = 3.308 + 10.8k, 3 more at x = 117.2, 461.136 and 461.2
   =====  ==========  ==========  =========================================================  ===============================================================

The sign-off run assumes a checkerboard of 36 x 5 bumps at a 25 um pitch
with 16 um pads, centred on the die. The first bump is VDD at
(24.038, 23.035), and a bump is VDD where its row and column numbers add up
to an even number. Each net has 90 bumps, one every 50 um along a row.
Each pad feeds the two or three M9 straps of its net under it. The IR-drop
analysis holds the supply ideal at every M9 via under a pad, 672 points on
VDD and 624 on VSS (``signoff/eid_top.power.toml``). If the chip's bump map
differs, the points must be written again by ``flow/power_sources.py`` from
the new map, and the drop checked again.

.. table:: Static IR drop per rail (R40, estimates)

   ====  =================================  ==============  ==============
   rail  top, limit 2%                      tile, limit 1%  both, limit 3%
   ====  =================================  ==============  ==============
   VDD   1.42% (9.9 mV) at ring 8's SRAM    0.20% (1.4 mV)  at most 1.61%
   VSS   1.48% (10.4 mV) at ring 10's SRAM  0.30% (2.1 mV)  at most 1.78%
   ====  =================================  ==============  ==============

The drop is static, at TT and 0.7 V, with the power of the sign-off
workload. The worst points of the top and of a tile lie in different places,
so the sum is an upper bound. The drop in the bumps, the package and the
chip's own supply is not in these figures. The block draws 126.2 mW at TT
in R40 (estimate), about 180 mA per rail or 2 mA a bump. The twelve SRAMs
take 3.0 mW each in that analysis (the specification's figure) and stand side
by side at x = 363 to 560 um, so the bumps over the SRAM row carry the most
current.

Clocks
------

``clk`` runs at 941 ps in func and 10 ns in shift, and ``pclk`` at 10 ns in
both. The two clocks are asynchronous. A ``pclk`` period must be more than
five ``clk`` periods (4.7 ns at 941 ps). The compute side captures the
committed configuration, or a table request, on the third ``clk`` edge after
the request reaches its synchronizer, and a ``pclk`` reset can change the
held word at the next ``pclk`` edge: the bound allows one ``clk`` period of
crossing delay, one more to resolve a metastable first stage, and the three
edges to synchronize and capture. Only a ``pclk`` period of 10 ns was signed
off.
Both clocks carry 28 ps of setup and 8 ps of hold uncertainty and a 5%
derate.

Insertion delay is the rising arrival from the clock pin, taken midway
between the early and the late arrival with the SDC's derates, as the
sign-off clock figures take it. We measured it in OpenROAD on R40's final
database and parasitics, one corner a session, and the means of the top's
registers equal sign-off's own. Tile flops count the tile's clock pin plus
its view's insertion (208.6 to 269.5 ps at SS, 154.8 to 199.6 ps at TT,
123.4 to 160.2 ps at FF), with the view's midpoint for the mean.

.. table:: Clock insertion delay, min / mean / max (ps, R40)

   ==============================  =======  =====================  =====================  =====================
   sinks                           count    SS                     TT                     FF
   ==============================  =======  =====================  =====================  =====================
   ``clk``, top registers          6,931    619.7 / 664.2 / 776.5  457.0 / 499.0 / 599.5  365.5 / 405.6 / 498.5
   ``clk``, tile flops             8 tiles  602.8 / 656.5 / 709.5  452.7 / 496.9 / 540.3  366.8 / 405.4 / 443.4
   ``clk``, tile clock pins        8        394.2 / 417.5 / 440.0  297.9 / 319.8 / 340.7  243.4 / 263.6 / 283.1
   ``clk``, SRAM pins (estimates)  12       685.3 / 713.8 / 732.9  515.5 / 540.0 / 557.9  419.4 / 441.8 / 458.5
   ``pclk``, registers             682      205.9 / 217.2 / 233.0  148.8 / 157.1 / 168.6  117.5 / 124.1 / 133.2
   ==============================  =======  =====================  =====================  =====================

The chip's clock tree should treat each clock pin as a sink with the mean
insertion delay of the top's registers, 664.2 ps for ``clk`` and 217.2 ps
for ``pclk`` at SS in R40. That mean is also the reference of the port
budgets, so the chip's flops on the column, candidate and APB interfaces
must be balanced against it. Sign-off keeps every ``clk`` port register
within 47.05 ps of the mean (5% of the period). In R40 all 739 are within
it at every corner, and the latest at SS is
``gen_quad[0].u_merge_quad.west_wins[2]`` at 45.9 ps after the mean. The
382 ``pclk`` port registers are within 15.8 ps of their mean at SS.

Port budgets
------------

Every budget counts from the clock arrival at the top's register nearest the
mean above (``at_mean_arrival`` in the SDC, tiles and SRAMs left out). For an
input, the maximum is the latest and the minimum the earliest arrival of the
data at the pin after that reference edge. For an output, the maximum is
what the chip's path from the pin may take up to its capture, setup
included. The output minimum of 0 ps means that the block holds an output
only until that edge, and the chip's path from the pin must cover its own
capture flop's hold. Inputs, clock ports included, are timed with a
``BUFx4_ASAP7_75t_R`` driver and outputs with 10 fF.

.. table:: Port budgets, max / min, and R40 slack, setup at SS / hold at FF (ps)

   ==================  ========  ===============  ===============  ================
   ports               clock     func             shift            slack, SS / FF
   ==================  ========  ===============  ===============  ================
   ``col_*``           ``clk``   425 / 0          4000 / 0         +34.3 / +20.5
   ``cand_*``          ``clk``   470 / 0          4000 / 0         +211.3 / +44.9
   ``scan_in[15:0]``   ``clk``   376.4 / 0        4000 / 0         +130.2 / +22.2
   ``scan_out[15:0]``  ``clk``   376.4 / 0        4000 / 0         +63.4 / +64.0
   ``apb_*`` inputs    ``pclk``  4000 / 0         4000 / 0         +873.6 / +17.3
   ``apb_*`` outputs   ``pclk``  4000 / 0         4000 / 0         +873.6 / +82.5
   ``scan_in[16]``     ``pclk``  4000 / 0         4000 / 0         +5742.2 / +41.1
   ``scan_out[16]``    ``pclk``  4000 / 0         4000 / 0         +4772.8 / +529.7
   ``rst_n``           ``clk``   941 / no hold    10000 / no hold  +180.0 / --
   ``presetn``         ``pclk``  10000 / no hold  10000 / no hold  +9711.0 / --
   ``scan_en``         --        held at 0        held at 1        not timed
   ==================  ========  ===============  ===============  ================

We measured the slack in func mode with ``constraints/eid_top.func.sdc`` on
R40's final database and parasitics, setup at SS and hold at FF.
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` follow ``apb_paddr`` and
the APB control inputs through logic in the access phase, so the chip's APB
paths in and out share one ``pclk`` period. The worst of them,
``apb_paddr[10]`` to ``apb_prdata[3]``, gives the +873.6 ps above.

The stand-alone SDCs that ``make handoff`` writes carry the same budgets,
with the reference register named outright. It is picked near the mean at
SS and FF together, so it need not be the register that sign-off picks at
each corner. In R40's func SDC it is ``gen_tile[4].cfg_data[11]`` for
``clk`` and ``u_apb_slave.g_ll[10].threshold[9]`` for ``pclk``.

We timed the top from the hand-off views alone in OpenSTA, one corner a
session (``runs/r41_handoff_timing.tcl``): the netlist, the SPEF, the
tile's Liberty view, the SRAM's model and the stand-alone SDC. In func
mode it gives the sign-off slacks of R40 at SS (setup +7.3 ps, hold
+17.8 ps) and the same hold at TT and FF (+14.5 and +7.1 ps). Setup at TT
and FF reads 3.2 and 3.5 ps better than sign-off's, because the fixed
reference register arrives a little after the mean at those corners.

R40's flat timing of the top with its eight tiles passes with +7.3 ps of
setup at SS and +6.2 ps of hold at FF, the worst of both modes. It counts
the budgets from the same reference registers as sign-off. Its worst hold
path runs from tile 3's ``cand_ll[32]`` into pair merge 1, a boundary path
that sign-off times through the tile's view.

Resets
------

Both resets are active low and asynchronous to everything. Each enters a
two-flop synchronizer in its own domain. ASAP7 scan flops have no
asynchronous reset, and every other flop that is reset at all has a
synchronous one. The outputs therefore clear on clock edges, not at once.

.. table:: Reset synchronizers

   =============  ==================================  ========  ==================================================
   reset          synchronizer                        clock     effect
   =============  ==================================  ========  ==================================================
   ``rst_n``      ``u_compute_reset``                 ``clk``   compute domain out 4 cycles after release, tiles 5
   ``presetn``    ``u_apb_slave.u_reset_sync``        ``pclk``  APB slave out 3 cycles after release
   compute reset  ``u_apb_slave.u_compute_rst_sync``  ``pclk``  table accesses end in error
   APB reset      ``u_config.u_pclk_rst_sync``        ``clk``   handshakes cleared on the compute side
   =============  ==================================  ========  ==================================================

* Each reset must be held low for at least four ``pclk`` periods (40 ns at
  10 ns) with both clocks running. This covers both synchronizers, the
  cross-domain ones and the clearing of both handshakes (Russellite-EID
  interface, Clocks and resets). The bench case ``test=reset_min`` passed in
  R40's sign-off, on the RTL and on the synthesized and final netlists.
* The resets can be asserted and released in any order and at any time
  relative to traffic. ``cand_*`` are zero from the fourth ``clk`` cycle
  after ``rst_n`` falls.
* R40's final netlists leave reset correctly from all-X and from random
  starts (``make check-reset``, 27 cases at the top and 12 at the tile).
* ``rst_n`` alone keeps the SRAM contents and reloads the committed
  configuration. ``presetn`` alone returns the registers and the committed
  copy to their reset values while crossings go on with the active set, so
  software must commit again before a later ``rst_n``, which would load the
  reset values.

Scan
----

The block has 17 chains of ``SDFHx1`` flops, 46,244 flops in all. Only the
first stages of the synchronizers (four in ``clk``, thirteen in ``pclk``)
are on no chain. The flops are stitched by location at layout, and each
build has its own order, listed in ``build/eid_top/scan_chains.txt``.

.. table:: Scan chains (R40)

   =========  ========  ===============  ===========================  ===============
   chain      clock     flops            route                        at ``scan_out``
   =========  ========  ===============  ===========================  ===============
   0          ``clk``   5,528 (8 x 691)  chain 0 of tiles 0 to 7      true
   1 to 6     ``clk``   5,520 (8 x 690)  chain ``k`` of tiles 0 to 7  true
   7 and 8    ``clk``   770 each         top flops                    true
   9          ``clk``   769              top flops                    inverted
   10 and 11  ``clk``   770 each         top flops                    true
   12         ``clk``   769              top flops                    inverted
   13 and 14  ``clk``   770 each         top flops                    true
   15         ``clk``   769              top flops                    inverted
   16         ``pclk``  669              top flops                    inverted
   =========  ========  ===============  ===========================  ===============

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 7 to 15
take the top's ``clk`` flops in bands by height. A chain marked true shows
at ``scan_out`` the bit given to
``scan_in`` as many cycles earlier as it has flops, and an inverted one its
complement. A tile's chain 0 inverts, and its eight copies cancel. The
longest chain sets the shift time, 5,528 cycles or 55.3 us a load at
100 MHz.

The shift mode (``constraints/eid_top.shift.sdc``) holds ``scan_en`` at 1,
runs both clocks at 10 ns, still unrelated, and gives every port 4000 ps
either way. Chain 16 needs its shift clock on ``pclk``. In shift, R40 has
+5,022.4 ps of setup slack at SS into registers (from ``apb_paddr[10]``
into an APB clock gate's enable) and +7.1 ps of hold at FF. The APB path
through to ``apb_prdata[3]`` keeps its func slack of +873.6 ps, because
its budgets are the same in both modes.

* ``scan_en`` is held constant in both modes, and no mode times its change.
  It must settle before the first shift edge and before a capture edge.
  Capture at speed is not a signed-off mode.
* Every clock gate takes its test enable from ``scan_en``, which clocks every
  flop in shift.
* OpenSTA with the kit's Liberty passes no rising edge through
  ``ICGx1_ASAP7_75t_R`` while its enable or test enable is held at 1, so
  with the shift SDC every register behind a clock gate goes untimed there.
  The hand-off views then read +25.7 ps of hold at SS and +8.3 ps at FF in
  shift, where sign-off, which times those registers, reads +17.8 and
  +7.1 ps. The chip's shift timing must use a gate model that passes the
  clock with the enable held.
* ``make check-scan`` shifted 128 random bits through all 17 chains of R40's
  final netlists, with both clocks on one 100 MHz source, both resets held
  low and every other input at 0. All chains passed with the resets
  asserted.
* ``scan_en`` does not block the SRAMs' chip and write enables
  (``rtl/eid_ring_slice.sv``). Shifting can therefore write table words at
  random addresses. After any scan test the chip must reset the block and
  load the tables again.

Configuration and table load
----------------------------

Software reaches the block only through APB (Russellite-EID interface, APB).
At power-up the SRAM contents are undefined, and the compute side loads the
reset values of the configuration without software, so the block takes
crossings as soon as ``CFG_STATUS.ready`` rises. The chip should hold
``col_valid`` low, or ignore the candidates, until the last step below is
done.

1. Start both clocks, hold ``rst_n`` and ``presetn`` low for at least 40 ns,
   and keep ``scan_en`` and ``col_valid`` low.
2. Release both resets. The compute side asks for a set and the ``pclk``
   side sends its committed copy. Poll ``CFG_STATUS`` (0x0000) until
   ``ready`` (bit 1) is 1 and ``busy`` (bit 0) is 0, which takes at most 12
   ``pclk`` plus 30 ``clk`` cycles after the later of the two releases
   (148 ns at 10 ns and 941 ps; ``ready`` alone: 7 ``pclk`` plus 24 ``clk``
   cycles).
3. Write every table word, ring ``r`` word ``a`` at
   ``0x4000 + 0x400 r + 4 a``, 3,072 words in all, with bits 15:0 holding
   the signed likelihood ratio and bits 31:16 zero.
4. Write ``ET_THRESHOLD`` (0x0010), ``RATIO_CONST`` (0x0014) and the twelve
   ``LL_THRESHOLD`` registers (0x0040 to 0x006C).
5. Write 1 to ``CFG_COMMIT`` (0x0004) and poll ``CFG_STATUS`` until ``busy``
   is 0. Every crossing that starts after that read uses the new set.

In operation:

* A table access holds ``apb_pready`` low until the compute side has made it
  in a cycle with no valid column. It ends with ``apb_pslverr`` after 64
  ``pclk`` cycles without an answer, or at once while the compute domain is
  in reset. A write that ended with an error may or may not have been
  stored, and must be written again and read back. The time of one access
  was not measured.
* Lookups always win the SRAM, and a crossing under way can see old and new
  words in different columns. Tables are changed between crossings.
* A commit while ``busy`` is high ends with ``apb_pslverr`` and changes
  nothing. Crossings started during a commit use one of the two sets, never
  a mix.
* ``DROP_COUNT`` (0x0008) counts refused and broken crossings modulo 256.
  Starts are refused until a set is loaded, and a count that rises after a
  reset shows traffic sent too early.

Edge candidates in the global sorter
------------------------------------

A deposit across the boundary between two sectors can be a local maximum in
both, because each sector's window on its duplicated column is truncated.
Both blocks then send a candidate, each with ``cand_edge`` set, one centred
on own column 15 of the western sector and one on own column 0 of the
eastern sector. The block does not suppress either. The global sorter must
keep one of two edge-flagged candidates whose centres are adjacent across a
sector boundary (Russellite-EID design review, case R11, and Russellite-EID
specification, Local maximum and candidates). The bench case
``test=towers`` feeds such a deposit as seen by each of the two sectors.
``cand_phi`` is the own column (0 to 15), and the sorter adds the sector's
offset.

Estimates
---------

The SRAM's Liberty model is typical only, and its cell delays take a 10%
derate instead of 5%. These figures of R40 rest on it and are estimates:

* all timing into and out of the SRAMs, and the clock arrival at their
  clock pins
* the power of 126.2 mW at TT and the 3.0 mW of each SRAM
* the top's leakage of 1.64 mW at TT, of which the SRAMs take 1.55 mW and
  the top's own standard cells 91.5 uW
* the IR drop of 1.42% on VDD and 1.48% on VSS, whose worst points are at
  the SRAMs

The top's leakage leaves out the tiles, because the tile's view carries
none. With each tile's own 9.0 uW, the block leaks 1.71 mW at TT.

Sign-off figures of R40
-----------------------

Both levels are signed off in R40, ``SIGNOFF PASS eid_tile: 27 passed``
and ``SIGNOFF PASS eid_top: 29 passed``. The table is taken from the two
sign-off reports.

.. table:: Sign-off figures (R40; the top's rest on the SRAM's typical-only model and are estimates)

   ===================================  ========================  ==========================
   figure                               ``eid_tile``              ``eid_top``
   ===================================  ========================  ==========================
   verdict (failed checks)              PASS                      PASS
   setup slack at SS, both modes        +20.1 ps                  +7.3 ps
   hold slack at FF, both modes         +11.8 ps                  +7.1 ps
   port skew against the mean, ``clk``  38.2 ps (limit 47.1 ps)   45.9 ps (limit 47.1 ps)
   ``clk`` mean arrival, SS / TT / FF   251.2 / 183.3 / 145.8 ps  664.2 / 499.0 / 405.6 ps
   ``pclk`` mean arrival, SS / TT / FF  --                        217.2 / 157.1 / 124.1 ps
   static IR drop, worst rail           0.30% (2.1 mV)            1.48% (10.4 mV)
   power at TT, sign-off workload       6.09 mW                   126.2 mW (macros 120.5 mW)
   leakage at TT                        9.0 uW                    1.64 mW
   placed standard cells                22,985                    68,797
   ===================================  ========================  ==========================

The worst register clock-pin slew of the top is 56.2 ps at TT, at
``gen_ring[5].u_ring_slice.start_q``, against a limit of 60 ps. The tile's
is 19.7 ps.

The project's own checks also pass on R40's final netlists and databases:
scan shift, reset simulation, Vt shares, flat timing and the floorplan
rules. The Vt shares after leakage recovery are:

* the tile, RVT 95.0% and SLVT 0.6% of 22,985 cells
* the top's own cells, RVT 83.6%, LVT 9.4% and SLVT 7.0% of 68,797
* the block (the top and eight tiles), RVT 91.9% and SLVT 2.4% of 252,677

Open items
----------

Two items of the README's open list change what the chip sees.

* Scan shift writes the SRAMs (Scan). Reload the tables after any scan test.
* Sign-off's DRC ran the deck on a sample of windows, 279 of the top's
  1,395 and 36 of the tile's 66. The rest of the die was not run through
  the deck.
