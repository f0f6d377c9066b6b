Fast grade (release 2.0)
========================

The fast grade is release 1.2's decoder for a 1.25 GHz core clock
(800 ps), hardened again at both levels as ``qdec_tile_fast`` and
``qdec_top_fast``. The whole flow runs again at 800 ps from release 1.2's
RTL and bench, in flows and build folders of its own
(``flow/qdec_tile_fast``, ``flow/qdec_top_fast``). The period and the port
budgets come from the same grade table as the 1.06 GHz grade, and the
specification gives both (*Verbena-QDEC specification*, Fast grade
(release 2.0)). No RTL change was needed.

.. image:: images/qdec_top_fast.png
   :width: 300
   :alt: routed qdec_top_fast, 196.9 x 313.7 um, eight fast tiles in two columns

The routed fast top (196.9 x 313.7 um) has the same floorplan as the 1.2
top. Its strips are a little wider because its synthesis at 800 ps is
larger, and the tile array stands 0.43 um further east.

Implementation
--------------

The fast tile keeps the released outline. SLVT is placed by a scripted
step on every path below 60 ps at global route, and the top's clock spine
takes release 1.2's rule from its first route.

The records are ``runs/qdec_fast_trial.rst``, ``runs/qdec_fast_slvt.rst``,
``runs/qdec_fast_outline.rst`` and ``runs/qdec_top_fast_spine.rst``.

Results
-------

Release 2.0 is commit 0d13061. ``make release`` from a clean checkout of it
signed off both fast levels with the release bars, after the four
configurations of the 1.06 GHz grade, and passed ``make checks-fast`` and
``make views-fast``. Every figure in this table comes from that run.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - Target
     - Limit
     - Measured
     - Where
   * - round overhead, bench at 800 ps
     - at most 6 cycles
     - 4 (132 cycles at 64 slots)
     - testbench run ``workload``
   * - setup slack, SS, func, 800 ps
     - at least 0
     - tile +66.1 ps, top +38.1 ps
     - sign-off, ``slack``
   * - hold slack, func and shift
     - at least 0
     - tile +10.4 ps, top +7.9 ps (FF)
     - sign-off, ``slack``
   * - tile's minimum period in its slow view
     - at most 800 ps
     - 771.2 ps
     - sign-off of the fast top, ``slack`` (``min_period``)
   * - syndrome ports, 320 ps
     - at least 0
     - func setup +26.7 ps, hold +14.8 ps; shift setup +9,227 ps, hold
       +17.5 ps
     - ``make checks-fast`` (flat timing), worst over SS and FF
   * - correction ports, 400 ps
     - at least 0
     - func setup +63.8 ps, hold +12.5 ps; shift setup +9,264 ps, hold
       +15.2 ps
     - the same
   * - APB ports, 4 ns
     - at least 0
     - func setup +5,344 ps, hold +13.2 ps; shift setup +5,329 ps, hold
       +14.7 ps
     - the same
   * - scan ports, 4 ns (shift)
     - at least 0
     - shift setup +5,090 ps, hold +59.6 ps; func setup +109.7 ps, hold
       +69.6 ps
     - the same
   * - flat setup and hold across the hierarchy
     - at least 0
     - setup +26.7 ps (func, SS), hold +7.9 ps (FF, both modes)
     - ``make checks-fast``
   * - clock insertion in the tile
     - at most 350 ps
     - 199.8 ps latest alone, 173.6 ps latest in place
     - ``make tile-fast-targets``, ``make checks-fast``
   * - top root to any tile clock pin
     - at most 240 ps
     - 187.5 to 192.8 ps at SS
     - ``make checks-fast``
   * - top root to any flop
     - at most 590 ps
     - 366.1 ps at SS
     - ``make checks-fast``
   * - skew across the hierarchy
     - at most 100 ps
     - 35.1 ps at SS, 22.0 ps at FF
     - ``make checks-fast``
   * - clock-pin slew at TT
     - at most 60 ps
     - tile 30.4 ps, top 38.8 ps
     - sign-off, ``clocks``
   * - tile utilization, rectangular outline
     - 52%
     - 51.8% routed in the released outline (62.1 x 65.34 um)
     - ``make checks-fast``
   * - SLVT share
     - at most 28%
     - tile 1.8% (202 cells), top 0.3% (72 cells)
     - ``make checks-fast``
   * - static IR drop per rail at 1.25 x peak power, every tile placement
     - at most 3%
     - 1.08% worst (tile 7, VSS), ``runs/qdec_top_fast_ir_placements.rst``
     - ``make checks-fast``
   * - IR drop share of each level at workload power
     - tile 1.0%, top 1.4%
     - tile 0.30% and 0.31%, top 1.28% and 1.34% (estimates at the SRAMs)
     - sign-off, ``ir``
   * - peak-workload power
     - none
     - 64.8 mW (tile 2.94 mW each, SRAMs 31.4 mW as their views charge)
     - sign-off, ``power``
   * - DRC, LVS, routing, electrical
     - clean
     - clean at both levels
     - sign-off
   * - coverage and mutants
     - 90%, 85% and 70%
     - 100% lines and branches, 96.7% and 100% (top)
     - sign-off, ``coverage``, ``mutants``
   * - scan shift and reset
     - no wrong bit, no unknown control output
     - 0 mismatches on all 40 chains, none unknown at either level
     - ``make checks-fast``
   * - memory BIST in netlist simulation
     - passes
     - passes on all nine SRAMs, on the fast netlist at 800 ps
     - sign-off, ``gatesim`` run ``bist``
   * - fast netlists equal to the fast RTL
     - proved
     - both levels' final netlists, with ``scan_en`` low
     - ``make tile-fast-equiv-final``, ``make top-fast-equiv-final``
   * - spine nets on the rule, M6 and M7 only
     - every spine net, no narrow or near segment
     - 14 of 14, 0 faults; 11 delay stubs also on the rule
     - ``make checks-fast``

The grade's open items are listed in the README.

Views
-----

``make views-fast`` writes the grade's hand-off views into
``build/views_fast``, with its constraints at 800 ps. The integration
notes give what differs for the chip team (*Verbena-QDEC integration
notes*, The 1.25 GHz grade).
