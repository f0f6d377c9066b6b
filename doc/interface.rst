Verbena-QDEC interface
======================

Verbena-QDEC takes syndrome rows of eight distance-15 surface-code patches on
one AXI4-Stream, turns changes between rounds into detection events, matches
the events of each patch in its own matcher tile and sends the matched pairs
on a second AXI4-Stream. A 32-bit APB3 port carries configuration, status and
the memory BIST. This document gives what is seen at the ports and registers,
fully enough to verify the design from. The reference model (``model/``)
implements every rule below.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - (943 ps)
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``syn_tvalid``, ``syn_tdata``
     - in
     - 1, 64
     - ``clk``
     - west
     - syndrome stream
   * - ``syn_tready``
     - out
     - 1
     - ``clk``
     - west
     - syndrome stream ready
   * - ``cor_tvalid``, ``cor_tdata``, ``cor_tlast``
     - out
     - 1, 64, 1
     - ``clk``
     - east
     - correction stream
   * - ``cor_tready``
     - in
     - 1
     - ``clk``
     - east
     - correction stream ready
   * - ``pclk``
     - in
     - 1
     - (10 ns)
     - north
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - ``pclk``
     - north
     - APB3 address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - north
     - APB3 response
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - ``clk``, ``pclk``
     - south
     - scan chains

``scan_en`` and ``test_mode`` must be low in functional operation. Both AXI4-Stream
ports follow the AXI4-Stream rules: a transfer happens in a cycle in which
``tvalid`` and ``tready`` are both high at the rising edge of ``clk``, and
``tvalid`` with its data, once high, stays unchanged until that transfer.

Syndrome word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [27:0]
     - ``stab``
     - stabilizer outcomes of one row; bit b is an X stabilizer for b < 14, Z otherwise
   * - [30:28]
     - ``row``
     - row index, 0 to 7
   * - [34:32]
     - ``patch``
     - patch, 0 to 7, one tile each
   * - [63:48]
     - ``round``
     - measurement round, 16 bits, wrapping
   * - others
     - reserved
     - sent as zero, ignored

Correction word
~~~~~~~~~~~~~~~

Each pair is one transfer. ``cor_tdata[31:0]`` is the first coordinate and
``cor_tdata[63:32]`` the second. Each half has this layout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - ``x``
     - stabilizer column, b mod 14
   * - [6:4]
     - ``y``
     - row, 0 to 7
   * - [7]
     - ``basis``
     - 0 for X, 1 for Z
   * - [10:8]
     - ``patch``
     - patch of the event
   * - [14:11]
     - reserved
     - zero
   * - [15]
     - ``boundary``
     - set only in the second half of a boundary pair
   * - [31:16]
     - ``round``
     - round of the event, 16 bits, wrapping

In a pair of two events the first half holds the event of the lower slot
index, which is the event that entered the window first, and the second half
its partner. In a boundary pair the first half holds the event and the second
half is ``0x0000_8000``. ``cor_tlast`` is high on the last pair of a window.

Detection events
----------------

The design keeps the previous row of each patch and row index, 8 x 8 words
of 28 bits, in the previous-round memory. For every accepted row that is not
dropped (see windows below) the detection mask is the XOR of the row's
``stab`` with the stored word, and the row then replaces the stored word. A
dropped row leaves the stored word unchanged. After a core reset and after
BIST every stored word is zero, so the first row of each patch and row index
reports its set bits.

Each set bit b of the mask gives one detection event with basis b >= 14,
x = b mod 14, y = ``row``, the row's patch and round. Events of one row are
taken in ascending bit order.

Windows
-------

Each patch is decoded in windows. Every event of a window is matched in the
window's tile against the other events of that window, and the window's
pairs are sent together, ended by ``cor_tlast``. The window content and the
order of windows on the correction stream are a function of the accepted
rows, the flushes between them and ``WIN_ROUNDS`` alone. Stalls on either
stream and the tiles' timing change only when data moves, never what it is.

Each patch has a window state: ``known``, the base round B and the event
count n. Reset, BIST and a flush set ``known`` to false. W is the value of
``WIN_ROUNDS`` in the cycle in which the row is accepted. All round
arithmetic below is modulo 2^16. For every accepted row of patch p with
round R and row index y, in the order of acceptance:

1. If ``known`` is false, a window opens with B = R and n = 0.
2. Otherwise let d = (R - B) mod 2^16. A row with d >= 2^15 is late. It is
   dropped and counted in ``DROPPED``. It gives no events and leaves the
   previous-round memory and the window state unchanged.
3. A row with W <= d < 2^15 first closes the window, and a window opens
   with B = R and n = 0.
4. The row's events are added in bit order, each with t = R - B (0 to 15).
   An event that finds n equal to ``SLOTS`` first closes the window, and a
   window opens with B = R and n = 0.
5. After the events, if y = 7 and R - B = W - 1, the window closes and the
   next opens with B = B + W and n = 0.

A window that closes with n = 0 is discarded. A window with events is queued
for matching and for readout at the moment it closes. Closed windows are read
out strictly in the order in which they closed, across all patches.

A flush (``CTRL.FLUSH``) is placed in the row order behind every row accepted
before it. When it is reached, every patch with n > 0 closes its window, in
patch order 0 to 7, and every patch then has ``known`` false. ``syn_tready``
stays low from the cycle the flush request reaches the core until the flush
has been applied. If rows are offered while the flush is written over APB,
which of them go ahead of it is free, because the request crosses between
clocks. A test that needs a defined boundary pauses the stream first.

A patch whose rows pause for 2^15 rounds or more, measured from its current
base, must be flushed before it resumes, otherwise its rows are late until
the round number wraps back.

A new ``WIN_ROUNDS`` applies to the rows accepted after the write is
served. The window that is open then keeps its base and closes by the new W.
A row sent while the write crosses between clocks may take either value.

A row repeated with the same patch, round and row index is taken like any
other row, so it can give an event at the place of an earlier one, at
distance 0 from it.

Matching
--------

A tile holds the events of one window in slots 0, 1, 2 and so on, in arrival
order. The distance between two events of the same basis is
``|dx| + |dy| + |dt|``. Events of different basis never pair. The boundary
distance of an X event is min(x + 1, 14 - x) and of a Z event
min(y + 1, 8 - y).

The tile matches in rounds. At the start of a round every live slot takes the
boundary as its partner at the boundary distance. Then slots 0 to
``SLOTS`` - 1 are broadcast in index order, and each other live slot of the
same basis replaces its partner by the broadcast slot if that slot is live
and its distance is strictly smaller. A slot never takes itself. Ties therefore go to the lower slot index,
and the boundary wins every tie. Then a second pass commits: a slot whose
partner is the boundary commits alone, and slots i and j commit together when
each chose the other. Committed slots leave, and rounds repeat until no slot
is live.

Each round emits its pairs in ascending order of the lower slot index of the
pair, so that a boundary pair of slot i and a pair (i, j) with i < j come at
index i. Windows are read out pair by pair in this order.

A round over a full tile takes at most 2 x ``SLOTS`` + 6 cycles. The tile
reports its last round length in ``TILE_STAT``, and ``TILE_MAX`` keeps the
largest.

Readout
-------

Each closed window with events is read out as a block of pairs on the
correction stream, in close order. A pair's rounds are B + t of each event,
modulo 2^16. Within a window the pairs come in the tile's emission order, and
``cor_tlast`` marks the last. ``cor_tvalid`` never falls before its transfer.
A window is sent only after its tile has finished it, so the first pair of a
window can wait for matching even when later windows of other patches are
done.

The pair banks are single-port. When a bank write by a tile and a readout read
of the same bank fall in one cycle, the write goes first and the read is
repeated in the next cycle. This changes only timing.

Throughput
~~~~~~~~~~

The syndrome port accepts a row at most every two cycles. A row with k
events holds the encoder for k cycles. A row without events does not use
the encoder, unless it closes a window that holds events, which takes one
cycle. The next row is read in the cycle in which the row ahead enters
the encoder or passes it. Without stalls a run of rows is therefore taken
in at most the sum of max(2, k) cycles. Each cycle in which the encoder's
next event waits for a full patch FIFO adds a cycle to the row in the
encoder, and the rows behind it wait, so ``syn_tready`` stays low once the
port register holds one. ``syn_tready`` also falls while the close queue is full, during a
flush, during the previous-round memory clear after a reset or BIST, during
BIST, and for one cycle when a BIST start is refused.

APB registers
-------------

Registers are 32 bits wide at word addresses. Reserved bits read 0 and are
ignored on write. A transfer ends with ``apb_pslverr`` high, and without
effect, where the table below says so, for an address that is not in the
table, for ``apb_paddr[1:0]`` not zero, and for any access while the core
is in reset. A read that ends with an error returns 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x51DC_0240
     - [31:16] 0x51DC, [15:8] version 2, [7:0] ``SLOTS``
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - [0] ``FLUSH``: 1 requests a flush. [1] ``CLEAR``: 1 clears the counters
       and ``TILE_MAX``. Reads return 0.
   * - 0x008
     - ``WIN_ROUNDS``
     - RW
     - 15
     - [4:0] rounds per window, 1 to 16. A write whose field is 0 or more than
       16 ends with an error and keeps the value.
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - [0] ``EMPTY``: the decoder is empty as Memory BIST defines it, so
       that a BIST start would be accepted. It is 0 during the
       previous-round memory clear and while a flush is pending.
       [1] ``CLEARING``: BIST runs or the previous-round memory is being
       cleared.
       [2] ``FLUSHING``: a flush is pending.
   * - 0x010
     - ``ROWS``
     - RO
     - 0
     - rows accepted on the syndrome stream, dropped rows included, wrapping
   * - 0x014
     - ``EVENTS``
     - RO
     - 0
     - detection events, wrapping
   * - 0x018
     - ``PAIRS``
     - RO
     - 0
     - pairs sent on the correction stream, wrapping
   * - 0x01C
     - ``DROPPED``
     - RO
     - 0
     - late rows dropped, wrapping
   * - 0x020
     - ``WINDOWS``
     - RO
     - 0
     - windows with events closed, wrapping
   * - 0x024
     - ``SPLITS``
     - RO
     - 0
     - windows closed by step 4 of the window rules (an event that finds n
       equal to ``SLOTS``), wrapping
   * - 0x030
     - ``BIST_CTRL``
     - WO
     - 0
     - [0] ``START``: 1 starts the memory BIST. Reads return 0.
   * - 0x034
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``DONE``, [2] ``FAIL`` (any macro failed),
       [24:16] failing macros: bit 16 the previous-round memory, bits 17 to 24
       banks 0 to 7
   * - 0x038
     - ``TILES``
     - RO
     - 0
     - [7:0] tile k is matching, [15:8] tile k is loading with events
   * - 0x040 + 4k
     - ``TILE_STAT`` k
     - RO
     - 0
     - tile k, 0 to 7: [1:0] state (0 empty, 1 loading, 2 matching),
       [14:8] rounds of its last window, [23:16] cycles of its last round
   * - 0x060 + 4k
     - ``TILE_MAX`` k
     - RO
     - 0
     - [7:0] largest round length that tile k reports while it is matching,
       since reset or ``CTRL.CLEAR``

Every counter (``ROWS`` to ``SPLITS``) counts up by one for each event that
it names and is cleared to 0 by a core reset and by ``CTRL.CLEAR``. A window
closed by step 4 counts once in ``WINDOWS`` and once in ``SPLITS``. A window
that step 3, step 5 or a flush closes counts in ``WINDOWS`` alone. ``SPLITS``
shows how often a patch's events were divided between two windows, so that
events which would have paired may each have gone to the boundary.

The register file takes a request in one ``clk`` cycle and answers in the
next. A read returns the values of the first cycle, and a write acts in the
second, where a BIST start is also decided. Each counter steps two ``clk``
cycles after its event, so a read served in cycle C counts the events of
cycles up to C - 2. ``ROWS`` counts at the row's transfer, ``EVENTS`` as the
encoder hands the event on, and ``PAIRS`` at the word's transfer.
``DROPPED`` counts as a late row is dropped, at the earliest two cycles
after its transfer. A window closes as its closing row reaches the encoder,
at the earliest three cycles after the row's transfer, and ``SPLITS``
counts then. ``WINDOWS`` counts two cycles later, when the window enters
the close queue, so a read can show a split in ``SPLITS`` two cycles before
``WINDOWS`` counts its window. ``STATUS``, ``TILES`` and ``TILE_STAT``
follow the datapath by at most 4 ``clk`` cycles. Writes to RO registers end
with an error. ``CTRL`` with ``FLUSH`` while a
flush is pending is taken as the same flush. Writing ``CTRL`` with both bits
set does both: the counters clear when the write is served, and the windows
that the flush closes count after that. Writing ``CTRL`` or ``BIST_CTRL`` with
no bit set ends OKAY without effect. Counters count in the core domain and the register read
returns the value at the cycle the request is served.

This document describes version 2 (release 1.1). Version 1 (release 1.0)
has no ``SPLITS`` register, so a read of 0x024 there ends with
``apb_pslverr``, and its ``ID`` reads 0x51DC_0140. Everything else is the same
in both versions. Software tells them apart by the version field of ``ID``.

Memory BIST
-----------

``BIST_CTRL.START`` runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down
r1 w0; r0, with all-zero and all-one words) on all nine macros at once. A
start is accepted only when the decoder is empty. That means no row in the
syndrome port register, the previous-round memory or the event encoder, no
row accepted in that cycle, the previous-round memory clear finished, no
flush pending, every tile empty and idle, every patch FIFO and the close
queue empty, no window holding events, no pair in the banks or in the
readout, and ``cor_tvalid`` low. Otherwise the write ends with an error and
nothing starts. ``STATUS.EMPTY`` shows the condition.

A row accepted in the cycle in which the start request reaches the register
file makes the start fail. ``syn_tready`` is low in the next cycle, in which
the start is decided, and stays low if it is accepted. When the test
ends, ``BIST_STATUS`` shows ``DONE`` and the failing macros, the
previous-round memory is cleared (64 cycles) and decoding starts as after a
core reset, with every window state unknown. Registers keep their values. A
new start clears ``DONE`` and the failing bits. ``DONE`` rises 2,563 cycles
after the cycle in which the start is accepted, and ``BUSY`` falls when
``DONE`` rises. The clear that follows shows as ``STATUS.CLEARING``, and a
start during it ends with an error. A row can first be taken at the 67th
``clk`` edge after the edge at which ``DONE`` rises.

Resets
------

Both resets are asynchronous and active low, with synchronized release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves
   * - ``rst_n``
     - 16 ``clk`` cycles
     - syndrome port, extractor, windows, FIFOs, tiles, banks' regions,
       readout, register file (``WIN_ROUNDS`` to 15, counters to 0), BIST;
       then clears the previous-round memory in 64 cycles
     - the APB port, which answers every transfer with an error while the
       core is in reset
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB port and both halves of its handshake
     - decoding, the register file and BIST

No port accepts a transfer while the logic behind it is in reset.
``syn_tready`` and ``cor_tvalid`` are low from the first ``clk`` edge after
``rst_n`` falls, and a row taken at that edge is lost. ``cor_tlast`` is low
from the second ``clk`` edge of a core reset until the first correction word
is offered, and ``apb_pready`` is low while ``presetn`` is low. A transfer
that is in flight when its own reset falls is lost. After the core reset the
previous-round memory is cleared in 64 cycles, and a row can first be taken
at the 69th ``clk`` edge after ``rst_n`` rises, counting the first edge
after the rise as the first. An APB transfer that meets a core reset
completes with ``apb_pslverr`` and no effect. A transfer served before the core reset is
asserted ends OKAY, with the data read before the reset. An APB transfer
whose access phase starts
within 8 ``clk`` cycles after ``rst_n`` rises may end either way, with its
effect and no error, or with an error and no effect. A write that is in
flight when ``presetn`` falls may or may not take effect. If it does, it
acts by the second ``clk`` edge after ``presetn`` falls.

Edges are counted here as the RTL takes them. A reset that changes just
before a ``clk`` edge, within its path's timing bound, can be taken one
edge later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - bank write and readout read of one bank in one cycle
     - the write goes first, the read repeats; output unchanged
   * - APB access during a core reset
     - ``apb_pslverr``, no effect
   * - BIST start while the decoder is not empty
     - ``apb_pslverr``, nothing starts, nothing is lost
   * - BIST start while BIST runs
     - ``apb_pslverr``
   * - flush while a tile is loading
     - the open window closes with the events it holds after every row
       accepted before the flush; matching starts as for any close
   * - window close by round and by slot overflow in one row
     - the rules apply in the order of the window section: step 3 before the
       row's events, step 4 at the overflowing event, step 5 after the last
       event
   * - flush with rows offered at the same time
     - free which rows go ahead of the flush
   * - ``WIN_ROUNDS`` write during traffic
     - applies from the first row accepted after the write is served; a row
       accepted while the write crosses between clocks may take either value
   * - ``CTRL.CLEAR`` and a counter increment in one cycle
     - the counter reads 0 afterwards

Matcher tile
------------

``qdec_tile`` is hardened once and placed eight times. Its pins are all on
its north edge.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a top register
   * - ``evt_valid``, ``evt_data``
     - in
     - 1, 12
     - load an event into the next slot
   * - ``evt_last``
     - in
     - 1
     - start matching the loaded window
   * - ``evt_ready``
     - out
     - 1
     - the tile is loading
   * - ``pair_valid``, ``pair_data``
     - out
     - 1, 25
     - one pair
   * - ``pair_last``
     - out
     - 1
     - the window is finished
   * - ``stat_state``, ``stat_rounds``, ``stat_round_cycles``
     - out
     - 2, 7, 8
     - state, rounds of the last window, cycles of the last round
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

A tile coordinate is 12 bits: x in [3:0], y in [6:4], t in [10:7] and basis
in [11]. ``pair_data`` holds the first event in [11:0], the second in [23:12]
and the boundary flag in [24]. In a boundary pair [23:12] is zero.

Every input is registered at its pin and every output leaves from a register
at its pin. ``evt_valid`` and ``evt_last`` are never high together. The top
sends at most ``SLOTS`` events, then ``evt_last``, and sends nothing more
until it has received ``pair_last``. ``pair_last`` is a one-cycle pulse after
the window's last ``pair_valid``, and the tile is then empty and loading. A
window of n events gives between n/2 and n pairs. ``evt_ready`` is high while
the tile is loading and reaches the top two cycles late, so the top keeps its
own busy bit from ``evt_last`` to ``pair_last``.

Deep derivative (release 4.0)
-----------------------------

``qdec_top_deep`` has the ports, the correction stream and the rules of
this document, with a deeper pair store: eight window regions per tile in
two banks, and a close queue of 80 descriptors. It lets the correction
stream stall for longer before the syndrome stream stops. This section
gives what differs. ``ID`` reads version 3.

Registers
~~~~~~~~~

Every register not listed here is as in the table above.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x51DC_0340
     - [31:16] 0x51DC, [15:8] version 3, [7:0] ``SLOTS``
   * - 0x034
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``DONE``, [2] ``FAIL`` (any of the eighteen
       macros failed), [16] the previous-round memory failed, [24:17] bit
       17 + k: a bank of tile k failed (bank 2k or 2k + 1), [25] the close
       queue memory failed
   * - 0x03C
     - ``BIST_FAIL``
     - RO
     - 0
     - [17:0] failing macros: bit 0 the previous-round memory, bit 1 + j
       bank j (j = 0 to 15), bit 17 the close queue memory

``BIST_STATUS`` keeps the released meaning of its bits for software that
reads a failing tile store. ``BIST_FAIL`` names the macro. Both read the
same fail bits, which a core reset and the start of a new test clear, so
``FAIL`` is set when and only when ``BIST_FAIL`` is not zero. A write to 0x03C ends with an error. On
the released top a read of 0x03C ends with an error.

Pair store
~~~~~~~~~~

Tile k stores its pairs in bank 2k (regions 0 to 3) and bank 2k + 1
(regions 4 to 7), and takes its windows into the regions in order. A tile
gets a window to match only when one of its eight regions is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - pair write and readout read of one bank in one cycle
     - the write goes first, the read repeats; output unchanged
   * - pair write into one bank of a tile and a readout read of its other
       bank in one cycle
     - both go ahead
   * - close queue push into the queue memory and a read of its next
       descriptor in one cycle
     - the push goes first, the read waits a cycle; output unchanged

Stall capacity
~~~~~~~~~~~~~~

With ``cor_tready`` low, the syndrome stream stops for good once every
region is taken and the patch FIFOs or the close queue can take nothing
more. The derivative's capacity is specified for this case:

- ``cor_tready`` is low from a core reset on,
- all eight patches start at the same round and send rows in patch order
  (patch 0 to 7 for each round and row index), and each row gives at most
  one event,
- every window closes at its last round (rule 5) and holds more than eight
  events.

Then exactly 72 windows close (the port takes their closing rows, and
``WINDOWS`` reads 72) before ``syn_tready`` stays low. Each tile then holds
eight matched windows and is loading a ninth, so ``TILES`` reads 0xFF00,
and the FIFO of the patch whose event stopped the stream is full. While
``cor_tready`` is low, ``syn_tready`` stays low for good once it has been
low for 200 cycles while a row is offered and a ``TILES`` read that follows
shows no tile matching. Shorter stalls come only from a matching tile or
from a tile that loads its events, one a cycle. When
``cor_tready`` rises, the correction stream carries every
closed window in close order, exactly as the reference model gives it, and
the stream resumes. The released top, with four regions and a 16-entry
queue, stops in the same case after its port has taken the closing rows of
14 windows, and its ``WINDOWS`` reads 13.

Windows of eight events or fewer stop the stream at the patch FIFOs or at
the close queue, after a number of windows that depends on their sizes.
Windows of up to four pairs can also leave through the readout's word
buffer while ``cor_tready`` is low. In runs with windows of 1 to 5 events
at ``WIN_ROUNDS`` 1 the close queue stopped the stream after the port had
taken 79 or 80 closing rows, and with one event a window after 84. Windows
of eight events were stopped by the FIFOs after 72 to 76 closing rows, and
windows of seven after 76 to 79, by either. ``WINDOWS`` then reads the
closing rows taken, or one less when the last of them waits in the port's
register. Each tile then also holds eight matched windows. In every case
the queue never overflows and no event is lost.

A core reset and a BIST run empty the close queue and every region, as in
the released top. The queue memory's contents are not cleared, since
nothing is read from it before it is written again.

Memory BIST
~~~~~~~~~~~

``BIST_CTRL.START`` runs March C- on all eighteen macros at once: the
previous-round memory, the sixteen banks and the close queue memory. The
start conditions, the memory clear that follows and the timing are
unchanged: ``DONE`` rises 2,563 cycles after the cycle in which the start
is accepted. A start is refused while a descriptor is anywhere in the
close queue, its memory or the readout's head register. A stuck bit in one
macro sets only that macro's bit in ``BIST_FAIL`` and its bit in
``BIST_STATUS``.

Clock-gated derivative (release 5.0)
------------------------------------

``qdec_top_lp`` gates the clocks of release 1.2's register groups to save
power, and has release 1.2's ports, pins, register map and rules exactly.
Every output bit that release 1.2 defines (``cor_tdata`` while
``cor_tvalid`` is high, ``apb_prdata`` while ``apb_pready`` is high, and
every control output), every APB response, ``PREADY`` and ``PSLVERR``
included, and every counter is what release 1.2 gives for the same stimulus
in the same cycle, from the first cycle after both resets. ``ID`` reads as
in release 1.2, since software has nothing to tell apart.

Scan is unchanged at the ports. In ``shift`` and whenever ``test_mode`` is
high, every clock gate is held open, so that each register shifts and
captures in every cycle as in release 1.2.
