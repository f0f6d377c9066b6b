Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second set of cases came from a later
read of the plan. Each row below is a fault that was shown with a failing
case, the change that answers it, and the test or run that covers it. Run
names are the testbench's plusargs runs (``test=NAME``) and the directed
cases in ``tests/cases``.

Severity is ``serious`` where the output stream or a port rule would be
wrong, ``moderate`` where a target or a later step would be missed, and
``minor`` where only an estimate would be wrong.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bank 0 full and bank 1 with a free region when two patches reach
       their close points. A close that waits for a region lets the later
       patch overtake, and the waiting tile takes next-round events into the
       old window. The output depends on ``cor_tready``.
     - serious
     - The close point fixes the window's content and its place in the
       readout order as the row passes. Markers travel with the events.
       Only the start of matching waits for a region.
     - run ``r1`` (one stream twice with different ``cor_tready`` and
       ``syn_tvalid`` patterns, identical output), model comparison in
       every run
   * - R2
     - Rows with 3, 14 and 28 events at full ``syn_tvalid``. A row's mask is
       ready while the previous row is still in the encoder, so a mask is
       lost or the rate is false.
     - serious
     - A row's read starts only when the encoder will be free for its mask.
       Without stalls a run of rows takes at most the sum of max(2, k)
       cycles.
     - case ``r2_backlog``, exactly-once check
   * - R3
     - Two windows of three X events, one giving two words and the other
       three. A pair count fixed at close reads a stale word or drops one.
     - serious
     - The collector keeps a pair count and a done bit per region, set by
       ``pair_last``. The readout waits for the done bit.
     - case ``r3_counts`` (including a window of 48 boundary matches)
   * - R4
     - The tile reports state and round length, but the tile had no pins for
       them. Adding pins after the abstract means hardening again.
     - moderate
     - ``stat_state``, ``stat_rounds`` and ``stat_round_cycles`` on every
       tile. ``TILE_MAX`` keeps the largest round length.
     - run ``workload`` (``round_overhead_cycles`` from ``TILE_MAX``)
   * - R5
     - At power-up the slot array's clock gate is shut while the reset is
       asserted, so live bits keep random values and a small first window
       matches against phantom events.
     - serious
     - Every clock gate ORs its domain's synchronized reset into its
       enable. The reset's minimum length covers the gate's edges.
     - run ``r5`` from a random start state, gate simulation from random and
       all-ones states, four-state reset check of the netlists
   * - R6
     - The core half acknowledges a read, then ``rst_n`` falls and clears
       the hold register before the APB half samples it. The transfer ends
       OKAY with cleared data.
     - serious
     - The bridge's core half is reset by ``presetn`` synchronized to
       ``clk``. During a core reset it answers every request with an error
       held beside the read data.
     - run ``r6`` (``rst_n`` in each cycle of an APB read and of a write)
   * - R7
     - ``WIN_ROUNDS`` 16, base 100, row 7 of round 115 lost. An event of
       round 116 gets t = 16, stored as 0, and is reported as round 100.
     - serious
     - A row 16 or more rounds past the base closes the window first. A
       late row is dropped and counted. ``WIN_ROUNDS`` is checked on write.
     - case ``r7_rounds`` (missing row 7, late row, wrap at 2^16,
       ``WIN_ROUNDS`` 16 and out of range)
   * - R8
     - ``cor_tready`` low with pairs in the banks and all tiles idle. A BIST
       start drops ``cor_tvalid`` before its transfer and March C-
       overwrites the pairs.
     - serious
     - A start is accepted only when the decoder is empty and ``cor_tvalid``
       is low, otherwise it ends with ``apb_pslverr``.
     - run ``bist`` (start with pairs held back, drain, pass, stuck bit,
       decoding afterwards)
   * - R9
     - 52% of a 74 um square gives 2,848 um2 of cells. Scan alone brings the
       synthesized tile to 54.5%, and the tree and repair to 59 to 68%.
     - serious
     - The outline is set from the routed area, about 82 um square, and the
       column pitch, array, die and M7 pitch follow from it.
     - the tile's first routed trial, measured by the utilization script
   * - R10
     - The top's core domain needs at least 2,250 flops, over 1,100 a chain
       with two chains.
     - moderate
     - Chains of about 500 flops. The first synthesis gave 3,285 scan flops
       in the top's core domain, so it has seven core chains and one APB
       chain, 40 chains in all with the tiles' 32.
     - the scan stage's chain report and the shift simulation
   * - R11
     - ICGx1 on a 12-flop group gives 75 to 90 ps of clock-pin slew at the
       typical corner against the 60 ps limit.
     - moderate
     - No ICGx1 in the clock gate wrapper. The gate's drive is chosen by its
       load.
     - clock-slew item of the tile's timing sign-off
   * - S1
     - A flush written after the last row is accepted, while 20 of its
       events still wait in the encoder. An immediate close strands them in
       a window that never closes.
     - serious
     - The flush passes through the extractor behind every row accepted
       before it, and closes the open windows in patch order when it is
       applied. ``syn_tready`` stays low meanwhile.
     - case ``flush``, runs ``cases`` and ``random``
   * - S2
     - Activity averaged over the whole peak run holds only about a fifth of
       matching time, so IR drop is judged at a fraction of peak power.
     - serious
     - The workload run finds the interval in which all eight tiles match at
       once and gives it to sign-off as the power window. It fails when
       there is no such interval.
     - run ``workload`` (``peak_start_ns``, ``peak_end_ns``)
   * - S3
     - A late row read from and rewritten to the previous-round memory
       before the distributor drops it. The next round then shows a false
       event.
     - serious
     - The drop is decided before the write cycle, from the patch's window
       state. A dropped row leaves its word unchanged.
     - case ``r7_rounds``
   * - S4
     - A row accepted one cycle before a BIST start is still in the port
       register. Every listed condition holds, the start is taken and the
       row is lost.
     - serious
     - The start also needs an empty extractor, no row accepted in that
       cycle, the memory clear finished, no flush pending and an idle
       readout.
     - run ``bist``
   * - S5
     - A patch pauses for 40,000 rounds. Its next rows count as late, and
       stay late until the round number wraps back.
     - moderate
     - A flush forgets every patch's base round. The specification requires
       a flush before a patch resumes after such a pause.
     - case ``flush`` (resume with and without a flush)
   * - A1
     - The first synthesis gave a 64.8 x 65.34 um tile instead of 82 um. Two
       42 um banks beside each tile row need 84 um, more than the 77 um row
       pitch, so one bank column would stretch the die and the BIST and
       readout wires with it (-750 ps from BIST to bank 0 in a trial).
     - moderate
     - Each tile row's two banks stand side by side in two columns, all in
       R0 with pins facing west. The floorplan script keeps one column
       whenever the row pitch allows it.
     - the top's floorplan check, top sign-off placement and macros items
   * - A2
     - At 64 slots a tile has 2,719 scan flops, so its four chains, fixed by
       the tile's pin list, are 680 long instead of about 500.
     - moderate
     - Kept. A load takes 6.8 us at 10 ns, and adding tile pins would change
       the hardened block's interface for test time alone.
     - the scan shift simulation of the tile's final netlist
   * - A3
     - The plan builds the clock spine on M6 and M7 with a double-width
       rule. The technology LEF allows only 0.032, 0.160, 0.288 um and
       wider on those layers, so 0.064 um is illegal. At the next allowed
       width, 0.160 um, the spine's wire load grew by about 65%, three
       spine drivers reached 69 to 83 ps of slew at SS with their sizes
       fixed, the tiles' clock pins arrived 20 ps later against 12 to 15 ps
       for the top's registers, and setup fell by 31 ps (trial run of
       release 1.2).
     - moderate
     - The spine's rule keeps the minimum width and doubles the spacing
       (0.064 um) on M6 and M7, with the spine held to those layers. The
       spine script's buffers and taps are unchanged.
     - ``make check-spine`` on the 1.2 top, sign-off of ``qdec_top-spine``,
       ``runs/qdec_top_spine.rst``
   * - W1
     - The wide derivative's plan gave 74.1 um column and 77.2 um row
       pitches, 1372.2 sites and 285.9 rows. Snapped tile by tile, column 3
       lands with a 12.04 um channel, and the columns see different M7
       landings.
     - moderate
     - The derivative takes the released top's pitches as its floorplan
       script computes them (73.728 um and 77.22 um, channels 11.628 um
       and 11.88 um), the same for every column and row.
     - the wide top's floorplan check (channels at most 12 um, the same M7
       landings on every tile), in CI
   * - W2
     - Doubling the released strips' whole width gives a 404.8 um die, not
       380 to 400 um. Only the strips' logic doubles at half the height.
     - moderate
     - The estimate is about 370 to 405 um by 156 to 160 um in the
       420 x 170 um slot, with the north strip sized from its content. The
       built die is 383.0 x 162.0 um.
     - the ``die_width_um`` and ``die_height_um`` goals of the wide top's
       sign-off
   * - W3
     - The south row's tile pins are reached only along the row channel,
       up to 253 um from the distributor and the collector, about 96 nets
       at the cut between columns 2 and 3. The released rule allowed only
       the spine's buffers in channels, so these would run unbuffered.
     - moderate
     - The row channel may hold the repeaters of the signals that run
       along it and no other logic of the top. The column channels are
       blocked after global placement and hold only the spine's buffers.
     - placed timing of the tile-pin class (runs/qdec_top_wide_trial.rst)
       and the wide top's floorplan check and its faults run
   * - W4
     - The plan held the top's IR share to 1.4% at 1.25 times power, while
       the split is 1.4% and 1.0% at workload power. A top at 1.7% and a
       tile at 1.25%, both at 1.25 times power, meet the requirement and
       failed the plan.
     - moderate
     - The top's share is 1.4% at workload power (sign-off's ir check), and
       the per-placement sum is held to 3% at 1.25 times power.
     - the sign-off ir check of ``qdec_top_wide`` and
       runs/qdec_top_wide_ir_placements.rst
   * - W5
     - With three banks to a column, eight banks take three columns. In R0
       with pins on the west edge only the first column faces the
       collector, and the others face the back of their western neighbour.
     - moderate
     - Every bank column after the first keeps a pin-access gap of 4 um of
       rows between the halos on its pin side, all banks in R0.
     - the wide top's floorplan check (column, orientation and gap of every
       bank) and placed timing of the SRAM class
   * - D1
     - The deep derivative's plan kept a 64-entry queue. It stops the
       stream at about 60 windows (its 58th entry, with seven pushes
       reserved, plus the readout's head register and active window), so
       tiles 4 to 7 hold seven windows, not eight. With a deep enough queue
       full windows stop at 72 (eight done regions and a ninth loaded in
       each tile, the patch FIFO filling with the tenth). The released top
       stops after its port has taken 14 closing rows (11 in the reference
       model), not 16.
     - serious
     - The queue holds at least 77 entries, derived in the specification:
       the released 16-entry register stage before a fakeram7_64x21, 80 in
       all, with a head register read ahead.
     - the reference model's stall tests, the ``stall`` run and the
       ``bench_stall_windows`` goal (at least 64) of ``qdec_top_deep``'s
       sign-off
   * - D2
     - The 5.51 um queue SRAM can sit between two M7 strap pairs (about 27%
       of positions) and be fed through the core's M6 alone, as the
       64x28 SRAM was in the first pass (2.21% against 1.4%). The 8.36 um
       banks can miss a pair as well.
     - moderate
     - The queue SRAM stands on the M7 pair nearest to the first bank
       column's middle, and each bank column moves east until a pair
       crosses its banks a micron inside their edges.
     - the deep top's floorplan check (an M7 strap of each rail across
       every SRAM) with its ``bank_off_pair`` and ``queue_off_pair`` faults,
       in CI, and sign-off's ir check
   * - L1
     - The clock-gated derivative's plan counted each gate's clock edges
       against the reference model. A FIFO entry's loads depend on the
       tiles' timing (up to 804 cycles of matching for a full window) and on
       ``cor_tready``, so the model has no valid expected count. A count
       against the derivative's own enable cannot fail when a gate is held
       open, and a gate held open changes no output.
     - serious
     - The ``lockstep`` run compares each gate's edge count exactly with the
       cycles in which release 1.2's registers do not hold, taken from a
       release 1.2 instance on the same stimulus.
     - the gate check of run ``lockstep`` (``make check-lp-gates`` and the
       sign-off's extra bench), seen to fail with ``u_readout.u_gate_fetch``
       forced open and with the reset term taken off a collector gate, and
       the mutants of ``qdec_top_lp``
   * - L2
     - A FIFO entry's enable taken from a registered pointer decode loses
       the second event of a row. Entry 3 must load at edge n+1, but its
       decoded enable appears only after that edge.
     - moderate
     - Every enable is combinational, from release 1.2's own registers and
       inputs, with no added state.
     - run ``lockstep`` and its gating count
   * - L3
     - With a registered enable, the proof against release 1.2 has a
       counterexample (``en_k`` = 0, ``push`` = 1, ``ptr`` = k). The locked
       bench compares pairs, not cycles, so it cannot see the shift.
     - moderate
     - Enables as in L2, and the ``lockstep`` run compares the outputs and
       APB responses in every cycle.
     - the equivalence proof of the derivative's RTL against release 1.2's
       RTL, with gates read as load enables, and run ``lockstep``
   * - L4
     - An enable of load or reset misses the clears at BIST end. An open,
       empty window at round 1,000 survives BIST, the next row lands at
       t = 1, and the window closes a round early.
     - moderate
     - A gate's enable is true in every cycle in which release 1.2's register
       does not hold its value, so every synchronous clear opens it.
     - the case in run ``lockstep`` that leaves an empty window open, runs
       BIST and then decodes
   * - L5
     - The derivative's power estimate did not follow from the plan's
       register counts.
     - minor
     - Release 1.0's synthesis has 2,946 enable registers and release
       1.2's 2,978. About 1,900 of them in gated groups that load in a
       tenth of the cycles meet the goal. The estimate was checked against
       release 1.2's figures and per-group load shares before the RTL was
       written: 2,787 registers behind 144 gates, 3.40 mW.
     - the specification's gating table and the ``sequential_power_mw`` and
       ``clock_power_mw`` goals of ``qdec_top_lp``'s sign-off
   * - L6
     - An enable written as the load condition alone misses a reset that
       takes priority over the load. The extractor's window state ignores a
       fresh row during its reset, so a gate of ``row_fresh`` and
       ``row_patch`` opens when release 1.2 holds.
     - moderate
     - The window gates' enable includes ``!rst``, as release 1.2's
       condition does.
     - the equivalence proof against release 1.2's RTL (no answer in 6.5
       minutes before the fix, equivalent in 3 s after it) and the gate
       check of run ``lockstep``
