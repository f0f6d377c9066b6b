Bench: tests for the mutation survivors
=======================================

Sign-off's mutation check on the 1.0 top and tile left four survivors. We
added a test for each, or where no test at the ports can see the mutant,
gathered the evidence that it changes no output. Every run was made with
``signoff run CONFIG --only design,bench,coverage,mutants`` for
``signoff/qdec_top.toml`` and ``signoff/qdec_tile.toml``, once on the
released bench and once on the new one, each into an out folder of its
own.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - before
     - after
   * - qdec_top 17
     - ``g_bank[4].u_bank.march_ce`` stuck at 0 in the BIST read compare
     - survived
     - caught by ``bist``
   * - qdec_top 2
     - ``g_tile[1].u_tile`` loses the reset of ``pair_last``
     - survived
     - survived, no output changes under a legal reset
   * - qdec_tile 90
     - ``g_slot[63]`` event register gate enable inverted
     - survived
     - survived, no output changes inside the top
   * - qdec_tile 21
     - slot array clock gate enable stuck at 1
     - survived
     - survived, proof attempted (runs/qdec_tile_array_gate.rst)

The mutation score of qdec_top went from 28 of 30 (93.3%) to 29 of 30
(96.7%), and control stayed at 20 of 20. qdec_tile stayed at 29 of 30 and
19 of 20, with the same two survivors. Coverage stayed at 100% of lines
(849) and branches (323) on both.

BIST compare of every macro
---------------------------

The stuck-bit part of the ``bist`` run put its fault into one bank, chosen
by the seed, and into the previous-round memory. With seed 7 bank 4 was
never hit, so its compare could be dead and nothing failed.

The ``bist`` run now ends with a sweep over all nine macros. Each macro in
turn gets one stuck bit (random bit, value and address, or every address),
a BIST run follows, and ``BIST_STATUS`` must show ``FAIL`` with exactly that
macro's failing bit (bit 0 for the previous-round memory, bits 1 to 8 for
the banks). A clean BIST run closes the sweep and must report no failing
bit. The sweep sits after the run's existing checks, so the bank that the
seed picks for the older test is unchanged.

Mutant 17 now fails at the sixth macro::

  BENCH FAIL at 31104.217 ns: BIST_STATUS 00000002 with bit 1 of g_bank[4]
  stuck at 1, address -1, expected failing macros 000100000

Tile reset of pair_last
-----------------------

The mutant takes the reset away from ``pair_last`` alone, so the tile can
show a ``pair_last`` pulse in its first reset cycle, when a window ends in
the cycle in which its reset arrives. That pulse cannot reach an output.
The collector takes ``pair_last`` into registers that the core reset
clears, and the collector enters reset two ``clk`` cycles before the tile,
whose reset passes two more registers. Since ``rst_n`` must stay low for at
least 16 cycles, the pulse always arrives while the collector is in reset.
Nothing else reads ``pair_last``.

We checked this in a scratch bench (not part of the project), with the
mutant rebuilt by hand in a copy of the tile. A one-event window was loaded
into every tile and the core reset was dropped at eight successive
offsets after tile 1's round end, with a check of the next window, the
counters, ``TILE_STAT`` and ``STATUS`` after each reset. The tile's reset
met ``window_done`` five times in each run. The run passed with and without
the mutant, at the minimum reset of 16 cycles and also with ``rst_n`` low
for only one to three cycles. We keep the mutant as a survivor by name.

The ``registers`` run gained the reset check that we first aimed at this
mutant. Every tile matches a window, the test checks ``TILE_STAT`` against
the model, and after a core reset every ``TILE_STAT`` and ``TILE_MAX`` must
read 0. The bench never checked this after traffic before. With the reset
of ``stat_rounds`` and ``stat_round_cycles`` removed in the scratch copy, the
check fails (``register 040 reads 00840100, expected 00000000``). It does
not catch mutant 2, which leaves those registers' reset in place.

Slot 63 event register
----------------------

With the mutant, slot 63's event register loads in every clocked cycle
except the one that loads slot 63, so it takes the 64th event one array
clock later. Within the top this never shows. The distributor changes a
tile's ``evt_data`` only when it sends an event, the 64th event fills the
window, and the next event of that patch waits for the close and then for
``window_done``. The event register therefore settles on the 64th event
before the tile matches and holds it until the window is done. The tile's
own ports could show it, and sign-off's proof of the tile alone has free
inputs, so it cannot set the mutant aside.

We added the case ``full_windows`` (model/make_cases.py, 136 rows, 1,048
events, 735 transfers, 24 windows) to the ``cases`` run. It loads 64 events
into every tile twice, once closed by row 7 and once split by the 65th
event, with the patches interleaved. The case passes, and the mutant still
survives it (rerun of mutant 90 with ``+cases=full_windows,overflow,r3_counts``
on the tile's mutant bench). The same case fails on mutant 26 of the tile,
an inverted distance bit in slot 61, so it does see a wrong slot near the
top of the array. Note that
``r3_counts``, ``overflow`` and the ``workload`` run already filled slot 63
before this change. We keep mutant 90 as a survivor by name.

Bench figures
-------------

Only three runs changed. ``bench_cycles`` (the workload's 10,301) and the
longest run (``reset_sweep``, 57,915 cycles) did not.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - reason
   * - bist
     - 21,775
     - 48,159
     - ten more BIST runs of 2,652 cycles
   * - cases
     - 14,533
     - 18,244
     - the ``full_windows`` case
   * - registers
     - 24,267
     - 28,138
     - a window in every tile and a core reset

``bench_cases`` went from 7 to 8 and ``bench_bist_macros_swept`` (9) is new.
``bench_bist_ready_cycles`` went from 2,633 to 2,634 in every 1.06 GHz
configuration (the fast grade's stayed 2,634). The run prints it after each
BIST run, and its last BIST run is now the sweep's closing clean run, whose
start falls at another phase of ``pclk``. These figures of every released
configuration were taken again with ``signoff run CONFIG --only
design,bench`` and replace the old ones in runs/signoff.csv. The released
layouts did not change.
The eleven runs simulate 340 us instead of 307 us (11% more).
Run one after the other on the sign-off builds, the eleven runs took
23.6 s of CPU time instead of 20.3 s, and ``bist`` alone 3.2 s instead of
1.3 s. That stays well under the 40 s that sign-off allows for all runs.

SPLITS patch
------------

The new lines sit outside every hunk of eco/splits_tb.patch and its context.
The patch applies to the new bench with no fuzz, hunks 15 to 22 moving down
by 27 to 50 lines. The stuck-bit sweep has a task of its own and does not
call ``stuck_bit_test``, whose arguments the patch changes. On a copy of
rtl/ and tb/ with both SPLITS patches applied, the patched bench built with
the sign-off's simulator options, and all eleven runs passed, with
``full_windows`` in ``cases`` (8 of its windows split). The sign-off of
qdec_top-splits itself was not run, because its sources under build/splits
come from make in the work tree.

Open items
----------

- The sign-off run of qdec_tile above took its run list from
  designs/qdec_tile.json, which then listed seven cases, so it ran
  ``cases`` without ``full_windows``. Every design file now lists the new
  case.
- qdec_tile_fast, qdec_top_fast and qdec_top_wide were not rerun here. They
  share the RTL of these survivors, so the same answers are expected, but
  this was not checked in these runs.
- Gate-level simulation was not run with the new bench in these runs.
