R21: a timing round by Vt flavour on R20's top, final stage and sign-off
========================================================================

R20's ECO round left the top 18.7 ps short of setup at SS on eight SRAM
address endpoints of the ring slices, after every signal net had been
routed again. Flavours of a cell share their layout, so the last
picoseconds can be taken without touching a wire. R21 ran the timing round
(``flow/timing_eco.tcl``, committed in ``1f09344``; the run used the same
script from a scratch tree of ``043861a``) on R20's ECO database and its
SPEF, then the final stage and a whole ``signoff run`` of the top, with the
tile of R20.

The round
---------

Each round moves every cell on a path under 5 ps of setup at SS one flavour
faster (RVT to LVT, LVT to SLVT), clock drivers left alone, until no path is
under the margin. One round was enough::

  timing eco: round 1, 8 endpoints under 5 ps, 48 cells one flavour faster, setup 7.0 ps at SS
  timing eco: 48 swaps, setup 7.0 ps at SS, hold 7.5 ps at FF

It took about 3 minutes. The flow now runs it as the stage ``timing``
between the ECO round and leakage recovery.

Sign-off
--------

The whole ``signoff run`` of the top (``-j 10 --record``, 63 minutes) gave
``SIGNOFF FAIL``: 25 checks passed, and lvs, electrical and levels failed.

::

  fail wells: 832 n-wells reach no tap (fill every row): 863.16,64.47 um, 863.16,61.77 um, ...
  fail slew/func/SS: 2 pins over; worst gen_tile[7].col_data[249]$_DFF_P_/D 0.3616 ns (at most 0.32),
    gen_tile[0].col_data[103]$_DFF_P_/D 0.3353 ns (at most 0.32)
  fail eid_tile: no run of its own has judged this GDS
  SIGNOFF FAIL eid_top (not signed off): 25 passed; failed: lvs, electrical, levels

.. list-table::
   :header-rows: 1

   * - top
     - R15
     - R21
   * - setup at SS (estimate)
     - -28.1 ps
     - +7.0 ps
   * - hold at FF
     - -2.5 ps
     - +0.6 ps
   * - port skew
     - 70.4 ps (limit 47.1)
     - 40.3 ps
   * - slew over 320 ps
     - 5 pins
     - 2 pins
   * - static IR drop (estimate)
     - 1.45%
     - 1.48%
   * - power (estimate)
     - 127.5 mW
     - 77.3 mW
   * - leakage at TT (estimate)
     - 1.69 mW
     - 1.71 mW
   * - clock arrival at the top's registers, SS / TT / FF
     - 667.4 / 507.2 / 416.1 ps
     - 650.5 / 492.7 / 402.7 ps
   * - DRC, LVS
     - clean
     - DRC clean, LVS wells fail

The levels failure belongs to the scratch tree: R21's ``build/`` held R20's
tile GDS and views without a tile sign-off run of its own, and R20's whole
tile sign-off passed on that GDS. The n-wells that reach no tap lie inside
tile 7's outline, where the top places no cell, and the top of R15 passed
LVS with the same tile structure; the cause was not found. The slew misses
are the far ends of the column bus again, after every signal net was routed
again in the ECO round. The power figure differs from R15's mainly in the
SRAMs' share of the workload and was not looked into.

Own checks
----------

Run on R21's final netlists and databases, outside make, with the scripts
of ``043861a`` and, for the Vt shares, of ``1f09344``:

* Flat timing passes all 8 checks: setup +1.1 ps at SS (tile 0's output
  into pair merge 0), hold +0.6 ps at FF (``col_valid`` into a ring slice's
  start register), inside a tile +20.0 and +13.7 ps.
* Vt shares pass: the top's own cells 12.5% SLVT and 58.9% RVT, the whole
  block (245,928 cells) 3.8% and 85.7%, the tile 0.9% and 94.7%.
* Scan shift fails one chain of 17: chain 12 (769 tile-feed flops) reads
  one bit off from cycle 770, 65 of 128 bits wrong. R20's final netlist
  fails the same way; all chains passed in R15. The cause is not found.

Causes, found afterwards from R21's databases
---------------------------------------------

* LVS wells. The 832 n-wells are the n-well stripes of all eight tiles
  (about 104 a tile; the first listed are at tile 7's centre line,
  x = 863.16 um). The tile of R20 has 832 tap cells of
  ``TAPCELL_ASAP7_75t_R``, and the top's own 8,196 tap cells are
  ``TAPCELL_ASAP7_75t_L``. Sign-off counts as taps the tap cells of masters
  that the top's database uses, so at the top the tile's taps were not
  taps. The tile's routed database before recovery (``5_route.odb``) has
  ``TAPCELL_ASAP7_75t_L``: leakage recovery as run in R20 moved the tap
  cells to RVT with the logic. The recovery script of ``f9c5548`` skips tap,
  fill and decap cells, so the tile keeps the top's tap master; R22 is the
  first full run with it.
* Scan chain 12. With each flop's and latch's output given 10 ps in the
  simulation (the models' time precision), R21's final netlists pass all
  17 chains of the top (42 checks, 1,011 s), and the tile's 7 chains pass
  in 24 s. Without it, a flop whose clock passes more zero-delay tree
  buffers than its neighbour's took the neighbour's new value in the same
  time step. Sign-off's shift-mode hold passed on the same netlist, so the
  miss was the simulation's, not the design's. The check with the change
  fails on a bad input: a tile chain list one flop short gives
  ``shift chain 3: FAIL 689 flops, true, 128 bits checked, 67 wrong``.
* Slew. The two pins are tile feed registers at the far ends of the
  column bus. Their last stages are a BUFx3 driving about 126 um (tile 7) and
  119 um (tile 0) from driver to load; 1,717 of the 2,648 tile feed registers have a
  stage over 100 um. R22 puts a repeater at least every 90 um in every
  design repair at the top, and placement reports the longest stage.
