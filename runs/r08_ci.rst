R08: CI on a clean clone
========================

Commits ``1ed4043`` (first), ``b198139`` (second), ``2ea9deb`` (third),
``f9e5f28`` and ``1c0372f`` (fourth and fifth), each run as
``bash .ci/run`` in a fresh clone with an empty HOME and ``CI=true``.

The first run ended ``ci: 7 passed, 4 failed``. The tile's bench did not build
(``Cannot find file containing module: 'fakeram7_256x32'``), because the bench
around the tile holds the top's SRAMs and the tile's configuration did not name
the macro; the mutant checks failed on the first bench (R07); the floorplan
check failed on the scan chain length (R04).

The second run passed every step:

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - lock
     - 0
   * - bench, top
     - 42
   * - bench, tile
     - 44
   * - bench at two and four engines
     - 215
   * - mutants, top (12 cores)
     - 540
   * - mutants, tile (12 cores)
     - 113
   * - tile through global placement
     - 152
   * - early checks, tile
     - 35
   * - top synthesis
     - 94
   * - early checks, top
     - 54
   * - floorplan check, tile
     - 11

It took 22 minutes in all and closed with ``ci: 11 passed, 0 failed``.

The third run added the coverage of both levels (58 s and 52 s) and closed
with ``ci: 13 passed, 0 failed`` after 19 minutes.

The fourth and fifth runs, after the routing flow and the tile RTL's comment
change, also closed with ``ci: 13 passed, 0 failed``, in 20 and 21 minutes.
