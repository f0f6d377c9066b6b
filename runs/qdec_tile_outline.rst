Tile: outline at 52% utilization
================================

The first full pass routed the tile at 49.8% of a 64.8 x 65.34 um trial
outline, with 1,986.3 um2 of cells and taps. The specification sets the
routed tile at 52%, and the tile's limits now hold a die-area goal of 3,990 to
4,070 um2. We kept the 234 rows of the trial and took the width from the
routed area, 1,986.3 / 0.52 / 63.18 = 60.45 um of core, rounded to 1,118
sites (60.372 um). The die is 62.1 x 65.34 um (4,057.6 um2), with the same
edge margins and the pins on the north edge as before (doc/spec.rst).

Since the cells are packed more tightly, the placement density went from 0.53
to 0.55, a little above the placed utilization of 50.5%.

Result
------

The tile went from its unchanged netlist to GDS and views in one pass
(``make tile-views``), followed by ``make tile-targets`` and a whole
sign-off run with ``--record``. It passes (SIGNOFF PASS, 27 checks)::

  setup/func/SS 0.13928 ns (at least 0), nearest_event[2][8]$_DFF_P_/QN to g_slot[17].u_slot.distance_valid$_DFF_P_/D
  hold/func/FF 0.008527 ns (at least 0), g_slot[54].u_slot.boundary_distance[1]$_DFF_P_/QN to g_slot[52].u_slot.boundary_distance[1]$_D
  drop/VDD 0.23657 % (at most 1), 1.66 mV at _12406_ (37.395, 60.75)
  drop/VSS 0.255 % (at most 1), 1.78 mV at clkbuf_leaf_10_clk (37.476, 61.02)

and the project's scripts give::

  qdec_tile_utilization_pct 52.0% (1982.2 of 3814.3 um2 of rows), limit 52%
  insertion: 201.0 ps at most, limit 350.0 ps
  gate slew: 39.0 ps at most over 130 gates at the typical corner (u_array_gate.g_x5.u_icg/CLK), limit 60.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - trial outline (first full pass)
     - 52% outline
   * - die
     - 64.8 x 65.34 um, 4,234.0 um2
     - 62.1 x 65.34 um, 4,057.6 um2
   * - routed cells and taps
     - 1,986.3 um2, 49.8%
     - 1,982.2 um2, 52.0%
   * - setup, SS
     - +108.0 ps
     - +139.3 ps
   * - hold, FF
     - +8.8 ps
     - +8.5 ps
   * - insertion, at most
     - 193 ps
     - 201 ps
   * - clock-pin slew, TT
     - 29.6 ps
     - 30.9 ps
   * - static drop, VDD and VSS
     - 0.39%
     - 0.24% and 0.26%
   * - global-route overflow, DRC
     - 0, 0
     - 0, 0

Feed points
-----------

The first sign-off run on the new outline failed its drop check with an
error, because a feed point of the old M7 pitch no longer lay on a VSS
strap::

  error drop/VSS: power.sources: ['M6', 61.552, 59.344] lies on no wire of VSS

The top now places its M7 pairs at an eighth of the 73.728 um column pitch,
9.216 um, with the VDD strap's centre 3.040 um and the VSS strap's 3.744 um
from the tile's west edge. ``scripts/feed_points`` wrote the 42 points of each
rail from the final DEF with those offsets. The earlier feed points stood at
twice that pitch, so the tile's drop fell from 0.39% to about 0.25%.
