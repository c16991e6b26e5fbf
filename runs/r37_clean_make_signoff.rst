R37: make signoff from a clean checkout, balance at global route
================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``a52a052``, with ``build/`` linked to an empty cache folder, from 17:31
UTC, on a checkout that does not move; ``make handoff`` follows. Against
R29's commit it carries:

* the clock stage's port-register moves and leaf splits on the placement
  estimate (R32);
* the global route stage's balance on its own estimate, three rounds at
  most: a buffer of its own beside a near-mean leaf's buffer for each
  port register more than 25 ps off the mean, one buffer more for those
  more than 35 ps early with no such leaf, and a larger buffer or a split
  beside it for leaves over 60 ps of slew at SS (R34, trial 3);
* the ECO round's route of every signal net at once at the top, without
  the route of the touched nets that stopped on DRT-1231 in every top run
  from R19 to R29;
* the clock round after recovery, acting only 1 ps inside sign-off's
  limits.

The RTL, constraints and every stage before the top's clock stage are as
in R29.

So far
------

Stage times (seconds): tile synthesis 30, floorplan 18, placement 105,
clock 69, global route 42, detailed route 983, leakage 401, final 41,
views 61; top synthesis 80, floorplan 167, placement 1,326, clock stage
383, global route 1,808 (three balance rounds).

The tile: ``SIGNOFF PASS`` (27 passed; frozen, macros, antenna, rebuilt,
levels, faults and record not applicable), setup +20.1 ps at SS, hold
+11.8 ps at FF, 22,985 placed cells, as in R29.

The top's clock stage and global route equal R34's trial 3 figure for
figure, since the placement is R29's and the stages are those of the
trial:

.. list-table::
   :header-rows: 1

   * - top
     - R29
     - R37
   * - after the clock stage, setup / hold
     - +2.0 / +5.0 ps
     - +1.2 / +5.0 ps
   * - balance rounds at global route
     - --
     - 3: 15 port registers moved or delayed, 5 leaves changed
   * - port registers, global-route estimate, earliest / latest
     - -34.9 / +76.4 ps
     - -29.6 / +23.3 ps
   * - worst register clock-pin slew at SS, global-route estimate
     - 84.0 ps
     - 63.7 ps
   * - at global route, setup WNS (TNS)
     - -6.0 (-6.0) ps
     - -39.7 (-99.2) ps
   * - at global route, hold WNS (TNS)
     - -0.3 (-0.3) ps
     - -19.7 (-2,266.1) ps
   * - standard cells at global route
     - 65,320
     - 65,799 (9,166.2 um2)
   * - global-route overflow
     - none
     - none

The setup misses at global route are the SRAM address paths of the ring
slices and the hold misses the pair merges' registers from the tiles'
outputs at FF (R34). In R29 the ECO round and the timing round by Vt
flavour took the top from -31.5 ps of setup and -26.8 ps of hold after
detailed route to +5.7 and +1.4 ps; whether they do so here is what the
rest of the run shows.

The stop
--------

The top's detailed route stopped at once, at 19:23 UTC::

  [ERROR DRT-0222] Pin clock_port_grt1_0/Y is not visited by any guide
  [ERROR DRT-0222] Pin clock_port_grt1_4/Y is not visited by any guide
  [ERROR DRT-0222] Pin clock_port_grt1_6/Y is not visited by any guide
  Error: droute.tcl, 10 DRT-0222

These are three of the buffers that the first balance round put beside
``clkbuf_leaf_44_clk_regs``. The second round moved their registers on to
other buffers, so each drove a net of one pin, which the global router
gives no guide. The stop was found at 20:05 UTC. A first reading took it
for guides left behind by the legalization inside the stage's closing
incremental route (the buffer stood a row from the guides that its net
had), and ``df19f0a`` routed every net globally again at the end of the
stage; R38, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
``df19f0a``, started at 20:07 UTC. On R37's ``5_1_grt.odb``, a full
global route, and ``pin_access`` with a full global route, both stopped
the detailed route the same way; removing the three idle buffers let it
pass the guides and start routing (stopped by hand in its first pass).
``c21b8f0`` therefore removes every balance buffer that drives nothing
after each round and keeps the incremental route at the end of the stage,
and R38 was stopped at 20:28 UTC in the tile's flow. R39 is the same
command from a clean clone of ``c21b8f0``, from 20:28 UTC
(``r39_clean_make_signoff.rst``).
