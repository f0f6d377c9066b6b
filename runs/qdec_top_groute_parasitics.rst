Top: global route parasitics against extraction
===============================================

In the wide trial, the global route's estimate of the 290 um east-west
register path read -79.0 ps where the routed and extracted layout read
+52.4 ps. The deep derivative will be judged at global route, so we measured
the estimate net by net on the released 1.2 top, whose databases were
already built.

What was compared
-----------------

``scripts/qdec_groute_compare.tcl`` (``make groute-compare``, with
``GROUTE_SETTINGS`` naming the settings for the second column below) runs in
the router's own session on the
global route database (``base/5_1_grt.odb``, release 1.0's flow). It reads
the slow libraries and the platform's layer values, builds the global routes
again with the flow's settings (M2 to M7, clock on M4 to M7, 25% adjustment)
and writes the estimate with ``estimate_parasitics -global_routing
-spef_file``. Each net's estimate is compared with the sign-off extraction
of the 1.2 top (``parasitics/SS.spef``), and its global route with the
routed wires of ``spine/6_final.def``:

- the 200 longest signal nets by routed length, and every net on the five
  worst ``clk`` register paths whose ends lie 100 um or more apart
- total capacitance (ground and coupling) of each net
- resistance from the driver to its farthest load, along the SPEF network
- length by layer and via count, from the stored global routes (those that
  detailed routing followed) and from the routed DEF

Clock nets, the spine among them, were left out. 660 routed nets came from
the 1.1 and 1.2 ECOs and have no global route, so they were left out of the
selection. The script writes ``nets.tsv`` (one row a net) and
``summary.rpt``, and exits with an error when an input, a net or the
sign-off slack is missing. Dropping one long net from a copy of the SPEF,
and giving it a report without the slack, both stopped it as intended.

Figures
-------

Ratios are the estimate over the extraction, for 264 nets. A net's group is
the layer that holds most of its routed length.

.. list-table::
   :header-rows: 1

   * - group
     - nets
     - C p10 / p50 / p90
     - R p10 / p50 / p90
     - length, global / routed, p50
   * - all
     - 264
     - 0.899 / 1.135 / 1.505
     - 0.707 / 1.035 / 1.712
     - 1.000
   * - M2
     - 20
     - 0.477 / 1.322 / 1.895
     - 0.288 / 1.073 / 1.619
     - 0.958
   * - M3
     - 49
     - 1.015 / 1.310 / 1.732
     - 0.536 / 1.016 / 1.330
     - 1.006
   * - M4
     - 23
     - 1.251 / 1.466 / 1.689
     - 0.742 / 1.120 / 1.723
     - 0.997
   * - M5
     - 91
     - 0.948 / 1.153 / 1.336
     - 0.759 / 0.897 / 1.366
     - 1.000
   * - M6
     - 10
     - 0.423 / 1.041 / 1.221
     - 0.318 / 1.333 / 2.284
     - 0.991
   * - M7
     - 71
     - 0.872 / 1.001 / 1.146
     - 0.893 / 1.135 / 2.024
     - 0.999

Length by layer over the same nets, in um:

.. list-table::
   :header-rows: 1

   * - layer
     - routed
     - global route
     - global / routed
   * - M2
     - 398.1
     - 577.4
     - 1.45
   * - M3
     - 2138.2
     - 2226.1
     - 1.04
   * - M4
     - 1514.1
     - 1270.5
     - 0.84
   * - M5
     - 4549.7
     - 3230.5
     - 0.71
   * - M6
     - 1496.9
     - 1306.4
     - 0.87
   * - M7
     - 3872.4
     - 4761.2
     - 1.23

Only 49.9% of the routed length lies on the layer that the global route
gave it. Vias, global over routed, were 0.50 / 0.94 / 1.50 at the 10th, 50th
and 90th percentiles.

Cause
-----

- Length is not the cause. The global route is within 1% of the routed
  length at the median and within 4% at the 90th percentile, so the
  detailed router made no detours worth counting.
- Capacitance per length is the main cause. Fitted over 2,020 routed nets,
  extraction gives 0.113, 0.098, 0.106, 0.130, 0.132 and 0.151 fF/um on M2
  to M7, against the platform's 0.185, 0.154, 0.189, 0.172, 0.176 and
  0.147. We did not measure why. A likely reason is that the top's long
  wires have fewer neighbours than the platform's values assume. M7 agrees, and the nets routed mainly
  on M3 to M5 read 15 to 47% high.
- Layer assignment moves single nets, not the sum. Detailed routing took
  M5 where the global route took M7 (and M4 and M6 where it took M2), so
  the spread of R (p10 0.71, p90 1.71) comes from nets that changed
  layers. Per-layer resistance itself agrees: the nets routed mainly on M3,
  M4 and M5 read 32.8, 21.1 and 22.6 ohm/um extracted, against the
  platform's 36.3, 20.3 and 19.3.
- Vias add little. The estimate counts fewer vias at the median (0.94), and
  the via resistance of the platform and of sign-off are the same values.

The flow's own extraction (``spine/6_final.spef``) reads 3.5% above
sign-off's, so its median ratio is 1.096 instead of 1.135.

Settings
--------

``flow/qdec_top_deep/wire_parasitics.tcl`` sets the capacitance of M2 to M7
and leaves resistance as the platform sets it. A layer's value is the
platform's scaled by the ratio of two fits of capacitance against global
route length by layer, the extraction's over the estimate's, so that it
absorbs the layer changes of detailed routing as well as the lower density.
The values taken straight from the routed fit (0.098 to 0.151 fF/um)
brought the median C ratio to 0.860 and the slack to +71.4 ps, which is
optimistic, and were not kept.

.. list-table::
   :header-rows: 1

   * - on the same 1.2 top
     - platform values
     - with ``wire_parasitics.tcl``
     - routed, sign-off SS
   * - C ratio p10 / p50 / p90, all nets
     - 0.899 / 1.135 / 1.505
     - 0.829 / 1.016 / 1.291
     -
   * - C ratio p50, the 200 longest nets
     - 1.078
     - 0.965
     -
   * - C ratio p50, crossing path nets
     - 1.314
     - 1.141
     -
   * - R ratio p10 / p50 / p90
     - 0.707 / 1.035 / 1.712
     - 0.708 / 1.041 / 1.742
     -
   * - worst setup slack, slow corner
     - +47.7 ps
     - +54.5 ps
     - +66.2 ps

The worst path at global route is ``syn_tvalid`` to ``decoder_empty``, an
input port path. The five worst crossing register paths read +77.6 to
+86.2 ps before and +88.4 to +95.5 ps after. Among them before was
``u_collector.region_free[1]`` to the distributor's FIFO, 286 um, at
+80.3 ps (C ratio 1.499 on its 18 nets), which is the path that missed in
the wide trial.

The settings must be sourced after the platform's values and before the
global route estimate. Note that they also move the clock tree's estimate,
since clock nets are priced by their layers at global route.

Not checked
-----------

- The global route database is release 1.0's and the routed one is 1.2's.
  The 1.1 and 1.2 ECOs changed few cells, but the stage's own summary read
  +50.8 ps where a fresh estimate on the stored routes reads +38.2 ps and
  one on routes built again +45 to +48 ps. Our before and after figures are
  both on routes built again.
- The crossing paths' slack was read at global route only. Their routed
  slack was not traced endpoint by endpoint, and the routed figure above is
  sign-off's worst path (``u_regs.count``), not the same path.
- Clock nets were not compared. The settings were not tried in a full run
  of the flow, nor on the wide top, where the same fit should be made once
  its databases are read.
- The remaining gap of about 12 ps and the R spread come from layer changes
  between global and detailed routing, which no per-layer value removes.
