Deep top: placed trial and fixes
================================

The deep derivative (``qdec_top_deep``) is release 1.2's top with two banks
a tile, the close queue's SRAM and eighteen macros under BIST, on the
released array of two columns and four rows, built at 943 ps around the
released tile. The first pass used the released scripts with the bank
rows, the queue SRAM and the spine rule as the only new settings, and the
global route's wire capacitance from runs/qdec_top_groute_parasitics.rst.
We read the worst path of each class at every stage with
``make deep-classes`` (``scripts/qdec_path_classes.tcl``, slow corner,
functional mode, scan off). Besides the released classes it splits the
paths into the banks (the collector's writes and the readout's reads, up to
the outer column) and out of them, and the queue SRAM's.

Floorplan faults
----------------

The first two builds failed the floorplan check before any timing was read:

- The banks' order came from their names, and the netlist keeps a generate
  index's brackets escaped (``g_bank\[10\]``). The script's pattern missed
  the backslash, so every bank got index 0 and the banks kept the names'
  order: bank 10 stood in column 2 of tile row 0. With the backslash
  allowed the check found 46 faults fewer. The released tops have eight
  banks, whose names sort in index order, so their databases did not
  change.
- The grid snaps its M7 straps to the M7 tracks (16 nm offset, 64 nm
  pitch). In the released tops the tiles' origin falls where the snapped
  landings are 3.040 um from it, the offset at which the tile's own drop
  analysis feeds its M6 pins. The deep top's wider west strip put the
  origin 16 nm off that phase, and every tile saw its straps at 3.056 um.
  ``TILE_LANDING_UM = 3.040`` moves the array's origin by the origin step
  until that landing lies on a track (1.296 um here).

Trial
-----

With both fixed, the trial (build 3) read:

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - after the tree
     - global route
   * - registers
     - -126.8 ps
     - +45.7 ps
     - +31.4 ps
   * - correction port
     - -70.1 ps
     - +66.7 ps
     - +64.5 ps
   * - syndrome port
     - -9.3 ps
     - +116.8 ps
     - +96.8 ps
   * - into the banks
     - +10.9 ps
     - +104.2 ps
     - +127.2 ps
   * - out of the banks
     - +147.9 ps
     - +119.8 ps
     - +101.8 ps
   * - queue SRAM
     - +121.7 ps
     - +178.0 ps
     - +115.3 ps
   * - tile pins
     - +24.1 ps
     - +113.8 ps
     - +95.5 ps

Placement is read before timing repair, so its misses (the extractor's
encoder mask and window base, ``cor_tready`` into the readout's output
register) are the released top's kind and size: the 1.0 top read -682.8 ps
at its first trial and +42.6 ps after the tree. After the tree every class
was above +45 ps, within 5% of the period, and the bank classes, which the
derivative adds, were above +100 ps.

The global route ended 53 tracks over on 51 gcell edges, all in the north
strip beside the column channel's mouth (the tightest gcell at 103.7,
307.8 um, 106%). The strip holds the register file and a BIST controller
with eighteen fail bits, and its horizontal tracks are few at the released
height of 9.45 um. ``NORTH_CORRIDOR = 1`` makes it as tall as a row channel
(11.88 um), and the global route then ended 4 tracks over on 2 edges, as
the released top does, with the tightest gcell at 95%. The die grew from
247.7 x 314.0 to 247.7 x 316.4 um (goals 250 x 320).

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - after the tree
     - global route
     - routed (flow)
     - sign-off setup, hold
   * - 3
     - bank order and tile landings fixed
     - +45.7 ps
     - +31.4 ps, 53 tracks over
     - not routed
     - not run
   * - 4
     - north strip as tall as a row channel
     - +64.1 ps
     - +65.1 ps, 4 over
     - +71.9 ps
     - +81.3 ps, +5.0 ps; sdc failed (below)
   * - 5
     - the queue SRAM's view derated as the others'
     - +25.5 ps
     - -10.9 ps
     - +0.8 ps after the ECO
     - +14.5 ps, +8.9 ps
   * - 6
     - the queue SRAM centred in the first bank column
     - +38.4 ps
     - -13.8 ps
     - +0.3 ps after the ECO
     - +4.3 ps, +10.2 ps
   * - 7
     - setup repaired to 40 ps
     - +79.0 ps
     - +105.0 ps
     - +100.9 ps
     - +109.0 ps, +9.3 ps

Sign-off's ``sdc`` check failed build 4: the queue SRAM has a typical view
only, and the released constraints derate only the other two SRAMs by 10%
each way. The derivative's mode files (``constraints/qdec_top_deep_*.sdc``)
source the released ones and add the same derate for ``fakeram7_64x21``.
Builds 4 and 5 had the same netlist (17,421 cells) and the derate moves
only the queue SRAM's arcs, yet the worst register path after the tree fell
from +64.1 to +25.5 ps (``u_extractor.write_patch[0]`` to the previous-round
SRAM's ``we_in``, with two hold buffers of 51 and 49 ps on it). Builds 5
and 6 show how far small changes move the placed result.

In build 6 the worst path at global route was ``syn_tvalid`` to the port
register ``u_extractor.port_stab[21]``:

.. list-table::
   :header-rows: 1

   * - stage
     - enable tree after the AND and inverter
     - hold buffers before D
     - slack
   * - after the tree
     - BUFx12f, BUFx12f
     - 2 (70 ps)
     - +143.8 ps
   * - global route
     - BUFx2, BUFx5, BUFx3, BUFx6f, BUFx6f, BUFx3 in a chain
     - 3 (110 ps)
     - -27.7 ps

The design repair after global routing resized and buffered the enable's
net again (it inserts about 3,000 buffers at this stage in every top), and
hold repair added a third buffer at the port register's ``D``, which the
short ``syn_tdata`` path through the same AO32 needs. Setup repair then
could not win the 41 ps back. The released top repairs setup to 20 ps, for
the same enable paths. Repairing to 40 ps at each stage (build 7) leaves
the worst paths +79.0 ps after the tree and +105.0 ps at global route, and
sign-off read +109.0 ps. Hold stayed +9.3 ps (fast corner).

The global route's estimate now agrees with the routed result: +105.0 ps
against +100.9 ps in the flow and +109.0 ps at sign-off, where the wide top,
with the platform's capacitance, read -81.2 ps at global route and
+52.4 ps routed.

Not checked
-----------

- The builds were not repeated to measure their spread; the table gives
  one run of each.
- Hold at sign-off stayed between +5.0 and +10.2 ps in every build. In
  build 7 the worst is a scan path in the top,
  ``u_extractor.row_mask[1]`` to the scan input of ``row_mask[21]``, at
  +9.3 ps (fast corner, both modes).
