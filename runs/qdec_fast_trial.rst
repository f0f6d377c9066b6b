Fast grade: trial at 800 ps and the paths by class
===================================================

The 1.25 GHz grade first ran both levels through the whole flow at 800 ps
with nothing changed but the period and the port budgets that follow it
(constraints/qdec_grade.tcl). This trial decided what the grade needed. The
figures below come from that build, which ``make tile-fast-views
top-fast-eco fast-classes`` gives again from the fast flows' commit with
the SLVT step and the tile's scan-control exceptions taken out, and from
the sign-off runs of its layouts. The final build differs only by those two
fixes.

Trial by stage
--------------

Slack is setup at the slow corner with OCV and 30 ps of uncertainty. The
functional view holds ``scan_en`` and ``test_mode`` low, as the ``func``
mode does at sign-off. The flow view is what the flow repairs against.

.. list-table::
   :header-rows: 1

   * - stage
     - tile, functional
     - tile, flow
     - top, functional and flow
     - utilization
   * - placement, ideal clock
     - +81.2 ps
     - +6.3 ps
     - -288.2 ps
     - tile 50.7%, top 63.0%
   * - clock tree and repair
     - +27.9 ps
     - -37.2 ps
     - +38.9 ps
     - tile 51.9%, top 63.4%
   * - global route and repair
     - +31.9 ps
     - -34.3 ps
     - -22.9 ps (TNS -83 ps)
     - tile 52.2%, top 63.9%
   * - routed, the flow's extraction
     - +39.1 ps
     - -23.8 ps
     - -3.4 ps, +5.7 ps after the closure stage
     - tile 52.2%, top 63.9%
   * - sign-off
     - +55.6 ps, hold +9.6 ps
     - not judged
     - +6.9 ps, hold +8.2 ps, and a miss of ``min_period`` by 1.6 ps
       at every tile's clock pin
     -

At placement the top's clocks are ideal while the tiles' timing views carry
their own insertion delay, so the top's placed figures count the tiles'
clock to output without the tree that balances it. The top's figures after
the tree are the ones to judge before routing. Both levels were within 5%
of the period there (+38.9 ps and +27.9 ps against 40 ps), and no class
called for an RTL change.

Worst paths by class
--------------------

The top's classes after the tree, before any route (``make fast-classes``,
``qdec_top_4_cts.txt``), and at the end of the trial:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - after the tree
     - routed, after the closure stage
     - worst path after the tree
   * - top registers
     - 7,161
     - +38.9 ps
     - +12.0 ps
     - ``u_extractor.row_mask[23]`` to ``u_extractor.second_armed``
   * - syndrome port, 320 ps
     - 59
     - +74.6 ps
     - +5.7 ps
     - ``syn_tvalid`` to ``u_extractor.port_stab[2]``
   * - correction port, 400 ps
     - 109
     - +64.4 ps
     - +39.3 ps
     - ``cor_tready`` to ``u_readout.out_first_event[6]``
   * - tile pins
     - 526
     - +76.9 ps
     - +102.2 ps
     - ``g_tile[7].u_tile/scan_out[2]`` to ``scan_out[30]``
   * - SRAM pins
     - 703
     - +77.9 ps
     - +57.8 ps
     - ``g_bank[1].u_bank.u_macro/rd_out[23]`` to ``bist_mismatch``
   * - clock crossings
     - 197
     - +414.3 ps
     - +371.3 ps
     - ``u_bridge.apb_addr[2]`` to ``u_bridge.req_addr[2]``

The tile's classes (``qdec_tile_*.txt``):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - placed
     - after the tree
     - routed
     - worst path
   * - broadcast into the slots
     - 4,608
     - +81.2 ps
     - +27.9 ps
     - +39.1 ps
     - ``nearest_event[1][0]`` to ``g_slot[13].u_slot.partial_sum[1]``
   * - other registers
     - 941
     - +94.9 ps
     - +61.1 ps
     - +111.0 ps
     - ``g_slot[2].u_slot.slot_event[6]`` to ``mate_event[6]``
   * - ports
     - 68
     - +109.3 ps
     - +79.8 ps
     - +89.0 ps
     - ``stat_rounds[6]`` to its output

The broadcast class is the slot's distance update: the active event's
coordinates fan out from ``nearest_event`` to all 64 slots, through a
buffer tree and the full adders of each slot's distance. It is the tile's
worst class at every stage and the one that flat timing and the tile's
timing view depend on.

Misses and their causes
-----------------------

- The tile's timing view gave a minimum period of 801.6 ps on ``clk``,
  which sign-off compares with the 800 ps clock at every tile placement.
  Across the trial and the runs that followed, the view's minimum period
  stood 31 to 42 ps above the period less the tile's worst slack by the
  flow's extraction (801.6 ps at +39.1 ps, 798.0 ps at +44.1 ps, 771.2 ps
  at +60.3 ps). So the view needs about 50 ps of slack inside the tile,
  and the broadcast class is what sets it. The fix is SLVT on that class
  (runs/qdec_fast_slvt.rst).
- The tile's flow timed ``scan_en`` and ``test_mode`` at the core clock
  with the port's 480 ps input budget, counted from the mean clock arrival.
  Their paths end at the test enables of the clock gates at the root of the
  tree, which see the clock about 140 ps before that mean. They could not
  meet 800 ps, repair kept adding buffers for them, and the routed tile
  ended at 52.2%. Neither is timed at the core clock at sign-off. The fast
  tile's flow constraints now give ``scan_en`` six core cycles and
  ``test_mode`` no setup check, as the top's flow constraints have done
  since release 1.0. With both, the flow met timing and the tile routed at
  52.1% before SLVT and 51.8% after. Each alone left the other failing and
  the tile at 52.7%.
- The top's syndrome port and register classes read -17.1 ps and -30.4 ps
  at global route and ended at +5.7 ps and +12.0 ps. The SLVT step takes
  them to the same bar as the tile's paths.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - final build
   * - tile setup at sign-off
     - +55.6 ps
     - +66.1 ps
   * - tile view's minimum period
     - 801.6 ps
     - 771.2 ps
   * - top setup at sign-off
     - +6.9 ps
     - +38.1 ps
   * - ``min_period`` at the top
     - -1.6 ps at all eight tiles
     - passes
   * - tile routed utilization
     - 52.2%
     - 51.8%
   * - hold at sign-off, tile and top
     - +9.6 ps, +8.2 ps
     - +10.4 ps, +7.9 ps

Not run
-------

Flat timing across the hierarchy was not run at placement: the project's
flat timing reads the sign-off runs' extracted parasitics, and the
placement stage has none. At placement the top is timed with the tiles'
timing views, as above. Flat timing of the final build is in
runs/release.rst. No RTL change and no interface change was made, so
doc/design_review.rst and doc/interface.rst are unchanged.
