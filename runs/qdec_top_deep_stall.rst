Deep top: the stall run
=======================

The deep derivative must let every tile hold eight windows while the
correction stream is stalled. Its bench (the released bench with
``eco/splits_tb.patch`` and ``eco/deep_tb.patch``) has a twelfth run,
``stall`` (``+test=stall +seed=12``), and sign-off's goal
``bench_stall_windows`` (at least 64) reads its figure.

The run
-------

After a core reset ``cor_tready`` stays low. All eight patches send rows in
patch order, at most one event a row, at ``WIN_ROUNDS`` 4, so that every
window holds 9 to 32 events and closes at its last round. The stream has
stopped for good when ``syn_tready`` has been low for 200 cycles with a row
offered and a ``TILES`` read that follows shows no tile matching (the rule
of *Verbena-QDEC interface*, Deep derivative). The run then:

- prints ``FIGURE stall_windows N``, where N counts the windows whose
  closing row the port took, from the bench model, and fails unless N is
  8 x (8 + 1) = 72,
- checks that ``WINDOWS`` reads N, that ``TILES`` reads 0xFF00 and that a
  BIST start is refused,
- holds ``cor_tready`` low 1,000 cycles more and fails if ``syn_tready``
  rises,
- raises ``cor_tready`` and checks every pair against the bench model, then
  the counters and an empty decoder.

A second phase does the same with windows of 1 to 5 events at
``WIN_ROUNDS`` 1, where the queue's room stops the stream. It must stop
after more than 72 windows, and prints ``FIGURE stall_windows_short``.

A third phase sends one event a window at ``WIN_ROUNDS`` 1. The first five
windows leave their pair through the word buffer, so seven descriptors are
out of the queue's count, and the room stops the stream at a fixed row. The
run prints ``FIGURE stall_rows N``, the rows that the port took in the
phase, and fails unless N is 700, the figure that ``stall_rows`` in
``model/qdec_model.py`` gives. The event's row and bit are random and do
not move the stop.

Results
-------

On the derivative's RTL all twelve runs passed, in 30.1 s one after another
(stall 1.4 s). The stall run stopped at cycle 7,200 after 2,370 rows, with
72 windows closed, ``TILES`` 0xFF00, and 1,749 pairs checked after the
release. The short phase stopped at 80 windows. Sign-off's run of the
derivative gave ``bench_stall_windows`` 72 against the goal of 64.

With the third phase, sign-off's design and bench groups passed on the
derivative's RTL, the twelve runs in 34.9 s one after another (stall
2.1 s), and sign-off read ``bench_stall_rows`` 700::

  stall: syn_tready low from cycle 15560 with 640 rows and 80 windows taken, TILES 0000ff00
  FIGURE stall_windows_short 80
  stall: syn_tready low from cycle 21669 with 700 rows and 84 windows taken, TILES 0000ff00
  FIGURE stall_rows 700

The short phase agrees with the same rule. Its first two windows have one
and five pairs, so three descriptors are out of the count, and the model
gives 640 rows for that case. Its figure is not checked, because its pair
counts come from the bench's random numbers.

The run was also made on copies of the RTL that must fail it:

.. list-table::
   :header-rows: 1

   * - design
     - ``stall_windows``
     - ``WINDOWS``
     - short phase
     - result
   * - derivative
     - 72
     - 72
     - 80
     - passes
   * - room set for a 64-entry queue
     - 63
     - 62
     - 64
     - fails (``TILES`` 0xC000, tiles 6 and 7 hold seven windows)
   * - four regions a tile
     - 40
     - 40
     - 48
     - fails
   * - released 1.2 RTL
     - 14
     - 13
     - not run
     - fails

On each of them the correction stream after the release still matched the
model, so they fail on capacity alone. Where the queue's room stops the
stream, the last closing row waits in the port's register and ``WINDOWS``
stays one behind.

A copy of the RTL whose room ignores a descriptor in the push register
(``qdec_readout.sv``, the room compared with 73 in every cycle) passed the
run before the third phase. It counts each push one cycle late, so every
stop by the queue's room takes one row more. The third phase now fails on
it, and sign-off's bench group fails at the stall run alone::

  BENCH FAIL at 20694.217 ns: 701 rows taken before the syndrome stream stopped, expected 700

.. list-table::
   :header-rows: 1

   * - design
     - short phase rows
     - ``stall_rows``
     - before
     - after
   * - derivative
     - 640
     - 700
     - passes
     - passes
   * - room ignores the push register
     - 641
     - 701
     - passes
     - fails

Sign-off
--------

The whole deep sign-off was run again on the unchanged layout
(``signoff run signoff/qdec_top_deep.toml``, 15.3 minutes). Every check
passed but the record, which listed ``bench_stall_rows`` as a figure not
yet in ``runs/signoff.csv``. The gate-level simulation of the final netlist
passed its 24 items, so the third phase also holds on the netlist. The
mutation run caught 29 of 30 mutants (96.7%, 28 before). The queue room
mutant is caught, and the one survivor is the tile's ``pair_last`` reset,
as in every top. The figure was then written with ``signoff run
signoff/qdec_top_deep.toml --only design,bench --record``, which added
only the row ``qdec_top_deep,bench_stall_rows,700``.

Not checked
-----------

- One seed of each phase. The rule for a stream stopped for good is
  checked over 1,200 cycles, not proved.
- The refused BIST start in the run is also refused for other reasons
  (open windows, pairs in the banks), so it does not isolate a descriptor
  in the queue SRAM.
- The row figure is checked for one workload, one event a window, in
  which the readout's share of descriptors is fixed. The long and short
  phases print their rows but do not check them.
- The bench's twelve runs took 41 s in the sign-off run below, over the
  40 s at which sign-off notes that gate-level simulation and mutants
  slow down.
