R43: a clean make signoff of release 1.0's flow on main
=======================================================

A clean ``make signoff`` of ``63ddc3e`` ran the top's clock distribution by
plan (review rows C1 to C4) through every routed stage and stopped at the
clock round after leakage recovery, with register clock pins over 60 ps of
slew at TT: ``eid_top`` was not signed off and ``make signoff`` exited 2.
Commit ``a59f35f`` puts every script under ``flow/`` back to release 1.0's
(``ece76f4``), byte for byte; the RTL has changed only in comments since
then, and the constraints, limits and tests not at all.

R43 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
``a59f35f`` with ``build/`` linked to an empty cache folder on a new
machine, started at 14:24 UTC on 2026-12-30.

The tile
--------

The tile's outputs equal R41's and R42's, byte for byte (first 16 hex
digits of the SHA-256; R42's record lists the same)::

  4_cts.odb        a2099df83b77dd1e    5_3_leakage.odb  aff64f49faa9ab72
  5_1_grt.odb      b33b4a41ad1c9e25    6_final.odb      047df5d71a1acdb2
  5_route.odb      23419357873671b9    6_final.v        386a4a59a8aad990
  6_final.def      c5f6c6df3d939dca    eid_tile.lef     5ad0ea2b2ad22c3d
  eid_tile_ss.lib  175077d12bba72a0    eid_tile_tt.lib  0da11c182610af56
  eid_tile_ff.lib  4f22dccafd95d05b

Its sign-off, beside the top's flow::

  SIGNOFF PASS eid_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top
-------

The top's global route ended with R39's slowest leaf (the ring slices'
start registers at 72.7 ps at SS on the stage's estimate) and its
detailed route with R39's figures, no DRC violation, setup -18.5 ps at SS
and hold -28.5 ps at FF (``reports/5_route.rpt``).
Every later stage of the top gave R39's and R40's figures (stage reports
and logs; the figures at the top are estimates, on the SRAMs'
typical-only view):

* ECO round: setup -94.5 ps, hold +6.7 ps, 68,797 standard cells
  (9,386.1 um2); timing round +7.3 / +6.7 ps.
* Leakage recovery: func +7.3 ps setup at SS and +6.7 ps hold at FF
  before, +7.3 / +7.1 ps after; shift hold +8.3 ps at FF; leakage of the
  standard cells at TT 129.59 uW before and 62.14 uW after (OpenROAD's
  report); flavours after R 57,480, L 6,481, SL 4,836.
* Clock round, the stage at which ``63ddc3e`` stopped::

    clock eco: worst port register gen_quad\[0\].u_merge_quad.west_wins\[2\]$_DFF_P_ at +45.9 ps from the mean (limit 47.1)
    clock eco: every port register within the limit, no register clock pin over 60.0 ps at TT

* Final stage: setup +7.3 ps at SS, hold +7.1 ps at FF.

Stage times (seconds) on this machine, longer than R41's by 5 to 40%:
tile synthesis 37, floorplan 24, placement 173, clock tree 94, global
route 59, detailed route 1,030, leakage recovery 566, final 45, views 69;
top synthesis 102, floorplan 213, placement 1,667, clock tree 483, global
route 2,441, detailed route 3,814, ECO round 4,318, timing round 137,
leakage recovery about 4,820, clock round 328, final 250. The top's flow
ran from about 14:58 to 20:04 UTC.

The top's sign-off
------------------

The first ``make signoff`` started the top's sign-off at 20:04 UTC beside
the own checks; its first checks passed (among them ``gatesim`` 22 of 22
and ``coverage`` 3 of 3), and it was stopped at about 20:14 UTC, before
its verdict. At 20:56 UTC the same checkout, moved by a fast-forward to
``54aa372`` (the commits after ``a59f35f`` change documents and records
only), ran ``make signoff SIGNOFF_FLAGS=--record`` again with the same
``build/``. Every stage of both levels was up to date by its inputs'
content, so nothing was built again; both sign-offs and the five own
checks ran from their start::

  SIGNOFF PASS eid_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eid_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff-eid_tile: exit 0
  signoff-eid_top: exit 0
  check-scan: exit 0
  check-reset: exit 0
  check-vt: exit 0
  check-flat: exit 0
  check-floorplan: exit 0

``make signoff`` exited 0 at 22:10 UTC. The top's sign-off took 4,471 s
beside the tile's sign-off and the own checks. The figures that both
sign-offs wrote to ``runs/signoff.csv`` equal the committed ones
(``git diff`` empty), among them at the top: setup +7.3 ps at SS, hold
+7.1 ps at FF, 38,436 timed endpoints, 9,386.1 um2 of standard cells and
126.19 mW (estimates, SRAM view typical only). Own checks on the final
databases and netlists:

* scan shift: 128 bits through each of the tile's 7 chains and the top's
  17 (the first 7 through the eight tiles, 5,520 to 5,528 flops each), 0
  wrong;
* Vt shares: tile SLVT 0.6%, RVT 95.0%; top's own cells SLVT 7.0%, RVT
  83.6%; block SLVT 2.4%, RVT 91.9%;
* flat timing, the top with eight tiles (252,689 cells): setup +7.3 ps at
  SS, hold +6.2 ps at FF, both modes; the tile alone +20.1 and +11.8 ps;
* four-state reset simulation from all-X and random starts: tile 12 of 12,
  top 27 of 27 passed; the floorplan rules on both levels' placements: pass.

The top's outputs (first 16 hex digits of the SHA-256), for comparison
with later runs; R40's and R41's top databases were not hashed into a
record, so only their figures are compared here::

  5_route.odb      ac43a5a420e78f38    5_5_clocks.odb   73b24a4642ea56a8
  5_2_eco.odb      8296d2d6250e68f9    6_final.odb      8d446181224fe8e0
  5_4_timing.odb   fe079c676796fb2f    6_final.v        c000a9be8f2800d4
  5_3_leakage.odb  59176b1f402e5dc7    6_final.def      5bd1d639527f09e7

Hand-off
--------

``make handoff`` on the same build, with the checkout at ``8ac584d``
(documents and records only since ``a59f35f``), rebuilt nothing, wrote
the views for chip integration and read each Liberty view and SDC into
OpenSTA: ``36 passed, 0 failed``, exit 0. Its manifest names commit
``8ac584dbb97418cbe7c51d1ffc3dd357b8e85599``; the top's netlist in it
has the SHA-256 of the final netlist above (``c000a9be8f2800d4``).

R43 is therefore a clean ``make signoff`` of main's flow that signs off
both levels with the own checks passing, in two invocations of ``make``
on one build folder: the second rebuilt nothing and ran every check.
