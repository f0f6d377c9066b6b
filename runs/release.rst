Release 5.0
===========

Release 5.0 is commit 6280c69. A fresh clone of it, in a new folder with an
empty build folder, ran ``make release``. It rebuilt the eight released
configurations as for release 4.0, then the clock-gated derivative
``qdec_top_lp`` from its patched RTL to GDS around the released tile, and
signed off all nine with the release bars. It then proved the fast, wide,
deep and clock-gated final netlists equal to their RTL and the clock-gated
netlist equal to release 1.2's RTL, ran the project's checks on the seven
tops and built the hand-off views of the 1.2 top, of the fast grade, of
the wide top, of the deep top and of the clock-gated top::

  SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS qdec_top-splits: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS qdec_top-spine: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS qdec_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdec_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS qdec_top_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS qdec_top_deep: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS qdec_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  views: 41 files, 0 faults
  views: 41 files, 0 faults
  views: 41 files, 0 faults
  views: 41 files, 0 faults
  views: 41 files, 0 faults

The nine reports carry ``"release": true`` and an empty list of checks not
run. The record check passed at each level (38, 39, 43, 43, 42, 43, 43, 46
and 44 items against ``runs/signoff.csv``). The released configurations'
layouts did not change: the ``2_floorplan.odb``, ``4_cts.odb``,
``5_1_grt.odb`` and ``6_final.odb`` of the 1.0 top, the fast top, the wide
top and the deep top are byte-identical to those of the project's working
build, from which release 4.0's records came, although the floorplan and
clock spine scripts now take the derivative's settings. The clock-gated
top's final database is byte-identical to that of its recorded sign-off
run. ``signoff/pending`` is empty.

The clock-gated top gave the figures of its recorded run: 50.85 mW
(sequential 1.80 mW, clock 2.19 mW), setup +61.3 ps, hold +7.1 ps (FF),
release 1.2's outline of 196.398 x 313.47 um, drop 1.07% and 1.14%,
mutants 29 of 30. ``make checks-lp`` passed: the lockstep run's gate check
on 144 gates, 0 scan mismatches on 40 chains, all 1,184 clock gates known
after reset, flat setup +61.3 ps and hold +7.1 ps, no SLVT, 0.88% worst
drop per tile placement, the spine rule and the floorplan check of the
final layout. The proofs of its final netlist against its RTL and of its
netlist against release 1.2's RTL passed. The deep top now reads 29 of 30
mutants, with ``bench_stall_rows`` 700.

``make release`` ended with exit status 0 after 169.8 minutes on eight
layout threads, against 156.0 for release 4.0. The clock-gated top's flow,
sign-off run, checks and views took most of the difference. CI ran beside
it for 14.5 minutes.

CI
--

CI (``.ci/run`` in a fresh clone, empty HOME) failed on 6280c69 beside the
release run: its layouts now run side by side (``make -j4``), and the
flow's Makefile took the job server and started a tile stage before the
one it reads had ended. Commit 39d4a9a runs each call of the flow's stages
in order, which leaves every serial build's commands as they were, and CI
then passed in 14.5 minutes beside the release run, and in 9.0 minutes on
db62d96 with nothing else running. Release 5.0 changes CI
in three ways:

- The released top's flow through placement, with its floorplan check,
  faults and early sign-off, is back.
- It runs the clock-gated top's lock check and takes it through placement
  with its floorplan check and faults, its early sign-off and the
  equivalence proof of its placed netlist.
- The four tops' layouts run side by side.

Later commits add the CI fix, records and documents. No built result
depends on them.

Release 4.0
===========

Release 4.0 is commit 78b7f57. A fresh clone of it, in a new folder with an
empty build folder, ran ``make release``. It rebuilt the seven released
configurations as for release 3.0, then the deep derivative
``qdec_top_deep`` from its patched RTL to GDS around the released tile, and
signed off all eight with the release bars. It then proved the fast, wide
and deep final netlists equal to their RTL, ran the project's checks on
the six tops and built the hand-off views of the 1.2 top, of the fast
grade, of the wide top and of the deep top::

  SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS qdec_top-splits: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS qdec_top-spine: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS qdec_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdec_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS qdec_top_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS qdec_top_deep: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  views: 41 files, 0 faults
  views: 41 files, 0 faults
  views: 41 files, 0 faults
  views: 41 files, 0 faults

The eight reports carry ``"release": true`` and an empty list of checks
not run. The record check passed at each level (38, 39, 43, 43, 42, 43, 43
and 45 items against ``runs/signoff.csv``). The released configurations'
figures are those of release 3.0 except the bench figures that the new
bench gives (``bench_cases`` 8, ``bench_bist_macros_swept`` 9,
``bench_bist_ready_cycles`` 2,634), which were recorded again before the
release (runs/qdec_bench_mutants.rst). Their layouts did not change: the
``2_floorplan.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and ``6_final.odb`` of
the 1.0 top, the fast top and the wide top are byte-identical to those of
the release 3.0 run. ``signoff/pending`` is empty.

The new bench catches the 1.0 top's BIST survivor, so ``qdec_top`` reads
29 of 30 mutants, as the other tops do. The survivors are named in the
README.

The deep top gave the figures of its recorded run: setup +109.0 ps, hold
+9.3 ps (FF), 82.87 mW, drop 1.39% and 1.32%, die 247.698 x 316.44 um,
``bench_stall_windows`` 72, mutants 28 of 30. ``make checks-deep`` passed: 0 scan mismatches on 40
chains, no unknown control output after reset, flat setup +89.0 ps and hold
+8.5 ps, no SLVT, 0.91% worst drop per tile placement, the spine rule on 14
of 14 nets and the floorplan check of the final layout.

``make release`` ended with exit status 0 after 156.0 minutes on eight
layout threads, against 119.4 for release 3.0. The deep top's flow, its
sign-off run, its checks and its views took most of the difference. CI ran
beside it twice, for 22 and then 12 minutes.

CI
--

CI (``.ci/run`` in a fresh clone, empty HOME) passed in 21.6 minutes on
78b7f57 beside the release run's layouts, with the function checks in
sequence, and in 11.6 minutes on d509304 beside the release run's checks,
with the function checks side by side. Release 4.0 changes CI in three
ways:

- It runs the deep top's lock check and takes the deep top through
  placement with its floorplan check and its five fault cases, its early
  sign-off and the equivalence proof of its placed netlist.
- The released top's early sign-off left CI. The deep top's early
  sign-off judges the same constraint files (the deep top's mode files
  source the released ones and add a derate for the queue SRAM) on the
  released array and strips, so CI still judges those constraints on a
  placed layout. The released top still goes through placement in CI for
  its floorplan check and faults, and the whole sign-off of every release
  runs its early checks again.
- The function checks (the released top's and tile's benches, coverage and
  mutants, and the 1.1 and fast benches) run side by side. The new bench
  made the top's and tile's mutation runs longer, and in sequence CI took
  21.6 minutes beside the release run.

Later commits add records, documents, the tools' notes and excerpts, and
CI's step list (the released top's placement check kept, the function
checks side by side). No built result depends on them.

Release 3.0
===========

Release 3.0 is commit bf34190. A fresh clone of it, in a new folder with an
empty build folder, ran ``make release``. It rebuilt the 1.06 GHz grade as
for release 1.2 and both levels of the 1.25 GHz grade, then the wide
derivative ``qdec_top_wide`` from RTL to GDS around the released tile, and
signed off all seven configurations with the release bars. It then proved
the fast and wide final netlists equal to their RTL, ran the project's
checks on the five tops and built the hand-off views of the 1.2 top, of
the fast grade and of the wide top::

  SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS qdec_top-splits: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS qdec_top-spine: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS qdec_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdec_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS qdec_top_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  views: 41 files, 0 faults
  views: 41 files, 0 faults
  views: 41 files, 0 faults

The seven reports carry ``"release": true`` and an empty list of checks
not run. The record check passed at each level (37, 38, 42, 42, 41, 42 and
42 items against ``runs/signoff.csv``), so the released configurations
give the figures of release 2.0 from the generalized floorplan, channel,
unit, spine, grid and tree scripts: setup +139.3 ps in the tile, +66.2 ps
in the 1.2 top, +38.1 ps in the fast top. Their floorplan and tree
databases had already come out byte-identical in the working build.
``signoff/pending`` is empty.

The wide top gave the figures of its records: setup +43.6 ps, hold
+6.7 ps (shift, FF), ``min_period`` 85.5 ps to spare, 55.13 mW, drop 1.15%
and 1.17%, die 383.02 x 162.0 um. ``make checks-wide`` passed: 0 scan
mismatches on 40 chains, no unknown control output after reset, flat setup
+41.2 ps and hold +6.7 ps, insertion 412.1 ps, skew 51.6 ps, tile clock
pins 227.6 to 234.5 ps, no SLVT, 0.86% worst drop per tile placement, the
spine rule on 14 of 14 nets and the floorplan check of the final layout.

``make release`` ended with exit status 0 after 119.4 minutes on eight
layout threads, against 92.7 for release 2.0. The wide top's flow, its
sign-off run, its checks and its views took the difference. CI ran beside
it for its first 18 minutes.

CI (``.ci/run`` in another fresh clone of bf34190, empty HOME) passed in
18.4 minutes, beside the release run. It now also runs the wide top's lock
check and takes it through placement with its floorplan check and its five
fault cases, its early sign-off and the equivalence proof of its placed
netlist.

Later commits add only records, documents and the tools' notes and
excerpts.

Release 2.0
===========

Release 2.0 is commit 0d13061. A fresh clone of it, in a new folder with an
empty build folder, ran ``make release``. It rebuilt the 1.06 GHz grade as
for release 1.2 (both levels of release 1.0, then the 1.1 and 1.2 ECOs),
then both levels of the 1.25 GHz grade from RTL to GDS, and signed off all
six configurations with the release bars. It then ran the project's checks
on the four tops and built the hand-off views of the 1.2 top and of the
fast grade::

  SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS qdec_top-splits: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS qdec_top-spine: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS qdec_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdec_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  views: 41 files, 0 faults
  views: 41 files, 0 faults

The six reports carry ``"release": true`` and an empty list of checks not
run. The record check passed at each level (37, 38, 42, 42, 41 and 42
items against ``runs/signoff.csv``). The 1.06 GHz grade now takes its
period and budgets from the grade table, and its figures equal those of
release 1.2 below: setup +139.3 ps in the tile, +69.2, +67.0 and +66.2 ps
in the three tops, flat setup +47.6 ps and hold +8.5 ps, and the same drop
table. ``signoff/pending`` is empty.

``make release`` ended with exit status 0 after 92.7 minutes on eight
layout threads, against 72.0 for release 1.2. The fast grade's two
sign-off runs, its checks and its views took the difference. CI ran beside
it for its first 16 minutes.

CI (``.ci/run`` in another fresh clone of 0d13061, empty HOME) passed in
16.3 minutes. It now also takes the fast tile through global placement,
its floorplan checks, its equivalence proof and its early sign-off, and
runs the fast configurations' lock check and the fast top's bench at
800 ps.

Sign-off of the fast grade
--------------------------

::

  qdec_tile_fast
  setup_slack_ns 0.066134, hold_slack_ns 0.010372, power_mw 2.9349, ir_drop_pct 0.306
  slew/func/TT 30.399 ps (at most 60), pair_data[3]$_DFF_P_/CLK; 0 of 2719 pins over

  qdec_top_fast
  setup/func/SS 0.038062 ns (at least 0), u_distributor.g_patch[1].u_fifo.read_pointer[0]$_SDFFE_PP0P_/QN to u_extractor.close_base[14]$_DFF_P_/D
  min_period/func/SS 0.028781 ns (at least 0), g_tile[0].u_tile/clk
  hold/func/FF 0.00791 ns (at least 0), u_extractor.row_mask[5]$_DFFE_PP_/QN to u_extractor.u_encoder.mask[10]$_DFFE_PP_/SI
  slew/func/TT 38.84 ps (at most 60), u_collector.write_data[173]$_DFF_P_/CLK; 0 of 4036 pins over
  drop/VDD 1.2823 % (at most 1.4), 8.98 mV at u_previous_round.u_macro (17.203, 155.088)
  drop/VSS 1.3376 % (at most 1.4), 9.36 mV at g_bank[7].u_bank.u_macro (191.84, 270.576)
  total 64.82 mW on the run workload, mode func, corner TT
  qdec_tile build/signoff/qdec_tile_fast/report.json says PASS

Routing, DRC and LVS found nothing at either level. Sign-off's ``equiv``
compared each fast level's final netlist with its synthesis. The
equivalence checker proved both final netlists equal to the fast RTL
(``make tile-fast-equiv-final`` and ``make top-fast-equiv-final``, with
``scan_en`` low and the SRAMs and tiles compared at their pins at the top).
Those two proofs ran after the release run, on a build whose final DEFs
are identical to the run's, and ``make signoff`` now runs them too. The
bench's 11 runs at 800 ps,
``bist`` among them, passed on the RTL, on each level's synthesis and on
each final netlist from three random starts and from all ones. The round
overhead is 4 cycles (132 at 64 slots), as at 1.06 GHz.

Project checks on the fast grade
--------------------------------

::

  spine check: PASS
  scan shift: 40 chains, longest 680, 712 cycles, 853480 comparisons, 0 mismatches
  reset: 16 clk and 4 pclk cycles of reset, 300 clk cycles checked, 0 with an unknown control output
  flat_func_slow setup worst 26.7 ps, TNS 0.0 ps, 0 failing
  flat_func_fast hold worst 7.9 ps, TNS 0.0 ps, 0 failing
  flat_shift_fast hold worst 7.9 ps, TNS 0.0 ps, 0 failing
  func slow insertion_ps 366.1 (g_tile[6].u_tile/g_slot[20].u_slot.slot_event[11]$_DFF_P_/CLK), at most 590
  func slow skew_ps 35.1, at most 100
  qdec_tile_fast_utilization_pct 51.8% (1976.5 of 3814.3 um2 of rows), limit 52%
  qdec_tile_fast_slvt_pct 1.8% (202 of 11177 cells), limit 28%
  qdec_top_fast_slvt_pct 0.3% (72 of 22967 cells), limit 28%
  The worst VSS placement is g_tile[7].u_tile at 1.08%.

The per-placement drop table is ``runs/qdec_top_fast_ir_placements.rst``,
written by ``scripts/qdec_check_ir`` in this run. The flat setup path is
``syn_tvalid`` to ``decoder_empty`` at the slow corner, in the syndrome
port's 320 ps.

Release 1.2
===========

Release 1.2 is commit 6ce3f3f. A fresh clone of it, in a new folder with an
empty build folder, ran ``make release``. It rebuilt both levels of release
1.0 from RTL to GDS, the closure ECO included, then the release 1.1 ECO and
the release 1.2 ECO on the routed top, and signed off the tile and the
three tops with the release bars. It then ran the project's checks on the
three tops and built the hand-off views from the 1.2 top::

  SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS qdec_top-splits: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS qdec_top-spine: 31 passed; not applicable: antenna, rebuilt, faults
  views: 41 files, 0 faults

The four reports carry ``"release": true`` and an empty list of checks not
run. The record check passed at each level (37, 38, 42 and 42 items against
``runs/signoff.csv``). ``signoff/pending`` is empty. The figures of the
tile, the 1.0 top and the 1.1 top equal those of release 1.1 below, and the
1.2 stage gave the same changes as in its record
(``runs/qdec_top_spine.rst``)::

  spine: 0 cells changed, 222 nets rerouted (208 others), 0 wiring faults

``make release`` ended with exit status 0 after 72.0 minutes on eight layout
threads, against 55.0 for release 1.1. The 1.2 stage, the fourth sign-off
run and the third set of checks took most of the difference; CI ran beside
it for its first 14 minutes.

CI (``.ci/run`` in another fresh clone of 6ce3f3f, empty HOME) passed in
13.8 minutes, with the new cases of the flat timing summary and the lock
check of the 1.2 configuration::

  flat timing summary cases: 4 passed
  SIGNOFF PARTIAL qdec_top-spine (not signed off): 1 passed; not run: ...

Sign-off of the 1.2 top
-----------------------

::

  setup/func/SS 0.066239 ns (at least 0), u_regs.count[97]$_DFFE_PP_/QN to u_regs.count[127]$_DFFE_PP_/D
  hold/func/FF 0.01007 ns (at least 0), u_bridge.hold_rdata[1]$_DFFE_PP_/QN to u_regs.resp_rdata[15]$_DFF_P_/SI
  setup/shift/SS 0.21105 ns (at least 0), rst_n to extractor_rst$_SDFF_PP1_/D
  slew/func/TT 44.592 ps (at most 60), u_regs.count[15]$_DFFE_PP_/CLK; 0 of 4036 pins over
  drop/VDD 1.1079 % (at most 1.4), 7.75 mV at u_previous_round.u_macro (16.771, 155.088)
  drop/VSS 1.1273 % (at most 1.4), 7.89 mV at g_bank[7].u_bank.u_macro (191.354, 270.576)
  total 54.99 mW on the run workload, mode func, corner TT
  frozen: ports, netlist, base_layers, clock_tree, pins, pin_order, outline: 0 changes each
  goals cells_added 0, cells_moved 0, cells_resized 0 (at most 0 each), nets_rerouted 220 (at most 299)

Routing, DRC and LVS found nothing. ``equiv`` proved every output,
register and macro input equal to release 1.1's patched synthesis, and the
bench's 11 runs, ``bist`` among them, passed on that synthesis and on the
1.2 netlist from three random starts and from all ones.

Project checks on the 1.2 top
-----------------------------

``make checks-spine`` ran the spine rule check and the checks of release
1.0 on the 1.2 top's own sign-off run and layout, with release 1.1's chain
record (the netlist is unchanged)::

  spine check: PASS
  scan shift: 40 chains, longest 680, 712 cycles, 853480 comparisons, 0 mismatches
  reset: 16 clk and 4 pclk cycles of reset, 300 clk cycles checked, 0 with an unknown control output
  func slow setup_wns_ps 47.6 (cor_tready to u_readout.out_first_event[0]$_DFFE_PP_/D), at least 0
  func slow insertion_ps 369.5 (g_tile[6].u_tile/g_slot[11].u_slot.boundary_distance[1]$_DFF_P_/CLK), at most 590
  func slow skew_ps 44.6 (...), at most 100
  func fast hold_wns_ps 8.5 (g_tile[3].u_tile/g_slot[54].u_slot.boundary_distance[1]$_DFF_P_/QN to g_tile[3].u_tile/g_slot[52].u_slot.boundary_distance[1]$_DFF_P_/SI), at least 0
  qdec_top_slvt_pct 0.0% (0 of 23012 cells), limit 28%
  qdec_top_ir_drop_pct 0.90% at tile g_tile[7].u_tile, VSS, limit 3%

The flat timing labels now name the worst path over every path group. In
the same sessions the first path of the sorted ``setup.rpt`` (func, SS) is
``cor_tready`` to ``u_readout.out_first_event[0]$_DFFE_PP_`` at 47.6 ps,
and of ``hold.rpt`` (func, FF) ``g_tile[3]``'s ``boundary_distance[1]`` of
slot 54 to that of slot 52 at 8.5 ps, the paths that the labels above
name; the summary now refuses a label that does not (``make
scripts-check``). The drop per tile placement is in
``runs/qdec_top_spine_ir_placements.rst``, unchanged from release 1.1.

Release 1.1
===========

Release 1.1 is commit 7df772b. We cloned it into a new folder with an empty
build folder and ran ``make release``. It rebuilt both levels of release 1.0
from RTL to GDS, the closure ECO included, then the release 1.1 ECO on the
routed top, and signed off the tile, the released top and the ECO top with
the release bars. It then ran the project's checks on both tops and built the
hand-off views from the ECO top::

  SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS qdec_top-splits: 31 passed; not applicable: antenna, rebuilt, faults
  views: 41 files, 0 faults

The three reports carry ``"release": true`` and an empty list of checks not
run. The record check compared 35, 36 and 40 figures with
``runs/signoff.csv``. ``signoff/pending`` is empty. The tile's and the
released top's figures equal those of release 1.0 below, and the ECO's
stage gave the same changes as in its record (``runs/qdec_top_splits.rst``)::

  splits: 660 cells added, 358 removed, 0 resized, 0 moved, 1321 nets rerouted

``make release`` ended with exit status 0 after 55.0 minutes on eight layout
threads, against 34.6 for release 1.0. The ECO stage, the third sign-off
run and the second set of checks took the difference.

CI (``.ci/run`` in another fresh clone of 7df772b, empty HOME) passed in
17.0 minutes, with the patched bench under ``qdec_top-splits``::

  SIGNOFF PARTIAL qdec_top-splits (not signed off): 3 passed; not run: ...

Sign-off of the ECO top
-----------------------

::

  setup/func/SS 0.067025 ns (at least 0), u_regs.count[97]$_DFFE_PP_/QN to u_regs.count[127]$_DFFE_PP_/D
  hold/func/FF 0.010071 ns (at least 0), u_bridge.hold_rdata[1]$_DFFE_PP_/QN to u_regs.resp_rdata[15]$_DFF_P_/SI
  setup/shift/SS 0.21125 ns (at least 0), rst_n to extractor_rst$_SDFF_PP1_/D
  hold/shift/FF 0.010071 ns (at least 0), the same path as in func
  drop/VDD 1.1079 % (at most 1.4), 7.75 mV at u_previous_round.u_macro (16.771, 155.088)
  drop/VSS 1.1273 % (at most 1.4), 7.89 mV at g_bank[7].u_bank.u_macro (191.354, 270.576)
  goals cells_moved 0 (at most 0), cells_added 660 (at most 756)
  frozen: ports, pins, pin_order, outline, placement and clock_tree unchanged but for the listed cells

The bench's 11 runs passed on the patched RTL, on its synthesis and on the
ECO netlist (gate simulation from three random starts and from all ones),
the ``bist`` run among them. Coverage was 100% of lines and branches, and
the mutants 29 of 30 over all modules and 20 of 20 in control logic.

Project checks on the ECO top
-----------------------------

``make checks-splits`` ran the checks of release 1.0 on the ECO top's own
netlist, chain record (traced from that netlist), layout and sign-off run::

  scan shift: 40 chains, longest 680, 712 cycles, 853480 comparisons, 0 mismatches
  reset: 16 clk and 4 pclk cycles of reset, 300 clk cycles checked, 0 with an unknown control output
  func slow setup_wns_ps 49.8 (cor_tready to u_readout.out_first_event[0]$_DFFE_PP_/D), at least 0
  func slow insertion_ps 371.2 (g_tile[6].u_tile/g_slot[11].u_slot.boundary_distance[1]$_DFF_P_/CLK), at most 590
  func slow skew_ps 44.9 (...), at most 100
  func fast hold_wns_ps 8.5 (g_tile[5].u_tile/g_slot[52].u_slot.boundary_distance[1]$_DFF_P_/SI), at least 0
  qdec_top_slvt_pct 0.0% (0 of 23012 cells), limit 28%
  qdec_top_ir_drop_pct 0.90% at tile g_tile[7].u_tile, VSS, limit 3%

The ``setup_wns_ps`` lines here and in the release 1.0 section below are
quoted with the corrected label. The summary of those runs named the worst path of the
first path group, ``u_bridge.req_write$_DFFE_PP_/D`` (+637.7 ps in the
path-delay group); the +49.8 ps and +53.8 ps paths in the same sessions'
``setup.rpt`` run from ``cor_tready`` to
``u_readout.out_first_event[0]$_DFFE_PP_``. The hold labels named the
right endpoints.

The shift simulation compared 1,056 more bits than on the released top, for
the 33 new flops. Flat setup fell from +53.8 to +49.8 ps and the latest
flop arrival rose from 367.0 to 371.2 ps, both at the new flops' clock
leaves in the register file. ``make views`` built the views from the ECO
top. Its top timing reports read setup +67.1 ps at SS and hold +10.1 ps at
FF in ``func``, and setup +211.5 ps in ``shift``, within 0.2 ps of
sign-off, with no failing endpoint.

The drop per tile placement is in ``runs/qdec_top_splits_ir_placements.rst``.

Release 1.0
-----------

Release 1.0 is commit 217a1f9. We cloned it into a new folder with an empty
build folder and ran ``make release``, which is ``make signoff`` with
``--release`` on both sign-off runs. It rebuilt both levels from RTL to
GDS, the top's ECO stage included, signed off the tile and then the top,
ran the project's checks and built the hand-off views. It ended with exit
status 0 after 34.6 minutes on eight layout threads::

  SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  views: 41 files, 0 faults

Both reports carry ``"release": true`` and an empty list of checks not run.
The lock check compared the limits with their locked copies, and the record
check compared the figures with ``runs/signoff.csv`` (37 items at the tile,
38 at the top). ``signoff/pending`` is empty. Every figure equals the
closure runs' (``runs/qdec_top_signoff.rst``), because the layouts were
rebuilt from the same scripts at the same thread count.

CI (``.ci/run`` in another fresh clone of 217a1f9, empty HOME) passed in
14.0 minutes, with the new grid check and its planted fault::

  check: VDD M7 landings from each tile's origin: 3.040, 12.256, 21.472, 30.688, 39.904, 49.120, 58.336
  check: VSS M7 landings from each tile's origin: 3.744, 12.960, 22.176, 31.392, 40.608, 49.824, 59.040
  tile_moved: caught, exit 1
    check: tile g_tile[5].u_tile VDD straps at 0.736 um miss its M6 VDD pins

Sign-off
~~~~~~~~

Tile::

  setup/func/SS 0.13928 ns (at least 0), nearest_event[2][8]$_DFF_P_/QN to g_slot[17].u_slot.distance_valid$_DFF_P_/D
  hold/func/FF 0.008527 ns (at least 0), g_slot[54].u_slot.boundary_distance[1]$_DFF_P_/QN to g_slot[52]...SI
  setup/shift/SS 3.6713 ns (at least 0), scan_en to g_slot[20].u_slot.best[0]$_DFF_P_/SE
  hold/shift/FF 0.008527 ns (at least 0), the same path as in func

Top::

  setup/func/SS 0.069196 ns (at least 0), cor_tready to u_readout.out_first_event[0]$_DFFE_PP_/D
  hold/func/FF 0.010121 ns (at least 0), u_bridge.hold_rdata[1]$_DFFE_PP_/QN to u_regs.resp_rdata[15]$_DFF_P_/SI
  setup/shift/SS 0.22937 ns (at least 0), rst_n to extractor_rst$_SDFF_PP1_/D
  hold/shift/FF 0.010121 ns (at least 0), the same path as in func
  drop/VDD 1.1076 % (at most 1.4), 7.75 mV at u_previous_round.u_macro (16.771, 155.088)
  drop/VSS 1.1263 % (at most 1.4), 7.88 mV at g_bank[7].u_bank.u_macro (191.354, 270.576)

Project checks
~~~~~~~~~~~~~~

::

  scan shift: 40 chains, longest 680, 712 cycles, 852424 comparisons, 0 mismatches
  reset: 16 clk and 4 pclk cycles of reset, 300 clk cycles checked, 0 with an unknown control output
  func slow setup_wns_ps 53.8 (cor_tready to u_readout.out_first_event[0]$_DFFE_PP_/D), at least 0
  func slow insertion_ps 367.0 (g_tile[6].u_tile/g_slot[11].u_slot.boundary_distance[1]$_DFF_P_/CLK), at most 590
  func slow skew_ps 40.9 (...), at most 100
  func fast hold_wns_ps 8.5 (g_tile[0].u_tile/g_slot[52].u_slot.boundary_distance[1]$_DFF_P_/SI), at least 0
  qdec_tile_utilization_pct 52.0% (1982.2 of 3814.3 um2 of rows), limit 52%
  qdec_top_slvt_pct 0.0% (0 of 22710 cells), limit 28%
  qdec_top_ir_drop_pct 0.90% at tile g_tile[7].u_tile, VSS, limit 3%

The drop per tile placement is in ``runs/qdec_top_ir_placements.rst``,
which the run wrote again unchanged, and the BIST lines of the gate
simulation are in ``runs/qdec_top_bist.rst``.

Views
~~~~~

``make views`` wrote 41 files (219 MB) into ``build/views``, and the view
check found every one present and well formed. The timing reports' summary
lines:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup at SS
     - Hold at TT
     - Hold at FF
   * - tile
     - func
     - +127.5 ps
     - +19.8 ps
     - +8.5 ps
   * - tile
     - shift
     - +3,671.3 ps
     - +19.8 ps
     - +8.5 ps
   * - top
     - func
     - +69.8 ps
     - +17.0 ps
     - +10.1 ps
   * - top
     - shift
     - +229.6 ps
     - +17.0 ps
     - +10.1 ps
   * - flat
     - func
     - +53.8 ps
     -
     - +8.5 ps
   * - flat
     - shift
     - +229.4 ps
     -
     - +8.5 ps

No report has a failing endpoint. The tile's setup reads 11.8 ps below
sign-off's on the same path, because the router's timer adds a delay where
one net drives two inputs of one cell that switch together, and sign-off's
timer does not. The other figures agree with sign-off within 0.6 ps.

What was not run
~~~~~~~~~~~~~~~~

- The views' SPEF files are sign-off's extraction, which uses the kit's one
  set of rules at every corner, so the three files of a level are equal.
- The hand-off SDCs were read back and timed at the top only, at SS and FF
  in ``func``.
- The gate simulations run without cell delays. Timing is judged by
  sign-off's static checks and the flat timing check.
