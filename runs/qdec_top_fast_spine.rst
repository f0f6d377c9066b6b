Fast top: clock spine on the rule from the first route
======================================================

The fast top's clock spine takes release 1.2's rule before its first global
route (``flow/qdec_top/spine_rule.tcl``, the hook before global routing),
not as an ECO. The spine's nets are found as in release 1.2, from the
buffer beside the ``clk`` pin down to the tiles' clock pins and the strip
feeds, and the hook stops on another count than 14. The rule is taken from
the technology LEF with the same reader: minimum width and double spacing.
The spine nets keep to M6 and M7. This record covers the rule's stubs, the
rise of ``clock_input``'s coupling in release 1.2 and what the fast top
gives.

The delay stubs
---------------

In release 1.2 the nets between the balancing delay buffers at the strip
feeds kept the default rule. In the fast top they take the rule too, on
their own layers, so the rule also gives double spacing on M2 to M5. They
stay on M1 to M4: each is 0.2 to 1.3 um long between abutting buffers, and
a via stack up to M6 would be longer than the wire.

.. list-table::
   :header-rows: 1

   * - stubs, SS parasitics
     - count
     - total C
     - coupling C
   * - release 1.2, default rule
     - 11
     - 1.24 fF
     - 0.48 fF
   * - fast top, on the rule
     - 11
     - 0.98 fF
     - 0.20 fF

The trial build had 10 stubs. The count follows the strip balance, which
adds delay buffers until each strip's registers arrive with the tiles'.

``clock_input`` in release 1.2
------------------------------

Release 1.2's before-and-after table showed ``clock_input``, the first
spine net (from the buffer beside the pin to the root buffer), going from
1.44 fF to 2.35 fF of coupling. The two DEFs and the two sign-off runs'
SS parasitics give the cause:

- In release 1.1 the net ran 83.1 um on M6 at y = 156.368 um. Under the
  rule that track was illegal in one place only, where two short M6 pieces
  of unchanged nets (``net31879`` and ``net34010``) sat on the adjacent
  track at x = 9.5 to 10.1 um, 0.032 um away against the rule's 0.064 um.
- The ECO's router jogged down before them and kept the rest of the run,
  85.8 um, on a track 0.512 um lower. Its length grew from 94.2 um to
  95.0 um and its vias from 14 to 20.
- On the new track, a buffered signal (``net26507`` and ``net32784``, the
  distributor's ``evt_last[0]`` through two repeaters) runs 37.2 um on the
  second track below and 28.5 um on the third. Those wires were not moved
  by the ECO. They add 1.54 fF and 0.72 fF, and the old track's neighbours
  (1.39 fF) fell away, so the net gained 0.91 fF.
- Double spacing keeps only the adjacent track free at the 0.064 um M6
  pitch. The second track is legal under the rule.

So the cause lies in the spine's route: the rule forced one net off its
track in an ECO that could not move the signal wires already there. The
measured coupling per micron was 0.041 fF at 0.128 um centre to centre
and 0.015 to 0.035 fF at 0.192 um.

The fast top
------------

Routed with the rule from its first global route, the fast top's spine
finds its tracks before the signals do. ``clock_input`` has 0.19 fF of
coupling (10.78 fF in all), against 1.44 fF in release 1.1 and 2.35 fF in
release 1.2, so no wider rule was needed. The spine as a whole:

.. list-table::
   :header-rows: 1

   * - spine, 14 nets, SS parasitics
     - total C
     - coupling C
     - ``clock_input``
     - ``clock_spine_upper``
   * - release 1.2
     - 138.7 fF
     - 9.1 fF
     - 2.35 fF
     - 4.76 fF
   * - fast top
     - 147.9 fF
     - 7.6 fF
     - 0.19 fF
     - 5.59 fF

The fast top's wires are longer (the die is 0.5 um wider and the strips'
feeds lie elsewhere), so its total C is 6.6% higher. ``clock_spine_upper``
runs past the APB clock's root net and the pclk delay stubs, which account
for most of its coupling, in both tops. The spine rule check passes on the
fast top (``make checks-fast``): every spine net carries the rule, and no
segment on M6 or M7 is narrower than 0.032 um or nearer another net than
0.064 um.

Not run
-------

No crosstalk delay or noise analysis was run, as for release 1.2; the gain
shows only as coupling capacitance. A wider spacing (0.128 um, which keeps
two tracks free) was not tried, since the fast top did not need it.
