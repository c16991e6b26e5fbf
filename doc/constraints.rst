Russellite-EID timing constraints
=================================

The block has two clocks. ``clk`` runs the compute path, the tiles included,
at 941 ps. ``pclk`` runs only the APB slave and its side of the two
handshakes, at 10 ns, and never reaches a tile. The two are asynchronous. We
time each level in two modes, ``func`` and ``shift``, with one SDC file per
level and mode:

* ``constraints/eid_tile.func.sdc`` and ``constraints/eid_tile.shift.sdc``
* ``constraints/eid_top.func.sdc`` and ``constraints/eid_top.shift.sdc``

All values are in ps and fF, the units of the ASAP7 libraries. Each file is
arranged by clock and then by interface.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - levels
     - period in func
     - period in shift
   * - ``clk``
     - ``clk``
     - top and tile
     - 941
     - 10000
   * - ``pclk``
     - ``pclk``
     - top
     - 10000
     - 10000

Both clocks carry 28 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The ``fakeram7_256x32`` instances have a
typical view only, so their cell delays take 10% instead.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.
At the tile the 10 fF stands for the wire to the pair merge and its input
pins.

Modes
-----

* In ``func``, ``scan_en`` is held at 0 by case analysis.
* In ``shift``, ``scan_en`` is held at 1 and both clocks run at 100 MHz.
  Every port has 40% of the 10 ns period.

The same files serve before and after the clock tree. Port delays are counted
from the mean clock arrival at the registers through ``at_mean_arrival``,
which gives ``-clock`` alone while clocks are ideal and adds a
``-reference_pin`` once the tree is built. The reference pin is the
register clock pin nearest the mean, picked when the file is read, so a
session that times a routed database reads the parasitics first, as
sign-off does: read before them, the pin is picked on arrivals without
wires, and in R39 that pin arrived 23.3 ps before sign-off's, which hid a
9.3 ps setup miss on a port path (review row R22). The timing round, the
clock round and the leakage stage read in that order; the ECO round and
the reports of the detailed route and final stages do not. Three Tcl
variables change what a file does when it is read:

.. list-table::
   :header-rows: 1

   * - variable
     - set by
     - effect
   * - ``clock_tree_built``
     - the flow after CTS, and sign-off
     - clocks are propagated and port delays follow the tree
   * - ``scan_en_free``
     - the physical flow
     - the func file leaves ``scan_en`` free, so that repair also sees the
       shift paths and fixes their hold
   * - ``timing_view``
     - the tile's view generation
     - the tile files set no driving cell, because ``write_timing_model``
       would add the driver's delay to every arc of the view

Top port budgets
----------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, max / min
     - shift, max / min
   * - ``col_*`` (in)
     - ``clk``
     - 425 / 0
     - 4000 / 0
   * - ``cand_*`` (out)
     - ``clk``
     - 470 / 0
     - 4000 / 0
   * - ``apb_*`` (in and out)
     - ``pclk``
     - 4000 / 0
     - 4000 / 0
   * - ``scan_en``, ``scan_in[0..15]``, ``scan_out[0..15]``
     - ``clk``
     - 376.4 / 0
     - 4000 / 0
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - 4000 / 0
     - 4000 / 0
   * - ``rst_n``
     - ``clk``
     - bounded, see below
     - bounded
   * - ``presetn``
     - ``pclk``
     - bounded, see below
     - bounded

Chain 16 holds the ``pclk`` flops, so its ports follow ``pclk``. The scan
budget is 40% of the period of the chain's clock.

Tile port budgets
-----------------

The tile's ports are all in ``clk``. We derive their budgets from the top's
timing of the tile feed registers and of the pair merge, against the tile's
own mean clock arrival. The top's tree is balanced to the tiles' internal
flops, and the sign-off clock check on ASAP7 keeps registers on port paths
within 30 ps of the mean, so each side of a tile pin carries 30 ps of skew.

Tile feed inputs (``rst_n``, ``col_*``, ``cfg_*``) come from the feed
register bank above each tile, a few microns from the pins. After the scan
swap the feed register is an ``SDFHx1``, and synthesis puts an inverter
behind its ``QN`` (the flop has no ``Q``).

* Setup: 87 ps clock to ``QN`` (``SDFHx1`` RVT at SS with 2 fF, 83 ps before
  the 5% derate), 20 ps for the inverter and 30 ps of skew give 137 ps. We
  set 150 ps, which leaves the tile 763 ps for its short paths from the pins
  to the slot flops and clock gate enables.
* Hold: the earliest change is 24.7 ps clock to ``QN`` (``SDFHx1`` SLVT at FF,
  26 ps before the 5% derate) less 30 ps of skew, or -5.3 ps. We set -6 ps and
  do not count on the inverter. With so little wire in front of them, the
  tile's inputs need this hold budget, and the tile fixes their hold itself.

Candidate outputs (``cand_*``) go to the compare stage of the pair merge in
the south band. The top's side was measured on the synthesized top, and the
tile's side on a placed tile before repair.

.. list-table::
   :header-rows: 1

   * - part of the path
     - ps
   * - top: compare logic from the tile pin to ``west_wins``
     - 450
   * - top: wire from the tile's candidate pins to its pair merge, about 60 um
     - 70
   * - top: setup and skew
     - 40
   * - tile: output register to the south-edge pin
     - 260
   * - tile: skew
     - 30
   * - total, against 913 ps after uncertainty
     - 850

The top's side adds up to 560 ps and the tile's to 290 ps. Most of the 63 ps
left over goes to the top, whose side is wire and logic that the top's
placement decides, so the output budget is 600 ps at most and 0 ps at least.
The top repairs hold at the merge against the tile's view.

Scan ports take 40% of the period, 376.4 ps in func and 4000 ps in shift.
``scan_in`` comes from the last flop of the same chain in the western tile,
across a channel of at most 10 um, so it carries the same -6 ps hold budget
as the feed inputs. In shift the inputs keep that hold budget too.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - levels, modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - both, func
     - functional mode; left out when ``scan_en_free`` is set
   * - ``set_case_analysis 1`` on ``scan_en``
     - both, shift
     - the shift mode times the scan paths
   * - ``set_max_delay`` of one ``clk`` period from ``rst_n``, with
       ``set_false_path -hold``
     - top, both
     - the raw compute reset is asynchronous and reaches only its
       synchronizer
   * - ``set_max_delay`` of one ``pclk`` period from ``presetn``, with
       ``set_false_path -hold``
     - top, both
     - the raw APB reset is asynchronous and reaches only its synchronizer
   * - ``set_max_delay`` of one ``clk`` period between ``clk`` and ``pclk``,
       both ways, with ``-ignore_clock_latency``, and ``set_false_path -hold``
       between them
     - top, both
     - the crossings

The raw resets carry an input delay of 0 so that the timer sees their path,
and the bound then replaces it.

The crossings are the request and acknowledge levels of the configuration and
table handshakes, the synchronized resets of each domain into the other, the
Gray-coded drop count, and the held words (``cfg_set``, the table request and
the read word), which are captured only after their request or acknowledge
has passed a synchronizer. One ``clk`` period bounds each of them. For the
held words it keeps the capture well inside the two or more cycles that the
synchronizer gives, and for the Gray count it keeps the bits within one
``clk`` cycle of each other. Hold has no meaning between the two clocks. We
use no clock groups and no blanket false path, so every crossing keeps its
bound. The same exceptions stand in shift, where both clocks run at 10 ns but
are still not related.

No other exception is needed. There is no multicycle path, and no loop for
the timer to cut.
