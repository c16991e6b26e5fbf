R18: leakage recovery on the top, trial on R15's ECO database
=============================================================

The leakage recovery stage of R16 now serves the top as well. It runs on
the top's routed database after the ECO round and before the final stage
(``leakage_from_eid_top = eco``, ``final_from_eid_top = leakage`` in
``flow/flow.mk``). We tried it on R15's ECO database (``5_2_eco.odb`` and
its SPEF, from ``make signoff`` on a clean checkout of commit ``7ca1058``)
in a scratch build with R15's tile views, on 4 threads. The stage ran from
the working tree on top of commit ``428be82``. The R15 top is not
timing-clean (setup -28.1 ps at SS on ten SRAM address endpoints, hold
-2.5 ps at FF on a scan input), so this is a trial of the stage and not a
recovered top for sign-off.

The stage
---------

The stage now times both sign-off modes in one session, func with
``scan_en`` held low and shift with it held high, each at SS and FF, and
func at TT for the leakage figures. Before, it read only the flow's
functional constraints with ``scan_en`` free.

* OpenSTA in this OpenROAD has modes and scenes. Once a second mode exists,
  the scenes that ``define_corners`` made lose their constraints, and a
  scene name can't be defined twice, so the stage defines ``ss_func``,
  ``ff_func``, ``tt_func``, ``ss_shift`` and ``ff_shift`` itself. They share
  the parasitics read for ``ss`` and ``ff``. The stage writes its own
  report, since ``report_stage`` times the old scenes.
* With two modes, the incremental ``sta::worst_slack`` drifted after cell
  swaps. On R15's tile it read -846 ps of setup at SS where the worst path
  had +94 ps. The stage takes worst slacks from the worst path of each
  group.
* The floors are now per endpoint. Every endpoint keeps the smaller of its
  slack before and 20 ps (setup) or zero (hold), in both modes. A first
  trial with the old floor (the worst slack of the design) improved the
  worst setup to -27.0 ps but let the total go from -77.1 to -83.9 ps. An
  endpoint below its floor takes back the round's cells on its path's nets
  and on every net of its cells, which covers side loads and flops on the
  same clock leaf, and the whole round if that is not enough.
* Cells that drive a clock net keep their flavour, as before. Tap cells
  are no longer candidates.
* Seven thresholds from 400 to 28 ps, one round each, and a second round at
  28 ps.

::

  leakage recovery: 56945 candidates, 1087 clock drivers kept, flavours before R 34237 L 17017 SL 6778
  leakage recovery: before, func  setup -28.1 ps (TNS -77.1) at SS, hold -2.5 ps (TNS -2.5) at FF
  leakage recovery: before, shift setup 9030.9 ps (TNS 0.0) at SS, hold 9.7 ps (TNS 0.0) at FF
  leakage recovery: round 1, threshold 400 ps:  7518 moved up,  507 taken back, setup -27.8 ps, hold -2.5 ps, 2.6 minutes
  leakage recovery: round 7, threshold  28 ps:   123 moved up, 1961 taken back, setup -27.1 ps, hold 4.1 ps, 13.4 minutes
  leakage recovery: round 8, threshold  28 ps:     5 moved up, 1865 taken back, setup -27.0 ps, hold 4.1 ps, 17.4 minutes
  leakage recovery: after, func  setup -27.0 ps (TNS -69.9) at SS, hold 4.1 ps (TNS 0.0) at FF
  leakage recovery: after, shift setup 9032.0 ps (TNS 0.0) at SS, hold 10.1 ps (TNS 0.0) at FF

The stage took 17.9 minutes after loading (18 min 20 s in all) and 3.1 GB.
The last round moved 5 cells in 4 minutes. Against the ECO database, the
recovered one has the same instances, locations and wire lengths, and
20,680 cells changed flavour, none of them an SRAM, a tile or a clock
driver. The hold miss of R15 (-2.5 ps) reads +4.1 ps after recovery; we
did not look at which moves changed it.

Figures
-------

Leakage is that of the standard cells in the stage's own power report at
TT (``tt_func``), on the databases before and after, without fill. The
SRAMs add 1546.8 uW from their typical-only model and the tile view carries
no leakage, so these are not the sign-off's figures. Shares are those of
``tests/vt_shares.py``. The whole block counts the top's own cells and
eight copies of R15's tile (before) or R16's recovered tile (after).

.. list-table::
   :header-rows: 1

   * - top, R15 ECO database
     - before
     - R18, after
   * - leakage at TT, top standard cells
     - 101.7 uW
     - 22.9 uW (-77%)
   * - SLVT / LVT / RVT, top cells
     - 11.7% / 29.3% / 59.0%
     - 1.8% / 6.2% / 92.0%
   * - SLVT / RVT, whole block
     - 8.7% / 60.7%
     - 1.0% / 94.1%
   * - setup at SS, func
     - -28.1 ps (TNS -77.1)
     - -27.0 ps (TNS -69.9)
   * - hold at FF, func
     - -2.5 ps (TNS -2.5)
     - +4.1 ps
   * - setup at SS, shift
     - +9030.9 ps
     - +9032.0 ps
   * - hold at FF, shift
     - +9.7 ps
     - +10.1 ps

The same stage ran on R15's routed tile (the input of R16) in 7.7 minutes,
against 4 minutes for R16's single-mode stage. Its standard cells went from
33.0 to 6.3 uW at TT in the stage's report, and their shares to 0.6% SLVT
and 95.0% RVT (R16: 0.7% and 94.8%). Setup at SS went from +106.3 to
+20.1 ps in func and stays above +9000 ps in shift. Hold at FF went from
+7.6 to +10.4 ps in func and from +8.7 to +15.5 ps in shift. That tile has
not been through its final stage or sign-off.

What was not checked
--------------------

The recovered database has not been through the final stage, the views or
any sign-off run, so DRC, LVS, routing, IR drop, gate-level simulation and
the flat timing of the top with its tiles are open. The stage ran as a
script with the stage's variables, not through ``make top-leakage``. The
top of R15 is not timing-clean, and the floors keep its setup misses where
they were, so the trial says nothing about a clean top.
