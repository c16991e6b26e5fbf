Release 1.0: release runs on R40's databases, and R41
=====================================================

Release 1.0 is commit ``ece76f4``. Against ``4f1f5bc``, at which R40
built and signed off both levels, it changes only documents and records,
so every stage of the flow has the same inputs and is kept by content.

Two sets of runs were made at ``ece76f4``:

* R40's checkout, moved to ``ece76f4`` by a fast-forward with its build
  kept: sign-off's power check on the top before recovery, ``make
  handoff``, and ``signoff run --release`` at both levels.
* R41, ``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``
  in a clean clone of ``ece76f4`` with ``build/`` linked to an empty cache
  folder, started at 03:15 UTC on 2026-12-28.

Release runs on R40's databases
-------------------------------

``signoff run signoff/eid_tile.toml -j 4 --release --out
build/release/eid_tile`` took 17.5 minutes and passed. The record check
compared the run's figures with ``runs/signoff.csv``, which R40 wrote::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS eid_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run, ``signoff run signoff/eid_top.toml -j 8 --release
--out build/release/eid_top``, took 67 minutes beside the tile's and the
hand-off, and passed every check (time per check left out)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    10 of 10 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  grid         7 of 7 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 279 of the die's 1395 windows; --seed draws others
  PASS  ir           2 of 2 items passed
  PASS  macros       11 of 11 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        3 of 3 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed
  figures: ... cell_area_um2=9386.1 power_mw=126.19 setup_slack_ns=0.007333
           hold_slack_ns=0.007147 timed_endpoints=38436 exceptions=18 latency_margin_cycles=4
  SIGNOFF PASS eid_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` holds no row, and there is no ``tb/pending``. The mutant
survivors are those of R40 (tile 3 of 30; top 4 of 30 and 5 of 20), and
each level's DRC ran on its default sample of windows.

Sign-off's DRC runs the deck on a sample of windows. On the same
databases, ``signoff run ... --only drc --seed N`` drew other samples:
seeds 2 and 3 at the tile (36 of 66 windows each, about 9.5 minutes) and
seed 2 at the top (279 of 1,395, 55 minutes; a draw with seed 3 was
stopped after a few minutes to leave memory to R41's ECO round). All
passed, with no
violation outside the rules that stock blocks break too. Which windows
the draws share was not worked out, so the part of the die that no draw
has covered is not known.

Leakage before and after recovery
---------------------------------

Sign-off's power check on the top's database before recovery
(``signoff run signoff/eid_top.toml --only power -D database=5_4_timing``,
3 minutes) and the power check of R40's sign-off after it, split by
``flow/leakage_split.py``. The tile's figures are from R39, on the same
tile databases. Leakage is at TT with sign-off's workload.

.. list-table::
   :header-rows: 1

   * - leakage at TT
     - before recovery
     - after recovery
   * - ``eid_tile``, 22,985 cells
     - 43.56 uW
     - 8.99 uW
   * - ``eid_top`` own cells, 68,797
     - 187.60 uW
     - 91.51 uW
   * - twelve SRAMs (estimate)
     - 1,546.80 uW
     - 1,546.80 uW
   * - block standard cells (top and 8 tiles)
     - 536.08 uW
     - 163.43 uW
   * - whole block (estimate)
     - 2,082.88 uW
     - 1,710.23 uW

The leakage stage's own figures for the top's standard cells, from
OpenROAD's power report, were 129.59 uW before and 62.14 uW after (R40).
Recovery left +7.3 ps of setup at SS and +7.1 ps of hold at FF at the top
and +20.1 and +11.8 ps at the tile, by sign-off. Against R29 the top leaks
more after recovery (91.5 against 57.2 uW) and keeps more SLVT cells
(4,836 against 2,470). The routed top differs from R29's in its clock
balance and ECO round, and the cause of the difference was not traced.

Hand-off views
--------------

``make handoff`` on R40's databases took 11 minutes, with the tree at
``ece76f4`` and nothing modified, and wrote 1.1 GB into
``build/handoff/``. Its check read every view::

  read eid_tile func                           pass  linked eid_tile: 22985 cells
  read eid_tile shift                          pass  linked eid_tile: 22985 cells
  read eid_top func                            pass  linked eid_top: 68817 cells, 8 tiles, 12 SRAMs
  read eid_top shift                           pass  linked eid_top: 68817 cells, 8 tiles, 12 SRAMs
  36 passed, 0 failed

The manifest names ``ece76f4f5016809b001d00601c406b443d2e99dc``. The
hand-off summary's leakage comes from OpenROAD's report_power with the
tool's default state probabilities (the top's own cells 61.7 uW, the tile
6.2 uW), not from sign-off's workload, so it reads lower than the table
above.

We then timed the top from the hand-off views alone in OpenSTA, one
corner a session (``runs/r41_handoff_timing.tcl``, with
``HANDOFF=build/handoff``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps), views
     - setup (ps), sign-off
     - hold (ps), views
     - hold (ps), sign-off
   * - func, SS
     - +7.3
     - +7.3
     - +17.8
     - +17.8
   * - func, TT
     - +161.4
     - +158.2
     - +14.5
     - +14.5
   * - func, FF
     - +233.6
     - +230.0
     - +7.1
     - +7.1
   * - shift, SS
     - +873.6
     - +873.6
     - +25.7
     - +17.8
   * - shift, FF
     - +1,446.5
     - +1,446.5
     - +8.3
     - +7.1

The stand-alone func SDC gives sign-off's slacks at SS and its hold at
every corner. Setup at TT and FF reads 3.2 and 3.5 ps better because the
SDC counts from one fixed register, which arrives a little after the mean
there. In shift the views read hold 7.9 ps better at SS and 1.2 ps at FF:
OpenSTA with the kit's Liberty passes no clock edge through a clock gate
whose test enable is held at 1, so every register behind a gate goes
untimed (``report_checks`` finds no path to
``gen_tile[3].col_data[165]``'s scan input, sign-off's worst hold endpoint
in shift at SS). Sign-off times those registers. The integration notes
say so (Russellite-EID integration notes, Scan).

Clock derate on the released top
--------------------------------

``flow/derate_report.tcl`` on R40's final top and parasitics, func mode,
for the top's worst paths and for the worst paths into an SRAM address
(``TO=fakeram7_256x32:addr_in*``)::

  max ss: slack 7.3 ps at gen_pair[3].u_merge_pair.u_merge.u_select_gate.u_icg/ENA, launched at compute_rst_n$_DFF_P_/CLK
    shared to clk_delay_2/Y: 134.9 ps; not shared: launch 574.9 ps (16 stages), capture 321.8 ps (8 stages)
    slack with the clock derate at 1.0: 51.6 ps; the derate costs 44.3 ps
  min ff: slack 7.1 ps at tbl_rdata[14]$_DFF_P_/SI, launched at u_config.staging[34]$_SDFF_PN0_/CLK
    slack with the clock derate at 1.0: 19.8 ps; the derate costs 12.6 ps
  max ss: slack 9.0 ps at gen_ring[6].u_ring_slice.u_sram.u_ram/addr_in[1], launched at gen_ratio_bins[0].u_ratio_bins.ratio_const[27]$_DFF_P_/CLK
    shared to clk_delay_2/Y: 134.9 ps; not shared: launch 592.0 ps (17 stages), capture 536.2 ps (16 stages)
    slack with the clock derate at 1.0: 65.4 ps; the derate costs 56.4 ps
  min ff: slack 13.4 ps at gen_ring[4].u_ring_slice.u_sram.u_ram/addr_in[4], launched at gen_ring[4].u_ring_slice.gen_ratio[11].term[27]$_DFF_P_/CLK
    slack with the clock derate at 1.0: 48.0 ps; the derate costs 34.6 ps

Both setup paths part from their capture clock at the tree's root, so the
derate costs more than 20 ps there, as it did in R29 (52.4 ps on an SRAM
address). The clock-gate tree and the register tree join only at the
root (review row R20); the change that fed each SRAM from its ring
slice's ingress gate net (R30, trial S) is not in the flow. This stays
open. The script reads the constraints before the parasitics (review row
R22), which moves only port paths, and none of these four is one.

R41
---

Every stage of R41 ended with the same output, byte for byte, as R39's
and R40's: the synthesized netlists, every database of both levels from
floorplan to final (the top's ``6_final.odb`` has the SHA-256 that R40's
sign-off report lists), the final netlists and DEFs, and the tile's views
and abstract. The SPEF and GDS files differ only in the date that they
carry. The flow is therefore repeatable from a clean checkout of the
release commit, with its thread counts as pinned, and R40's databases are
what a clean ``make`` of ``ece76f4`` builds.

The tile's sign-off, which runs beside the top's flow, gave the same
verdict and figures as R40's::

  SIGNOFF PASS eid_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Stage times (seconds; the tile's ran beside the release runs above, and
the top's global and detailed routes beside the extra DRC draws):

.. list-table::
   :header-rows: 1

   * - stage
     - ``eid_tile``
     - ``eid_top``
   * - synthesis
     - 30
     - 82
   * - floorplan
     - 19
     - 203
   * - placement
     - 111
     - 1,590
   * - clock tree
     - 69
     - 426
   * - global route
     - 40
     - 2,173
   * - detailed route
     - 1,251
     - 3,251
   * - ECO round
     - --
     - 3,163
   * - timing round
     - --
     - 95
   * - leakage recovery
     - 443
     - 3,437
   * - clock round
     - --
     - 254
   * - final
     - 44
     - 193
   * - views
     - 66
     - --

The top's flow took 4 hours 6 minutes from its floorplan to its final
stage. Its sign-off and the own checks started at 08:02 UTC on
2026-12-28, and the top's sign-off took 52 minutes::

  SIGNOFF PASS eid_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks ran beside it, all five passing with R40's figures, and the
figures that the run wrote to ``runs/signoff.csv`` equal the committed
ones. ``make signoff`` ended at 08:55 UTC with status 0. ``make handoff``
followed and was stopped by the end of the session; the hand-off views of
R40's databases above stand for it, since the databases are the same.
