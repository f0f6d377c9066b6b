Top: slew on the test controls
==============================

On the first layout with the 52% tile, sign-off's electrical check failed on
16 pins in every mode and corner, all of them on ``test_mode`` and
``scan_en``::

  fail slew/func/SS: 16 pins over; worst rebuffer26524/A 0.6268 ns (at most 0.32), g_tile[5].u_tile/test_mode 0.6122 ns (at most 0.3178)

The two nets are static in both modes, so no timing repair touches them, and
the flow left them to generic repair after placement. That repair drove six
tiles' pins from one BUFx12f at the south edge over a trunk of about 300 um
across the array, because the channels held no rows in which a buffer could
stand. The first full pass had the same fault on seven pins (0.596 ns).

Fix
---

Each of the two nets is now drawn by script before global placement
(flow/qdec_top/test_nets.tcl). A spine of four BUFx6f buffers runs up the
column channel from the port's buffer, one buffer in the channel above each
tile row, and each drives the next and the two tile pins of its row. A
BUFx4 at each strip's centre takes the strip's loads, which repair then
buffers inside the strip. The buffers are dont_touch and stay where they are
drawn until global placement ends. The channels first got a slot of rows for
them, and then, with the clock spine, rows over their whole width
(runs/qdec_top_clock_spine.rst).

The ECO stage (``make top-eco``) reads the routed top with its parasitics at
both corners, repairs only the nets that miss a slew, capacitance or fanout
limit, splits those that stay over, and repairs setup or hold only where
they miss. It legalizes only the cells it changed, reroutes only their nets,
and writes the final views as a flow variant of its own, which sign-off and
the project's checks read. With nothing to fix it writes the layout
unchanged.

.. list-table::
   :header-rows: 1

   * - layout
     - slew misses (each mode and corner)
     - worst
   * - first layout with the 52% tile, stock repair
     - 16
     - 0.627 ns at rebuffer26524/A
   * - the same, after the ECO stage
     - 0
     - 0.230 ns at g_tile[2].u_tile/test_mode
   * - test-control trees drawn by script
     - 0
     - no pin over
   * - final layout, sign-off run
     - see runs/qdec_top_signoff.rst
     -

On the ECO's trial the stage added six buffers, resized none and rerouted
eight nets, and setup and hold stayed within 0.4 ps. Its repair had first
been run on the whole design, which added 46 buffers and resized 18 cells
on nets that missed nothing and fixed none of the 16 pins, because the
router's repair would not buffer a net whose loads stand across blocked
channels. The stage therefore repairs only the nets that miss and splits
those that remain. On the first layout with the drawn trees it found no
electrical miss, and a setup miss of 38.8 ps on the syndrome port's enables,
which resizing six cells took to -0.4 ps. That layout was not signed off,
and the flow now repairs setup to a 20 ps margin. Not
run on the ECO's trials: DRC, LVS and antennas.
