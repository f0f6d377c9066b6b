Memory BIST in gate simulation
==============================

The top's sign-off run simulates the testbench's ``bist`` run on the final
netlist (``gatesim``), with three random start states and one all-ones
start. We take the lines below from the release run (``runs/release.rst``),
seed 1.

What was simulated:

- ``qdec_top``'s final netlist, as sign-off exports it from the routed
  layout after the ECO stage, with the scan chains and clock trees in
  place. Sign-off flattens it into logic with no cell delays.
- The eight tiles as their RTL (``rtl/qdec_tile.sv`` and the modules below
  it). The tile's own netlist runs the same testbench in the tile's
  sign-off run, inside the top's RTL.
- The nine SRAMs as the project's behavioural models
  (``models/fakeram7_256x32.sv`` and ``models/fakeram7_64x28.sv``), which
  can hold one bit stuck at a value through ``models/qdec_sram_fault_pkg.sv``.
  The kit ships no model of either macro.

The run first has two starts refused (pairs held back on the correction
port, and an open window), then one test with rows waiting at the syndrome
port, one with a stuck bit in a random bank, one with a stuck bit in the
previous-round memory, and a clean one. Each start is a write of
``BIST_CTRL.START`` over APB, and each result is the ``BIST_STATUS`` read
that shows ``DONE``::

  BIST started over APB at cycle 4818, BIST_STATUS 00000001
  BIST_STATUS 00000002 read over APB, 2652 cycles after the start
  BIST passed on all nine macros with rows waiting at the port
  BIST started over APB at cycle 8445, BIST_STATUS 00000001
  BIST_STATUS 00100006 read over APB, 2652 cycles after the start
  BIST found bit 2 of g_bank[3] stuck at 0, address 133 (-1 for every word): failing macros 000010000
  BIST started over APB at cycle 11181, BIST_STATUS 00000001
  BIST_STATUS 00010006 read over APB, 2652 cycles after the start
  BIST found bit 22 of u_previous_round stuck at 0, address 51 (-1 for every word): failing macros 000000001
  BIST started over APB at cycle 13917, BIST_STATUS 00000001
  BIST_STATUS 00000002 read over APB, 2652 cycles after the start
  FIGURE errors 0
  BENCH PASS

In the status words, bit 1 is ``DONE``, bit 2 ``FAIL`` and bits 24 to 16
the failing macros, so 0x00100006 names bank 3 alone and 0x00010006 the
previous-round memory alone. The 2,652 cycles run from the start write to
the ``DONE`` read and include the APB polling. The bench also checks that
``syn_tready`` stays low until the 64-cycle clear after each test has
finished, and that decoding after BIST gives the reference model's output.

The ``bist`` run passed in all four gate simulations (three random start
states and all ones), and on the RTL. The gate simulation has no cell delays, so it shows the netlist's
function and not its timing, which sign-off's timing checks cover.
