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

State when this was written
---------------------------

The run was under way; see the last section.
