Verbena-QDEC specification
==========================

Verbena-QDEC decodes eight distance-15 surface-code patches in real time. It
sits between the syndrome ingest block and the qubit-control block, and is
built in ASAP7 at 1.06 GHz (943 ps) as two levels. ``qdec_tile`` is a
logic-only matcher that is hardened once and placed eight times, one patch per
tile. ``qdec_top`` holds everything else: the event extractor, the distributor,
the collector and readout, the register file, the memory BIST and nine SRAMs.
Release 2.0 adds a 1.25 GHz (800 ps) grade of the same function, built
again at both levels (see Fast grade).

What is seen at the ports and registers, and the window, matching and packing
rules, are given in *Verbena-QDEC interface* and are not repeated here.

Data flow
---------

A syndrome row carries one patch, one round and 28 stabilizer bits. We follow
it through the top:

- The extractor keeps the previous row of every {patch, row} in one
  ``fakeram7_64x28``. The single port is read in one cycle and rewritten with
  the new row in the next, so the syndrome port takes a row at most every two
  cycles. The XOR of the two rows goes to a priority encoder, which hands on
  one event per cycle, lowest bit first.
- A row's read starts only when the encoder will be free for its mask. Until
  then the row waits in the port register with ``syn_tready`` low, so no mask
  is ever overwritten. The row rate that follows is given in the interface
  (Throughput).
- The extractor also keeps the window state of every patch and applies the
  window rules before the row's memory write, so a late row is dropped
  without touching the memory. Because a slot overflow moves the base inside
  a row, the state for a row is updated from the mask's event count before
  the next row is classified. The encoder then hands on each event as a
  12-bit tile coordinate, with the window's close markers riding on the
  events, so the markers cost no cycles.
- A window's content and its place in the readout order are fixed when it
  closes in the extractor. A descriptor (tile, base round) is pushed into the
  close queue at that moment, and the marker travels with the events into
  the patch's FIFO in the distributor, so several closed windows of one patch
  can wait there. The distributor loads events into the tile of their patch
  while it is loading. A tile gets
  ``evt_last`` only when its bank has a free region, so a tile never stalls
  while it matches.
- The tile matches its window (below) and emits at most one pair per cycle.
  The collector writes each pair as one 32-bit word into the tile's
  ``fakeram7_256x32``, which holds four regions of 64 words, one window each.
  It keeps a pair count and a done bit per region. The done bit is set by
  ``pair_last``.
- The readout takes the descriptors in close order. It waits for the head
  region's done bit, reads its words, widens each tile coordinate to a full
  coordinate (patch, and base round plus t) and drives the correction port
  through a skid buffer.

Every wait for a resource (a busy tile, a full FIFO, a full close queue, a
bank without a free region) stalls the syndrome stream. None of them moves a
window boundary or changes the order, so the correction stream is a function
of the syndrome stream alone.

Throughput
~~~~~~~~~~

At ``WIN_ROUNDS`` = 15 each patch sends 15 x 8 = 120 rows per window, so the
eight patches take 960 rows, or 1,920 cycles at the port's rate, per window
period. A window's events load into its tile as they arrive. After the
close a window that needs r rounds is matched in r x 132 + 1 cycles (132 a
round at ``SLOTS`` = 64, and a final check), and the patch's next window
can load 8 + r x 132 cycles after the distributor has sent the close.
Meanwhile the next window's events of that patch wait in its FIFO, which
holds eight items, and a ninth stops the stream until the tile can load
again. The tiles therefore keep pace with a saturated stream only while no
patch brings more than eight events of its next window before its tile has
finished. The directed cases reach 9 rounds with rows of 28 events, and
sparse random windows take 1 to 3.

Matcher tile
------------

A tile has ``SLOTS`` slots, 64 in this design. The requirements allow 32 to
64 once synthesis gives the area, and the first synthesis gave 7,941 cells at
48 slots and 10,313 at 64, far below the 26,000-cell estimate, so we took the
largest value. Events load into slots 0, 1, 2 and so on, one
per cycle. A round is two passes over all slots in index order:

- Nearest pass. Slot j's event is broadcast, and every live slot of the same
  basis compares its distance to it with its best so far. Each slot starts the
  round with the boundary at its boundary distance and replaces it only on a
  strictly smaller distance.
- Commit pass. Slot j's choice is broadcast. A slot whose choice is the
  boundary commits alone, and two slots that chose each other commit together.
  The pair is emitted at the lower index.

Committed slots leave and the next round runs on the survivors. Each round
commits at least one pair, because the lower-indexed end of the shortest
remaining edge is always chosen back and a shortest boundary edge commits at
once. A window therefore ends within ``SLOTS`` rounds, which ``stat_rounds``
(7 bits) can count for every allowed ``SLOTS``.

Pipeline
~~~~~~~~

Each pass has three stages.

=========  =============================================================
Stage      Work
=========  =============================================================
Select     a ``SLOTS``-to-1 multiplexer loads slot j into the broadcast
           register at the centre of the tile
Distance   the broadcast register drives every slot through a buffer tree
           in one cycle, and each slot registers its distance and a valid bit
Update     each slot compares the registered distance with its best and
           updates best distance and partner index
=========  =============================================================

Because the distance is registered one stage early, the update is the only
one-cycle loop (a 6-bit compare and a select). Every round broadcasts all
``SLOTS`` slots, live or not, so a round always takes 2 x ``SLOTS`` cycles plus
the pipeline fill. The requirements cap the fill at 6 cycles, so a round is at
most 2 x 64 + 6 = 134 cycles (126.4 ns). The tile takes 2 x 64 + 4 = 132. The tile reports the measured length
of its last round on ``stat_round_cycles``, and the testbench reads the largest
one over APB and checks the cap.

Every tile input is registered at its pin and every output leaves from a
register at its pin. The top drives tile inputs from flops and captures tile
outputs in flops, so each wire between the levels has a whole cycle.

Units
-----

=====================  =======  =============================================
Unit                   Level    Contents
=====================  =======  =============================================
``qdec_top``           top      ports, reset synchronizers, unit wiring
``qdec_extractor``     top      syndrome port register, previous-round SRAM,
                                window state and close rules, event encoder,
                                SRAM clear after reset and after BIST
``qdec_distributor``   top      patch FIFOs (eight entries each), tile
                                loading, ``evt_last`` when a region is free
``qdec_collector``     top      pair writes into the eight banks, regions and
                                their credits
``qdec_readout``       top      close queue (16 entries), bank reads in
                                close order, coordinate
                                widening, correction port with skid buffer
``qdec_apb_bridge``    top      APB3 slave on ``pclk``, request and
                                acknowledge handshake to ``clk``
``qdec_regs``          top      register file on ``clk``
``qdec_bist``          top      March C- on all nine macros in parallel
``qdec_tile``          tile     slot array, broadcast select and buffer,
                                round control, pair output register
``qdec_slot``          tile     event, boundary distance, live bit, best
                                distance and partner of one slot
``qdec_sram_64x28``    wrapper  macro with its BIST multiplexer
``qdec_sram_256x32``   wrapper  macro with its BIST multiplexer
``qdec_clock_gate``    wrapper  ASAP7 ICG cell
``qdec_sync``          wrapper  two-flop synchronizer
=====================  =======  =============================================

Clocks, resets and modes
------------------------

``clk`` is the core clock and ``pclk`` the APB clock, asynchronous to it. The
only crossings are the APB bridge's request and acknowledge handshake and the
two resets. Chains never mix clocks, so no lockup latches are needed.

=======  ==========  ==========  ===========  ===========
Mode     ``clk``     ``pclk``    ``scan_en``  ``test_mode``
=======  ==========  ==========  ===========  ===========
func     943 ps      10 ns       low          low
shift    10 ns       10 ns       timed input  high
=======  ==========  ==========  ===========  ===========

Both resets are asynchronous, active low, and released through two-flop
synchronizers. No ASAP7 scan flop has a reset pin, so every other flop takes
the synchronized reset as a synchronous input. Each clock gate ORs its
domain's synchronized reset into its enable, because a gate that is shut
during reset would otherwise leave its flops (the slots' live bits among them)
at their power-up values.

The core half of the APB bridge is reset from ``presetn``, synchronized to
``clk``, and not from ``rst_n``. During a core reset it answers every request
at once with an error bit held beside the read data, so response and data
cross together and no transfer completes OKAY with cleared data.

The minimum reset lengths in *Verbena-QDEC interface* are set from these
paths. For ``rst_n`` they cover the synchronizer (2 cycles), the top's tile
reset register and the tile's pin register (1 each), and the clock gates'
latch and the first gated edge (1 each), 6 ``clk`` cycles in all, with more
than twice that as margin. For ``presetn`` they cover the two-flop
synchronizer on the APB side, and the core-side synchronizer finishes within
one ``pclk`` period, which is more than ten ``clk`` cycles.

Floorplan
---------

Tile
~~~~

The tile is rectangular, square as a start, and routes on M1 to M6. All pins
lie on the north edge, with inputs on the west half, outputs on the east half
and ``clk`` in the middle. That is 21 inputs and 49 outputs besides the clock,
a small fraction of the edge's tracks. Slots are placed in a grid around the
broadcast register at the centre, so no slot is more than half a tile from
the source.

The outline is set for 52% utilization of the routed tile, not the
synthesized one, because scan flops, the clock tree and the repair and hold
buffers add 8 to 24% to the synthesized area (SDFHx1 is 25% larger than
DFFHQNx1). The first full pass, on a 64.8 x 65.34 um trial outline, routed
1,986 um2 of cells and taps at 49.8%, and the outline is derived from that
area.

========================  ==============================================
Item                      Derivation
========================  ==============================================
synthesized area          10,313 cells, 1,653 um2 (2,719 flops)
routed area, first pass   1,986 um2 of cells and taps
core area                 1,986 / 0.52 = 3,819 um2, with the 234 rows
                          (63.18 um) of the trial kept, so 60.45 um wide,
                          taken as 1,118 sites (60.372 um) = 3,814 um2
die                       62.1 x 65.34 um = 4,058 um2, with 0.864 um and
                          1.08 um margins for the edge rows and pins
column pitch              the largest multiple of 0.768 um (four M7
                          pitches and the M5 pitch) up to 62.1 + 12 um,
                          73.728 um, so the channel is 11.628 um
row pitch                 the largest whole number of rows up to
                          65.34 + 12 um, 77.22 um, so the channel is 11.88 um
array                     62.1 + 73.728 = 135.83 um wide,
                          65.34 + 3 x 77.22 = 297.0 um high
M7 strap pitch            73.728 / 8 = 9.216 um
========================  ==============================================

The tile routed on this outline at 1,982.2 um2, 52.0% of the core
(runs/qdec_tile_outline.rst). The tile height is a whole number of rows and
its width a whole number of sites, and an eighth of the column pitch is a
whole number of M7 tracks (144), so that every tile sees the same M7
landings.

Top
~~~

The eight tiles form two columns and four rows, all in R0. The channels
between them carry wires, power straps, the clock spine, the spines of
``test_mode`` and ``scan_en``, and the buffers that repair puts on long nets,
and no other logic. The channels keep their rows, and a fence keeps the
strips' logic out of them during global placement. Around the array:

- West strip. Syndrome port registers, the 14.63 x 6.00 um
  ``fakeram7_64x28``, the extractor and the distributor, next to the syndrome
  pins on the west edge.
- East strip. The eight 8.36 x 42.00 um banks with pins facing west, two
  beside each tile row, with the collector and readout next to the
  correction pins on the east edge. Two banks (84 um) do not fit one 65 um
  tile row in a single column, so each row's two banks stand side by side
  in two columns, all in R0.
- North strip. APB bridge, register file and BIST controller, under the APB
  pins.

The floorplan script computes every strip and the die from the tile's LEF and
the macros' sizes, and the top's runs record the figures. The top has about
20,000 cells with taps excluded (4,003 flops), more than the 12,000 estimate,
mostly because of the patch FIFOs, the close queue and the registers that
carry signals across the strips. The top
routes on M1 to M7 and crosses tiles on M7 only. Each tile's 17 status bits
reach the register file through the channels and over the tiles on M7.

Power grid and IR drop
----------------------

The limit is 3% static drop per rail at 1.25 times peak-workload power, in
every tile placement. Static drop is linear in current, so we design for 2.4%
at workload power. The drops of the two levels add, and we split the budget
as follows.

=============================================  =====================  ==================
Level                                          At workload power      At 1.25 times
=============================================  =====================  ==================
tile (M6 pins to cells)                        1.0%                   1.25%
top (bumps to tile pins, and its own cells)    1.4%                   1.75%
total                                          2.4%                   3.0%
=============================================  =====================  ==================

- Tile. M1 and M2 rails along the rows, M5 vertical and M6 horizontal straps.
  The M6 straps are the tile's supply pins. The strap pitch comes from the
  tile's 1.0% and leaves most M5 and M6 tracks to the broadcast bus, which
  fans out over the whole tile on those layers.
- Top. M7 vertical straps at 9.216 um, which divides the 73.728 um column pitch,
  so every tile sees the same M7 landings on its M6 straps. The tile's own
  analysis is fed at those landings, not along its whole M6 pins.
- M8 horizontal straps at 6.25 um and M9 vertical pairs at 12.5 um, both
  2 um wide (the kit's maximum), carry power only. The bumps form a 50 um
  checkerboard of VDD and VSS from the die's lower-left corner, and each bump
  feeds the M9 straps under it.
- SRAMs. Their supply pins are M4 rows. Each SRAM has M5 straps at 1.2 um,
  kept 1.3 um clear of its signal pins, and M6 straps on which every M7 strap
  over it lands (1.536 um pitch over the 6 um high 64x28 macro, 3.072 um
  over the banks). With the core grid alone, the 64x28 macro drew its whole
  current through one M6 strap and two V6 arrays a rail
  (runs/qdec_top_ir.rst).

The tile pitch (73.728 um) is not a multiple of the bump pitch, so the eight
placements see the bumps at different offsets. Because the tile's share is
fed at the M7 landings, which are the same everywhere, the offset appears
only in the top's share, which is analysed for every placement.

The peak workload is all eight tiles matching full windows while the syndrome
stream is saturated. Each bank counts 1.5 mW and the 64x28 macro 0.8 mW as
if accessed every cycle (12.8 mW in all, estimates). The SRAMs' Liberty
views charge 1.345 pJ on each clock edge whether the macro is accessed or
not, so sign-off's power analysis gives every SRAM about 2.98 mW (26.9 mW in
all) and the drop near the SRAMs is an estimate on the high side. A project script reads
the sign-off run's voltage files and reports the worst drop per rail at each
tile placement at 1.25 times power, with the two shares added.

Clock tree
----------

The root buffer sits at the centre of the array, in the middle horizontal
channel, and a buffer beside the ``clk`` pin drives it. From the root, one
buffer at the middle of the column channel drives a buffer for each half of
the array. Each half drives a buffer straight above the clock pin of each of
its four tiles, placed in the channel above the tile's row. Every tile's
clock pin is at the middle of its north edge, so every tile sees the same
five buffers and mirrored wires. A separate buffer beside the root feeds one
tap for each strip, at the centroid of the strip's registers. The tree
builder builds only the strips' leaf trees and the APB tree, and each strip's
feed then takes delay buffers until its registers' mean arrival meets the
tiles' registers.

From release 1.2 the spine's 14 nets, from the buffer beside the pin to the
tiles' clock pins and to the three strip feeds, are routed on M6 and M7
alone under a non-default rule, ``SPINE_NDR``: the minimum width of
0.032 um and twice the minimum spacing, 0.064 um, on both layers. Vertical
runs take M7, which is the only layer free over a tile, and horizontal runs
take M6 in the channels. The rule keeps one empty track on each side of the
spine, which lowers its coupling to the signals beside it. The technology
LEF allows only 0.032, 0.160, 0.288 um and wider on M6 and M7, so a double
width of 0.064 um is not allowed. A trial at 0.160 um raised the spine's
wire load by about 65% and its drivers' slew to 82.5 ps at the slow corner
with the buffers' sizes fixed, so the width stays at the minimum. The short
wires between the strip feeds' delay buffers stay on the default rule.
Releases 1.0 and 1.1 route the spine on the router's own choice of layers,
without a rule. ``runs/qdec_top_spine.rst`` gives the figures.

=====================================  ========
Budget                                 Limit
=====================================  ========
tile clock pin to any tile flop        350 ps
top root to any tile clock pin         240 ps
top root to any flop                   590 ps
skew across the hierarchy              100 ps
=====================================  ========

The top's flops and the macros' clock pins are balanced to the mean arrival
at the tiles' flops, so that the skew holds across both levels. Each SRAM's
clock pin joins the leaf of the register nearest to it, one SRAM to a leaf,
and that leaf's driver is a BUFx16f. A project
script reads both levels' netlists and parasitics and reports insertion, skew
and slack across the hierarchy.

Clock gates are ASAP7 ICG cells behind ``qdec_clock_gate``, with the test
enable driven by ``scan_en | test_mode``. Each slot's best and event registers
are gated, and the whole slot array is gated while the tile is idle. ICGx1
gives 75 to 90 ps of slew on a 12-flop group at the typical corner, against
the 60 ps clock-pin limit, so the flow sizes each gate by its load or adds a
buffer below it within the tile's 350 ps.

Scan
----

Every flop is scanned except the first stage of each synchronizer and the
flops of the reset synchronizers, which have an asynchronous reset that no
ASAP7 scan flop offers. The chain count follows from the first synthesis:

================  ============  ======  ============
Domain            Scan flops    Chains  Length
================  ============  ======  ============
tile              2,719         4       680
top, ``clk``      about 3,300   7       about 470
top, ``pclk``     54            1       54
================  ============  ======  ============

The tile's four chains are fixed by its pin list. At 64 slots they are 680
flops long, above the 500 we aimed for. The top's core domain has more flops
than estimated, so it takes seven chains, and the top has N = 8 x 4 + 7 + 1
= 40 scan inputs and outputs. Chains are stitched by placement. A load of the
longest chain takes about 6.8 us at the 10 ns shift clock. A shift simulation passes a
pattern through every chain of the final netlists.

``test_mode`` and ``scan_en`` are static in both modes, so only the 0.32 ns
slew limit binds them. Each runs from its south-edge pin up the column
channel through four BUFx6f buffers, one a tile row, which drive the two tile
pins of their row over 27 to 47 um. A BUFx4 at each strip's centre takes
the strip's loads, and repair buffers them inside the strip. The buffers
are placed before global placement and kept from repair.

Timing budgets
--------------

==========================  ====================================================
Item                        Budget
==========================  ====================================================
``clk`` in ``func``         943 ps, 30 ps setup and 8 ps hold uncertainty
corners                     SS 0.63 V 100 C for setup and hold, FF for hold,
                            5% OCV
syndrome port               377 ps input and output delay
correction port             472 ps input and output delay
APB port                    4 ns of the 10 ns ``pclk`` period
scan ports in ``shift``     4 ns of the 10 ns shift clock
tile ports                  566 ps (60%) outside the tile, 377 ps inside
crossings                   ``set_max_delay`` of one ``clk`` period, no hold check
==========================  ====================================================

The tile keeps 40% of the period at its ports, which is ample because every
pin has a register next to it. The top's 60% carries the wire across a
channel or over a tile on M7 and the difference between the two levels'
clock arrivals. Before the first full pass, the worst placed path must be
within about 5% of the period at the slow corner, with scan flops, clock
gates, OCV and uncertainty included.

Reference model and directed cases
----------------------------------

The reference model (``model/qdec_model.py``) implements the port behaviour
of *Verbena-QDEC interface* without timing. It takes a sequence of rows,
flushes and ``WIN_ROUNDS`` writes and returns the correction transfers, the
counters and each window's round count. Windows still open at the end of a
sequence give no output, so a case that wants them ends with a flush.
``python3 model/test_model.py`` runs its unit tests, and
``python3 model/make_cases.py --check`` fails if a committed case differs from
what the model gives.

The directed cases in ``tests/cases`` are replayed by the testbench. Each
``.in`` line is ``row PATCH ROUND ROW STAB`` (decimal, STAB in 7 hex
digits), ``flush``, ``win N`` or a comment starting with ``#``. Each ``.exp`` line is one transfer,
``TDATA TLAST`` (16 hex digits, 0 or 1), and the last line gives the
counters. A ``win`` value outside 1 to 16 is refused as the register refuses
it. The files are generated at ``SLOTS`` = 64 by ``model/make_cases.py``.
The testbench pauses the stream and lets every earlier row through before it
replays a ``win`` or ``flush`` item, because the order of a register write and
rows offered at the same time is free.

=============  ======================================================
Case           Covers
=============  ======================================================
basic          pairs, boundary pairs, ties, pairs across rounds,
               events of both bases at one place
r2_backlog     back-to-back rows of 3, 14 and 28 events
r3_counts      equal event counts with different pair counts, 64
               boundary pairs in one window
r7_rounds      missing row 7, late rows, round wrap, ``WIN_ROUNDS``
               16, refused and reduced, a late row leaving the
               previous-round memory
overflow       slot overflow inside a row, two closes in one row at
               ``WIN_ROUNDS`` 1
flush          flush while loading, of several patches and of none,
               a pause of 2^15 rounds with and without a flush
multi          eight patches interleaved with sparse random flips,
               close order across patches
=============  ======================================================

The counters on the last line assume that the correction stream drains
completely.

Release 1.1
-----------

Release 1.1 adds the ``SPLITS`` counter at 0x024 and sets the ``ID``
version to 2. A window that closes because an event finds it full divides a
patch's events between two windows, and software had no way to see how
often that happens. Version 1 (release 1.0) lacks the register. Nothing
else changes: ports, the correction stream, the other registers and every
timing rule are those of release 1.0.

The change is small in logic:

- The extractor registers one more counter step, ``count_split``, in the
  cycle after the row stage finds that a row splits (rule 4). A row splits
  at most once, so one step counts one window.
- The register file has a sixth 32-bit counter, cleared by a core reset and
  by ``CTRL.CLEAR`` like the others, and 0x024 in its read decode. The
  ``ID`` constant changes in bits [9:8].

The pulse runs from the west strip to the north strip like the other counter
steps, and leaves the extractor from a register as they do. On the ECO
layout that path has 289 ps of setup slack at the slow corner, against
205 ps for ``count_window`` on the same route, so it needs no register on
the way.

Because release 1.0 was handed off, 1.1 is an ECO on the released routed top
and not a new layout. The frozen RTL and testbench stay as released, and
the change is a pair of patches in ``eco/``, applied to a copy under
``build/splits``. The patched RTL goes through the release's synthesis
script. A cone copy then compares the released netlist with the new one at
every register input, macro input and output port, and copies the cone of
each changed endpoint and each new register into the routed database. A net
whose function the released layout already has is reused. An endpoint is
changed when its new cone reads a register that the layout lacks, or when
the two functions differ. They are compared over every combination of
inputs where the cone has at most 20 inputs, and over 8,192 drawn patterns
where it has more, so a difference in a large cone can be missed there.
The equivalence proof of the whole ECO netlist with the patched RTL closes
that gap.
The tile is unchanged, so the ECO covers the top only.

Release 1.2
-----------

Release 1.2 changes no function: its netlist, RTL and bench are those of
release 1.1, and ``ID`` still reads version 2. It puts the top's clock spine
on a non-default routing rule (see Clock tree), as a metal-only ECO on
release 1.1's routed top. No cell is added, removed, moved, resized or
re-oriented, fill and taps included; only the spine's wires and those of
the neighbours that the router moved aside change. The spine's nets are
found in the database by following the clock from the pin's buffer, and
the stage stops if it finds another count than the 14 that the spine script
builds. A project check fails when a spine net lacks the rule, or when a
segment on M6 or M7 is narrower than the rule's width or nearer another
net's metal than its spacing.

Fast grade (release 2.0)
------------------------

Release 2.0 adds a 1.25 GHz grade, ``qdec_tile_fast`` and
``qdec_top_fast``, with release 1.2's function implemented again from RTL
to GDS at both levels. The 1.06 GHz grade stays as released and builds as
before. Both grades take the period and the budgets from one table
(``constraints/qdec_grade.tcl``), which each grade's mode files name.

================================  ===============  ===============
Item                              1.06 GHz         1.25 GHz
================================  ===============  ===============
``clk`` in ``func``               943 ps           800 ps
syndrome port (40%)               377 ps           320 ps
correction port (50%)             472 ps           400 ps
tile ports outside / inside       566 / 377 ps     480 / 320 ps
crossings, ``set_max_delay``      943 ps           800 ps
APB, scan, ``shift``              unchanged        unchanged
================================  ===============  ===============

Uncertainty, corners, OCV and every other target are those of the
1.06 GHz grade. The RTL and testbench are release 1.2's (the frozen
sources with the 1.1 patches); no RTL change was needed, so the latencies,
the ports and the registers are as in doc/interface.rst. The bench runs at
800 ps (``+period_ns=0.8``).

The fast grade differs from the released one in four places, each derived
in a run record:

- Constraints. The fast tile's flow gives ``scan_en`` six core cycles and
  ``test_mode`` no setup check, as the top's flow constraints do. At
  800 ps their paths into the root clock gates' test enables could not be
  met, and repair added area for them (runs/qdec_fast_trial.rst). Sign-off
  times them only in their modes, as before.
- SLVT. After the repairs at global route, every cell on the worst path to
  an endpoint below 60 ps at the slow corner takes its SLVT twin, at both
  levels, up to a fifth of the cells. Repair itself may not choose SLVT.
  The bar keeps about 50 ps of slack inside the tile, which its timing
  view needs for a minimum period under 800 ps, and 10 ps for the detailed
  route (runs/qdec_fast_slvt.rst). The swap covers the tile's broadcast
  into the slots' distance update and the top's window counters.
- Outline. The fast tile routed at 51.8% of the released core, so it keeps
  the released outline, pins and grid. The top's strips grow with its
  synthesis at 800 ps, and the array moves 0.432 um east; the floorplan,
  bumps and feed points are derived again by the same scripts
  (runs/qdec_fast_outline.rst).
- Clock spine. The fast top routes its spine on release 1.2's rule from the
  first global route, and the strip feeds' delay stubs take the rule on
  their own layers (runs/qdec_top_fast_spine.rst).

The power budget scales with the clock. The SRAM estimates of 1.5 mW for a
bank and 0.8 mW for the 64x28 macro hold for a macro accessed every cycle
at 1.06 GHz. At 1.25 GHz they become 1.77 mW and 0.94 mW (15.1 mW in all,
estimates). Sign-off's power analysis charges the SRAMs' per-edge energy
at the faster clock, about 3.49 mW each (31.4 mW in all), again on the
high side. The fast top's peak workload draws 64.8 mW at sign-off, against
55.0 mW for release 1.2, and the drop limits are the same.

At that power the top's share of the drop is 1.34% on VSS and 1.28% on VDD,
against its 1.4% (sign-off run of ``qdec_top_fast``,
``build/signoff/qdec_top_fast``). Both worst points are SRAM pins:

- VSS, 9.36 mV, at bank 7 (``g_bank[7]``, 191.8 um, 270.6 um), the northern
  bank of the column on the east edge. The nearest VSS bumps are about
  40 um away, because the checkerboard has no VSS bump east of
  x = 176.5 um and none in that column above y = 233 um.
- VDD, 8.98 mV, at the previous-round SRAM (17.2 um, 155.1 um) on the west
  edge.

The sign-off configuration sets no SRAM power, so each macro is charged
its view's per-edge energy at 800 ps with its leakage, 3.49 mW. That is
about twice the bank estimate and nearly four times the 64x28 estimate. We split each worst drop
by running that run's own drop scripts again with the power of some
instances only, since static drop is linear in current.

=====================  ==================  ===========================
Part                   VSS, bank 7         VDD, previous-round SRAM
=====================  ==================  ===========================
the SRAM itself        4.99 mV             7.71 mV
the other SRAMs        2.90 mV             0.04 mV
the eight tiles        0.65 mV             0.57 mV
the top's own cells    0.82 mV             0.66 mV
total                  9.36 mV (1.34%)     8.98 mV (1.28%)
=====================  ==================  ===========================

So 84% of the VSS figure and 86% of the VDD figure rest on the SRAMs' view
power. With the SRAMs at the estimates above (1.77 mW a bank, 0.94 mW for
the 64x28 macro), the same scripts give 0.88% on VSS and 0.76% on VDD, and
the tiles and the top's cells alone give at most 0.61% and 0.58%. The
1.34% is therefore read as a bound set by the SRAM views, not by the grid
under the logic. These reruns are not part of sign-off, and every figure at
the SRAMs remains an estimate.

Wide derivative (release 3.0)
-----------------------------

Release 3.0 adds ``qdec_top_wide``, release 1.2's top for a slot at most
170 um tall and 420 um wide. Function, RTL (the frozen sources with the
1.1 patches), ports, pin edges, clocks, modes, constraints and budgets are
release 1.2's, and the tile is the released 1.06 GHz hard macro with its
views unchanged. No RTL change was needed. The derivative is built from RTL
to GDS in its own flow (``flow/qdec_top_wide``) and build folder, with the
released top's scripts, which take the array's shape and the arrangements
below as settings. The released tops' floorplan and tree databases come
out byte-identical from the same scripts.

Outline
~~~~~~~

The eight tiles stand in two rows of four, all in R0, tile k in column
k mod 4 and row k div 4, at the released pitches. Each strip is sized as
in the released top, from its units' area with a third for scan, the tree
and repair, filled to half.

========================  ==============================================
Item                      Derivation
========================  ==============================================
array                     62.1 + 3 x 73.728 = 283.284 um wide,
                          65.34 + 77.22 = 142.56 um high
west strip                16.9 um of logic (996.4 um2), the 14.63 um
                          previous-round SRAM and its halos: 35.856 um
east strip                13.8 um of logic (813.9 um2), three bank columns
                          of 8.36 um with two 8.046 um pin-access gaps and
                          the halos: 59.008 um, then 62.154 um to reach the
                          next bump column (below)
south strip               20 rows, 5.4 um
north strip               a corridor as tall as the row channel, 11.88 um
                          (its logic alone needs 5.5 um)
core                      381.294 x 159.84 um
die                       383.022 x 162.0 um, with 0.864 um and 1.08 um
                          margins
========================  ==============================================

The die is 37 um narrower and 8 um shorter than the slot allows.

Strips and corridors
~~~~~~~~~~~~~~~~~~~~

- West strip. Syndrome port registers, the previous-round SRAM at
  mid-height facing the syndrome pins, the extractor and the distributor.
- East strip. Collector, readout and the eight banks, three to a column
  from the south (banks 0 to 2, 3 to 5, 6 and 7), each column centred on
  the array and all in R0 with pins facing west. The first column faces
  the strip's logic, and each later column keeps a gap of 4 um of rows
  between the halos on its pin side. In the routed top the two gaps hold
  44 of the collector's write-data registers, 20 of the bank wrappers'
  registers and 175 of the readout's word queue, with their gates.
- North strip. APB bridge, register file and BIST controller under the APB
  pins, and the north row's tile pins.
- The row channel and the north strip are the corridors of the tile
  wiring. The distributor reaches column 3 and the collector hears column
  0 across about 250 um, so repair buffers those wires in the corridors.
  The routed top has 957 repeaters in the row channel and no other logic.
- The column channels hold only the spine's buffers, taps, straps and the
  wires that cross between the corridors. After global placement they are
  blocked in the gaps between their fixed cells until the filler goes in,
  so that repair cannot place buffers there.
- The top's own registers (resets, ``row_taken``, ``decoder_empty`` and
  others) take the strip of the logic that they serve, and each
  register's output inverter stays with it. Left to the placer's strip
  vote, some landed 290 um from their logic and the paths through them
  crossed the die twice (runs/qdec_top_wide_trial.rst).

Clock
~~~~~

``clk`` enters on the west edge at mid-height. The root buffer stands at
the array's centre, in the row channel. The array is cut into a west and
an east half of four tiles. The spine buffer above the root drives the two
half buffers in the first and third column channels, midway between the
row channel and the north strip, and each half buffer drives four branch
buffers, one above each of its tiles' clock pins, in the row channel for
the south row and in the north strip for the north row. Every branch is
therefore the same 73.7 um across and 38.6 um up or down. The spine takes
release 1.2's rule (minimum width, double spacing, M6 and M7) from its
first global route, and the strip feeds and their delay buffers are as in
the released top.

The longer input run (178 um from the pin to the root) brings the tile
clock pins to 227.6 to 234.5 ps at SS against the 240 ps budget, and the
deepest tile flops to 412.1 ps against 590 ps. Skew across the hierarchy is
51.6 ps at SS.

Grid, bumps and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The grid is the released top's: M7 pairs at an eighth of the column pitch,
so every tile sees the same seven landings, M8 and M9 from the bumps. The
bumps stay a 50 um checkerboard from the die's lower-left corner, 12 VDD
and 12 VSS over three rows and eight columns.

A bump exists only where its 16 um pad lies wholly on the die. On a
379.9 um die the eighth column (x = 375 um) fell off, and the banks at the
east edge were fed across the strip from x = 325 um: the first sign-off
read 6.37% on VSS at bank 3. The floorplan therefore lets the east strip
grow by up to half a bump pitch to bring the next column onto the die,
3.1 um here. The SRAM macro grids keep the core grid 1 um away, because an
M7 strap just off a bank's edge took vias from both grids, whose cuts
broke the V6 spacing rule.

At workload power the top's share is 1.15% on VDD (at the previous-round
SRAM) and 1.17% on VSS (at a clock leaf buffer beside bank 4), against
1.4%. With the tile's own drop added at 1.25 times power, the worst tile
placement reads 0.86% against 3% (tile 7, VDD, runs/qdec_top_wide_ir_placements.rst).
As in the fast grade, the SRAMs' power is sign-off's estimate from their
views.

Deep derivative (release 4.0)
-----------------------------

Release 4.0 adds ``qdec_top_deep`` for a decoder chip whose qubit-control
block can hold ``cor_tready`` low for a long time. With every patch
streaming and the correction stream stalled, the released top stops taking
rows after its port has taken the closing rows of 14 windows (``WINDOWS``
reads 13), although its regions would hold 32.
The derivative lets every tile hold eight windows in that case. Its
function is release 1.2's with two changes: each tile's pair store has
eight regions in two banks, and the close queue holds 80 descriptors, most
of them in a macro. Window rules, slot order, pair order, the correction
word, the throughput and the round overhead are unchanged, and the
correction stream remains a function of the syndrome stream alone. Ports,
pin edges, clocks, modes and budgets are release 1.2's, and the tile is the
released hard macro with its views unchanged.

The RTL is release 1.2's (the frozen sources with the 1.1 patches) with
``eco/deep_rtl.patch`` on top. The patch changes the collector, the
readout, the BIST controller, the register file and the top, and adds the
queue macro's wrapper ``qdec_sram_64x21``. The register map differs in
``ID``, ``BIST_STATUS`` and a new ``BIST_FAIL`` register, as
*Verbena-QDEC interface* gives under Deep derivative.

Pair store
~~~~~~~~~~

Each tile has eight regions of 64 words, one window each. They lie in two
``fakeram7_256x32`` macros, regions 0 to 3 in the first and 4 to 7 in the
second, region r at word (r mod 4) x 64. Bank j serves tile j div 2.

=========  =========  ============  =====================
Bank       Tile       Regions       Instance
=========  =========  ============  =====================
2k         k          0 to 3        ``g_bank[2k].u_bank``
2k + 1     k          4 to 7        ``g_bank[2k+1].u_bank``
=========  =========  ============  =====================

The collector allocates a tile's regions in order, 0 to 7 and round again,
and the readout reads them in the same order, because windows of one patch
close, match and leave in order. A descriptor therefore needs no region
number and stays (tile, base round), 19 bits. The collector keeps a fill
pointer and a head pointer of three bits, a count of reserved regions of
four bits, and a pair count and done bit per region. A tile gets
``evt_last`` only when fewer than eight of its regions are reserved.

The pair write has priority over a readout read of the same macro, and the
read that meets it is not granted and repeats in the next cycle, as in the
released top. A read of the other macro of the pair goes ahead in the
same cycle as the write. The readout takes the word from the macro that
holds the head region, chosen by the head pointer's upper bit, which it
registers with the read.

Close queue
~~~~~~~~~~~

The close queue keeps the released register stage and adds a macro and a
head register behind it:

- The push register takes the extractor's push, as released.
- The register stage is the released 16-entry FIFO in flops.
- The register stage writes its oldest entry into the ``fakeram7_64x21``
  macro (``u_queue_memory``) in every cycle in which it holds one and the
  macro has room. The macro is a circular buffer of 64 words with a write
  and a read pointer, and a descriptor takes bits [18:0] of a word. Bits
  [20:19] are written as zero.
- The macro is read into the head register ahead of the readout's need: a
  read is issued when the macro holds an entry, no read is in flight and
  the head register is empty or is taken in that cycle. The word arrives
  in the next cycle and is loaded into the head register at its end, so
  the macro's clock-to-output time (218 ps) meets only that register.
- The readout takes its next window from the head register, in the
  cycle in which it has no active window.

The macro is single-port. A write and a read in one cycle would collide,
so the write goes first and the read waits for a cycle without one.
Writes come in short bursts (at most two for a row, and one a cycle during
a flush), so a waiting read soon finds a free cycle. The register stage
holds more than one entry only while the macro is full.

A descriptor pushed into an empty queue reaches the head register four
cycles after the push register, three cycles later than in the released
top. A tile needs at least one round of 132 cycles to match a window, so
the delay never holds up the readout. The readout takes a descriptor at
most every three cycles (a window of one pair), and the read-ahead refills
the head register within two, so the rate is unchanged.

The extractor reads a row only while the queue has room for the seven
pushes that may still follow from rows read before (the released rule).
The queue's count is the register stage, the macro and a read in flight.
The head register is not counted, since the readout holds it like its
active window. Room is kept while the count is at most 73, or 72 while the
push register holds a descriptor. The register stage can only be full
while the macro is full, so the released assertion, which fails when a
push meets a full register stage that is not written into the macro in
that cycle, covers the whole queue.

Stall capacity
~~~~~~~~~~~~~~

We size the queue for the case in which ``cor_tready`` stays low from an
empty decoder while all eight patches stream rows in patch order. The
readout takes the first descriptor at once and starts its window, the head
register takes the second, and nothing drains after that, because the
word buffer and the output register fill with the first window's first
five pairs. The active window keeps its region.

For each tile, with windows of more than eight events:

- Its first eight windows match and fill the eight regions.
- The ninth window loads into the tile, but its ``evt_last`` waits for a
  region. Its last item stays at the head of the patch FIFO.
- The tenth window's events fill the other seven FIFO entries. The
  encoder stops at the next event of that patch, and the stream stops with
  it, before the tenth window can close.

So 8 x (8 + 1) = 72 windows close. Two of them are held by the readout,
and 70 wait in the queue. For the stream to stop at the FIFOs and not at
the queue, the room must still be there at 70 entries, so the queue needs
at least 70 + 7 = 77 entries, or 72 - 2 + 7. The released 16-entry stage
in front of a 64-word macro gives 80. The ``fakeram7_64x21`` is the
smallest macro of the kit that holds a descriptor, and 16 + 64 is the
first sum of the released stage and a macro that reaches 77. In general
the depth is tiles x (regions + 1) - 2 + 7 for windows longer than the
patch FIFO (eight items).

Shorter windows let more windows close in the FIFO, and in the model the
queue's room then stops the stream. At 80 entries the room falls when the
74th entry arrives, with 76 windows closed. That is still more than 72, so
every tile holds its eight regions whatever the window size. In the block,
windows of seven or eight events can still stop the stream at the patch
FIFOs, and the interface gives the figures of both cases (Stall capacity).
Windows of four pairs or fewer also leave the readout while the stream is
stalled, because the word buffer and the output register take five pairs, so
a few more close.

The same count gives the model's other two figures. The released top has no
head register and a 16-entry queue, so in the model its room falls at
16 - 7 + 1 = 10 entries, with 11 windows closed, where its regions and tiles
could take 8 x (4 + 1) = 40. A 64-entry queue with a head register would stop at
64 - 7 + 1 = 58 entries and 60 windows, with tiles 0 to 3 holding eight
windows and tiles 4 to 7 holding seven.

=========================  =======  ====  =======  =====  =============  ==========
Queue                      Regions  Head  Entries  Model  Stall run      Stopped by
=========================  =======  ====  =======  =====  =============  ==========
released                   4        no    16       11     14 (13)        queue room
64 entries                 8        yes   64       60     63 (62)        queue room
derivative, long windows   8        yes   80       72     72 (72)        patch FIFO
derivative, short windows  8        yes   80       76     80 (79)        queue room
=========================  =======  ====  =======  =====  =============  ==========

A window counts as closed when the syndrome port has taken its closing
row, since the close queue push is decided from that row. The model column
comes from the reference model (``stall_windows`` in
``model/qdec_model.py``), which streams one event a row and matches without
delay. The stall run column is the bench's ``stall`` run, which streams
windows of 9 to 32 events at ``WIN_ROUNDS`` 4 and then windows of 1 to 5
events at ``WIN_ROUNDS`` 1, all eight patches in patch order with
``cor_tready`` low. ``WINDOWS`` is in parentheses. The first two rows are
the same run on copies of the RTL, the released 1.2 RTL and the derivative
with its room set for 64 entries, and both fail it as they must. In every
run the correction stream that followed equalled the model's, and the
queue's assertion held.

In the RTL the room is registered. Rows are read every second cycle at most,
and the room counts a row's first push from the sixth cycle after its read
and a second push from the seventh, so the next two rows are read without
it. In patch order the closing rows follow each other, so rows read before
the room falls still close their windows, and a queue that stops by its room
takes two or three windows more than the model. The port's register then
holds one more row. When that row closes a window, ``WINDOWS`` stays one
behind for as long as the stall lasts, and when it closes nothing,
``WINDOWS`` counts every closing row taken. Short windows add those that
leave through the word buffer. Where the patch FIFO stops the stream, the
figure is exact, and it is the one that the sign-off goal
``bench_stall_windows`` (at least 64) reads.

The run's third phase sends one event a window at ``WIN_ROUNDS`` 1, so
the first five windows leave their pair through the word buffer and seven
descriptors are out of the queue's count. The room then falls six cycles
after the 81st closing row is read, and the port takes exactly 700 rows
(``FIGURE stall_rows``, as ``stall_rows`` in the reference model gives).

Memory BIST
~~~~~~~~~~~

March C- runs on all eighteen macros at once: the previous-round memory,
the sixteen banks and the queue macro. The controller is the released one
with wider fail bits. The queue macro has 64 words like the previous-round
memory and takes the same enable, which is active on addresses 0 to 63 of
each element. Each wrapper registers the controls and its read compare as
before, so ``DONE`` still rises 2,563 cycles after the start. Each macro
has its own fail bit, in this order: 0 the previous-round memory, 1 + j
bank j (1 to 16), 17 the queue macro. A stuck bit in one macro sets only
that macro's bit.

The queue macro's contents are not kept across a reset or BIST. Its
pointers are cleared with the readout, so the queue starts empty.

Outline
~~~~~~~

The eight tiles stand as in the released top, two columns of four, all in
R0 at the released pitches, and the west and north strips hold the same
units. The east strip holds the collector, the readout, the queue SRAM and
the sixteen banks. Each strip is sized from its units' area as in the
released top.

========================  ==============================================
Item                      Derivation
========================  ==============================================
array                     62.1 + 73.728 = 135.828 um wide,
                          65.34 + 3 x 77.22 = 297.0 um high
west strip                8.7 um of logic (1,026.9 um2), the 14.63 um
                          previous-round SRAM and its halos: 27.648 um,
                          then 28.944 um to put the tiles' M7 landings on
                          a track (below)
east strip                9.5 um of logic (1,129.6 um2), four bank columns
                          of 8.36 um, three 8.046 um pin-access gaps and
                          the halos: 71.1 um, then 81.198 um to put the
                          bank columns on M7 pairs (below)
south strip               20 rows, 5.4 um
north strip               a corridor as tall as the row channel, 11.88 um
                          (its logic alone needs 7.4 um)
core                      245.970 x 314.280 um
die                       247.698 x 316.44 um, with 0.864 um and 1.08 um
                          margins (goals 250 x 320 um)
========================  ==============================================

Banks and the queue SRAM
~~~~~~~~~~~~~~~~~~~~~~~~

Tile row r's four banks (banks 4r to 4r + 3, those of tiles 2r and
2r + 1) stand side by side at the row's mid-height, bank j in column
j mod 4 from the west, all in R0 with pins facing west. The first column
faces the strip's logic, and each later column keeps a gap of at least 4 um
of rows between the halos on its pin side, as in the wide top. The gaps
hold the registers that drive and read the outer banks.

Each bank column also stands on a VDD and VSS pair of M7 straps, a micron
inside the banks' edges, so that the banks' own grids are fed from above.
From the released top's place each column moves east until a pair fits,
which moves the first column 4.0 um and widens the gaps from 8.046 um to
10.054 to 10.108 um, 10.1 um in all. The columns stand at x = 183.168, 201.582, 220.050 and
238.464 um.

The queue SRAM (5.51 x 11.2 um) stands in the first bank column in R0,
between tile rows 1 and 2 at the array's middle (x = 187.110 um,
y = 149.376 um), with its pins facing the readout. It is narrower than the
M7 pitch (9.216 um) and could sit between two pairs, as the previous-round
SRAM of the first pass did (2.21% of drop against 1.4%), so its x puts the
pair nearest to the column's middle across its middle. The floorplan check
holds that every SRAM of the derivative has an M7 strap of each rail
across it, and each bank's column, orientation and gap.

The north strip holds the register file and a BIST controller with
eighteen fail bits. At the released height (9.45 um) its wiring beside the
column channel's mouth overflowed the global route by 53 tracks, so it is
as tall as a row channel.

Tile landings
~~~~~~~~~~~~~

The grid snaps its M7 straps to the M7 tracks (16 nm offset, 64 nm pitch),
so where the array's origin falls between tracks decides where the straps
land on each tile. The tile's own drop analysis feeds its M6 pins at
3.040 um from its origin and every 9.216 um after. The released tops' origin
gives exactly that. The derivative's wider west strip put it 16 nm off, so
the array's origin moves east in steps of 0.432 um (the M5 pitch and the
site) until the landing lies on a track, here by 1.296 um.

Clock
~~~~~

The clock is the released top's: the root at the array's centre, the
spine on release 1.2's rule from the first route, and a feed to each strip
whose delay buffers bring the strip's registers, on average, to the tiles'
arrival. The east strip's feed reaches the four bank columns through the
leaf tree, and each SRAM's clock pin joins the leaf of its nearest
register after the tree is built, so that the banks and the queue SRAM
are clocked with the logic that reads and writes them. At SS the tile
clock pins arrive at 188.6 to 191.4 ps (budget 240 ps), the deepest tile
flop at 368.9 ps (590 ps), and the skew across the hierarchy is 48.7 ps
(100 ps).

Grid, bumps and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The grid is the released top's, with the queue SRAM given the
previous-round SRAM's macro grid and every SRAM under an M7 pair (above).
The bumps stay a 50 um checkerboard from the die's lower-left corner, 15
VDD and 15 VSS over five columns and six rows. The fifth column
(x = 225 um) lies on the 247.7 um die, and the next (275 um) is more than
half a pitch away, so the east strip does not reach for it.

The sixteen banks raise the peak-workload power from 55.0 to 82.9 mW, most
of it the SRAMs' view power. At workload power the top's share is 1.39% on
VDD, at bank 15 in the north-east corner 18 um east of the last bump
column, and 1.32% on VSS, against 1.4%. With the tile's own drop added at
1.25 times power, the worst tile placement reads 0.91% against 3% (tile 7,
VDD, runs/qdec_top_deep_ir_placements.rst).

Clock-gated derivative (release 5.0)
------------------------------------

Release 5.0 adds ``qdec_top_lp``, release 1.2's top with the clocks of its
register groups gated. The released top clocks its 4,036 registers in every
cycle, and 2,978 of them hold their value through a feedback multiplexer in
most cycles (release 1.2's synthesis), while each draws about as much power
as a register that changes. The derivative gives every group of registers
that loads under one condition a clock gate, which opens only in the cycles
in which release 1.2's registers take a new value.

The function is release 1.2's cycle for cycle, at every output bit that
release 1.2 defines, as the interface states it (Clock-gated derivative).
Ports, pins, outline, floorplan, grid, clocks, modes and budgets are release
1.2's. The tile is the released hard macro, and the SRAMs and the clock
spine keep their clocks. The RTL is release 1.2's (the frozen sources with
the 1.1 patches) with ``eco/lp_rtl.patch`` on top. The patch changes the
FIFO, the distributor, the readout, the collector, the extractor and its
event encoder, the register file, the BIST controller, the APB bridge and
the top, and the top's synthesis reads ``qdec_clock_gate`` as well.

Gating
~~~~~~

A gate's enable is true in every cycle in which release 1.2's registers of
its group do not hold their value:

- the load itself,
- every synchronous clear (the end of BIST, a flush, a ``CLEAR`` write, a
  window restart), and
- the reset that resets the registers, which is ``core_rst`` in the
  register file and the BIST controller and the unit's own reset copy in
  the datapath. A BIST start and a running BIST assert the copies, so the
  end of BIST reaches the gates through them.

Registers without a reset or a clear have their load alone. The enable is
a combinational function of the registers and inputs that make up release
1.2's condition, and no state is added. A registered or pre-decoded enable
is not used, because it opens a gate one cycle late. In a patch FIFO, for
example, the second event of a row arrives in the cycle after the first,
and would land in an entry whose gate is still closed. With the gates read
as load enables, the derivative's registers are therefore release 1.2's,
name for name, and in ``func`` mode each gate rises exactly in the cycles in
which release 1.2's registers of its group do not hold.

Where the enable is the load condition, the registers are written on the
gated clock without a condition, and synthesis drops their feedback
multiplexers. Where one gate serves several conditions, release 1.2's
next-value logic stays behind it. These are the collector's four counts of
a bank (the region select), its region pointers and done bits, the
encoder's mask (load or shift), and the clears of the counters and of the
longest round lengths.

Each gate is a ``qdec_clock_gate`` named ``u_gate_<group>`` in the module
that holds its group, and its clock is ``<group>_clk``. Its drive follows
its fan-out: x2 up to 16 registers, x3 up to 32, x4 up to 64 and x5 above.

Gating table
~~~~~~~~~~~~

The shares below are the cycles in which release 1.2's condition is true,
counted in release 1.2's RTL on the workload run (``+test=workload
+seed=1``, in the simulator). Run is the share over the whole run (10,365
cycles of ``clk``), and peak the share over the run's peak window (773.2 to
7,253.2 ns, 6,872 cycles), which the power check reads. The ``pclk``
groups count ``pclk`` cycles (978 and 648). Where a group has several gates,
the share is their mean. Registers are those that release 1.2's synthesis
keeps, and the saving is derived under Power.

.. list-table::
   :header-rows: 1
   :widths: 30 9 27 7 7 8 12

   * - Gates
     - Registers
     - Enable
     - Run (%)
     - Peak (%)
     - Saving (uW)
     - Gated
   * - ``u_distributor.g_patch[k].u_fifo.g_entry[e].u_gate_entry``
     - 64 x 15
     - ``push``, write pointer = e
     - 0.46
     - 0.57
     - 1,222
     - yes
   * - ``u_distributor.g_patch[k].u_gate_event`` (``evt_data``)
     - 8 x 12
     - ``send_event[k]``
     - 3.70
     - 4.66
     - 117
     - yes
   * - ``u_readout.u_queue.g_entry[e].u_gate_entry``
     - 16 x 19
     - ``push``, write pointer = e
     - 0.03
     - 0.04
     - 389
     - yes
   * - ``u_readout.u_words.g_entry[e].u_gate_entry``
     - 4 x 45
     - ``push``, write pointer = e
     - 5.11
     - 6.42
     - 216
     - yes
   * - ``u_readout.u_gate_window`` (``window_patch``, ``window_base``)
     - 19
     - ``queue_pop``
     - 0.46
     - 0.58
     - 24
     - yes
   * - ``u_readout.u_gate_fetch`` (``fetch_last``, ``fetch_patch``,
       ``fetch_base``)
     - 20
     - ``read_grant``
     - 20.44
     - 25.67
     - 19
     - yes
   * - ``u_collector.g_bank[k].u_gate_count`` (``count[k]``)
     - 8 x 28
     - ``window_done[k]``
     - 0.06
     - 0.08
     - 287
     - yes
   * - ``u_collector.g_bank[k].u_gate_region`` (``fill_count``,
       ``fill_region``, ``head_region``, ``done``)
     - 8 x 15
     - ``rst``, ``write_valid[k]``, ``window_done[k]``,
       ``release_here[k]``
     - 2.84
     - 3.87
     - 148
     - yes
   * - ``u_extractor.u_gate_port`` (``port_*``)
     - 55
     - ``accept``
     - 3.70
     - 4.50
     - 67
     - yes
   * - ``u_extractor.u_gate_write`` (``write_*``)
     - 55
     - ``issue``
     - 3.70
     - 4.51
     - 67
     - yes
   * - ``u_extractor.u_gate_row`` (``row_mask`` to ``row_limit``)
     - 91
     - ``keep_row``
     - 3.70
     - 4.51
     - 111
     - yes
   * - ``u_extractor.g_window[p].u_gate_window`` (``window_base[p]``,
       ``window_count[p]``)
     - 8 x 23
     - ``row_fresh``, ``row_patch`` = p, not ``rst``
     - 0.46
     - 0.56
     - 234
     - yes
   * - ``u_extractor.u_gate_close`` (``row_push_patch``, ``first_base``,
       ``second_base``)
     - 35
     - ``row_fresh``
     - 3.70
     - 4.51
     - 43
     - yes
   * - ``u_extractor.u_encoder.u_gate_row`` (``patch`` to ``marker``)
     - 20
     - ``load``, ``load_ready``
     - 3.78
     - 4.64
     - 24
     - yes
   * - ``u_extractor.u_encoder.u_gate_mask`` (``mask``, ``close_first``,
       ``index``, ``overflowed``)
     - 35
     - ``load`` and ``load_ready``, or ``emit``
     - 29.73
     - 36.44
     - 29
     - yes
   * - ``u_extractor.u_encoder.u_gate_item`` (``item_patch``,
       ``item_data``)
     - 18
     - ``emit``
     - 29.72
     - 36.42
     - 15
     - yes
   * - ``u_regs.g_counter[i].u_gate_counter`` (``count[i]``)
     - 6 x 32
     - ``rst``, ``clear``, ``count_step[i]``
     - 9.28
     - 11.25 (``EVENTS`` 36.3)
     - 218
     - yes
   * - ``u_regs.g_tile[k].u_gate_tile_max``
     - 8 x 8
     - ``rst``, ``clear``, tile matching and its round length above
       ``tile_max[k]``
     - 0.18
     - 0.01
     - 82
     - yes
   * - ``u_bist.u_gate_sequencer`` (``active``, ``element``, ``step``,
       ``second``)
     - 13
     - ``rst``, ``start``, ``active``
     - 0.17
     - 0.00
     - 17
     - yes
   * - ``u_bridge.u_gate_transfer`` (``apb_write``, ``apb_addr``,
       ``apb_wdata``), on ``pclk``
     - 18
     - ``setup_phase``
     - 16.16
     - 16.67
     - 2
     - yes
   * - ``u_bridge.u_gate_response`` (``apb_prdata``, ``apb_error``), on
       ``pclk``
     - 33
     - ``take_response``
     - 16.16
     - 16.67
     - 3
     - yes
   * - ``u_bridge.u_gate_request`` (``req_write``, ``req_addr``,
       ``req_wdata``)
     - 18
     - ``open_request``
     - 1.52
     - 1.57
     - 23
     - yes
   * - ``u_bridge.u_gate_hold`` (``hold_rdata``, ``hold_error``)
     - 33
     - ``respond``
     - 1.52
     - 1.57
     - 42
     - yes
   * - readout output register (``out_*``)
     - 55
     - ``out_load``
     - 99.98
     - 100.00
     - 0
     - no, loads in every cycle while ``cor_tready`` is high
   * - readout read index (``index``)
     - 7
     - ``queue_pop``, ``read_grant``
     - 20.91
     - 26.25
     - 0
     - no, seven registers
   * - FIFO pointers, each FIFO
     - 2 x 3 to 2 x 5
     - ``rst``, ``push`` or ``pop``
     - up to 4.68
     - up to 5.63
     - 0
     - no, a pointer is its own group of five or fewer
   * - extractor flush walk (``flush_pending``, ``flush_walk``,
       ``flush_patch``)
     - 5
     - ``rst``, flush request, start and step
     - 0.27
     - 0.15
     - 0
     - no, five registers
   * - ``win_rounds``
     - 5
     - ``rst``, its write
     - 0.17
     - 0.00
     - 0
     - no, five registers

The 144 gates clock 2,787 registers (2,841 bits in the RTL, since
synthesis removes bits 31 to 5 of the bridge's write data, which nothing
reads). Each gate's instance path and registers are listed for the
testbench in the same form as the first column. The distributor's other
state (the sent flags, ``busy``, ``evt_valid`` and ``evt_last``) and the
extractor's memory clear are groups of one to seven registers and stay on
the clock as well. Registers that load in every cycle in release 1.2 have no
condition to gate on and keep the clock: the tile status copies in the top
and the register file (272), the collector's capture and write registers
(432), the readout's and the extractor's close push registers, the register
file's response, the BIST controller's macro controls and each SRAM
wrapper's BIST registers.

Release 1.2's synthesis and the derivative's, with the top's synthesis
script and settings, compare as follows.

==============================  ============  ============
Figure                          Release 1.2   Derivative
==============================  ============  ============
registers                       4,036         4,036
enable registers                2,978         548
clock gates                     0             144
cells, macros aside             14,708        11,217
cell area, macros aside (um2)   2,198.5       1,884.5
clock estimate, worst path      76 ps short   67 ps short
==============================  ============  ============

Of the derivative's 548 enable registers, 344 sit behind gates with their
next-value logic (the collector's counts and region state), and 204 are
the ungated groups above. The gates add 144 cells and remove 3,635 others,
almost all of them feedback multiplexers and their select buffers. The
clock estimate's worst path runs from ``presetn`` to ``apb_pslverr`` in
both.

Enable timing
~~~~~~~~~~~~~

A gate latches its enable while ``clk`` is low, and as a node of the clock
tree it receives the edge before its registers do. An enable must
therefore settle a tree stage earlier than a data input of the same
registers, about 140 ps earlier in the synthesis estimate. Setup and hold
of every enable path are timed at SS and FF in both modes like any
register path. An enable path that fails after placement and sizing is
mended by taking its group off the gate, with the reason added to the
gating table.

The deepest enables in the derivative's synthesis are these. Their slack
is given by the synthesis estimate, which holds the gates' earlier clock
but lists only its latest paths, and with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Gate
     - Estimate
     - Ideal
     - Path
   * - ``u_extractor.u_gate_row``
     - +0.6 ps
     - +69 ps
     - ``write_patch`` selects a window base, and the sign of the 16-bit
       offset decides ``late``
   * - encoder ``u_gate_mask``
     - +11.7 ps
     - +41 ps
     - the mask's lowest set bit decides ``load_ready``, and a patch FIFO's
       pointers decide ``emit``
   * - encoder ``u_gate_row``
     - not listed
     - +47 ps
     - as the mask's gate, through ``load``
   * - ``u_extractor.u_gate_write``
     - not listed
     - +69 ps
     - ``issue``, through ``row_free`` and the encoder's ``load_ready``

Every other enable has at least 200 ps by the ideal clocks, the FIFO
entries and tile event registers of the distributor being the next (from
the read pointer through the head entry's flags). The four groups above
hold 201 registers and 231 uW of the saving. With all four ungated, the
saving would still be 3.17 mW against the 2.18 mW needed.

Test
~~~~

Every gate takes ``test_enable``, which the top forms from ``scan_en`` or
``test_mode`` as the tile does, through a new ``test_enable`` input of the
FIFO, the distributor, the readout, the collector, the extractor, the
event encoder, the register file, the BIST controller and the bridge. The
bridge's two gates on ``pclk`` take the same signal. In ``shift`` mode
every gate is open and every register shifts, and with ``test_mode`` high
the gates also stay open for capture. The register count is release
1.2's, so the top's chains keep their lengths, and the gates are not scan
cells.

While ``test_mode`` is high the enables are not observed, so scan capture
does not test the enable logic. Simulation covers it: the derivative is
compared with release 1.2 in every cycle, and each gate's rising edges are
counted against the cycles in which release 1.2's registers of its group
do not hold (Gating).

Power
~~~~~

Release 1.2's sign-off (``qdec_top-spine``, workload run, peak window, TT)
gives 54.99 mW in all, of which 5.18 mW are sequential, 2.85 mW clock and
0.31 mW combinational. 5.18 mW over 4,036 registers is 1.28 uW a register,
drawn whether the register changes or not. A gated register draws it only
in the cycles in which its gate is open, so a group saves its registers x
1.28 uW x (1 - peak share), and a ``pclk`` group a tenth of that
(943 ps against 10 ns).

- Sequential. The goal of 3.0 mW needs 2.18 mW saved. The gated groups
  save 3.40 mW (gating table), most of it in the patch FIFOs (1.22 mW), the
  close queue (0.39 mW), the collector's counts (0.29 mW), the extractor's
  windows (0.23 mW), the counters (0.22 mW) and the word buffer
  (0.22 mW). The estimate is 5.18 - 3.40 = 1.78 mW.
- Clock. A gated register's clock pin (0.475 fF in the TT library) no
  longer switches in the closed cycles. Over the peak window that is
  2,652 registers' worth, or 2,652 x 0.475 fF x (0.7 V)² x 1.06 GHz =
  0.65 mW, and more with their leaf wires. The 142 gates on ``clk`` add
  their clock pins, 142 x 2.19 fF x (0.7 V)² x 1.06 GHz = 0.16 mW, and
  about 0.36 fJ a cycle inside a closed gate, 0.05 mW. The estimate is
  2.85 - 0.65 + 0.21 = 2.41 mW or less, against the goal of 2.8 mW.

The tiles and the SRAMs draw as in release 1.2, since their clocks and
activity are unchanged.
