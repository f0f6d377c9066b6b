Clock-gated top: power against release 1.2
==========================================

Both sign-off runs count activity from the ``workload`` run's peak window
(773.2 to 7,253.2 ns of 9,774.22 ns) in a gate-level simulation of the
final netlist, and take power at the typical corner. The bench's
``workload`` run is the same in both, so both read the same activity at
the ports. Release 1.2 is the recorded ``qdec_top-spine`` run, and the
derivative the recorded ``qdec_top_lp`` run of commit 3423d80.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2
     - ``qdec_top_lp``
     - change
   * - sequential
     - 5.177 mW
     - 1.802 mW
     - -3.374 mW
   * - clock
     - 2.849 mW
     - 2.186 mW
     - -0.663 mW
   * - combinational
     - 0.306 mW
     - 0.204 mW
     - -0.103 mW
   * - tiles and SRAMs
     - 46.656 mW
     - 46.655 mW
     - -0.001 mW
   * - total
     - 54.988 mW
     - 50.847 mW
     - -4.141 mW
   * - internal, switching, leakage
     - 31.92, 2.09, 1.17 mW
     - 28.37, 1.50, 1.17 mW
     -

The estimate in the specification's gating table, made from release 1.2's
load shares before the RTL was written, gave 3.40 mW of sequential power
saved at 1.28 uW a gated register, against 3.37 mW measured. The plan
expected the gates to add about 0.4 mW at their clock pins and the quiet
leaf nets to save about 1 mW. The clock group fell by 0.66 mW, although it
now also holds 144 gates and their trees. Combinational power fell with the
2,430 feedback multiplexers that synthesis dropped, less the hold buffers
added (1,098 against 437).

Leakage is unchanged: the gates and their trees leak about what the
multiplexers did. The SRAMs and tiles keep their clocks, so their share
stays as estimated by their views and the tile's own run.

Not checked
-----------

- One workload and one window. The saving depends on the load shares, and
  a workload with fuller FIFOs would save less.
- Glitch power is left out in both runs, since the activity comes from a
  simulation without cell delays.
