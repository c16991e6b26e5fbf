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

The whole ``signoff run`` of the top was still running when this record was
written. LVS had failed on 832 n-wells that reach no tap, first at
x = 863.16 um (the middle of tile 7), and placement, grid, mutants,
equivalence, crossings, gate-level simulation, coverage, RTL and the bench
had passed.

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
