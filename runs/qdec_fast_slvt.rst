Fast grade: SLVT on the slowest paths
======================================

Both fast levels take SLVT in one scripted step, ``flow/common/slvt.tcl``,
after the repairs at global route and before detailed routing. Every cell
on the worst path to an endpoint whose slack at the slow corner is below
60 ps, in the functional view, takes the SLVT twin of its master. The twin
has the same footprint, so placement and the global route stand. Registers,
clock gates and the clock tree keep their Vt, and the step stops at a fifth
of the cells. Repair may not choose SLVT itself (``DONT_USE_CELLS``), so
every SLVT cell in the layout is one that this step chose, or fill beside
it. The step writes ``5_1_grt_slvt.rpt`` with the endpoints below the bar,
each swapped cell's master before and after, and the leakage at the slow
corner before and after.

The bar
-------

The trial (runs/qdec_fast_trial.rst) showed that the tile's timing view
needs about 50 ps of slack inside the tile to keep its minimum period under
800 ps, and that the top's syndrome port and register classes fell to
-17.1 ps and -30.4 ps at global route. The same bar serves both levels:
60 ps at global route leaves about 10 ps for what the detailed route and
extraction take away. Probes on the trial's global-route databases put
the cost at each bar:

.. list-table::
   :header-rows: 1

   * - bar
     - tile cells swapped
     - tile WNS after
     - top cells swapped
     - top WNS after
   * - 20 ps
     - not run
     - not run
     - 191 (0.8%)
     - +28.2 ps
   * - 40 ps
     - not run
     - not run
     - 281 (1.2%)
     - +42.6 ps
   * - 60 ps
     - 184 (1.7%)
     - +60.5 ps
     - 534 (2.3%)
     - +60.1 ps
   * - 80 ps
     - 682 (6.1%)
     - +81.1 ps
     - not run
     - not run
   * - 100 ps
     - 1,058 (9.5%)
     - +92.1 ps
     - not run
     - not run

The top's probe counts are higher than in the final build because the
trial's top was further from the bar before the step.

Which cells
-----------

In the final build (``make top-fast-eco``):

.. list-table::
   :header-rows: 1

   * - level
     - endpoints below 60 ps
     - paths
     - cells swapped
     - WNS before and after
   * - tile
     - 25
     - 18 from ``nearest_event`` into the slots' distance and partial sums,
       7 from ``select_onehot`` into ``broadcast_partner_onehot``
     - 202 of 11,177 (1.8%): 41 full adders, and the inverters, OR, AO and
       majority gates of the distance update, 193 of them RVT before
     - +37.9 ps, +60.7 ps
   * - top
     - 16
     - 13 from ``u_extractor.row_mask[7]`` into the window counters, 2 in
       the register file's counters, 1 in the readout's word select
     - 72 of 22,867 (0.3%), 65 of them LVT before
     - +52.0 ps, +60.7 ps

The project's SLVT check counts the final layouts against the 28% limit
(runs/release.rst). SLVT fill and decap cells, which the filler placement
puts beside SLVT cells to match the implant, are spacers and do not count.

Leakage
-------

At the slow corner, by the step's own report, the tile's leakage rose from
24.8 uW to 34.4 uW and the top's stayed at 1.26 mW (its SRAMs' views
dominate it). At the typical corner, where sign-off computes the peak
workload's power, the swapped cells leak 1.48 uW in each tile instead of
0.02 uW, and 0.57 uW in the top instead of 0.05 uW, from the kit's typical
Liberty. Over eight tiles and the top that is 12.2 uW more, 0.02% of the
64.8 mW peak-workload power of the fast top's sign-off run.

Not run
-------

Bars between the ones above were not tried, and no path was given SLVT by
hand. The step reads timing with the global route's estimated parasitics,
not extracted ones.
