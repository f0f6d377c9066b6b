Test clock skew between clk and pclk
====================================

In shift mode the constraints put one clock on both clock pins, so sign-off
times the APB bridge's crossing registers with no skew between ``clk`` and
``pclk``. A chip's test clock tree can bring them to the pins apart. Skew
with ``clk`` later takes hold slack one for one from the paths that the
``pclk`` registers launch into ``clk`` registers, and skew with ``pclk``
later from the paths the other way. The worst shift-mode hold slack at FF
of each class is therefore the skew that each delivered top tolerates.

We rebuilt the five delivered tops from commit cffacc7 with an empty build
folder, ran ``signoff run --only slack`` on each with its own out folder,
and ran ``make crossing-hold CROSS_SIGNOFF=<that folder>``. The script
(``scripts/qdec_crossing_hold.tcl``) reads the netlist and FF parasitics
that the sign-off run judged, the tile's fast view and the SRAMs' views,
finds the registers behind each clock pin with a probe clock, then reads
the top's shift constraints and reports the worst hold path of each class.
The databases were not compared byte for byte with the release build, but
each top's setup and hold slack equalled its figures in
``runs/signoff.csv`` to the picosecond.

.. list-table::
   :header-rows: 1

   * - Top
     - Hold, all paths
     - ``pclk`` to ``clk`` (X)
     - ``clk`` to ``pclk`` (Y)
   * - ``qdec_top`` (release 1.2)
     - +10.1 ps
     - +22.7 ps
     - +23.5 ps
   * - ``qdec_top_fast``
     - +7.9 ps
     - +28.4 ps
     - +20.5 ps
   * - ``qdec_top_wide``
     - +6.7 ps
     - +6.7 ps
     - +56.2 ps
   * - ``qdec_top_deep``
     - +9.3 ps
     - +25.3 ps
     - +26.4 ps
   * - ``qdec_top_lp``
     - +7.1 ps
     - +18.3 ps
     - +19.6 ps

The worst paths are the request synchronizer's first stage and the read
data, except on the wide top, whose worst ``pclk`` to ``clk`` path is a
transfer word. That is the path whose -7.3 ps miss its closing ECO
repaired, and it sets the tightest figure of all five::

  qdec_top      pclk_to_clk_hold_ps 22.7 u_bridge.request$_DFFE_PP_/QN to u_bridge.u_request_sync.first_stage$_DFF_P_/D
  qdec_top      clk_to_pclk_hold_ps 23.5 u_bridge.hold_rdata[9]$_DFFE_PP_/QN to u_bridge.apb_prdata[9]$_DFFE_PP_/D
  qdec_top_wide pclk_to_clk_hold_ps 6.7 u_bridge.apb_addr[11]$_DFFE_PP_/QN to u_bridge.req_addr[11]$_DFFE_PP_/D

Every figure keeps the constraints' 8 ps hold uncertainty. Only the FF
corner was read. The script stops with an error on a missing input and on
a class with no timed path. It was seen to do both, with an out folder
that does not exist and with a constraint file that creates ``clk`` alone
("no timed path pclk_to_clk").
