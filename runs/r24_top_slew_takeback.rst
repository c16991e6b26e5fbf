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
