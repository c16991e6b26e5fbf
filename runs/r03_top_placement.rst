R03: first placements of the top
================================

Working tree after ``3c618cf``.

The first attempt stopped in timing-driven global placement::

  [CRITICAL RSZ-2008] buffering pin wire3665/Y: wire step options empty

A run without timing then read WNS -9,249 ps. ``scan_en`` ran through 16
chained buffers and a BUFx24 into each tile's ``scan_en`` pin, which the tile
view gave as 5,448 fF, because the tile flow had held ``scan_en`` at 0 and
never buffered it. The flow now leaves ``scan_en`` free, with a false path
from it that only the flow reads (sign-off holds it by case analysis), so the
tile buffers its own enable. The tile pin fell to 1.44 fF and the crash did
not come back. Two failures followed from that change and were fixed:
placement buffered the enable net before the stitch (``scan_stitch: SE of
ll_thr[257] is not on scan_en``), so the net is kept untouched until then,
and 4,864 SE pins showed as unconstrained endpoints in the flow's own check,
which now holds ``scan_en`` at 0 as sign-off does.

The second attempt failed detailed placement::

  [WARNING DPL-0004] Placed in rows check failed (2954).
  [ERROR DPL-0033] detailed placement checks failed.

Taps had been left in the rows under the tile blockages. The flow now
removes the rows of the tile row, channels and both ends included.

The third attempt placed::

  setup ss: WNS 27.2 ps, TNS 0.0 ps
  standard cells 51690 (7379 buffers), 7319.0 um2

with no overflow on any layer (M2 25%, M4 24%, M6 21%, M7 0.1%).

Not checked in this run: the placement of the APB slave (the placer put it at
x 280 to 380 um rather than at the west end) and of the pair merges (spread
over x 210 to 700 um rather than under each tile pair). Holding them needs
fences by module.
