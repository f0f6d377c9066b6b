Runs
====

Slacks are the functional mode's, setup at the slow corner and hold at the
fast corner. Area is cell area with taps, without fill, and its utilization
of the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
   * - tile sizing, qdec_tile_sizing
     - synthesis and placement
     - +140.2 ps
     - 0
     - not meaningful (ideal clock)
     - not routed
     - not routed
     - 1,925.0 um2 (48.3%)
   * - top, qdec_top_placement, first trial
     - detailed placement
     - -682.8 ps
     - -304.7 ns
     - not meaningful (ideal clock)
     - not routed
     - not routed
     - not recorded
   * - top, qdec_top_placement, registered boundaries
     - detailed placement
     - +48.6 ps
     - 0
     - +2.0 ps (ideal clock)
     - not routed
     - not routed
     - not recorded
   * - tile, placement
     - detailed placement
     - +140.2 ps
     - 0
     - +1.6 ps (ideal clock)
     - not routed
     - not routed
     - 1,925.0 um2 (48.3%)
   * - tile, qdec_tile_route
     - clock tree
     - +83.5 ps
     - 0
     - +10.0 ps
     - not routed
     - not routed
     - 1,972.8 um2 (49.5%)
   * - tile, qdec_tile_route
     - global route
     - +80.1 ps
     - 0
     - +10.2 ps
     - 0
     - not routed
     - 1,986.3 um2 (49.8%)
   * - tile, qdec_tile_route
     - GDS, extracted
     - +93.9 ps
     - 0
     - +8.7 ps
     - 0
     - 0
     - 1,986.3 um2 (49.8%)
   * - tile, qdec_tile_route, sign-off
     - whole sign-off run
     - +108.0 ps
     - 0
     - +8.8 ps
     - 0
     - 0
     - 1,986.3 um2 (49.8%)
   * - top, qdec_top_route
     - detailed placement
     - -223.0 ps (ideal clock)
     - -29.5 ns
     - +3.9 ps (ideal clock)
     - not routed
     - not routed
     - 39,642.2 um2 (63.6%)
   * - top, qdec_top_route
     - clock tree
     - +8.7 ps
     - 0
     - +10.2 ps
     - not routed
     - not routed
     - 39,902.6 um2 (64.0%)
   * - top, qdec_top_route
     - global route
     - -14.8 ps
     - -80.6 ps
     - +10.2 ps
     - 0
     - not routed
     - 40,290.1 um2 (64.6%)
   * - top, qdec_top_route
     - GDS, extracted
     - +4.4 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 40,290.1 um2 (64.6%)
   * - top, qdec_top_route, sign-off on the first grid
     - whole sign-off run
     - +29.8 ps
     - 0
     - +3.3 ps (shift)
     - 0
     - 0
     - 40,233.9 um2 (64.5%)
   * - top, qdec_top_route, sign-off
     - whole sign-off run
     - +14.4 ps
     - 0
     - -4.8 ps (shift)
     - 0
     - 0
     - 40,290.1 um2 (64.6%)
   * - top, qdec_top_signoff
     - whole sign-off run
     - +30.4 ps
     - 0
     - +1.6 ps (shift, FF)
     - 0
     - 0
     - 3,338.2 um2 of top cells (64.6% of the core with macros)
   * - top, qdec_top_clock_spine
     - GDS, sign-off timing items
     - +37.7 ps
     - 0
     - +9.1 ps (shift, FF)
     - 1 edge by 1 track
     - 0
     - 38,824 um2 (64%)
   * - tile, qdec_tile_outline, 52% outline, sign-off
     - whole sign-off run
     - +139.3 ps
     - 0
     - +8.5 ps
     - 0
     - 0
     - 1,982.2 um2 (52.0%)
   * - top, qdec_top_electrical, first layout with the 52% tile
     - GDS, sign-off timing items
     - +32.8 ps
     - 0
     - +4.6 ps (shift, FF)
     - 0
     - 0
     - 38,856.4 um2 (64.1%)
   * - top, qdec_top_electrical, test-control trees
     - GDS, sign-off timing items
     - -36.2 ps
     - not recorded (28 endpoints)
     - +8.4 ps
     - 2 edges short of tracks
     - 0
     - 38,873.6 um2 (64.1%)
   * - top, qdec_top_ir, grid trials A, B and C
     - GDS, sign-off power and drop
     - not judged
     - not judged
     - not judged
     - 0, 3 edges, 2 edges
     - 0
     - not recorded
   * - top, qdec_top_clock_spine, integrated
     - GDS, sign-off timing, clock and drop items
     - +62.9 ps
     - 0
     - +2.6 ps (shift, FF)
     - 14 edges by one track
     - 0
     - not recorded
   * - top, qdec_top_clock_spine, one SRAM a leaf
     - GDS, sign-off timing and clock items
     - +1.7 ps
     - 0
     - +4.0 ps (shift, FF)
     - 13 edges by one track
     - 0
     - not recorded
   * - top, qdec_top_signoff, closure
     - whole sign-off run
     - +69.2 ps
     - 0
     - +10.1 ps (FF, both modes)
     - 4 edges by one track
     - 0
     - 38,798.1 um2 (64.0%)
   * - both levels, release, make release on a clean checkout of 217a1f9
     - whole sign-off runs with the release bars, checks and views
     - tile +139.3 ps, top +69.2 ps
     - 0
     - tile +8.5 ps, top +10.1 ps
     - 4 edges by one track (top)
     - 0
     - tile 1,982.2 um2 (52.0%), top 38,798.1 um2 (64.0%)
   * - top, qdec_top_splits, first ECO run
     - GDS, the stage's own extraction
     - -49.3 ps
     - -154.0 ps
     - +10.5 ps
     - not recorded
     - 0
     - not recorded
   * - top, qdec_top_splits, second ECO run
     - GDS, the stage's own extraction
     - +49.7 ps
     - 0
     - +10.5 ps
     - not recorded
     - 0
     - not recorded
   * - top, qdec_top_splits, third ECO run, kept
     - whole sign-off run of ``qdec_top-splits``
     - +67.0 ps
     - 0
     - +10.1 ps (FF, both modes)
     - 699 edges over adjusted capacity, all with free tracks
     - 0
     - 3,262.0 um2 (64.1%)
   * - all levels, release 1.1, make release on a clean checkout of 7df772b
     - whole sign-off runs with the release bars, checks on both tops and views
     - tile +139.3 ps, top +69.2 ps, ECO top +67.0 ps
     - 0
     - tile +8.5 ps, top +10.1 ps, ECO top +10.1 ps
     - as in the runs above
     - 0
     - ECO top 3,262.0 um2 (64.1%)
   * - top, qdec_top_spine, ``wide`` rule trial (0.160 um)
     - GDS, the stage's own extraction
     - +25.6 ps
     - 0
     - +10.5 ps
     - none (no congestion marker)
     - 0
     - 3,262.0 um2 (64.1%), no cell changed
   * - top, qdec_top_spine, ``spaced`` rule (0.064 um spacing), kept
     - whole sign-off run of ``qdec_top-spine``
     - +66.2 ps
     - 0
     - +10.1 ps (FF, both modes)
     - none (no congestion marker)
     - 0
     - 3,262.0 um2 (64.1%), no cell changed
   * - all levels, release 1.2, make release on a clean checkout of 6ce3f3f
     - whole sign-off runs with the release bars, checks on the three tops
       and views
     - tile +139.3 ps, top +69.2 ps, 1.1 top +67.0 ps, 1.2 top +66.2 ps
     - 0
     - tile +8.5 ps, tops +10.1 ps
     - as in the runs above
     - 0
     - 1.1 and 1.2 tops 3,262.0 um2 (64.1%)
   * - fast tile and top, qdec_fast_trial, trial at 800 ps
     - whole flow; sign-off of the tile, slack check of the top
     - tile +55.6 ps, top +6.9 ps, tile view's minimum period 801.6 ps
       (``min_period`` -1.6 ps at the top)
     - 0
     - tile +9.6 ps, top +8.2 ps
     - top 4 tracks on 2 gcell edges
     - 0
     - tile 1,992.9 um2 (52.2%), top not recorded
   * - fast tile, qdec_fast_trial, ``scan_en`` six cycles in the flow only
     - routed, the flow's extraction
     - flow -9.7 ps (``test_mode``), functional +54.8 ps
     - -9.7 ps
     - +26.2 ps (SS)
     - not recorded
     - 0
     - 2,010.7 um2 (52.7%)
   * - fast tile, qdec_fast_trial, ``test_mode`` without setup only
     - routed, the flow's extraction, timing view
     - flow -31.9 ps (``scan_en``), functional +46.8 ps, view 791.1 ps
     - -31.9 ps
     - +31.7 ps (SS)
     - not recorded
     - 0
     - 2,010.7 um2 (52.7%)
   * - fast tile, qdec_fast_trial, both scan-control exceptions
     - routed, the flow's extraction, timing view
     - +44.1 ps, view 798.0 ps
     - 0
     - +30.1 ps (SS)
     - not recorded
     - 0
     - 1,987.4 um2 (52.1%)
   * - fast tile and top, qdec_fast_slvt, SLVT below 60 ps, kept
     - whole sign-off runs of ``qdec_tile_fast`` and ``qdec_top_fast``
     - tile +66.1 ps, top +38.1 ps, view 771.2 ps
     - 0
     - tile +10.4 ps, top +7.9 ps
     - top 4 tracks on 2 gcell edges
     - 0
     - tile 1,976.5 um2 (51.8%), top 3,283.5 um2 of cells (sign-off)
   * - all levels, release 2.0, make release on a clean checkout of 0d13061
     - whole sign-off runs with the release bars of six configurations,
       checks on the four tops and both sets of views
     - 1.06 GHz as for release 1.2; fast tile +66.1 ps, fast top +38.1 ps
     - 0
     - fast tile +10.4 ps, fast top +7.9 ps
     - as in the runs above
     - 0
     - fast tile 1,976.5 um2 (51.8%), fast top 3,283.5 um2 of cells
   * - wide top, qdec_top_wide_trial, released unit vote
     - global route (routed later only with the fix)
     - -375.7 ps placed, +46.8 ps after the tree, -110.7 ps at global route
     - -448.1 ps at global route
     - +31.2 ps SS, -3.4 ps FF after the tree
     - 1 track on 1 gcell edge
     - not routed
     - 38,273.7 um2 with the macros (63.3%)
   * - wide top, qdec_top_wide_trial, glue registers and output inverters
     - routed, the flow's extraction
     - +38.2 ps (+28.1 ps at global route)
     - 0
     - +9.3 ps
     - 3 tracks on 3 gcell edges
     - 0
     - 38,901.2 um2 with the macros (64.4%)
   * - wide top, qdec_top_wide_floorplan, first sign-off
     - whole sign-off run, 379.890 um die
     - +20.0 ps
     - 0
     - +0.8 ps
     - as above
     - 28 V6 spacing markers
     - 3,300.4 um2 of cells (sign-off)
   * - wide top, qdec_top_wide_signoff, blocked column channels, east bump
       column, SRAM grid margin
     - whole sign-off run, 383.022 um die
     - +32.8 ps
     - 0
     - -7.3 ps (shift, FF)
     - as above
     - 0
     - 3,334.9 um2 of cells (sign-off)
   * - wide top, qdec_top_wide_signoff, four hold buffers at the
       synchronizers, kept
     - whole sign-off run, recorded
     - +43.6 ps
     - 0
     - +6.7 ps (shift, FF)
     - 3 tracks on 3 gcell edges
     - 0
     - 3,331.1 um2 of cells (sign-off), 38,930.0 um2 with the macros (63.9%)
   * - deep top, qdec_top_deep_trial, bank order and tile landings fixed
       (build 3)
     - global route
     - +45.7 ps after the tree, +31.4 ps at global route
     - 0
     - not read
     - 53 tracks on 51 gcell edges
     - not routed
     - not recorded
   * - deep top, qdec_top_deep_trial, north strip as tall as a row channel
       (build 4)
     - sign-off without the bench (sdc failed on the queue SRAM's derate)
     - +81.3 ps
     - 0
     - +5.0 ps
     - 4 tracks on 2 gcell edges
     - 0
     - 3,591.3 um2 of cells (sign-off)
   * - deep top, qdec_top_deep_trial, queue SRAM derated (build 5)
     - sign-off slack only
     - +14.5 ps
     - 0
     - +8.9 ps
     - 4 tracks on 2 gcell edges
     - not run
     - not recorded
   * - deep top, qdec_top_deep_floorplan, queue SRAM centred in the first
       bank column (build 6)
     - sign-off slack only
     - +4.3 ps
     - 0
     - +10.2 ps
     - 4 tracks on 2 gcell edges
     - not run
     - not recorded
   * - deep top, qdec_top_deep_trial, setup repaired to 40 ps (build 7),
       kept
     - whole sign-off run, recorded
     - +109.0 ps
     - 0
     - +9.3 ps
     - 4 tracks on 2 gcell edges
     - 0
     - 3,583.8 um2 of cells (sign-off)
   * - clock-gated top, qdec_top_lp_trial, first netlist, gates' trees
       built first (build 1)
     - sign-off slack and clocks
     - +87.9 ps
     - 0
     - +9.1 ps
     - 15 tracks on 13 gcell edges
     - 0
     - not recorded
   * - clock-gated top, qdec_top_lp_trial, window gates with the reset's
       priority (build 2)
     - whole sign-off run (the gate check found no gate in the mutation
       runs, no record yet)
     - +16.8 ps
     - 0
     - +7.3 ps
     - 6 tracks on 4 gcell edges
     - 0
     - 3,061.8 um2 of cells at a die of 194.130 x 313.200 um
   * - clock-gated top, qdec_top_lp_trial, release 1.2's strip widths
       (build 3), kept
     - whole sign-off run, recorded
     - +61.3 ps
     - 0
     - +7.1 ps
     - 4 tracks on 2 gcell edges
     - 0
     - 2,947.1 um2 of cells (sign-off)
