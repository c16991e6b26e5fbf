R28: R25's top carried past the slew stop, to its sign-off
==========================================================

R25 stopped in the top's leakage stage on one pin that the slew take-back
could not fix. To learn what else the top would meet, R25's tree was run
on, outside a clean ``make signoff``: in the R25 checkout, the take-back
was changed by hand to report such a pin and carry on instead of stopping
(not committed), and ``make top-final`` and ``signoff run
signoff/eid_top.toml -j 12`` (no ``--record``) ran on R25's build from
00:35 UTC. The tile's leakage stage ran again, since the take-back script
is among its inputs, and gave the same database, so nothing after it ran
again. This is not a sign-off of the top.

Leakage recovery gave what R25's had, and then::

  slew take-back: pass 1, 91 pins over at ss_func, 20 drivers one flavour faster
  slew take-back: pass 2, 13 pins over at ss_func, 3 drivers one flavour faster
  slew take-back: pass 3, 1 pins over at ss_func, 0 drivers one flavour faster
  leakage recovery: flavours after R 55696 L 6182 SL 2391
  leakage recovery: after, func  setup 6.4 ps (TNS 0.0) at SS, hold 8.4 ps (TNS 0.0) at FF
  leakage recovery: after, shift setup 9058.5 ps (TNS 0.0) at SS, hold 15.2 ps (TNS 0.0) at FF
  leakage recovery: after, leakage at TT 40.00 uW in standard cells, 1546.80 uW in macros

(116.30 uW of standard cells before; the macro figure is the SRAMs'
typical-only model, an estimate; 67.2 minutes.)

The top's sign-off::

  PASS  lock, size, design, equiv, structure, bench, coverage, rtl, gatesim
  PASS  grid         7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    10 of 10 items passed
  PASS  placement    4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  macros       11 of 11 items passed
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst gen_tile[0].u_feed.u_data_gate.u_icg/SE 0.3368 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst gen_tile[0].u_feed.u_data_gate.u_icg/SE 0.3368 ns (at most 0.32)
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  PASS  ir           2 of 2 items passed
  FAIL  record
          fail cell_area_um2: 8610.3, recorded as 9048.5 (within 181)
  SIGNOFF FAIL eid_top (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

The one miss is the pin that stopped R25, at 336.8 ps in sign-off's own
extraction (351.9 ps in the flow's). Setup and hold pass at every corner
in both modes, and LVS, DRC, the grid, the crossings, the clocks (port
skew included), the SDC checks and the IR drop pass. Sign-off's figures:
setup +6.4 ps, hold +8.3 ps, 38,424 timed endpoints, power 125.87 mW
(estimate), cell area 8,610.3 um2. The record check compared with R22's
figures in ``runs/signoff.csv``: the top's cell area is 438 um2 under
R22's, beyond the 181 um2 it allows, so a run that records must write the
new figure (``--record``).

The derate on this top (``flow/derate_report.tcl`` on its final database
and SPEF, the flow's scenes): the worst setup path at SS, into the enable
of ring 4's ingress clock gate, parts from its launch clock at the tree's
root buffer (141.8 ps) and then runs 534.5 and 345.5 ps on each side; the
derate costs it 59.0 ps. The worst hold path at FF shares 213.7 ps and
the derate costs it 13.6 ps.
