R02: tile placement at four engines
===================================

Working tree after ``fc68637``.

The tile was placed on a core derived from 58% utilization of its cell area
after the scan swap (3,389 um2 on 5,857 um2), 105.3 x 55.6 um, with the column
pins on the north edge and the candidate pins on the south edge on M5.

::

  setup ss: WNS 127.1 ps, TNS 0.0 ps
  standard cells 18689 (1115 buffers), 3385.5 um2, 58.0% of the core
  operands          594.8  slots[1010]$_DFF_P_/QN -> g_engine[0].towers[227]$_DFF_P_/D
  engine            289.3  g_engine[2].u_engine.ll_c[6]$_DFF_P_/QN -> f_ll[59]$_DFF_P_/D
  arbiter           236.2  f_centre[20]$_DFF_P_/QN -> u_arbiter.flag_now[6]$_DFF_P_/D
  best_four         184.0  c_valid[3]$_SDFF_PN0_/QN -> u_best_four.b_fields[104]$_SDFF_PP0_/D

The worst path was inside the best-four insertion, well within the period.
At three engines the same flow had read +46.8 ps, with the insertion's
comparisons still in the insertion cycle; the tile RTL moved them a cycle
ahead before this run. Global routing showed no overflow (M2 54%, M3 33%,
M4 34%).
