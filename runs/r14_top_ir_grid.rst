R14: the top's supply straps on M8 and M9, judged on R13's database
===================================================================

R13's whole sign-off run (commit ``95e6b7e``) failed the static drop on VSS:
2.43% against the limit of 2%, with VDD at 1.87%. The worst nodes were the
SRAM of ring 6 and the cells in the channels beside it::

  gen_ring[6].u_ring_slice.u_sram.u_ram  (464.5, 123.9)  16.98 mV
  sram_clkbuf_8                          (471.1, 145.3)  16.78 mV

Binned by 40 x 10 um, the drop above 3 mV lay only in x = 320 to 600 um and
y = 80 to 146 um, the stretch of the north band where the twelve SRAMs
stand side by side (x = 362 to 558 um). Each SRAM draws 6.0 mW in the power
analysis of R13 (72 mW of the top's 128 mW) on 8.4 x 42 um, about 17 W/mm2.

What-if runs
------------

Each run read R13's final database in OpenROAD, took the grid off, built it
again with the flow's grid definitions and one change, gave every instance
the power of R13's analysis and the layer resistances that the sign-off run
used, fed the net at the vias under each bump pad (the rule of
``flow/power_sources.py``, recomputed for the new straps) and ran
``analyze_power_grid``. The scripts were scratch files and are not kept.
Rebuilding the unchanged grid gave R13's figure again, so the method adds
nothing of its own:

.. list-table::
   :header-rows: 1

   * - grid
     - feed points
     - VSS drop
     - VDD drop
   * - R13's database as routed
     - 144
     - 2.43%
     - --
   * - the same grid built again
     - 144
     - 2.43%
     - --
   * - M5 straps every 1.08 um over each SRAM (macro grid), M5 to M6 vias
     - 144
     - 2.26%
     - --
   * - feed points every 2 um along each strap under the pad
     - 960
     - 2.14%
     - --
   * - M8 and M9 straps 6 um apart (were 12)
     - 624 / 672
     - **1.32%**
     - **1.42%**

The M5 straps over the SRAMs and the longer feed barely help: the current
is held up where it spreads from the bumps over M9 and M8, not at the SRAM
pins. M8 and M9 carry only supplies, so their straps now stand 6 um apart
(1.6 um wide, 1.4 um spacing) in ``flow/eid_top.tcl``, and
``signoff/eid_top.power.toml`` was written again by
``flow/power_sources.py`` from the new floorplan. The figures are estimates
until a whole sign-off run on a top built with this grid.
