Whole sign-off runs of both levels
==================================

Closure run
-----------

Both levels were laid out again from the final RTL (commit 93e58d7) and the
flow scripts of commit 03372f6: the tile on its 52% outline
(runs/qdec_tile_outline.rst), and the top with the test-control trees, the
ECO stage (runs/qdec_top_electrical.rst), the SRAM grid
(runs/qdec_top_ir.rst) and the clock spine (runs/qdec_top_clock_spine.rst).
Each level then had one whole sign-off run with ``--record``, the tile
first::

  SIGNOFF PASS qdec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS qdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Tile, slack, drop and slew::

  setup/func/SS 0.13928 ns (at least 0), nearest_event[2][8]$_DFF_P_/QN to g_slot[17].u_slot.distance_valid$_DFF_P_/D
  setup/func/FF 0.25545 ns (at least 0), evt_data[8] to evt_data_reg[8]$_DFF_P_/D
  hold/func/SS 0.034297 ns (at least 0), g_slot[54].u_slot.boundary_distance[1]$_DFF_P_/QN to g_slot[52]...SI
  hold/func/FF 0.008527 ns (at least 0), g_slot[54].u_slot.boundary_distance[1]$_DFF_P_/QN to g_slot[52]...SI
  setup/shift/SS 3.6713 ns (at least 0), scan_en to g_slot[20].u_slot.best[0]$_DFF_P_/SE
  setup/shift/FF 3.8075 ns (at least 0), scan_en to evt_data_reg[7]$_DFF_P_/SE
  hold/shift/SS 0.034297 ns (at least 0), the same path as in func
  hold/shift/FF 0.008527 ns (at least 0), the same path as in func
  drop/VDD 0.23657 % (at most 1), 1.66 mV at _12406_ (37.395, 60.75)
  drop/VSS 0.255 % (at most 1), 1.78 mV at clkbuf_leaf_10_clk (37.476, 61.02)
  slew/func/SS 0 pins over; worst _15643_/B 0.1826 ns (at most 0.32)

Top, slack, drop and slew::

  setup/func/SS 0.069196 ns (at least 0), cor_tready to u_readout.out_first_event[0]$_DFFE_PP_/D
  setup/func/FF 0.24842 ns (at least 0), cor_tready to u_readout.out_first_event[0]$_DFFE_PP_/D
  hold/func/SS 0.029815 ns (at least 0), u_extractor.row_mask[19]$_DFFE_PP_/QN to u_extractor.row_mask[18]$_DFFE_PP_/SI
  hold/func/FF 0.010121 ns (at least 0), u_bridge.hold_rdata[1]$_DFFE_PP_/QN to u_regs.resp_rdata[15]$_DFF_P_/SI
  setup/shift/SS 0.22937 ns (at least 0), rst_n to extractor_rst$_SDFF_PP1_/D
  setup/shift/FF 0.58095 ns (at least 0), rst_n to extractor_rst$_SDFF_PP1_/D
  hold/shift/SS 0.029815 ns (at least 0), the same path as in func
  hold/shift/FF 0.010121 ns (at least 0), the same path as in func
  drop/VDD 1.1076 % (at most 1.4), 7.75 mV at u_previous_round.u_macro (16.771, 155.088)
  drop/VSS 1.1263 % (at most 1.4), 7.88 mV at g_bank[7].u_bank.u_macro (191.354, 270.576)
  slew/func/SS 0 pins over; worst scan_en_west_buffer/A 0.1115 ns (at most 0.32)
  slew/func/TT 36.881 ps (at most 60), u_readout.u_words.entry[131]$_DFFE_PP_/CLK; 0 of 4003 pins over

The project's checks (``make checks``) then passed on both runs' netlists
and parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 0 mismatches on the tile's 4 chains and the top's 40 (852,424
       comparisons)
   * - reset, four-state
     - no unknown control output in 200 cycles (tile) and 300 cycles (top)
   * - flat timing, setup and hold
     - +53.8 ps (func, SS), +8.5 ps (both modes, FF, inside tile 0)
   * - flat timing, clock
     - root to any flop 367.0 ps (SS) and 226.0 ps (FF), skew 40.9 ps and
       31.0 ps, root to the tile clock pins 181.8 to 189.4 ps (SS) and 115.2
       to 121.3 ps (FF), tile pin to flop 177.6 ps at most
   * - tile utilization
     - 52.0% (1,982.2 of 3,814.3 um2), rectangular, 234 rows of 1,118 sites
   * - SLVT share
     - 0% at both levels
   * - drop per tile instance at 1.25 times power
     - 0.90% worst (tile 7, VSS), of which the top gives 3.24 mV

``make signoff`` on a clean checkout of commit 0da87e8 then rebuilt both
levels, the ECO stage included, in 29 minutes on eight layout threads. It
gave the same verdicts, now with the record check comparing the figures
against the recorded runs, and every project check passed::

  SIGNOFF PASS qdec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  qdec_top_ir_drop_pct 0.90% at tile g_tile[7].u_tile, VSS, limit 3%

Left open, since no check judges it:

- The top's global route ends with 4 gcell edges one track over their
  adjusted capacity (none short of tracks), all over the west edge of the
  previous-round memory (x 10.3 to 12.5 um, y 151.6 to 152.8 um), where its
  pins are reached. Detailed routing is clean, and sign-off's
  routing and DRC checks pass.
- The ECO stage found nothing to fix on this layout and wrote it unchanged.
- The power and drop at the SRAMs rest on the kit's Liberty views, which
  charge every SRAM 2.98 mW, and the SRAMs' timing on their typical view, so
  those figures are estimates.

Earlier runs
------------

The first whole run of the top failed crossings, because synthesis had
folded the reset synchronizer's test bypass into the APB bridge's ready
logic::

  fail reset/rst_n: presetn to u_bridge.ready: stage 1 of 2 (u_bridge.ready)
       must feed one flip-flop of its own clock and nothing else

The bypass is now built from two kit cells (an inverter and an AO22), which
synthesis keeps as they are, so ``test_mode`` held low blocks the raw reset
in the netlist. The structure check also needed the zero bits of the
correction word and the ignored bits of the syndrome word and APB write data
listed with their reason. The top was laid out again from synthesis, and the
tile's whole run was repeated on the same RTL for the level check.

.. list-table::
   :header-rows: 1

   * - item
     - first whole run
     - final whole run
   * - crossings
     - fail (reset/rst_n)
     - pass
   * - structure
     - fail (9 constant outputs, 41 unread inputs)
     - pass
   * - slack
     - fail (hold, shift, FF, -4.8 ps)
     - pass (setup +30.4 ps, hold +1.6 ps)
   * - electrical
     - pass
     - fail (7 pins, 0.596 ns on a ``test_mode`` buffer)
   * - ir
     - fail (2.21% VDD, 2.25% VSS)
     - fail (2.21% VDD, 2.26% VSS)
   * - levels
     - fail (tile run older than the RTL)
     - pass

The new layout's repair left a ``test_mode`` buffer driving six tiles over
the slew limit, which the previous layout had repaired after global routing.
An ECO stage on the routed database is the fix and is not written yet. The
drop stays at the previous-round SRAM, and every tile instance meets 3% at
1.25 times power (1.29% worst, ``make check-ir``). Both misses stand in
``signoff/pending``. The record of figures was written again afterwards with
``--record`` on the size, routing and exceptions checks.
