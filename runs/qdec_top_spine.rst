Top: clock spine on a non-default rule (release 1.2)
=====================================================

Release 1.2 routes the top's clock spine under a non-default rule on M6 and
M7, as a metal-only ECO on release 1.1's routed top (flow variant
``spine``, ``flow/qdec_top/spine.mk``). Netlist, RTL and bench are release
1.1's. This record gives the rule and the reason for it, the stage's runs,
the nets that the router moved, the spine before and after, and what was
not run.

.. figure:: ../doc/images/qdec_top_spine.png
   :width: 60%
   :alt: the spine's 14 nets highlighted on the routed top

   The 14 spine nets of the 1.2 top (``make spine-picture``), over the tiles
   and SRAMs, with the other wires and the standard cells left out. The
   vertical runs in the column channel and over the east tiles are M7, the
   horizontal runs in the row channels M6.

The spine nets
--------------

The stage finds the spine in the database: from the buffer beside the
``clk`` pin it follows each clock net through the buffers that it drives,
down to the tiles' clock pins and to the buffers whose nets carry the tree
builder's own rule, where the strips' leaf trees begin. The spine script
draws the spine with one cell, so a net that another cell drives on the way
is passed through and not taken. It found 14 nets, the count that the spine
script builds (six and one for each tile), and fails on any other count:

- ``clock_input``, ``clock_root``, ``clock_spine``, ``clock_spine_lower``,
  ``clock_spine_upper`` and ``clock_strip``;
- ``clock_branch_0`` to ``clock_branch_7``, one to each tile's clock pin.

The 11 nets between the balancing delay buffers at the three strip feeds
(``clock_strip_delay*``, 0.5 to 1.2 um each, on M2 and M3 between abutting
cells) were passed through and keep the default rule.

The rule
--------

The plan asked for double width and double spacing on M6 and M7. The
technology LEF lets a wire on M6 or M7 be only 0.032, 0.160, 0.288, 0.416
or 0.544 um wide (``LEF58_WIDTHTABLE``), and asks 0.072 um of spacing for any
width above 0.032 um. Double width, 0.064 um, is not allowed. The stage
derives the rule from the LEF at run time, in one of two kinds:

- ``wide``: the narrowest allowed width at or above double, 0.160 um, with
  the spacing that the table asks for it, 0.072 um;
- ``spaced``: the minimum width, 0.032 um, with double the minimum spacing,
  0.064 um.

Both were routed to the end and extracted, from the same start. The buffers
keep their sizes, so the choice rests on the spine drivers' slew with the
extracted load. The stage's own extraction, both corners loaded (slow-corner
slews, late arrivals):

.. list-table::
   :header-rows: 1

   * - figure (stage report ``6_0_spine.rpt``)
     - release 1.1
     - ``wide`` (``SPINE_NAME=spine_wide SPINE_RULE=wide``)
     - ``spaced`` (kept)
   * - ``clock_strip`` wire load, driver slew
     - 39.7 fF, 54.0 ps
     - 65.0 fF, 82.5 ps
     - 38.3 fF, 52.6 ps
   * - ``clock_spine_upper`` wire load, driver slew
     - 31.8 fF, 54.4 ps
     - 54.0 fF, 78.2 ps
     - 29.3 fF, 51.3 ps
   * - ``clock_spine_lower`` wire load, driver slew
     - 27.2 fF, 48.8 ps
     - 46.6 fF, 69.4 ps
     - 26.5 fF, 48.0 ps
   * - tile clock pins, late
     - 186.4 to 194.4 ps
     - 206.9 to 213.7 ps
     - 188.4 to 193.5 ps
   * - top ``clk`` registers, late
     - 324.3 to 346.6 ps
     - 336.9 to 361.8 ps
     - 324.3 to 345.5 ps
   * - setup WNS, slow
     - +56.4 ps
     - +25.6 ps
     - +55.3 ps
   * - hold WNS, fast
     - +10.5 ps
     - +10.5 ps
     - +10.5 ps
   * - nets rerouted (stage's count)
     - (start)
     - 751
     - 222

At 0.160 um the spine's wire load grew by 64 to 71%. The wide wire's plate
capacitance to the layers above and below outweighs its lower resistance
on these nets, whose delay is set mostly by the driver charging the load. Three drivers then exceed
60 ps of slew at the slow corner, the tiles' clock pins arrive 20 ps later
against 12 to 15 ps for the strips' registers, and setup loses 31 ps. The
kept rule is therefore ``spaced``: the minimum width, and one empty track on
each side of the spine on M6 and M7. Shielding with VSS was not taken: the
flow has no shielding command, and the empty tracks already keep the
nearest signal two tracks away. The first ``spaced`` run asked 0.072 um of
spacing, because the LEF reader took the width from the wrong variable; at
a 0.064 um pitch both spacings leave the same one empty track, and the
corrected run routed the same wires.

Global route
------------

The global-route stage (``make spine-groute``, ``6_0_spine_groute.rpt``)
makes the rule, gives it to the 14 nets with the layer range M6 to M7,
destroys their wires and routes them again incrementally:

- The route stored no congestion marker (the router's message GRT-1279;
  the congestion file holds the 1.1 stage's old markers), so it ended
  without overflow.
- The spine's guides lie on M6 and M7, with the pin-access guides of each
  buffer on M1 to M5.
- No other net took new guides.
- 285 other nets have wire inside the spine's new guides on the guide's
  layer. The detailed route may have to move those aside, so the bound on
  rerouted nets was set before the detailed route at 14 + 0 + 285 = 299
  (the ``nets_rerouted`` goal in ``signoff/qdec_top-spine.toml``).

The estimate on global routes, against the same estimate on release 1.1's
guides, put the tiles' clock pins 6.4 to 7.5 ps earlier and the top's
registers 3.4 to 4.7 ps earlier, hold unchanged at +10.2 ps and setup
+0.3 ps. Tiles and strips moved together within about 3 ps, so no hold
repair was needed, and the detailed route was started.

Detailed route
--------------

The routing stage (``make spine-eco``, ``6_0_spine.rpt``) routed in 20 s on
8 threads. The router's last pass left no violation, the wiring check found
no open, and 3.9 um of wire of 2 nets was written as taper where the rule
could not be kept by a pin (the router's message DRT-9919). The stage then
compares every cell and every net's wires with release 1.1's database:

- 0 cells added, removed, moved, resized or re-oriented, filler and taps
  included;
- 222 nets with changed wires: the 14 spine nets and 208 others, listed in
  the report. Of the others, 168 have wire within 0.2 um of the new spine
  wires on M6 and M7, 29 within 1 um and 11 within 5 um. Sign-off's
  ``frozen`` check counts 220 rerouted nets.

The 208 neighbours are more than the spine needs in a strict sense: the
router moves nets near new wires to make room, and its commands cannot hold
the other wires. They stay within the bound of 299.

Before and after
----------------

The table is written by ``make spine-table`` from the sign-off runs of
``qdec_top-splits`` (1.1) and ``qdec_top-spine`` (1.2): wires from each
final DEF, resistance and capacitance from each run's slow-corner
parasitics, and slews, arrivals and slack from flat timing sessions of
both levels at the slow and fast corners. The one below was written from
the release 1.2 run's build, by the generator as it now stands (it gained
the spacing column and the totals after the release commit). Resistance is the sum over a net's segments, and
coupling the part of the total capacitance to other nets.

.. include:: qdec_top_spine_table.rst

What the rule gained and what it cost
-------------------------------------

Gained:

- Coupling: the spine's coupling capacitance fell from 15.0 to 9.1 fF
  (39%), most of it on ``clock_spine_upper`` (8.9 to 4.8 fF) and
  ``clock_spine`` (3.0 to 1.4 fF). ``clock_input`` alone rose, from 1.4 to
  2.4 fF; its cause was not traced.
- Layers: every spine net now runs on M6 and M7, where 1.1 put
  ``clock_root``, ``clock_spine`` and the eight branches on M5. On M7 the
  two vertical trunks have 23% and 29% less resistance (``clock_root`` 877
  to 673 ohm, ``clock_spine`` 3,156 to 2,234 ohm).
- Balance: the tiles' clock pins spread over 6.6 ps at SS instead of
  11.7 ps, the latest flop arrives 1.7 ps (SS) and 3.3 ps (FF) earlier, and
  the skew across the hierarchy fell from 33.9 to 31.4 ps at FF.

Cost:

- Total capacitance rose 1.8% (136.3 to 138.7 fF) and wire 1.7%
  (1,126 to 1,145 um). M7 carries more capacitance a micrometre than M5
  here (``clock_spine``: 16.5 to 20.0 fF over the same length), and the
  branches climb to M7 and back.
- ``clock_spine``'s driver slew rose from 29.9 to 33.7 ps at SS and
  ``clock_root``'s from 13.5 to 15.6 ps; the worst spine driver
  (``clock_spine_upper``) fell from 56.6 to 52.9 ps. Every spine driver is
  under 60 ps at SS and FF.
- Flat setup fell by 2.2 ps (+49.8 to +47.6 ps, ``cor_tready`` into the
  readout): the register that the port's budget counts from sees its clock
  1.3 ps later and the readout flop 0.9 ps earlier. The top's sign-off
  setup fell by 0.8 ps (+67.0 to +66.2 ps). Hold is unchanged (+8.5 ps
  flat, +10.1 ps in sign-off), and the clock-pin slew at TT rose from 44.0
  to 44.6 ps.
- 206 other nets were rerouted (sign-off's count).

Sign-off and checks
-------------------

In the release 1.2 run (``runs/release.rst``), ``qdec_top-spine`` gave
``SIGNOFF PASS`` with the release bars: setup +66.2 ps at SS, hold +10.1 ps
at FF in both modes, clock-pin slew 44.6 ps at TT, drop 1.108% and 1.127%,
54.99 mW, DRC, LVS and routing clean. ``frozen`` found no change in ports,
netlist, base layers, clock tree, pins, pin order or outline, and the goals
read 0 cells added, moved and resized and 220 nets rerouted (at most 299).
The bench, ``bist`` among its runs, passed on the 1.2 netlist.

``make checks-spine`` in the same run:

- spine rule check: PASS, 14 nets on ``SPINE_NDR``, no narrow or near
  segment. On release 1.1's database it fails with 46 faults: 14 nets
  without the rule, ``clock_root`` and ``clock_spine`` with no wire on M6
  or M7, and 30 segments nearer than 0.064 um to another net. Against the
  ``wide`` rule the 1.2 top fails with 90 faults (narrow segments and the
  rule's widths), so each part of the check has been seen to fail.
- scan shift through all 40 chains, 0 mismatches; reset, no unknown
  control output; SLVT 0%; drop per tile placement 0.90% worst, the same
  table as release 1.1 (``runs/qdec_top_spine_ir_placements.rst``).
- flat timing as in the table above, every port row met in both modes.

Not run
-------

- No crosstalk delay or noise analysis: neither sign-off nor the project's
  checks compute one, so the rule's gain shows only as the lower coupling
  capacitance in the table.
- No flat timing across the hierarchy at global route: the stage read hold
  and the arrivals at the tiles' clock pins and the top's registers with the
  tiles' timing views, on the global-route estimate. Flat timing ran only
  on the extracted 1.2 top.
- No electromigration check: the kit's LEF gives no current limits.
- The ``wide`` trial was judged on the stage's own extraction only, not
  signed off.
- The 11 delay-buffer stubs at the strip feeds keep the default rule.
- No TT-corner session of the flat timing was run; the slews in the table
  are at SS and FF, and sign-off judges the clock-pin slew at TT.
- ``make splits-equiv`` was not run again: the netlist is release 1.1's,
  and sign-off's ``equiv`` proved the 1.2 netlist equal to its synthesis.
