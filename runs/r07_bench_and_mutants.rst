R07: bench and mutants
======================

Commits ``e26f7b2`` (bench, first run) and ``b198139`` (bench after the
mutant work), run with ``signoff run --only lock,design,bench`` and
``--only mutants``.

Bench
-----

The first run of the bench on the whole RTL passed ten of eleven runs::

  fail run/test=reset_sweep_table,engines=4: BENCH FAIL: 1 errors, after:
  ERROR 4353.740 ns clk 4627 pclk 435: read of 5a7c: ring 6 word 159 read
  00000000, 00000064 expected

A table read was waiting when ``rst_n`` fell. ``rst_n`` cleared the compute
side's read word and tag in the same cycle as its acknowledge, while ``pclk``
still saw the acknowledge through its synchronizer for two more cycles, so
the transfer completed with zero and no error. The tag and read word are now
held data under the acknowledge and keep their value through ``rst_n``. The
interface now says that such an access completes normally when its
acknowledge was already on the way. All eleven runs then passed, at two,
three and four engines (latency 60, 52 and 48 cycles, interval 26.0).

The slot reuse assertion fired at time 0 in a run of our own from random
flop values, before the first reset: the issue counter is meaningless then.
It now waits for the first reset.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - all-modules draw
     - control draw
   * - eid_top, first bench
     - 23 of 30 (fail, 26 needed)
     - 15 of 20
   * - eid_top, strengthened bench
     - 27 of 30
     - 15 of 20
   * - eid_tile, first bench
     - 25 of 30 (fail)
     - 19 of 20
   * - eid_tile, strengthened bench
     - 27 of 30
     - 20 of 20

The first survivors showed what the bench did not exercise: merge order with
many candidates on both sides of a quad merge, local-maximum ties decided by
the centre-tower ET in every tile and engine, the best-four insertion with
more than four candidates in a tile, and ratio bins on each constant's
boundary. The bench now has tied pairs in every tile and ring, crossings with
five and more candidates per tile, a ratio-bin sweep with one likelihood word
per bin, commits that swap between pass-all and fail-all thresholds, and
``rst_n`` swept over the merge and output cycles of a crossing. The eleven
runs take about 4 s of CPU time together.

The survivors left are unobservable at the ports, each for a reason we worked
out and, for the ratio bit, checked over all 2^20 input pairs with a bit
model of the adder:

* A threshold bank's clock-gate reset term (top 9, tile 5): a reset value is
  never read, because starts are refused until the reload has rewritten the
  bank, and the other bank is rewritten before it becomes active.
* Ring 6, constant 3, one product bit stuck (top 19): the bit equals NOT
  ``short[9]``, and with ``short >= 512`` the difference stays positive.
* A merge's ``select_load`` reset (top 30): it only feeds a gate enable that
  the reset already opens.
* Key bits of the tile's sort between candidates of equal ET and eta within
  one (tile 9, 11): such windows are neighbours and never both candidates.
* Control survivors (top 91, 94, 98, 108, 109): the bank hold count, which has
  slack over the last threshold use; reset terms of gates whose registers are
  reloaded before any read; a capture gate whose request fields are held.
