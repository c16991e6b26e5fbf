R24: slew take-back on R22's recovered top, final stage and sign-off
=====================================================================

R22's top failed sign-off only on slew at SS: 67 pins over 320 ps, worst
342.6 ps, all behind drivers that leakage recovery had moved one flavour
slower. Recovery times setup and hold at every endpoint but never looked
at slew. ``flow/slew_takeback.tcl`` reads the slow corner's slew violators
from OpenSTA's check report (its count is held against the timer's own),
moves each driver of a pin over its limit one flavour faster, and checks
again until no pin is over. The leakage stage now runs it after its rounds
(committed after R22's commit).

In a scratch tree holding R22's build, the step ran on R22's recovered top
(``5_3_leakage.odb`` with its parasitics), then the final stage and a whole
``signoff run`` of the top (``-j 10``), with R22's tile and its sign-off
report::

  before: 67 pins over at ss
  slew take-back: pass 1, 67 pins over at ss, 10 drivers one flavour faster
  slew take-back: no pin over its limit at ss after 10 cells moved

Setup stayed +8.3 ps at SS and hold +6.8 ps at FF in the flow's report. The
flavours share their layout, so no wire changed; the final stage wrote a new
GDS with the ten cells' new masters.

This is not a clean ``make signoff``: the step ran as a script outside make,
on R22's database, with the take-back script of the commit after R22's.

The top's whole sign-off on that database (18:01 to 19:07 UTC)::

  PASS  lvs          7 of 7 items passed, 763 s
  PASS  drc          3 of 3 items passed, 1985 s
  PASS  electrical   13 of 13 items passed, 2526 s
  PASS  slack        36 of 36 items passed, 2527 s
  FAIL  record       17 of 19 items passed, 0 s
          fail cell_area_um2: 9048.5, recorded as 8296.6 (within 166)
          fail power_mw: 125.9, recorded as 77.338 (within 1.55)
  SIGNOFF FAIL eid_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passed, electrical included: setup +8.3 ps at SS
and hold +6.8 ps at FF, port skew 34.8 ps, IR drop 1.48%, leakage 1.59 mW
at TT (estimates). The one failure is the record check: the scratch tree
had been copied before R22's figures were written to ``runs/signoff.csv``,
so it compared with R21's (cell area 8,296.6 um2, power 77.3 mW). R22's
recorded figures are 9,048.51 um2 and 125.897 mW, the values this run
measured. A run of the record check alone cannot be made (``the checks that
ran gave no figure``), so the verdict stands as ``SIGNOFF FAIL``, and the
top is signed off only by a clean ``make signoff`` that carries the
take-back in its leakage stage.
