R26: the ECO round's incremental route with the stopped pins' nets cleared
=========================================================================

The ECO round at the top routes only the nets it touched, and in every run
so far (R15, R19 to R22) that incremental route stopped in its third pass
on a pin without an access point (DRT-1231), after which the stage routed
every signal net again. A remedy is to remove the wires of the stopped
pin's net as well and route incrementally again. This trial ran that loop
on R22's placed ECO database (``5_2_eco_placed.odb``, 3,028 cells new,
resized or moved, 2,817 wires removed), in a scratch tree beside R25 at the
lowest priority, 10 router threads, with a version of ``flow/eco.tcl`` that
was not committed.

.. list-table::
   :header-rows: 1

   * - attempt
     - nets cleared besides the touched ones
     - stop
     - minutes to the stop
   * - 1
     - none
     - ``gen_tile[0].cfg_data[11]$_DFF_P_/SE`` (net ``net22218``), third
       pass, as in R22
     - 34
   * - 2
     - ``net22218``
     - ``column[53]$_SDFF_PP0_/SE`` (net ``net22195``), third pass
     - 23
   * - 3
     - ``net22218``, ``net22195``
     - stopped by hand before its first pass, to leave memory to R25's
       detailed route
     - --

Both stopped pins are the scan enable of a top register that the round did
not change, on a scan-enable net that kept its wires. Their rows were the
same before and after the round (same neighbours, same masters, read from
R22's ``5_route.odb`` and ``5_2_eco_placed.odb``), so a new neighbour in
the row did not take the access away. The router's pin access counted
about the same unique pins in the full and the incremental route (4,497
and 4,501). Our reading, which the logs do not prove, is that the third
pass rips up kept nets near the new wires and then finds no access point
on a kept pin; clearing that net moved the stop to the next one, as
clearing 3 um around the pin did in R19.

Each attempt costs 23 to 34 minutes before it stops, and a full route of
every net takes about an hour, so the loop was not committed: at four
attempts it could add an hour and a half before the same full route. The
stage keeps its incremental attempt and its fallback to a full route, and
the timing round that follows takes back what the full route costs (R22:
-36.5 to +7.3 ps). The class stays open.
