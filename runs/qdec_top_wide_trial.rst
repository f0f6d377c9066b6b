Wide top: placed trial and the top's own registers
==================================================

The wide derivative (``qdec_top_wide``) is release 1.2's top on an outline
of two rows of four tiles, built from the same RTL and constraints at
943 ps around the released tile. The first pass used the released scripts
with the array's shape, the stacked banks and the north corridor as the
only new settings. We read the worst path of each class at every stage
with ``make wide-classes`` (``scripts/qdec_path_classes.tcl``, slow corner,
functional mode).

Trial
-----

At placement the trial missed by 375.7 ps. The classes that failed each had
one cause, which a short look at the cells' places gave:

.. list-table::
   :header-rows: 1

   * - class
     - worst path at placement
     - slack
     - cause
   * - tile pins
     - ``u_distributor.evt_last[0]`` to tile 0
     - -375.7 ps
     - the scan flop's output inverter stood in the east strip at x = 322 um
   * - registers
     - ``decoder_empty`` to ``collector_rst``
     - -343.1 ps
     - ``decoder_empty`` at the west end of the north strip, the collector
       reset's OR gate in the west strip
   * - syndrome port
     - ``syn_tvalid`` to ``row_taken``
     - -213.2 ps
     - ``row_taken`` voted into the east strip
   * - correction port
     - ``readout_rst`` to ``cor_tvalid``
     - -120.3 ps
     - the readout reset's path crossed the die twice, as above
   * - SRAM
     - ``u_readout.fetch_valid`` to bank 3
     - +77.5 ps
     -

The scan flops (SDFHx1) have an inverted output only, so nearly every
register drives an inverter first. The distributor's ``evt_last[k]`` feeds
tile k and the collector's region counters. Its inverter had one load at
the tile and three in the collector, so the vote that assigns the strips'
gates put it in the east strip, and every path from the distributor to
tile k ran east along the north strip and back west along the row channel:

.. code-block:: text

    99.7   u_distributor.evt_last[0]/QN    33.2 120.2
   572.3   load_slew18322/Y                322.2 135.5
   641.9   _15392_/Y   INVx1               322.3 119.9
  1150.5   g_tile[0].u_tile/evt_last       36.7   6.5

The top's own registers (``collector_rst``, ``readout_rst``,
``decoder_empty``, ``row_taken`` and five more) belong to no unit, so the
same vote placed them. In the released top the strips are 150 um apart and
such a detour cost little. Here they are 290 um apart.

Repair hid part of this after the tree (+46.8 ps), but global routing
showed it again at -110.7 ps: ``u_bist.busy`` to ``collector_rst`` ran from
the north strip to the east end, back to the OR gate at x = 36 um and east
again, and ``evt_last[6]`` crossed the die twice on its way to tile 6.

Fix
---

Both fixes are settings of the derivative, read by the released unit
script, so the released tops' regions do not change:

- ``GLUE_STRIPS`` gives the top's own registers the strip of the logic that
  they serve: the collector and readout resets east, the extractor and
  distributor resets, ``row_taken`` and ``flush_taken`` west, and
  ``core_rst``, ``decoder_empty`` and ``tiles_idle`` north. Gates whose
  loads all lie in one strip then follow them.
- ``STRIP_FOLLOW_REGISTER`` keeps a register's output inverter or buffer in
  the register's strip before the vote runs.

The released tops' floorplan databases come out byte-identical with both
scripts changed.

.. list-table::
   :header-rows: 1

   * - stage
     - trial
     - with the fixes
   * - placement (before repair)
     - -375.7 ps
     - -246.3 ps
   * - after the tree and repair
     - +46.8 ps
     - +33.2 ps
   * - global route
     - -110.7 ps (TNS -448.1 ps)
     - +28.1 ps
   * - routed, the flow's extraction
     - not routed
     - +38.2 ps, hold +9.3 ps

With the fixes the worst path at placement was a real one:
``u_readout.close_room`` in the east strip to the extractor's encoder mask
in the west strip, 290 um of wire, which repair met after the tree. The
placed timing after the tree and repair was within 4% of the period, so
routing started there.

The final build's classes
-------------------------

The final build adds the channel blockages, the east bump column, the SRAM
grid margin and the bridge's hold buffers (runs/qdec_top_wide_floorplan.rst
and runs/qdec_top_wide_signoff.rst). Its classes, from ``make
wide-classes``:

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - after the tree
     - global route
     - routed, extracted
   * - syndrome port
     - +142.3 ps
     - +72.7 ps
     - +56.0 ps
     - +62.3 ps
   * - correction port
     - -48.4 ps
     - +71.9 ps
     - +60.1 ps
     - +65.7 ps
   * - tile pins
     - +101.9 ps
     - +182.9 ps
     - +95.3 ps
     - +127.7 ps
   * - SRAM
     - -7.4 ps
     - +136.1 ps
     - +132.3 ps
     - +151.8 ps
   * - registers
     - -274.4 ps
     - +39.1 ps
     - -79.0 ps
     - +52.4 ps
   * - other ports
     - +245.4 ps
     - +317.9 ps
     - +303.0 ps
     - +322.5 ps
   * - crossings
     - +687.7 ps
     - +610.9 ps
     - +622.1 ps
     - +621.8 ps

At global route the registers' class read -79.0 ps, on
``u_collector.region_free[1]`` in the east strip to the distributor's patch
FIFO in the west strip, and the stage's summary -81.2 ps (TNS -290.5 ps).
The same path read +52.4 ps once routed and extracted, and sign-off gave
+43.6 ps on it. The global route's estimate of the 290 um east-west wires
was that much worse than their routes. We routed on the placed timing after
the tree (+39.1 ps), and the global route's overflow of 3 tracks on 3 gcell
edges, which detailed routing cleared with no DRC marker.

We read that path at both stages afterwards. It runs from the collector
along the north strip through 15 repeaters (BUFx2 and BUFx3, about 20 um
apart) to the distributor. The repeaters and gates are the same cells at
both stages:

.. list-table::
   :header-rows: 1

   * - ``region_free[1]`` to the FIFO pointer, SS
     - global route
     - routed, extracted
   * - launch clock at the collector
     - 493.2 ps
     - 437.7 ps
   * - data path, 15 repeaters and 6 gates
     - 838.6 ps
     - 717.4 ps
   * - each repeater stage
     - 32 to 51 ps
     - 29 to 44 ps
   * - slack
     - -79.0 ps
     - +52.4 ps

The global route's parasitics, from the platform's per-layer estimates,
make every wire stage of the chain and the east strip's clock tree slower
than the extraction does. Which layers the detailed router took for these
wires was not compared.

Not checked here: the classes are read in the functional mode at the slow
corner only. Hold and the shift mode are judged by sign-off and by the flat
timing check.
