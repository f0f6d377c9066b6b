Clock-gated derivative (release 5.0)
====================================

``qdec_top_lp`` is release 1.2's top with the clocks of its register groups
gated. The released top clocks its 4,036 registers in every cycle, and most
of them hold their value through a feedback multiplexer while drawing the
power of a register that changes. The derivative gives each of 144 groups
(2,787 registers) a library clock gate whose enable is release 1.2's own
condition for those registers to take a new value. Function, ports, pins,
outline, floorplan, grid, bumps, spine, clocks, modes and budgets are
release 1.2's, and the tile is the released hard macro.

.. image:: images/qdec_top_lp.png
   :width: 300
   :alt: routed qdec_top_lp, 196.4 x 313.5 um, release 1.2's floorplan with eight tiles in two columns

The routed derivative (196.4 x 313.5 um) has release 1.2's floorplan: the
same die, array, SRAMs and 302 pins. Its strips hold a fifth fewer cells,
since synthesis drops the gated registers' feedback multiplexers.

Implementation
--------------

The RTL change is ``eco/lp_rtl.patch``, applied after the 1.1 patches to a
copy under ``build/lp``. The bench gets ``eco/lp_tb.patch``, with the
lockstep run and its gate check, and ``eco/lp_reset_tb.patch``, with the
reset bench's check of every gate's enable and output. The top is built at
943 ps around the released ``qdec_tile`` in a flow and build folder of its
own (``flow/qdec_top_lp``), by the released top's scripts with two
settings: the spine rule before the first global route, as in the fast
grade, and release 1.2's strip widths. The specification gives the gating
table, the enables' timing, test and the power derivation
(*Verbena-QDEC specification*, Clock-gated derivative (release 5.0)).

The records are ``runs/qdec_top_lp_trial.rst`` (the first placed trial,
the clock trees behind the gates, the window gates' reset and the outline),
``runs/qdec_top_lp_power.rst`` (power against release 1.2) and
``runs/qdec_top_lp_ir_placements.rst``.

Against release 1.2
-------------------

Both columns come from the recorded sign-off runs on the same workload
window (773.2 to 7,253.2 ns of the ``workload`` run, typical corner):
``qdec_top-spine`` for release 1.2 and ``qdec_top_lp`` of commit 3423d80.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - ``qdec_top_lp``
     - Change
   * - total power
     - 54.99 mW
     - 50.85 mW
     - -4.14 mW (-7.5%)
   * - tiles and SRAMs
     - 46.66 mW
     - 46.65 mW
     - none
   * - top's own sequential power
     - 5.18 mW
     - 1.80 mW (goal 3.0)
     - -3.37 mW
   * - top's own clock power
     - 2.85 mW
     - 2.19 mW (goal 2.8)
     - -0.66 mW
   * - top's own combinational power
     - 0.31 mW
     - 0.20 mW
     - -0.10 mW
   * - top's own power
     - 8.33 mW
     - 4.19 mW
     - -4.14 mW (-50%)
   * - registers
     - 4,036
     - 4,036
     - none
   * - clock gates in the top
     - 0
     - 144
     - \+144
   * - cells at synthesis, macros aside
     - 14,708
     - 11,220
     - -3,488
   * - placed cells (sign-off)
     - 23,012
     - 18,232
     - -4,780
   * - cell area (sign-off)
     - 3,262.0 um2
     - 2,947.1 um2
     - -314.9 um2
   * - setup slack, SS
     - +66.2 ps
     - +61.3 ps
     - -4.9 ps
   * - hold slack, FF
     - +10.1 ps
     - +7.1 ps
     - -3.0 ps
   * - worst drop at workload power, top's share
     - 1.13% (VSS, at bank 7)
     - 1.14% (VSS, at a clock buffer by bank 7)
     - +0.01 point

Results
-------

Release 5.0 is commit 6280c69. ``make release`` from a clean checkout of
it signed off the clock-gated top with the release bars (30 checks), after
the eight released configurations, and passed ``make checks-lp``, the
proofs and ``make views-lp``; its final database is byte-identical to that
of the recorded run below. Every figure comes from the recorded sign-off
run of commit 3423d80
(``signoff run signoff/qdec_top_lp.toml --record``, SIGNOFF PASS, 29
checks) and from ``make checks-lp`` on it.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - Target
     - Limit
     - Measured
     - Where
   * - outline
     - at most 313.5 um tall, 196.4 um wide
     - 313.47 x 196.398 um, release 1.2's
     - sign-off, ``goals``
   * - sequential power of the top
     - at most 3.0 mW
     - 1.80 mW
     - sign-off, ``goals``
   * - clock power of the top
     - at most 2.8 mW
     - 2.19 mW
     - sign-off, ``goals``
   * - function
     - release 1.2's, cycle for cycle
     - equal in every cycle of run ``lockstep`` (33,708 cycles), 144
       gates each with exactly release 1.2's loads
     - testbench run ``lockstep``, ``make check-lp-gates``
   * - netlist against release 1.2's RTL
     - proved, gates read as load enables
     - equivalent
     - ``make top-lp-equiv-rtl``
   * - final netlist equal to the RTL
     - proved
     - final and placed netlists, with ``scan_en`` low
     - ``make top-lp-equiv-final``, ``make top-lp-equiv``
   * - round overhead
     - at most 6 cycles
     - 4 (132 cycles at 64 slots)
     - testbench run ``workload``
   * - setup slack, SS, func
     - at least 0
     - +61.3 ps
     - sign-off, ``slack``
   * - hold slack, func and shift
     - at least 0
     - +7.1 ps (FF)
     - sign-off, ``slack``
   * - gate enables, flat
     - at least 0
     - func setup +61.3 ps (SS), hold +42.0 ps (FF); shift setup +5,706
       ps, hold +50.9 ps
     - ``make checks-lp`` (flat timing)
   * - syndrome ports, 377 ps
     - at least 0
     - func setup +182.2 ps, hold +32.6 ps; shift setup +9,243 ps, hold
       +33.0 ps
     - ``make checks-lp``, worst over SS and FF
   * - correction ports, 472 ps
     - at least 0
     - func setup +61.8 ps, hold +23.2 ps; shift setup +9,123 ps, hold
       +23.5 ps
     - the same
   * - APB ports, 4 ns
     - at least 0
     - func setup +5,626 ps, hold +11.1 ps; shift setup +5,662 ps, hold
       +20.0 ps
     - the same
   * - scan ports, 4 ns (shift)
     - at least 0
     - shift setup +4,371 ps, hold +40.2 ps; func setup +130.1 ps, hold
       +39.8 ps
     - the same
   * - flat setup and hold across the hierarchy
     - at least 0
     - setup +61.3 ps (func, SS), hold +7.1 ps (FF)
     - ``make checks-lp``
   * - top root to any tile clock pin
     - at most 240 ps
     - 184.0 to 190.5 ps at SS
     - ``make checks-lp``
   * - top root to any flop
     - at most 590 ps
     - 368.3 ps at SS
     - ``make checks-lp``
   * - skew across the hierarchy
     - at most 100 ps
     - 51.2 ps at SS, 36.9 ps at FF
     - ``make checks-lp``
   * - clock-pin slew at TT, gates' outputs included
     - at most 60 ps
     - 31.5 ps
     - sign-off, ``clocks``
   * - SLVT share
     - at most 28%
     - none
     - ``make checks-lp``
   * - static IR drop per rail at 1.25 x peak power, every tile placement
     - at most 3%
     - 0.88% worst (tile 7, VSS)
     - ``make checks-lp``
   * - IR drop share of the top at workload power
     - 1.4%
     - 1.07% (VDD) and 1.14% (VSS)
     - sign-off, ``ir``
   * - channels, pins and landings
     - release 1.2's
     - 11.628 and 11.88 um, all 302 pins at release 1.2's places
     - floorplan check, in CI and ``make checks-lp``
   * - DRC, LVS, routing, electrical
     - clean
     - clean
     - sign-off
   * - coverage and mutants
     - 90%, 85% and 70%
     - 100% lines and branches, 96.7% and 100%
     - sign-off, ``coverage``, ``mutants``
   * - scan shift and reset
     - no wrong bit, no unknown control output or gate
     - 0 mismatches on all 40 chains (top chains of 567, 568 and 54
       registers), all 1,184 gates known after reset
     - ``make checks-lp``
   * - memory BIST in netlist simulation
     - passes
     - passes on the synthesized and final netlists
     - sign-off, ``gatesim`` run ``bist``
   * - spine nets on the rule, M6 and M7 only
     - every spine net
     - 14 of 14
     - ``make checks-lp``

The derivative's open items are listed in the README.

Views
-----

``make views-lp`` writes the derivative's hand-off views into
``build/views_lp``. The integration notes give its power for the chip team
(*Verbena-QDEC integration notes*, The clock-gated derivative).
