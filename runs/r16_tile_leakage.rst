R16: leakage recovery on the tile
=================================

The tile of R15 (``make signoff`` from a clean checkout of commit
``7ca1058``) signed off with setup +106.3 ps at SS and hold +7.7 ps, so it
is timing-clean and its leakage can be recovered, as the specification asks
(Vt mix and leakage). The new stage ``flow/leakage.tcl`` ran on R15's routed
tile in a scratch build, with the content of commit ``4aa88d2`` (the stage,
and ``flow/flow.mk`` wiring it between detailed route and the final stage
and views). The tile then went through its final stage, its views and a
whole ``signoff run`` there.

The stage
---------

Each round moves every cell with more than a threshold of setup slack at
its outputs one flavour up (SLVT to LVT, LVT to RVT), thresholds falling
from 400 to 28 ps, twice each. Cells whose paths then fall below the floor
(the smaller of the slack before and 20 ps) go back; a failing path through
none of the round's cells undoes the round. Cells that drive a clock net
keep their flavour, so that insertion delays and the views stay put. The
flavours share their layout, so no wire changes; the stage reads the SPEF
that the routing stage wrote, since extracting in the stage would drop the
router's patches from the database it writes (a first try did, and the
routing and DRC checks failed on it).

::

  leakage recovery: setup 106.3 ps at SS, hold 6.5 ps at FF, setup floor 20.0 ps
  leakage recovery: threshold 400 ps, round 0:  5667 moved up,    0 taken back, setup 94.2 ps
  leakage recovery: threshold 160 ps, round 0:   876 moved up,    1 taken back, setup 32.6 ps
  leakage recovery: threshold  28 ps, round 1:     0 moved up,  312 taken back, setup 20.3 ps
  leakage recovery: flavours after R 22625 L 1031 SL 161
  leakage recovery: setup 20.3 ps at SS, hold 9.3 ps at FF

It takes 4 minutes on 4 threads.

Figures
-------

Leakage is the sum of the leakage column of the sign-off run's power
report (``power/instances.tsv``) at TT, the sign-off's power corner. Vt
shares are those of ``tests/vt_shares.py`` on the final database.

.. list-table::
   :header-rows: 1

   * - tile
     - R15, before
     - R16, after
   * - leakage at TT
     - 43.6 uW
     - 9.6 uW (-78%)
   * - power (sign-off workload)
     - 6.30 mW
     - 6.09 mW
   * - SLVT / LVT / RVT cells
     - 7.7% / 31.0% / 61.3%
     - 0.7% / 4.5% / 94.8%
   * - setup at SS (sign-off)
     - +106.3 ps
     - +20.3 ps
   * - hold (sign-off)
     - +7.7 ps
     - +11.8 ps

The whole ``signoff run`` on the recovered tile passed every check but
``record``, whose figures in that scratch build's ``runs/signoff.csv`` were
those of R13 (power, setup slack and wire length moved). DRC, LVS, routing,
IR drop and gate-level simulation pass. The top has not been built on the
recovered tile's views yet: its tile output paths see the tile's own
budgets, which the floor keeps, but no top run has measured them.
