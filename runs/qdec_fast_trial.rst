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
  (runs/qdec_fast_slvt.rst). Why the view stands above the tile's own
  figure is traced in the next section.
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

The view's minimum period
-------------------------

The slow view states its minimum period as a ``minimum_period`` check on
``clk``, 771.2 ps in the final build. Sign-off of the fast top compares the
800 ps clock with it at each tile's clock pin::

  min_period/func/SS 0.028781 ns (at least 0), g_tile[0].u_tile/clk

The tile's own sign-off (``build/signoff/qdec_tile_fast``) has +66.1 ps of
setup slack, from ``candidate_index[4]`` to ``live_count[4]``, so its
registers need 733.9 ps. We traced the 37.3 ps between the two on the final
build's routed tile, in a router session that loads it as the view step
does and in OpenROAD sessions that load it as sign-off does.

- The view writer does not use the transition that its session sets on
  ``clk``. With 0, 160 and 310.6 ps set there, it wrote 771.2 ps each time.
  The figure equals ``report_clock_min_period`` with a 310.6 ps transition
  at ``clk``, which is the largest in the view's tables and the pin's
  ``max_transition``. The typical and fast views follow the same rule
  (549.8 ps at 310.1 ps, 419.2 ps at 309.2 ps). OpenSTA's own
  ``write_timing_model`` writes no minimum period.
- At that transition another path binds. The root buffer of the tree
  (``clkbuf_0_clk``) slows from 40.9 to 98.9 ps. The array clock gate
  ``u_array_gate.g_x5.u_icg`` takes the clock from the port net beside that
  buffer, and slows only from 29.4 to 43.3 ps. The broadcast path from
  ``nearest_event[3][7]`` through the ungated tree to
  ``g_slot[28].u_slot.partial_sum[1]`` behind the gate loses 47.5 ps of
  skew, and its slack falls from 86.5 to 39.0 ps. False paths to halves of
  the endpoints found the same endpoint as the one that sets the view's
  figure. The path from ``candidate_index[4]`` keeps its 66.1 ps, because
  its launch and capture share the root buffer.

.. list-table::
   :header-rows: 1

   * - session, slow corner
     - minimum period
     - step
   * - tile sign-off, the constraints' driver on ``clk``
     - 733.9 ps
     -
   * - the same, 20.5 ps at ``clk`` and no driver
     - 733.9 ps
     - 0.0 ps
   * - the same, 310.6 ps at ``clk``
     - 761.0 ps
     - +27.2 ps
   * - the flow's parasitics and constraints in place of sign-off's
     - 765.4 ps
     - +4.3 ps
   * - the router's timer and database, in the view step's own session
     - 771.2 ps
     - +5.9 ps

Nothing else adds to it. The flow's constraints alone change nothing in
the sign-off session, so the fourth step is the parasitics. The setup
uncertainty is counted once, as at sign-off (with none, the view reads
741.2 ps). Turning off clock reconvergence pessimism removal leaves the
view unchanged, since the binding path shares no clock cell. False paths on
every port leave it unchanged too, and so does sign-off's library copy
without the clock gates' arc condition. The worst enable check of a clock
gate needs 660.4 ps in the view's session with no transition at ``clk``.
The 5% derates apply in every session (without them the view would read
734.6 ps).

The fast top drives each tile's ``clk`` with at most 20.5 ps at the slow
corner (``g_tile[1]``, sign-off run of ``qdec_top_fast``). At that
transition the tile needs 733.9 ps, so its registers have 66.1 ps at
800 ps. The top's 28.8 ps is therefore a lower bound. It includes a clock
transition 15 times the real one, the flow's parasitics and the router's
timer. It does not rest on untraced pessimism.

The sessions read the tile's ``6_final.odb``, ``6_final.spef`` and
``6_final.sdc`` without its driving cells, with the slow libraries, as the
view step does, and sign-off's ``layout/final.odb``, ``parasitics/SS.spef``
and ``constraints/qdec_tile_fast_func.sdc``, as sign-off does. They used
``write_timing_model -scene slow``, ``report_clock_min_period``,
``set_input_transition`` on ``clk``, ``set sta_crpr_enabled 0``,
``set_clock_uncertainty -setup 0`` and ``set_false_path -to``. Left
unchecked:

- The 5.9 ps between the router's session and OpenROAD's at a 310 ps
  input transition was not traced to cells. At no transition the two
  differ by 1.1 ps.
- The trial's pairs (801.6 ps at +39.1 ps, 798.0 ps at +44.1 ps) were not
  measured again.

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
