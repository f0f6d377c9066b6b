Release 1.1 ECO: the SPLITS counter
===================================

Release 1.1 adds the ``SPLITS`` counter and sets the ``ID`` version to 2
(*Verbena-QDEC specification*, section Release 1.1). We made it as an ECO on
the released routed top, the final database of the closure ECO stage, with
the flow variant ``splits`` (``flow/qdec_top/splits.tcl``). The tile is
unchanged. These are the runs that decided the stage.

What changed
------------

The patched RTL gave 14,725 cells in synthesis, 33 flops more than release
1.0. The cone copy (``scripts/qdec_eco_cones``) compared the released
netlist with it at 4,656 register inputs, macro inputs and output ports::

  cone cells in the new netlist: 605
  endpoints compared: 4656
    equal by sampling only (8192 patterns): 902
    changed: 33
  registers added: 33
  cells added: 415
  nets of the routed database reused: 85

The 33 changed endpoints are the D inputs of ``u_regs.resp_rdata[31:0]``,
whose cones now read the new counter, and ``u_regs.error_pending``, which an
exhaustive comparison over its 20 inputs found changed at a read of 0x024.
The added registers are ``u_extractor.count_split`` and
``u_regs.count[191:160]``. The other endpoints kept their function, 902 of
them shown only on drawn patterns, and the equivalence proof below covers
them all.

The stage then removed 358 cells that only the replaced cones had read, placed
the new cells with every released cell locked, and put each new flop on the
chain of its nearest register of the same module and clock::

  splits: u_extractor.count_split$_SDFF_PP0_ on clk, chain ahead of u_extractor.window_count\[55\]$_DFFE_PP_, 3.6 um away
  splits: chain 32 has 564 flops
  splits: chain 35 has 595 flops
  splits: 660 cells added, 358 removed, 0 resized, 0 moved, 1321 nets rerouted

The 32 counter flops all joined chain 35, which is now 32 flops longer than
the other core chains. Of the 660 added cells, 33 are the registers, 365
the copied logic and 262 the repair's buffers and rebuilt gates (200
``rebuffer``, 36 ``remap``, 24 ``load_slew``, 2 ``max_length``), nearly
all on the new counter's carry chain. The added cells lie in the north strip
above tiles 6 and 7, and along the west strip where the pulse's wire runs
north (``doc/images/qdec_top_splits.png``, added cells highlighted).

.. image:: ../doc/images/qdec_top_splits.png
   :width: 500
   :alt: upper half of the ECO top, with the ECO's added cells highlighted

The pulse leaves the extractor from its register, as the other counter
steps do, and needs no register on the way: its path to the counter has
+289.0 ps of setup slack at the slow corner, against +204.7 ps for
``count_window`` on the same route (sign-off netlist and SS parasitics, in
a session of our own).

First run and fixes
-------------------

The first full stage met every limit on the placement estimate but read
-49.3 ps of setup at the slow corner once extracted, on the new counter's
carry chain of 21 gates::

  after repair, placement estimate: slow  setup WNS    12.9 ps, TNS      0.0 ps, ...
  ECO top, extracted: slow  setup WNS   -49.3 ps, TNS   -154.0 ps, ...
  Startpoint: u_regs.count[160]$_DFFE_PP_
  Endpoint: u_regs.count[190]$_DFFE_PP_  ...  -49.26   slack (VIOLATED)

The placement estimate gave these short, crowded paths about 60 ps too much.
Three fixes went into the next run: the repair on the estimate aims 62 ps
beyond the flow's setup margin, a second repair runs on the global routes
before detailed routing, and a third on the extracted wires if anything
still misses. The same run also placed ``count_split`` at the mean of all
its pins, 148 um from the extractor beside its readers, which put the long
wire ahead of the flop. New registers now start beside the logic that feeds
them.

The second run met timing but moved 21 released cells by one to eight sites.
The router's repair fits its buffers in by shifting their neighbours, even
dont_touch ones. The stage now locks every released cell while it repairs,
not only while it legalizes, and the third run moved none.

.. list-table::
   :header-rows: 1

   * - run
     - setup, SS, extracted
     - hold, FF
     - released cells moved
     - cells added
   * - first
     - -49.3 ps
     - +10.5 ps
     - 1
     - 620
   * - second
     - +49.7 ps
     - +10.5 ps
     - 21
     - 642
   * - third (kept)
     - +56.4 ps
     - +10.5 ps
     - 0
     - 660

These slacks are the stage's own, from its extraction.

Before and after
----------------

Sign-off figures of the released top (release 1.0 run) and of the ECO top
(``signoff run signoff/qdec_top-splits.toml``, the whole run):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - ECO top
   * - setup slack, func, SS
     - +69.2 ps
     - +67.0 ps
   * - hold slack, FF
     - +10.1 ps
     - +10.1 ps
   * - clock-pin slew, TT
     - 36.9 ps
     - 44.0 ps
   * - drop VDD, VSS at workload power
     - 1.108%, 1.126%
     - 1.108%, 1.127%
   * - power at TT
     - 54.92 mW
     - 54.99 mW
   * - registers
     - 4,003
     - 4,036
   * - cell area
     - 3,218.2 um2
     - 3,262.0 um2
   * - wire
     - 263,705 um
     - 277,667 um
   * - vias
     - 216,244
     - 231,528

The worst setup path is now ``u_regs.count[97]`` to ``u_regs.count[127]``,
an old counter path beside the new cells, 2.2 ps below the released worst.
The clock-pin slew rose because the new flops joined the nearest leaf nets
of the register file's tree, which the ECO does not rebuild. Sign-off counts
2,097 rerouted nets against the stage's 1,321, since the detailed router also
reroutes neighbours of the nets it takes anew, and wire grew by 5.3%. The
incremental global route counts the released detailed wires against its
reduced capacity and reports 699 gcell edges over it by 830 tracks, all with
free tracks; it then reroutes the nets around them. Detailed routing ended
with no violation::

  [INFO GRT-0752] Incremental routing of 1294 nets left an overflow of 1124. Rerouting them with the nets around the congestion, in up to 3 passes.
  [INFO GRT-9010] 699 gcell edges exceed the adjusted capacity by 830 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.

Checks
------

- ``frozen`` passes with ports, pins, pin order, outline, placement and the
  clock tree kept, the 358 removed cells and 33 added flops listed with
  their reason. Goals: ``cells_moved`` 0 (at most 0) and ``cells_added`` 660
  (at most 756, the 605 cells of the changed cones in the new synthesis and
  a quarter more for repair).
- ``equiv`` and ``rtl`` pass. ``rtl`` notes that 203 of 12,766 compare points
  rest on random cycles. The equivalence job (``make splits-equiv``) proved
  the ECO netlist equal to the patched RTL with the SRAMs and tiles at their
  pins. On the released netlist against the same RTL it ended
  NOT-EQUIVALENT, as it must.
- The project's checks on the ECO top (``make checks-splits``) and the BIST
  gate simulation are in the release 1.1 record (``runs/release.rst``).

Not run
-------

- The ECO does not rebuild or balance the clock tree. The new flops hang on
  existing leaves, and the skew and slew figures above are what sign-off and
  the flat timing check measured.
- The chains were not rebalanced: chain 35 is 595 flops long.
- The cone copy's comparison on drawn patterns is not a proof. A changed
  endpoint with a large cone that the patterns miss would be left out of the
  copy, and only the equivalence proof would catch it.
