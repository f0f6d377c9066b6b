Top: clock spine
================

The stock tree builder started at the ``clk`` pin on the west edge, crossed
above the array and came down the east strip, seven levels to a tile's clock
pin. On this floorplan, with the hand-off tile views, it reached the tile pins
at 262 to 292 ps at the slow corner, and the bank SRAMs at 504 ps. Sign-off
failed the clock-pin slew and one port register's skew::

  fail slew/func/TT: 109.96 ps (at most 60), u_collector.write_data[170]$_DFF_P_/CLK; 115 of 4003 pins over
  fail port_skew/func/SS/clk: 0.057558 ns (at most 0.04715), u_collector.write_data[194]$_DFF_P_/CLK

The spine is now laid by script before the tree is built. A buffer beside
the pin drives the root at the centre crossing, which drives one buffer at
the middle of the column channel and, from it, one buffer at each half of the
spine. Each half drives the buffers above the clock pins of its four tiles,
tapped in the channel above each tile row, so every tile sees the same wire
and the same five buffers. A sixth buffer at the centre feeds a tap for each
strip at the centroid of its registers. The tree builder builds only the
strips' leaf trees and the APB tree (``-clk_nets``), with clusters of at most
24 registers, because the SRAM clock pins hung on leaf nets afterwards broke
the slew limit at the banks with about 40. After the tree, each strip's feed
takes delay buffers until its registers' mean arrival meets the tiles'
registers, taken as the pin arrival plus the middle of the slow view's clock
paths. The APB chain then balances to the new core mean as before, and the
synchronizers' first stages take a second buffer on D.

Three things went wrong on the way:

- The channels had no rows, because the row cutter drops every row under a
  hard blockage. The channels are now fenced during global placement instead
  and released with the strips' regions, so that their rows, taps and rails
  remain. A fence kept for the whole flow, or hard blockages with small
  fenced pockets for the spine, drew the buffers of long nets into the
  channels, where legalizing threw them to either side of the array. A scan
  input then missed setup by 856 ps (whole fence) and a tile status path by
  2.08 ns (pockets). With the fence released, repair leaves about 1,100
  buffers in the channels and no other logic, so the floorplan check now
  judges the cells in the channels and no longer asks for blockages there.
- Buffers named like the nets they drive lost their wires in sign-off's
  parasitics, and the tile pins read 106.5 ps. The buffers take a suffix.
- The estimate after the tree puts the tile pins about 20 ps later than
  extraction (206 against 185 ps at the slow corner), and the delay buffers
  come in steps of about 28 ps. The north strip stops a buffer short of the
  tiles' mean and holds the earliest register of the skew (``u_bist``).

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - spine
   * - tile clock pins, SS (late, derated)
     - 262.1 to 291.8 ps
     - 184.3 to 191.7 ps
   * - tile clock pins, FF
     - 148.6 to 179.6 ps
     - 118.0 to 123.4 ps
   * - root to any flop, SS and FF (flat)
     - 503.8 and 282.0 ps
     - 364.9 and 224.0 ps
   * - skew across the hierarchy, SS and FF (flat)
     - 95.5 and 55.9 ps
     - 52.9 and 37.0 ps
   * - clock-pin slew, TT
     - 110.0 ps, 115 pins over
     - 55.8 ps
   * - setup, func, SS
     - +32.8 ps
     - +37.7 ps
   * - hold, func, FF
     - +7.8 ps
     - +9.1 ps
   * - hold, shift, FF
     - +4.6 ps (``u_request_sync``)
     - +9.1 ps (readout), crossings +25.9 ps
   * - top run from synthesis to GDS
     - 1 min 24 s
     - 1 min 4 s, from the floorplan

Shift-mode hold at the bridge's crossings at the fast corner, from the
routed and extracted top:

.. list-table::
   :header-rows: 1

   * - crossing
     - stock tree
     - spine
   * - into the synchronizers' first stages
     - +4.6 ps
     - +26.8 ps
   * - transfer words into the core
     - +29.8 ps
     - +44.5 ps
   * - read data into the APB registers
     - +14.6 ps
     - +25.9 ps

The run covered the timing items of sign-off (slack, clocks, electrical) and
the flat timing across the hierarchy with the tile's sign-off netlist and
parasitics, all of which pass. Electrical fails only on its pending row for
the ``test_mode`` buffer, which no longer misses and should be removed. Not
run: the rest of sign-off (routing, DRC, LVS, power and IR among them), so
the decaps and fill that now stand in the channels and the extra rails there
are unchecked. The spine is routed by the router's own choice of layers, not
on M6 and M7 at double width, and the spine's nets carry no non-default rule.

Integration
-----------

The spine was built beside the test-control trees and the new SRAM grid, and
the three were then run together. Sign-off's clock check failed the
clock-pin slew at TT on two leaves that carried SRAM clock pins::

  fail slew/func/TT: 82.639 ps (at most 60), u_collector.write_data[182]$_DFF_P_/CLK; 30 of 4003 pins over

Banks 6 and 7 hung on one BUFx8 leaf with 25 registers, and the 64x28
memory on a BUFx6f leaf. Each SRAM now takes a leaf that no other SRAM has
taken, and that leaf's driver becomes a BUFx16f. The next layout read 36.9
ps of clock-pin slew, but setup only +1.7 ps, on the syndrome port's
enables (``syn_tvalid`` to ``u_extractor.port_stab[2]``), so the flow now
repairs setup to a 20 ps margin.

.. list-table::
   :header-rows: 1

   * - integrated layout
     - clock-pin slew, TT
     - setup, func, SS
     - hold, FF (func, shift)
   * - spine, trees and SRAM grid
     - 82.6 ps, 30 pins over
     - +62.9 ps
     - +6.3 ps, +2.6 ps
   * - one SRAM a leaf, BUFx16f leaf drivers
     - 36.9 ps
     - +1.7 ps
     - +8.9 ps, +4.0 ps
   * - setup repaired to 20 ps
     - 36.9 ps
     - +69.2 ps
     - +10.1 ps, +10.1 ps

These are ``--only`` runs of sign-off's timing groups. The whole run is in
runs/qdec_top_signoff.rst.

APB clock in shift
------------------

In shift the tester drives ``clk`` and ``pclk`` from one clock, so the
bridge's crossings are timed for hold in both directions. We kept the
existing scheme, a chain of tree buffers that delays the APB tree to the
core tree's mean arrival and one to three dont_touch buffers on D at each
crossing register, rather than clocking the APB domain from ``clk`` in test
mode through a clock multiplexer. The multiplexer would change the frozen
RTL and the clock structure that the crossing and scan checks already
pass on, while the spine alone brought the margin well clear of zero. The
chain now retargets to the spine's mean arrival (15 BUFx12f on the final
layout), and the synchronizers' first stages take two buffers instead of
one.

.. list-table::
   :header-rows: 1

   * - shift-mode hold, FF
     - first full pass
     - stock tree, 52% tile
     - spine, final layout
   * - worst of the design (sign-off)
     - +1.6 ps (flat), at the request synchronizer
     - +4.6 ps, at the request synchronizer
     - +10.1 ps, on a scan hop into ``u_regs``
   * - worst across the hierarchy (flat)
     - +1.6 ps
     - not run
     - +8.5 ps, inside tile 0
