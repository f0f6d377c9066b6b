Released top (releases 1.1 and 1.2)
===================================

Release 1.2 is the released top: the two levels of release 1.0 with two
ECOs on the routed top. Release 1.1 adds the ``SPLITS`` counter, which
counts windows closed by slot overflow, and release 1.2 routes the top's
clock spine again under a non-default rule on M6 and M7. The tile is
unchanged, and both ECOs leave the frozen RTL and testbench of
release 1.0 as they are, so that ``make`` still rebuilds the 1.0
databases. The README gives the released top's targets and results, and
the specification the function of each change (*Verbena-QDEC
specification*, Release 1.1 and Release 1.2).

Release 1.1
-----------

The change is two patches in ``eco/``, which make applies to a copy under
``build/splits``. The ECO (``make splits-eco``) synthesizes the patched
RTL, copies the changed registers' cones into the released routed top,
removes the logic they replaced, places the new cells with every old cell
locked, stitches the new flops into the nearest chains, repairs only the
new logic and reroutes the changed nets. It is signed off as
``qdec_top-splits`` (``signoff/qdec_top-splits.toml``), a variant of the
top with the same limits, its layout frozen against the released one, and
goals of its own. ``make splits-equiv`` proves the ECO netlist equal to the
patched RTL. The cells that the ECO added are highlighted in
``images/qdec_top_splits.png``, and the record is
``runs/qdec_top_splits.rst``.

Release 1.2
-----------

Release 1.2 changes only metal. The ECO (``make spine-groute``, then
``make spine-eco``) starts from release 1.1's routed top, finds the 14 nets
of the clock spine in the database by following the clock from the pin's
buffer, gives them a non-default rule derived from the technology LEF and
the layers M6 and M7 alone, destroys their wires and routes them again,
first globally and then in detail. The technology LEF allows no double
width on M6 and M7 (only 0.032, 0.160 um and wider), and a trial at
0.160 um overloaded the spine's fixed buffers, so the rule keeps the minimum
width and doubles the spacing to 0.064 um. No cell changed, filler and taps
included; 220 nets were rerouted, within the bound of 299 set at global
route. It is signed off as ``qdec_top-spine``
(``signoff/qdec_top-spine.toml``) with ports, netlist, base layers, clock
tree, pins, pin order and outline frozen against release 1.1.
``make check-spine`` fails when a spine net lacks the rule or has a segment
narrower or nearer than it allows. The record, with the spine before and
after, is ``runs/qdec_top_spine.rst``, and the spine's nets are drawn in
``images/qdec_top_spine.png``.

Hand-off views
--------------

``make views`` writes the views of the 1.2 top and the tile into
``build/views`` (README, Building and testing). They hold:

.. list-table::
   :header-rows: 1

   * - View
     - ``qdec_top``
     - ``qdec_tile``
   * - GDS
     - tiles merged, SRAMs as empty cells
     - yes
   * - LEF
     - abstract
     - abstract
   * - Liberty
     - none
     - SS, TT and FF, each written in a session of its own
   * - netlist, SPEF at SS, TT and FF
     - yes
     - yes
   * - SDC for ``func`` and ``shift``
     - self-contained
     - self-contained
   * - pin order (edge, layer, position, direction)
     - yes
     - yes
   * - timing reports, worst paths
     - setup at SS, hold at TT and FF, both modes, and flat timing across
       both levels
     - setup at SS, hold at TT and FF, both modes
   * - IR maps at 1.25 times peak power
     - VDD and VSS, tiles and SRAMs outlined
     - VDD and VSS
