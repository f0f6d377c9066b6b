Deep derivative (release 4.0)
=============================

``qdec_top_deep`` is release 1.2's top for a chip whose qubit-control block
can hold ``cor_tready`` low for long. Each tile's pair store has eight
regions in two ``fakeram7_256x32`` banks, and the close queue keeps the
released 16-entry register stage in front of a ``fakeram7_64x21`` with a
head register, 80 entries in all. With every patch streaming full windows,
72 windows close before ``syn_tready`` stays low, against 14 in release 1.2
(its ``WINDOWS`` reads 13), and every tile holds eight. Window rules, the
correction word, throughput and round overhead are unchanged.

.. image:: images/qdec_top_deep.png
   :width: 300
   :alt: routed qdec_top_deep, 247.7 x 316.4 um, eight tiles in two columns and sixteen banks in four columns

The routed deep top (247.7 x 316.4 um) keeps the released array of eight
tiles, with the syndrome strip and the previous-round SRAM on the west
edge. The sixteen banks stand in four columns on the east edge, each tile
row's four banks at the row's mid-height, and the close queue's SRAM sits
in the first column at the array's middle.

Implementation
--------------

The RTL and bench changes are ``eco/deep_rtl.patch`` and
``eco/deep_tb.patch``, applied after the 1.1 patches to a copy under
``build/deep``. The top is built at 943 ps around the released
``qdec_tile`` in a flow and build folder of its own
(``flow/qdec_top_deep``), by the released top's scripts with the
derivative's arrangement as settings. The specification derives the queue
depth and the outline (*Verbena-QDEC specification*, Deep derivative
(release 4.0)), and the interface gives the register differences
(*Verbena-QDEC interface*, Deep derivative (release 4.0)). The records are
``runs/qdec_top_deep_trial.rst``, ``runs/qdec_top_deep_floorplan.rst``,
``runs/qdec_top_deep_stall.rst`` and
``runs/qdec_top_deep_ir_placements.rst``.

Results
-------

Release 4.0 is commit 78b7f57. ``make release`` from a clean checkout of
it signed off the deep top with the release bars, after the seven
configurations of releases 1.0 to 3.0, and passed ``make checks-deep`` and
``make views-deep``. Every figure in this table comes from that run, and
equals that of the recorded sign-off run of commit 9250384.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - Target
     - Limit
     - Measured
     - Where
   * - outline
     - at most 320 um tall, 250 um wide
     - 316.44 x 247.698 um
     - sign-off, ``goals``
   * - windows closed with ``cor_tready`` low
     - at least 64
     - 72, every tile holding eight
     - testbench run ``stall``, sign-off ``goals``
   * - round overhead
     - at most 6 cycles
     - 4 (132 cycles at 64 slots)
     - testbench run ``workload``
   * - setup slack, SS, func
     - at least 0
     - +109.0 ps
     - sign-off, ``slack``
   * - hold slack, func and shift
     - at least 0
     - +9.3 ps (FF, both modes)
     - sign-off, ``slack``
   * - tile's minimum period in the released view
     - at most 943 ps
     - 85.5 ps to spare
     - sign-off, ``slack`` (``min_period``)
   * - syndrome ports, 377 ps
     - at least 0
     - func setup +137.7 ps, hold +15.5 ps; shift setup +9,195 ps, hold
       +15.7 ps
     - ``make checks-deep`` (flat timing), worst over SS and FF
   * - correction ports, 472 ps
     - at least 0
     - func setup +89.0 ps, hold +38.6 ps; shift setup +9,147 ps, hold
       +38.7 ps
     - the same
   * - APB ports, 4 ns
     - at least 0
     - func setup +5,590 ps, hold +11.4 ps; shift setup +5,564 ps, hold
       +19.4 ps
     - the same
   * - scan ports, 4 ns (shift)
     - at least 0
     - shift setup +4,992 ps, hold +32.5 ps; func setup +217.9 ps, hold
       +32.4 ps
     - the same
   * - flat setup and hold across the hierarchy
     - at least 0
     - setup +89.0 ps (func, SS), hold +8.5 ps (FF, inside tile 5)
     - ``make checks-deep``
   * - top root to any tile clock pin
     - at most 240 ps
     - 188.6 to 191.4 ps at SS
     - ``make checks-deep``
   * - top root to any flop
     - at most 590 ps
     - 368.9 ps at SS
     - ``make checks-deep``
   * - skew across the hierarchy
     - at most 100 ps
     - 48.7 ps at SS, 34.0 ps at FF
     - ``make checks-deep``
   * - clock-pin slew at TT
     - at most 60 ps
     - 38.7 ps
     - sign-off, ``clocks``
   * - SLVT share
     - at most 28%
     - none
     - ``make checks-deep``
   * - static IR drop per rail at 1.25 x peak power, every tile placement
     - at most 3%
     - 0.91% worst (tile 7, VDD), ``runs/qdec_top_deep_ir_placements.rst``
     - ``make checks-deep``
   * - IR drop share of the top at workload power
     - 1.4%
     - 1.39% (VDD, at bank 15) and 1.32% (estimates at the SRAMs)
     - sign-off, ``ir``
   * - peak-workload power
     - none
     - 82.9 mW (SRAMs from their views)
     - sign-off, ``power``
   * - channels, column and row pitch
     - at most 12 um, the same M7 landings on every tile
     - 11.628 and 11.88 um, seven landings at the tile's feed points
     - floorplan check, in CI and ``make checks-deep``
   * - every SRAM under an M7 pair, bank columns and gaps
     - a strap of each rail, at least 4 um gaps, R0
     - 18 of 18, gaps 10.054 to 10.108 um
     - floorplan check and its faults, in CI and ``make checks-deep``
   * - DRC, LVS, routing, electrical
     - clean
     - clean
     - sign-off
   * - coverage and mutants
     - 90%, 85% and 70%
     - 100% lines and branches, 93.3% and 100%
     - sign-off, ``coverage``, ``mutants``
   * - scan shift and reset
     - no wrong bit, no unknown control output
     - 0 mismatches on all 40 chains, none unknown
     - ``make checks-deep``
   * - memory BIST in netlist simulation
     - passes, a stuck bit reported on its own macro's bit
     - passes on all eighteen SRAMs, each stuck in turn, on the synthesized
       and final netlists
     - sign-off, ``gatesim`` run ``bist``
   * - final netlist equal to the RTL
     - proved
     - final and placed netlists, with ``scan_en`` low
     - ``make top-deep-equiv-final``, ``make top-deep-equiv``
   * - spine nets on the rule, M6 and M7 only
     - every spine net, no narrow or near segment
     - 14 of 14, 0 faults
     - ``make checks-deep``

The derivative's open items are listed in the README.

Views
-----

``make views-deep`` writes the deep top's hand-off views into
``build/views_deep``. The integration notes give what differs for the chip
team (*Verbena-QDEC integration notes*, The deep derivative).
