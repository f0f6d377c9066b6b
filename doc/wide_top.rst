Wide derivative (release 3.0)
=============================

``qdec_top_wide`` is release 1.2's top for a slot at most 170 um tall and
420 um wide. It holds eight placements of the released ``qdec_tile`` in
two rows of four, and its function, ports, clocks and budgets are those of
release 1.2. It is built again from release 1.2's RTL at 943 ps in a flow
and build folder of its own (``flow/qdec_top_wide``), by the released
top's scripts with the array's shape and the derivative's arrangements as
settings. No RTL change was needed. The specification derives the outline
(*Verbena-QDEC specification*, Wide derivative (release 3.0)).

.. image:: images/qdec_top_wide.png
   :width: 400
   :alt: routed qdec_top_wide, 383.0 x 162.0 um, eight tiles in two rows of four

The routed wide top (383.0 x 162.0 um) has the syndrome strip and the
previous-round SRAM on the west edge, the eight banks in three columns on
the east edge and the APB logic in the north strip. The tile wiring runs
along the row channel and the north strip.

The records are ``runs/qdec_top_wide_trial.rst``,
``runs/qdec_top_wide_floorplan.rst`` and ``runs/qdec_top_wide_signoff.rst``.

Results
-------

Release 3.0 is commit bf34190. ``make release`` from a clean checkout of it
signed off the wide top with the release bars, after the six configurations
of releases 1.0 to 2.0, and passed ``make checks-wide`` and ``make
views-wide``. Every figure in this table comes from that run, and equals
that of the recorded sign-off run (``runs/qdec_top_wide_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - Target
     - Limit
     - Measured
     - Where
   * - outline
     - at most 170 um tall, 420 um wide
     - 162.0 x 383.02 um
     - sign-off, ``goals``
   * - round overhead
     - at most 6 cycles
     - 4 (132 cycles at 64 slots)
     - testbench run ``workload``
   * - setup slack, SS, func
     - at least 0
     - +43.6 ps
     - sign-off, ``slack``
   * - hold slack, func and shift
     - at least 0
     - +6.7 ps (shift, FF)
     - sign-off, ``slack``
   * - tile's minimum period in the released view
     - at most 943 ps
     - 85.5 ps to spare
     - sign-off, ``slack`` (``min_period``)
   * - syndrome ports, 377 ps
     - at least 0
     - func setup +41.2 ps, hold +47.2 ps; shift setup +9,098 ps, hold
       +47.1 ps
     - ``make checks-wide`` (flat timing), worst over SS and FF
   * - correction ports, 472 ps
     - at least 0
     - func setup +41.7 ps, hold +32.4 ps; shift setup +9,098 ps, hold
       +32.3 ps
     - the same
   * - APB ports, 4 ns
     - at least 0
     - func setup +5,555 ps, hold +10.3 ps; shift setup +5,545 ps, hold
       +20.3 ps
     - the same
   * - scan ports, 4 ns (shift)
     - at least 0
     - shift setup +5,092 ps, hold +48.0 ps; func setup +294.6 ps, hold
       +36.2 ps
     - the same
   * - flat setup and hold across the hierarchy
     - at least 0
     - setup +41.2 ps (func, SS), hold +6.7 ps (shift, FF)
     - ``make checks-wide``
   * - top root to any tile clock pin
     - at most 240 ps
     - 227.6 to 234.5 ps at SS
     - ``make checks-wide``
   * - top root to any flop
     - at most 590 ps
     - 412.1 ps at SS
     - ``make checks-wide``
   * - skew across the hierarchy
     - at most 100 ps
     - 51.6 ps at SS, 42.2 ps at FF
     - ``make checks-wide``
   * - clock-pin slew at TT
     - at most 60 ps
     - 41.2 ps
     - sign-off, ``clocks``
   * - SLVT share
     - at most 28%
     - none
     - ``make checks-wide``
   * - static IR drop per rail at 1.25 x peak power, every tile placement
     - at most 3%
     - 0.86% worst (tile 7, VDD), ``runs/qdec_top_wide_ir_placements.rst``
     - ``make checks-wide``
   * - IR drop share of the top at workload power
     - 1.4%
     - 1.15% and 1.17% (estimates at the SRAMs)
     - sign-off, ``ir``
   * - peak-workload power
     - none
     - 55.1 mW
     - sign-off, ``power``
   * - channels, column and row pitch
     - at most 12 um, the same M7 landings on every tile
     - 11.628 and 11.88 um, seven landings at the same offsets
     - floorplan check, in CI and ``make checks-wide``
   * - column channels, row channel
     - the spine's buffers only, repeaters only
     - 3 spine buffers, 957 repeaters and 6 spine buffers
     - floorplan check on the final DEF
   * - DRC, LVS, routing, electrical
     - clean
     - clean
     - sign-off
   * - coverage and mutants
     - 90%, 85% and 70%
     - 100% lines and branches, 96.7% and 100%
     - sign-off, ``coverage``, ``mutants``
   * - scan shift and reset
     - no wrong bit, no unknown control output
     - 0 mismatches on all 40 chains, none unknown
     - ``make checks-wide``
   * - memory BIST in netlist simulation
     - passes
     - passes on all nine SRAMs, on the final netlist
     - sign-off, ``gatesim`` run ``bist``
   * - final netlist equal to the RTL
     - proved
     - final and placed netlists, with ``scan_en`` low
     - ``make top-wide-equiv-final``, ``make top-wide-equiv``
   * - spine nets on the rule, M6 and M7 only
     - every spine net, no narrow or near segment
     - 14 of 14, 0 faults
     - ``make checks-wide``

The derivative's open items are listed in the README.

Views
-----

``make views-wide`` writes the wide top's hand-off views into
``build/views_wide``. The integration notes give what differs for the chip
team (*Verbena-QDEC integration notes*, The wide derivative).
