Wide top: spine, hold at the bridge and sign-off
================================================

The wide top signed off at its third full run. The first failed the IR
check and DRC (runs/qdec_top_wide_floorplan.rst). The second passed both
and failed one hold check in the shift mode. The third passed every item.

Spine
-----

The spine script takes the array's shape. The array is cut in two halves
across its longer side, here a west and an east half of four tiles, and
each half's buffer stands midway between its taps, so every branch is a
mirror image of the others. For the released top, which is cut into a
lower and an upper half, the script places every buffer where it did
before, and the tree databases of both released tops are byte-identical.

The spine check passes on the routed wide top. It finds the 14 spine nets
that the script builds, all on the rule (minimum width, 0.064 um spacing)
and on M6 and M7:

.. code-block:: text

    clock_input          rule SPINE_NDR     177.7 um on M6/M7,    1.1 um below, 0 taper shapes by pins, 0 narrow, 0 too close
    clock_root           rule SPINE_NDR      41.0 um on M6/M7,    0.6 um below, 0 taper shapes by pins, 0 narrow, 0 too close
    clock_spine_west     rule SPINE_NDR     232.6 um on M6/M7,    1.4 um below, 0 taper shapes by pins, 0 narrow, 0 too close
    spine check: PASS

The input run from the west pin to the root at the array's centre is
178 um, against about 95 um in the released top, and it puts the tile clock pins
near the 240 ps budget. The tree stage's estimate, which takes M5's wire
resistance for every clock net, read 273.3 to 276.3 ps on the trial. The
spine is routed on M6 and M7, whose resistance is 0.61 and 0.65 of M5's, and the
flat timing of the routed top reads 227.6 to 234.5 ps at SS.

Hold across the bridge in shift
-------------------------------

In the shift mode the tester drives ``clk`` and ``pclk`` from one clock, so
the bridge's crossings are timed for hold. The second sign-off missed one:

.. code-block:: text

    fail hold/shift/FF: -0.007319 ns (at least 0), u_bridge.request$_DFFE_PP_/QN to u_bridge.u_request_sync.first_stage$_DFF_P_/D

The flow's constraints leave the crossing untimed, so neither repair nor
the ECO stage saw it. The released top puts two buffers before each
synchronizer's first stage. In the wide top the north strip lies later on
the core tree (its strip feed took 5 delay buffers, mean arrival 429.2 ps
against 421.6 ps in the tiles), and the APB tree's delay chain stops about
40 ps short of the core's mean. ``CROSSING_SYNC_BUFFERS`` = 4 gives the
first stages two more, and the third sign-off read +6.7 ps on the worst
hold path of the shift mode at FF.

Sign-off
--------

``signoff run signoff/qdec_top_wide.toml`` (third run, recorded with
``--record``): SIGNOFF PASS, 29 items passed.

.. list-table::
   :header-rows: 1

   * - item
     - result
     - limit
   * - setup, func, SS
     - +43.6 ps (``u_collector.region_free[1]`` to a patch FIFO pointer)
     - 0
   * - hold, worst mode and corner
     - +6.7 ps (shift, FF)
     - 0
   * - min_period at the tiles
     - +85.5 ps
     - 0
   * - peak-workload power
     - 55.13 mW
     -
   * - drop, workload power
     - VDD 1.15%, VSS 1.17%
     - 1.4%
   * - die
     - 383.02 x 162.0 um
     - 420 x 170 um
   * - DRC, LVS, routing, electrical, crossings, bench, mutants
     - pass
     -

The project's checks (``make checks-wide``) on this run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 40 chains
     - 853,480 comparisons, 0 mismatches
   * - reset
     - no unknown control output after 16 clk and 4 pclk cycles of reset
   * - flat timing, setup and hold
     - func SS +41.2 ps, shift FF hold +6.7 ps
   * - insertion, skew
     - 412.1 ps (590), 51.6 ps at SS and 42.2 ps at FF (100)
   * - tile clock pins, tile insertion
     - 227.6 to 234.5 ps (240), 177.5 to 178.1 ps (350)
   * - SLVT
     - 0 of 23,634 cells (28%)
   * - IR per tile placement, 1.25 times power
     - 0.86% worst, tile 7, VDD (3%)
   * - spine rule
     - 14 of 14 nets
   * - floorplan, final DEF
     - pass (channels, banks, M7 landings on every tile)

The equivalence checker proved the final netlist equal to the derivative's
RTL (``make top-wide-equiv-final``), and the placed netlist too
(``make top-wide-equiv``). ``make views-wide`` wrote 41 files with no
fault.

Open
----

- The tile clock pins keep 5.5 ps of the 240 ps budget. The input run to
  the root at the array's centre sets most of it.
- The global route's estimate read -81.2 ps on the 290 um east-west
  register paths, which routed at +52.4 ps. Each repeater stage and the
  east strip's clock read slower at global route; the router's layers for
  those wires were not compared (runs/qdec_top_wide_trial.rst).
- The SRAMs' power and timing are estimates from their views, as in every
  top.
