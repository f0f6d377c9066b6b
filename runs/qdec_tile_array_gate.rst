Tile: slot array clock gate held enabled
========================================

The tile clocks its 64 slots through one clock gate, ``u_array_gate``,
enabled by ``array_enable = load_request || matching || reset_request ||
reset``. Sign-off's mutation check on qdec_tile and qdec_tile_fast left the
mutant that holds this enable at 1 (survivor 21, ``rtl/qdec_clock_gate.sv:35``
at pin ``ENA`` of ``u_array_gate``). The gate saves power only. With the
enable held high, the slots are also clocked while the tile neither loads,
matches nor resets, and no bench run fails.

Why no output changes
---------------------

In a cycle with ``array_enable`` low, every input that a slot acts on is
idle, so an extra edge changes no slot output.

- ``load_valid`` is low (it needs ``load_request``), so no event register,
  ``live`` bit or load pointer moves.
- ``reset_request`` and the tile's ``reset`` are both low, and the array clock
  runs for one edge after ``reset_request`` falls, so every slot's own
  ``reset`` copy is already low.
- The nearest broadcast is invalid, because ``nearest_valid`` comes from
  ``nearest_pass`` of the cycle before, which needs a live count above zero,
  and matching only stops at a final check with no live slot. So the extra
  edge writes 0 into ``distance_valid``, which already holds 0.
- ``partial_sum`` and ``partial_carry`` do change, but they are read only
  through ``distance_valid``, which is written on the same edge and is low.
- ``round_init`` is low. A 1 that the final check of the last window left
  in ``round_start`` may be cleared by the extra edge, but that 1 stays only
  while no slot is live, and ``round_start`` is read only through
  ``round_start && live``. The first load edge sets ``live`` and reloads
  ``round_start`` in both designs.
- The best-distance gate stays closed, since ``nearer``, ``take_boundary``
  and ``reset`` are all low.

Proof attempts
--------------

The check is ``make tile-array-gate``, which runs::

  tools/array_gate_proof.sh build/qdec_tile/array_gate \
    rtl/qdec_clock_gate.sv rtl/qdec_slot.sv rtl/qdec_tile.sv

The script copies the tile's RTL, sets ``array_enable`` to 1 in the copy,
writes both designs as word-level references with the synthesis tool,
lowers the copy to gate cells, and has the equivalence checker compare the
two sequentially. The comparison assumes:

- both designs start from ``rst_n`` low for 4 ``clk`` cycles, and the
  outputs are compared in every cycle after it,
- ``scan_en`` and ``test_mode`` are held at 0, so every clock gate follows
  its enable (the gates' test pin is the only other way to open them),
- the integrated clock gate cells are read as enables of the registers they
  clock, a single ``clk``, and no glitch or timing check,
- an ``x`` of the reference (the held value of an enabled register, written
  as a case default) may take any value, and the copy sets it to 0,
- registers are matched by the checker (free pairing), so registers that
  differ between the two designs, such as ``partial_sum``, are allowed.

Results
-------

No run gave an answer, so the mutant is not proved equivalent and stays a
survivor by name (survivor 21 of qdec_tile, and its twin in
qdec_tile_fast). Each of the designs has 2,849 register bits and 49 output
bits.

.. list-table::
   :header-rows: 1

   * - run
     - slots
     - candidate
     - verdict
     - time
   * - gate cells as cells
     - 64
     - enable at 1
     - no answer (exit 2), budget spent
     - 1,375 s
   * - gate cells as enables
     - 64
     - enable at 1
     - no answer (exit 2), budget spent
     - 1,076 s
   * - trial, gate cells as enables
     - 8
     - enable at 1
     - no answer (exit 2), no relation found
     - 312 s
   * - trial, gates read from the library
     - 8
     - enable at 1
     - no answer (exit 2), no relation found
     - 294 s
   * - trial, gates read from the library
     - 8
     - gate replaced by ``clk``
     - no answer (exit 2), no relation found
     - 413 s
   * - check of the harness
     - 64
     - enable at 0
     - not equivalent (exit 1), ``pair_data[0]`` after 152 cycles
     - 39 s

The second row is the configuration of tools/array_gate_proof.sh. The
trials ran variants of the script that set ``SLOTS`` to 8 in both copies.
For the full tile the checker used up the search's share of its 1,800 s
budget looking for a relation between the two designs' registers, and found
neither a proof nor a difference. Its diagnosis names the gate's own enable
latch (``u_array_gate.g_x5.u_icg``) as the one paired point that differs.
We read this as the checker pairing the two gates' latches, which hold
different values, and finding no relation for the registers that differ in
idle cycles (``partial_sum``, ``partial_carry`` and ``round_start``). The
8-slot trials ended the same way, so the size of the tile is not the only
cause. The harness itself can fail. With the enable held at 0 instead, the
checker found a difference on ``pair_data[0]`` in 39 s.

We also tried the open tools on the same question, with files that are not
kept in the project: SymbiYosys with ABC's PDR engine on a miter of the
tile and its forced copy, the gate cells written as latches and both
designs clocked as multiclock logic, ``rst_n`` low for the first 4 cycles
and scan off. It was stopped after 1,500 s at frame 61 of the search
(about 30 ``clk`` cycles), with no difference found up to that depth and no
proof.

What is open
------------

- An answer needs a proof that keeps the relation above as an invariant,
  for example k-induction on a miter with the idle-cycle conditions of the
  list stated as assertions.
- The argument above is written by hand and was not machine checked. The
  bench agrees with it, since every run passes with the mutant, but that is
  no proof.
