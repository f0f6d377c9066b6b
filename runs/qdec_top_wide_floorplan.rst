Wide top: corridors, banks and the east bump column
===================================================

This record covers the wide top's floorplan decisions after the placed
trial (runs/qdec_top_wide_trial.rst): the repeater plan in the corridors,
the bank arrangement, and the two fixes that its first sign-off asked for.
Every figure is from the ``qdec_top_wide`` build of this release unless a
run is named.

Repeaters in the corridors
--------------------------

The released top fences its channels during global placement and lets
repair put buffers in them afterwards. In the wide top that put 190
buffers of the repair (``load_slew*`` and ``max_length*``, mostly BUFx2)
into the column channels at placement, which the floorplan check rejects:
the column channels are kept for the spine's buffers and the wires that
cross between the corridors.

The derivative's hook after global placement blocks the column channels
row by row, in the gaps between their taps and end caps, because the
legalizer refuses a fixed cell under a blockage. The hook before the tree
takes the blockages off, lets the spine script lock its buffers on free
sites, and draws them again around those buffers. The hook before the
filler takes them off for good.

.. list-table::
   :header-rows: 1

   * - layout
     - column channels
     - row channel
   * - placement, released rule
     - 190 repair buffers (check fails)
     - repeaters only
   * - placement, blocked
     - taps only (check passes)
     - repeaters only
   * - final, after the ECO stage
     - 2,904 taps, 3 spine buffers, filler
     - 957 repeaters, 6 spine buffers, 261 taps, filler

Repair put the repeaters of the long tile wiring in the row channel and in
the north strip, where the wires run. The tile-pin class read +101.9 ps at
placement with the blockages, against +114.1 ps without them, and
+127.7 ps routed.

Bank arrangement
----------------

Three 42 um banks fit the 159.84 um core height with their halos, so the
eight banks form three columns (3, 3 and 2) at the east edge, each centred
on the array, all in R0. The banks' pins lie on their west edges, so the
second and third columns each keep 4 um of rows between the halos on that
side (gaps of 8.046 um on the site grid). The SRAM class stayed positive at
every stage (-7.4 ps at placement before repair, +136.1 ps after the tree,
+151.8 ps routed). The floorplan check holds each bank's column,
orientation and gap, and fails when a column closes its gap by 4 um.

Banks turned MY to share one gap would have saved one gap's width. The
slot had room for the gaps, so all banks kept R0, as in the released top.

The east bump column
--------------------

The first sign-off of the routed wide top failed its IR check:

.. code-block:: text

    fail drop/VDD: 2.0717 % (at most 1.4), 14.5 mV at u_readout.out_first_round[11] (367.605, 79.11)
    fail drop/VSS: 6.373 % (at most 1.4), 44.6 mV at g_bank[3].u_bank.u_macro (358.44, 31.536)

A bump exists only where its 16 um pad lies wholly on the die. The die was
379.890 um wide, so the bump column at x = 375 um (its pad reaching to
383 um) fell off it, and the last column stood at x = 325 um. The eight
banks, 12 to 55 um east of it, drew their current across the strip, and
VSS bumps in that column stand only every 100 um.

The floorplan now lets the east strip grow by less than half a bump pitch
when that brings the next bump column onto the die
(``EAST_BUMP_REACH``). Here it grew by 3.132 um, to a 383.022 um die, and
the column at x = 375 um gives VSS bumps at y = 25 and 125 um and a VDD
bump at y = 75 um over the banks.

.. list-table::
   :header-rows: 1

   * - sign-off ir, workload power
     - 379.890 um die
     - 383.022 um die
   * - VDD
     - 2.07%, readout at (367.6, 79.1)
     - 1.15%, previous-round SRAM at (25.4, 77.9)
   * - VSS
     - 6.37%, bank 3 at (358.4, 31.5)
     - 1.17%, clock leaf buffer beside bank 4 at (370.0, 75.6)

V6 spacing at the bank columns
------------------------------

The same run's DRC found 28 V6 spacing markers (V6.S.1-2-3) in the 130
windows drawn, all at x = 362.8 to 363.2 um, just east of the second bank
column. There a VSS M7 strap stood 0.13 um off the bank's edge, and the
core grid's M6 strap began under it. Both the core grid and the banks'
macro grid put vias on that strap, and their cuts came closer than 45 nm.
With ``SRAM_GRID_HALO_UM`` = 1 the core grid keeps 1 um away from every
SRAM, and the next sign-off found no V6 marker in 133 windows. The
released tops do not set it and their floorplans are unchanged.

Not checked: the DRC deck runs on a random fifth of the die's windows,
as for every top, so the other windows were not drawn in either run.
