Top: static IR drop at the SRAMs
================================

The top's whole sign-off run on the first full pass read 2.21% on VDD and
2.26% on VSS against the top's 1.4% share, worst at the 64x28
previous-round memory in the west strip, with the banks near 1.5% and the
standard cells at most 1.24%::

  drop/VDD 2.2084 % (at most 1.4), 15.5 mV at u_previous_round.u_macro (16.771, 155.088)

Wider M5 straps over the macro had not moved the figure.

Power at the SRAMs
------------------

Sign-off's power analysis (power/instances.tsv of that run) gives every SRAM
the same power, whatever its size or use:

.. list-table::
   :header-rows: 1

   * - SRAM
     - internal
     - leakage
     - total
     - specification's estimate
   * - fakeram7_256x32 (each of 8)
     - 2.854 mW
     - 0.129 mW
     - 2.983 mW
     - 1.5 mW
   * - fakeram7_64x28
     - 2.855 mW
     - 0.129 mW
     - 2.986 mW
     - 0.8 mW

The internal power is the clock pin's 1.345 pJ on each edge in the kit's
Liberty view, at every cycle, since the view charges it whether or not the
macro is enabled. The nine SRAMs draw 26.9 mW against the specification's
12.8 mW, the top's own cells 8.4 mW and the tiles 19.8 mW (2.48 mW each),
55.0 mW in all. The 64x28 macro therefore draws about 4.3 mA through a
14.63 x 6.00 um footprint.

Drop by layer
-------------

``scripts/qdec_top_ir_layers`` reads a sign-off run's current and voltage
files, the layer and via resistances and feed boxes of its solver script,
and the DEF's geometry. It gives each grid edge the solver's resistance
(sheet resistance times length over width for a wire, cut resistance over
the cuts for a via), climbs from the worst pin node of an SRAM to the bumps
along the steepest step, and adds the drop of each layer. Its sum lies within
11% of the solver's figure, so the split between layers is indicative.
Figures are in mV on the first-pass run:

.. list-table::
   :header-rows: 1

   * - level
     - VDD, 64x28
     - VSS, 64x28
     - VDD, bank 1
     - VSS, bank 7
   * - M9
     - 0.68
     - 1.54
     - 0.00
     - 4.37
   * - V8, M8, V7
     - 1.48
     - 2.05
     - 1.12
     - 0.37
   * - M7
     - 4.82
     - 4.59
     - 4.17
     - 2.06
   * - V6
     - 2.19
     - 2.36
     - 1.58
     - 1.38
   * - M6
     - 1.49
     - 0.29
     - 3.07
     - 1.60
   * - V5
     - 2.07
     - 1.07
     - 0.71
     - 1.24
   * - M5, V4
     - 0.51
     - 0.57
     - 0.34
     - 0.51
   * - M4 (macro pins)
     - 3.89
     - 4.29
     - 0.14
     - 0.54
   * - solver, at the pin
     - 15.46 (2.21%)
     - 15.79 (2.26%)
     - 10.33 (1.48%)
     - 11.08 (1.58%)

About 9 to 10 mV of the small macro's drop lay below M7. The core grid gave
the 6 um high macro exactly one M6 strap a rail and two M7 straps a rail
over it, so its whole current went down two 6-cut V6 arrays (about 1.4 ohm
each), along one 0.288 um M6 strap and through the V5 arrays on that strap.
V4 and M5 took only 0.5 mV, which is why wider M5 did not help. The M4 share
is the distance from the pin rows' centre, where the solver draws the
macro's current, to the nearest M5 strap. The rest is M7 over the 25 um to
the nearest bumps of each rail.

Fixes
-----

Each fix was judged on a whole top layout, its bump feeds written again, and
sign-off's ``power`` and ``ir`` checks:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - VDD worst
     - VSS worst
     - 64x28, VDD and VSS
     - overflow, DRC
   * - first pass grid
     - none
     - 2.10%
     - 2.14%
     - 2.10%, 2.14%
     - 0, 0
   * - A
     - each SRAM: M5 0.216 um at 1.2 um, M6 0.288 um at 1.536 um, joined to M7
     - 1.28%
     - 1.43% (a clock buffer in the north-east)
     - 1.28%, 1.37%
     - 0, 0
   * - B
     - A, with M8 and M9 2.0 um wide and M9 pairs at 12.5 um
     - 1.16%
     - 1.22%
     - 1.00%, 1.04%
     - 3 edges at bank 2's pin edge, 0
   * - C
     - B, with the banks' M6 at 3.072 um and M5 kept 1.3 um clear of the pins
     - 1.06%
     - 1.15% (bank 7)
     - 1.06%, 0.99%
     - 2 edges in the north strip, 0

In B the denser M6 over the inner bank took the tracks that the outer bank's
signals cross it on. C keeps the full density only over the 64x28 macro.
After C, the largest shares left are M7 (2.9 mV at the 64x28 macro, 4.4 mV
at bank 7) and the M4 rows (2.4 to 2.5 mV).

C is the grid in flow/qdec_top/pdn.tcl. The figures above come from trial
layouts on the floorplan before the test-control trees and the clock spine.
The final layout's figures are in runs/qdec_top_signoff.rst.
