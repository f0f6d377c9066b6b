Verbena-QDEC integration notes
==============================

``qdec_top`` is a hard block of 196.398 x 313.47 um. It takes syndrome rows
from the ingest block on the west edge and sends matched pairs to the
qubit-control block on the east edge. The chip's APB master reaches it on the
north edge and the tester on the south edge. It holds eight placements of the
hardened ``qdec_tile`` and nine SRAMs, routes signals on M1 to M7, and carries
power on M7 to M9 from the bumps above it. The ports and registers are
specified in *Verbena-QDEC interface* and the design in *Verbena-QDEC
specification*. These notes give what the chip team needs to place, clock,
power and test the block.

These notes describe release 1.2, and the last sections the 1.25 GHz
grade of release 2.0, the wide derivative of release 3.0, the deep
derivative of release 4.0 and the clock-gated derivative of release 5.0. Release 1.1 added the ``SPLITS`` counter
to the routed top of release 1.0 by an ECO; release 1.2 changes only metal:
the top's clock spine is routed again on M6 and M7 under a non-default rule
(minimum width, double spacing), with the same netlist, cells and function
as release 1.1. Outline, pins, grid and clock tree buffers are those of
release 1.0. Unless a line names another run, the figures come from the
release 1.2 run (``runs/release.rst``). The SRAMs are
abstract models with a typical timing view only. Every figure that rests on
them (timing into and out of the SRAMs, their power and the drop near them)
is an estimate, and is marked so below.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the 1.2
top, the tile and their sign-off runs, and checks that every file is there
and not empty. ``make views-1.1`` and ``make views-1.0`` write those of the
earlier releases into ``build/views_1_1`` and ``build/views_1_0``.

.. list-table::
   :header-rows: 1

   * - View
     - ``qdec_top``
     - ``qdec_tile``
   * - layout
     - GDS with the tiles merged
     - GDS
   * - abstract
     - LEF
     - LEF, and Liberty at SS, TT and FF
   * - netlist
     - final Verilog, tiles as instances
     - final Verilog
   * - parasitics
     - SPEF at SS, TT and FF
     - SPEF at SS, TT and FF
   * - constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``
   * - pin order
     - every pin with edge, layer, position and direction
     - the same
   * - timing
     - setup at SS, hold at TT and FF, both modes, and flat timing across
       both levels
     - setup at SS, hold at TT and FF, both modes
   * - IR maps
     - static drop on VDD and VSS at 1.25 times peak power
     - the same

The SRAMs appear in the GDS as empty cells with the macros' names, because
the kit gives them no layout. The chip's GDS merge must supply it. The kit has one set
of extraction rules, so the three SPEF files of a level are equal, and
corner differences come from the cell libraries alone. The SDC files are
written out from the mode constraints and need no other file. Each port
budget in them counts from the clock pin of the register whose arrival is
nearest the mean (``-reference_pin``), which is how the block's own
constraints place the budget.

Outline and pins
----------------

The block is a rectangle with its origin at the lower-left corner. Signal
pins are on M4 (west), M5 (north and south) and M6 (east), with their centres
0.2 um inside the edge. The pin order file gives each pin's exact place.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - west
     - M4
     - ``clk``, ``rst_n``, ``syn_tvalid``, ``syn_tdata[63:0]``, ``syn_tready``
     - y 143.9 to 169.6, ``clk`` at 156.5
   * - east
     - M6
     - ``cor_tvalid``, ``cor_tdata[63:0]``, ``cor_tlast``, ``cor_tready``
     - y 139.9 to 173.9
   * - north
     - M5
     - ``pclk``, ``presetn``, ``apb_*``
     - x 82.5 to 114.0
   * - south
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - x 3.2 to 193.0

The stream pins sit at mid-height, beside the port registers and the
previous-round SRAM on the west side and the readout on the east side. The
neighbours should face them, so that each stream wire stays short.

Supplies and bumps
------------------

The block has one supply, VDD and VSS at 0.7 V. M1 and M2 rails, M5 and M6
straps and the tiles' M6 supply pins are fed by M7 straps at a 9.216 um
pitch. Above them, M8 horizontal straps at 6.25 um and M9 vertical straps,
both 2 um wide, carry power only. The supply pins are the M9 straps, 15 a
rail, each 2 um wide and 311.3 um long, at x = 10 + 12.5 k um for VDD and
x = 13 + 12.5 k um for VSS (k = 0 to 14).

The grid assumes bumps on a 50 um checkerboard from the block's lower-left
corner. The first bump centre is at (25, 25) um, a bump is VDD where its
column and row indices add up to an even number and VSS otherwise, and each
pad is 16 um wide. Every bump whose pad lies wholly on the block is used:
four columns and six rows, twelve bumps a rail. The sign-off drop analysis is
fed at those bumps only, so the chip must place the block on its bump grid
with the same offset, or run the analysis again with its own bumps.

.. list-table::
   :header-rows: 1

   * - Drop at peak-workload power (TT)
     - VDD
     - VSS
     - Limit
   * - top, bumps to its cells and the tile pins
     - 1.11% (7.75 mV)
     - 1.13% (7.89 mV)
     - 1.4%
   * - tile, M6 pins to its cells
     - 0.24% (1.66 mV)
     - 0.26% (1.78 mV)
     - 1.0%
   * - both at the worst tile, at 1.25 times power
     - 0.86% (tile 7)
     - 0.90% (tile 7)
     - 3%

The largest drops are at the SRAMs, so they are estimates. The table per
tile placement is in ``runs/qdec_top_spine_ir_placements.rst``, and maps
of each rail at 1.25 times power are in ``doc/images/ir_qdec_top_VDD.png`` and
``doc/images/ir_qdec_top_VSS.png``.

Clocks
------

``clk`` is the core clock at 943 ps (1.06 GHz). ``pclk`` is the APB clock at
10 ns and is asynchronous to ``clk``. Both enter on their pins with no clock
generation inside the block. The trees are built in the block. The
neighbours' registers should be clocked at the arrival that the block's own
registers see, because the port budgets below count from that arrival.

.. list-table::
   :header-rows: 1

   * - Arrival from the pin (ps)
     - SS
     - TT
     - FF
   * - ``clk``, mean at the block's registers
     - 307.1
     - 229.8
     - 186.2
   * - ``clk``, registers on the ports
     - within 8.1 of the mean
     - within 7.6
     - within 6.3
   * - ``clk``, latest register (inside a tile)
     - 369.5
     -
     - 225.7
   * - ``pclk``, mean at the block's registers
     - 311.1
     - 233.4
     - 189.8

The chip's tree should therefore reach the ingest block's output registers
and the qubit-control block's input registers about 308 ps (SS) after it
reaches the ``clk`` pin, so that the stream registers on both sides of each
boundary are balanced. Across both levels the skew is 44.6 ps at SS and
31.4 ps at FF (``make checks-spine``). The clock-pin slew is 44.6 ps at TT.
Release 1.2 moved the mean arrival 1.5 ps earlier at SS and the latest
register 1.7 ps earlier, so a chip tree balanced to release 1.1 stays
within 1.5 ps of release 1.2.

Resets
------

Both resets are asynchronous and active low, and are released through
two-flop synchronizers inside the block. Neither needs the other, and they
may be asserted and released in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Alone, it resets
     - After release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the whole decoder, the register file and BIST
     - ``syn_tready`` stays low while the previous-round memory is cleared,
       and APB transfers served within 8 ``clk`` cycles may end with an
       error
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB port and both halves of its handshake
     - the APB port answers again once its synchronizer has released

While ``rst_n`` is low, the APB port answers every transfer with
``apb_pslverr`` and no effect. ``presetn`` leaves decoding running. The usual
order at power-up is both low, ``presetn`` released, and ``rst_n`` released,
after which software reads ``STATUS.EMPTY`` and sets ``WIN_ROUNDS``.

Port budgets
------------

Each budget is the time that the block leaves outside it, counted from the
mean arrival at its registers in the table above. Inputs are characterized
with a BUFx4 driver and outputs with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Input delay, max
     - Output delay, max
     - Clock
   * - syndrome stream (``syn_*``)
     - ``func``
     - 377 ps
     - 377 ps
     - ``clk``
   * - correction stream (``cor_*``)
     - ``func``
     - 472 ps
     - 472 ps
     - ``clk``
   * - APB (``apb_*``)
     - ``func``
     - 4 ns
     - 4 ns
     - ``pclk``
   * - scan chains 0 to 38, ``scan_en``, ``test_mode``
     - ``shift``
     - 4 ns
     - 4 ns
     - ``clk`` at 10 ns
   * - scan chain 39
     - ``shift``
     - 4 ns
     - 4 ns
     - ``pclk`` at 10 ns
   * - ``rst_n``, ``presetn``
     - both
     - asynchronous, 943 ps to the synchronizers
     -
     -

Every minimum delay is 0. The block's worst port path in ``func`` starts at
``cor_tready`` and has 47.6 ps of slack at SS across both levels with the
full 472 ps outside (``make checks-spine``). In
``func``, the scan ports are held to a tenth of the period and carry no data,
and ``scan_en`` and ``test_mode`` must be held low.

Scan
----

The block has 40 chains. Every chain shifts on the rising edge, has no lockup
latch and stays within one clock. Because each ASAP7 scan flop passes its
value on inverted, a chain of odd length gives the inverse of what was
shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Length
     - Clock
     - ``scan_out`` after L edges
   * - 4k (k = 0 to 7)
     - tile k, chain 0
     - 679
     - ``clk``
     - inverted
   * - 4k + 1 to 4k + 3
     - tile k, chains 1 to 3
     - 680
     - ``clk``
     - as shifted in
   * - 32
     - top, ``clk`` domain
     - 564
     - ``clk``
     - as shifted in
   * - 33, 34, 36 to 38
     - top, ``clk`` domain
     - 563
     - ``clk``
     - inverted
   * - 35
     - top, ``clk`` domain
     - 595
     - ``clk``
     - inverted
   * - 39
     - top, ``pclk`` domain
     - 54
     - ``pclk``
     - as shifted in

The first stage of each synchronizer and the reset synchronizers' flops are
not scanned. The test protocol is:

- ``test_mode`` is high for the whole test. It holds every clock gate open
  and bypasses the reset synchronizers, so ``rst_n`` and ``presetn`` act
  directly and must be held high while patterns shift and capture.
- ``scan_en`` is high while the chains shift and low for capture.
- The tester drives ``clk`` and ``pclk`` in phase from one 10 ns clock. A load
  of the longest chain takes 680 cycles, 6.8 us.

In test mode ``clk`` and ``pclk`` must reach their pins within X ps of each
other when ``clk`` is later, and within Y ps when ``pclk`` is later. Sign-off
times both pins from one clock in shift, so skew between them comes out of
the hold slack of the APB bridge's crossing registers. X is the worst
shift-mode hold slack at FF from the ``pclk`` registers to the ``clk``
registers (the request synchronizer and the transfer words), and Y the worst
from the ``clk`` registers to the ``pclk`` registers (the acknowledge
synchronizer and the read data). Both keep the constraints' 8 ps hold
uncertainty in hand.

.. list-table::
   :header-rows: 1

   * - Top
     - X, ``clk`` later
     - Y, ``pclk`` later
   * - ``qdec_top`` (release 1.2)
     - 22.7 ps
     - 23.5 ps
   * - ``qdec_top_fast``
     - 28.4 ps
     - 20.5 ps
   * - ``qdec_top_wide``
     - 6.7 ps
     - 56.2 ps
   * - ``qdec_top_deep``
     - 25.3 ps
     - 26.4 ps
   * - ``qdec_top_lp``
     - 18.3 ps
     - 19.6 ps

The figures are ``make crossing-hold`` on the released sign-off databases
(``runs/qdec_top_test_skew.rst``).

Shift and capture at 10 ns are timed in the ``shift`` mode, with ``scan_en``
left free. A shift simulation of the final netlists passes a sequence through
every chain with no wrong bit (``make checks-spine``, with the chain order
traced from release 1.1's ECO netlist, which release 1.2 keeps).

Memory BIST
-----------

The BIST runs March C- on all nine SRAMs at once and is run over APB:

1. Stop the syndrome stream, write 1 to ``CTRL.FLUSH`` (0x004) so that the
   open windows close, and let the correction stream drain. Then read
   ``STATUS`` (0x00C) until ``EMPTY`` is 1.
2. Write 1 to ``BIST_CTRL`` (0x030). The write ends with ``apb_pslverr`` if the
   decoder is not empty or a test is running, and then nothing starts.
3. Poll ``BIST_STATUS`` (0x034) until ``DONE`` (bit 1) is 1. ``DONE`` rises
   2,563 ``clk`` cycles (2.42 us) after the start is accepted.
4. ``FAIL`` (bit 2) is 1 if any macro failed, and bits 24 to 16 name them
   (bit 16 the previous-round memory, bits 17 to 24 banks 0 to 7).

``syn_tready`` stays low during the test and the clear that follows, whose
cycles *Verbena-QDEC interface* gives (Memory BIST). Decoding then starts
as after a core reset, with the registers kept. In the
sign-off run's gate simulation of the final netlist, the test read ``DONE``
2,652 cycles after the start write, including the APB polling
(``runs/qdec_top_bist.rst``).

Power
-----

Power is for the peak workload (every tile matching full windows while the
syndrome stream is saturated) at TT, 0.7 V, with activity from the workload
simulation.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - one tile
     - 2.48 mW
   * - eight tiles
     - 19.8 mW
   * - nine SRAMs (estimate)
     - 26.9 mW
   * - top logic and clock tree
     - 8.3 mW
   * - ``qdec_top``
     - 55.0 mW

The SRAM figure comes from the kit's Liberty, which charges 1.345 pJ on every
clock edge whether the macro is accessed or not. The specification's estimate
for the SRAMs is 12.8 mW, so the block total is likely to be high by about
14 mW.

The 1.25 GHz grade
------------------

``qdec_top_fast`` is the same block built again for an 800 ps core clock,
with the same function, ports, registers, pin edges and layers, bumps,
clocks, resets and scan as above. It is a separate hard block with views of
its own (``make views-fast`` into ``build/views_fast``), and it is placed in
place of ``qdec_top``, not beside it. What differs for the team that places
it:

.. list-table::
   :header-rows: 1

   * - Item
     - ``qdec_top``, release 1.2
     - ``qdec_top_fast``
   * - outline
     - 196.398 x 313.47 um
     - 196.884 x 313.740 um
   * - west pins (M4)
     - y 143.9 to 169.6, ``clk`` at 156.5
     - y 144.0 to 169.7, ``clk`` at 156.7
   * - east pins (M6)
     - y 139.9 to 173.9
     - y 140.0 to 173.9
   * - north pins (M5)
     - x 82.5 to 114.0
     - x 82.7 to 114.2
   * - south pins (M5)
     - x 3.2 to 193.0
     - x 3.2 to 193.5
   * - ``clk``
     - 943 ps
     - 800 ps
   * - syndrome port budget
     - 377 ps
     - 320 ps
   * - correction port budget
     - 472 ps
     - 400 ps
   * - root to any flop, skew (SS)
     - 369.5 ps, 44.6 ps
     - 366.1 ps, 35.1 ps
   * - peak-workload power
     - 55.0 mW
     - 64.8 mW (tiles 23.5 mW, SRAMs 31.4 mW estimate, top 9.9 mW)
   * - drop at workload power, top's share
     - 1.11% and 1.13%
     - 1.28% and 1.34%
   * - SLVT cells
     - none
     - 1.8% of the tile's, 0.3% of the top's

The pin order file of the fast views gives each pin's exact place; every
pin keeps its edge, layer and order. The APB, scan and ``shift`` budgets
and the reset and crossing rules are unchanged. The bumps are the same 12
VDD and 12 VSS on the 50 um grid from the block's lower-left corner. The
SRAM estimates of the specification scale with the clock to 15.1 mW, so
the fast block's total is likely to be high by about 16 mW.

The wide derivative
-------------------

``qdec_top_wide`` is release 1.2's block for a slot at most 170 um tall and
420 um wide, built around the released ``qdec_tile`` at 943 ps. Function,
ports, registers, pin edges and layers, clocks, resets, modes, port budgets
and scan are those above, and it is placed in place of ``qdec_top``. Its
views come from ``make views-wide`` into ``build/views_wide``. What differs
for the team that places it:

.. list-table::
   :header-rows: 1

   * - Item
     - ``qdec_top``, release 1.2
     - ``qdec_top_wide``
   * - outline
     - 196.398 x 313.47 um
     - 383.022 x 162.0 um
   * - west pins (M4)
     - y 143.9 to 169.6, ``clk`` at 156.5
     - y 68.1 to 93.9, ``clk`` at 80.8
   * - east pins (M6)
     - y 139.9 to 173.9
     - y 64.2 to 98.0
   * - north pins (M5)
     - x 82.5 to 114.0
     - x 175.8 to 207.5
   * - south pins (M5)
     - x 3.2 to 193.0
     - x 4.3 to 378.9
   * - bumps
     - 12 VDD and 12 VSS, 4 columns by 6 rows
     - 12 VDD and 12 VSS, 8 columns by 3 rows
   * - root to any flop, skew (SS)
     - 369.5 ps, 44.6 ps
     - 412.1 ps, 51.6 ps
   * - tile clock pins (SS)
     - within 240 ps
     - 227.6 to 234.5 ps
   * - peak-workload power
     - 55.0 mW
     - 55.1 mW (SRAMs and tiles 46.7 mW, top 8.5 mW)
   * - drop at workload power, top's share
     - 1.11% and 1.13%
     - 1.15% and 1.17%

The bumps stand on the same 50 um checkerboard from the block's lower-left
corner, VDD where column and row add up to an even number. The pin order
file of the wide views gives each pin's exact place. The scan ports stay on
the south edge, each tile's chains below its column.

The deep derivative
-------------------

``qdec_top_deep`` is release 1.2's block with a deeper pair store, for a
chip whose qubit-control block can hold ``cor_tready`` low for long: with
every patch streaming it lets each tile hold eight windows before
``syn_tready`` stays low, where release 1.2 stops after 14 windows in all. It is built around the released ``qdec_tile`` at 943 ps. Ports, pin
edges and layers, clocks, resets, modes, port budgets and scan are those
above, and it is placed in place of ``qdec_top``. Its views come from
``make views-deep`` into ``build/views_deep``. What differs for the team
that places it:

.. list-table::
   :header-rows: 1

   * - Item
     - ``qdec_top``, release 1.2
     - ``qdec_top_deep``
   * - outline
     - 196.398 x 313.47 um
     - 247.698 x 316.44 um
   * - west pins (M4)
     - y 143.9 to 169.6, ``clk`` at 156.5
     - y 145.4 to 171.1, ``clk`` at 158.0
   * - east pins (M6)
     - y 139.9 to 173.9
     - y 141.3 to 175.6
   * - north pins (M5)
     - x 82.5 to 114.0
     - x 108.1 to 139.6
   * - south pins (M5)
     - x 3.2 to 193.0
     - x 3.5 to 244.2
   * - bumps
     - 12 VDD and 12 VSS, 4 columns by 6 rows
     - 15 VDD and 15 VSS, 5 columns by 6 rows
   * - SRAMs
     - nine: one 64x28, eight 256x32
     - eighteen: one 64x28, sixteen 256x32, one 64x21
   * - peak-workload power
     - 55.0 mW
     - 82.9 mW (estimate, the SRAMs from their views)
   * - drop at workload power, top's share
     - 1.11% and 1.13%
     - 1.39% and 1.32% (limit 1.4%)
   * - ``ID``
     - 0x51DC_0240
     - 0x51DC_0340
   * - BIST fail bits
     - ``BIST_STATUS`` [24:16]
     - ``BIST_STATUS`` [25:16] by tile store, ``BIST_FAIL`` [17:0] by macro

The register map, the stall behaviour and the BIST of the derivative are in
*Verbena-QDEC interface* (Deep derivative). Software tells the two tops
apart by the version field of ``ID`` (3). The bumps stand on the same 50 um
checkerboard from the block's lower-left corner, VDD where column and row
add up to an even number, and the pin order file of the deep views gives
each pin's exact place.

The drop is close to its limit at the north-east bank (bank 15, 9.74 mV on
VDD at x = 242.6 um), 18 um east of the last bump column, and rests on the
SRAMs' view power.

The clock-gated derivative
--------------------------

``qdec_top_lp`` is release 1.2's block with the clocks of its own register
groups gated, for a chip that needs the decoder's power lower. Its outline,
pins, pin order, layers, bumps, grid, clocks, resets, modes, port budgets,
scan chains at the ports and register map are those above, and it is placed
in place of ``qdec_top`` with no change to the chip. Its views come from
``make views-lp`` into ``build/views_lp``. Only its power differs:

.. list-table::
   :header-rows: 1

   * - Part
     - ``qdec_top``, release 1.2
     - ``qdec_top_lp``
   * - eight tiles and nine SRAMs (SRAMs estimated)
     - 46.7 mW
     - 46.7 mW
   * - top logic, sequential
     - 5.2 mW
     - 1.8 mW
   * - top clock tree and gates
     - 2.8 mW
     - 2.2 mW
   * - top logic, combinational
     - 0.3 mW
     - 0.2 mW
   * - block
     - 55.0 mW
     - 50.8 mW
   * - drop at workload power, top's share
     - 1.11% and 1.13%
     - 1.07% and 1.14%

Both are at the peak workload, TT, 0.7 V, from the same workload window.
The saving rests on the load shares of that workload. A workload that keeps
the patch FIFOs and the close queue fuller opens their gates more often and
saves less. With every gate open, as in ``shift`` or with ``test_mode``
high, the top's own power is about release 1.2's.

Open items
----------

- Timing into and out of the SRAMs rests on their typical view, derated by
  10% each way, and is an estimate.
- The clock spine's rule keeps the minimum width, because the kit allows
  no double width on M6 and M7 and the next allowed width overloads the
  spine's buffers. No crosstalk analysis was run on it.
- The top's global route ends with 4 gcell edges one track over their
  adjusted capacity beside the previous-round SRAM. Detailed routing and DRC
  are clean.
- The hand-off GDS has empty SRAM cells.
- The top's drop analysis treats each tile as one node, so the top's share
  of the drop is known for each tile, not for each of its M7 landings.
