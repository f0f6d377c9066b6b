Clock-gated top: placed trial and fixes
=======================================

The clock-gated derivative (``qdec_top_lp``) is release 1.2's top with 144
clock gates over 2,787 registers, built at 943 ps around the released tile
by the released top's scripts with the spine rule before the first global
route. We read the worst path of each class at every stage with ``make
lp-classes`` (``scripts/qdec_path_classes.tcl``, slow corner, functional
mode, scan off), which now puts the paths into the gates' ``ENA`` pins in a
class of their own (``gate_enable``). The ``pclk`` gates' paths fall under
``crossing``.

First placed trial
------------------

Build 1 placed the first netlist with ideal clocks. The released top's
placement, read by the same script, is beside it. Repair of setup waits for
the tree, so both read before any timing repair.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 top, placement
     - build 1, placement
   * - gate enables
     - none
     - -0.2 ps (``write_patch`` to the extractor's row gate)
   * - registers
     - -192.9 ps
     - -139.0 ps
   * - correction port
     - -229.3 ps
     - -40.1 ps
   * - syndrome port
     - -5.4 ps
     - +211.6 ps
   * - into the banks
     - -13.2 ps
     - -62.9 ps
   * - tile pins
     - -35.6 ps
     - -10.0 ps

The enable paths were no worse than the rest, and the worst one is the
synthesis estimate's deepest (the specification's enable timing table), so
we went on to the tree.

Clock trees behind the gates
----------------------------

The tree builder is given the strips' nets, and leaves every net behind a
gate as it stands. With the gates as the strips' sinks (A), the registers'
mean arrival matched the ungated registers', but each gate drove up to 45
registers over a long net, the gated registers spread over 93 ps, and the
builder warned that two nets might break the slew limit. Given the gates'
nets in the same call (B), it built their trees after balancing the strips,
and the gated registers came 80 ps late on average. Building the gates'
trees first, in a call of their own, and then the strips' (C) balanced
both. Figures at the tree, with placement parasitics, build 1:

.. list-table::
   :header-rows: 1

   * - trial
     - gated registers (min / mean / max)
     - other registers
     - hold buffers at the tree
     - setup after repair
   * - A, gates as sinks
     - 296.2 / 352.0 / 388.8 ps
     - 330.4 / 352.4 / 363.4 ps
     - 1,057
     - +47.7 ps
   * - B, gates' nets with the strips
     - 344.7 / 391.5 / 450.0 ps
     - 266.5 / 310.8 / 322.3 ps
     - 1,505
     - +38.3 ps
   * - C, gates' nets first, kept
     - 328.1 / 352.5 / 369.4 ps
     - 326.4 / 342.9 / 365.1 ps
     - 529
     - +78.4 ps

The released top's tree stage adds 262 hold buffers. The hook that builds
the gates' trees (``flow/qdec_top/clock_spine.tcl``) does nothing in a top
without gates, and the after-tree hook now keeps every SRAM off gated
leaves. The released tops' tree databases came out byte-identical.

Build 1 then routed with an overflow of 15 tracks on 13 gcell edges, all in
the north strip beside the APB pins (x 82 to 88 um), where the bridge's
gates and a ten-buffer ``pclk`` delay chain stand, and with no violation
after detailed routing. Sign-off's timing read setup +87.9 ps and hold
+9.1 ps.

The window gates' reset
-----------------------

The proof of the synthesized netlist against release 1.2's RTL, with the
gates read as load enables (``make top-lp-equiv-rtl``), gave no answer in
6.5 minutes (exit 2, "no relation between the registers was found"), with
184 points on the extractor's window state. Release 1.2 updates that state
only without ``rst``, which takes priority over a fresh row, and the window
gates opened on ``row_fresh`` alone. A reset that falls while a row is fresh
therefore loaded ``window_base`` and ``window_count`` where release 1.2
holds them. Nothing reads them before the window is known again, so no
output changed, but the lockstep run's gate check also caught it on an early
copy. With ``!rst`` in the enable (build 2) the proof passed in 2.8 s.

Outline
-------

Build 2's floorplan sized the strips by their units, as the released
scripts do. The derivative's units hold a fifth fewer cells, and the die
came out 194.130 x 313.200 um against release 1.2's 196.398 x 313.470, with
every pin moved. Build 2's sign-off otherwise passed its layout checks
(setup +16.8 ps, hold +7.3 ps, 51.08 mW). ``STRIP_WIDTHS_UM`` now gives the
floorplan release 1.2's strip widths (west 27.216, east 31.587, north 8.910
um). In build 3 the die, the tiles, the SRAMs and all 302 pins equal release
1.2's final layout, and the released tops' floorplan, placement and tree
databases are byte-identical.

Build 3 by stage
----------------

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - after the tree
     - global route
     - final
   * - gate enables
     - +6.8 ps
     - +71.6 ps
     - +50.1 ps
     - +56.2 ps
   * - registers
     - -187.6 ps
     - +65.7 ps
     - +52.5 ps
     - +56.6 ps
   * - correction port
     - -24.4 ps
     - +57.6 ps
     - +81.6 ps
     - +87.6 ps
   * - syndrome port
     - +229.9 ps
     - +103.3 ps
     - +189.8 ps
     - +206.3 ps
   * - into the banks
     - -2.1 ps
     - +112.7 ps
     - +118.3 ps
     - +128.9 ps
   * - tile pins
     - -12.9 ps
     - +127.3 ps
     - +131.8 ps
     - +171.3 ps

The global route ended with 4 tracks over on 2 gcell edges, as in the fast
grade, and detailed routing with none. The tree and global route added 692
and 406 hold buffers (release 1.0: 262 and 175). The closing ECO found
nothing to repair. Sign-off (``signoff run signoff/qdec_top_lp.toml
--record``) passed with setup +61.3 ps and hold +7.1 ps.

Not checked
-----------

- Trial A's and B's figures come from build 1's netlist; only C was carried
  to sign-off.
- The hold buffers are four times release 1.0's. Their power is in the
  sign-off figures, but we did not try to trade them against the gated
  trees' skew.
- The flow repeats exactly at a fixed thread count, but builds were not
  repeated to measure how far the slack moves between netlists.
