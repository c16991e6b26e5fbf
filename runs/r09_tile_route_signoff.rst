R09: the tile routed, streamed and signed off
=============================================

Working tree after ``a6e3009``, with the flow as committed in ``f9e5f28``.

The routing stage failed at its first run::

  [ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.

and the final stage at its first run::

  [ERROR DPL-0050] No fillers found for RVTN.

The routing layers now come from ``set_routing_layers`` alone, the route stage
repairs design, setup and hold after global routing and stops if any
violation is left, and the final stage fills with the R, L and SL fillers
(no decap cells, whose M1 shapes can break spacing to routed wires) and reads
each corner's parasitics before its report.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS at SS (ps)
     - hold at FF (ps)
     - cells (buffers)
     - area (um2)
   * - placement
     - +150.1 / 0
     - --
     - 18,828 (1,114)
     - 3,401
   * - clock tree
     - +156.3 / 0
     - +9.5
     - 22,772 (4,870)
     - 3,791
   * - global route and repair
     - +139.4 / 0
     - +4.0
     - 22,876 (4,974)
     - 3,798
   * - detailed route, extracted
     - +154.2 / 0
     - +1.0
     - 22,876 (4,974)
     - 3,798

Global routing had no overflow. Detailed routing went from 8,799 violations
to 1,430, 1,117, 21, 1, 1 and 0, in 42 minutes on 4 threads, with signals on
M2 to M6 only. The clock tree has a mean latency of 272 ps at SS and 156 ps at
FF, with 34.5 and 24.1 ps of skew. The views written from the routed tile
carry a clock path of 210.7 to 255.5 ps at SS, 156.6 to 193.4 ps at TT and
125.5 to 158.2 ps at FF.

A whole ``signoff run signoff/eid_tile.toml`` on this tile passed 26 checks
and failed one, ``record``::

  error run: runs/signoff.csv has no row for eid_tile: run once with --record, and commit it

Among its figures: setup slack 151.9 ps and hold slack 1.9 ps over both modes
and all corners, clock skew 33.9 ps, clock-pin slew 19.9 ps, IR drop 0.25%
(limit 1%), power 6.39 mW on the workload with 0.049 mW of leakage at TT, no
router or DRC violations (15,518 markers in 15 rules that stock blocks break
too are not judged), LVS clean, 90% and 100% of mutants caught, 100% of lines
and branches covered. The hold margin of 1.9 ps is less than the 10 ps that
flat timing at the top may need inside a tile.

A second whole run with ``--record`` on the same tile (commit ``ce3cf78``)
gave::

  SIGNOFF PASS eid_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

in about 11 minutes on 6 cores (gate-level simulation 558 s, DRC 578 s and
mutants 637 s were the longest checks), and wrote its 15 main figures to
``runs/signoff.csv``.
