Deep top: banks and the queue SRAM
==================================

The deep top keeps the released array and strips and puts sixteen banks
and the close queue's SRAM in the east strip. The floorplan script takes
the arrangement as settings (``flow/qdec_top_deep/config.mk``):
``BANKS_PER_TILE = 2``, ``BANK_ACCESS_UM = 4``, ``QUEUE_SRAMS = 1`` and
``BANK_M7_PAIRS = 1``. The released tops set none of them, and their
``2_floorplan.odb`` came out byte-identical after each change to the
script.

Bank rows
---------

Tile row r's four banks stand side by side at the row's mid-height, bank j
in column j mod 4, in R0 with pins facing west. The two banks of a tile
are neighbours (regions 0 to 3, then 4 to 7). Each column after the first
keeps at least 4 um of rows between the halos on its pin side, as in the
wide top, for the registers that drive and read it. No other arrangement
was tried, since the bank classes kept more than 95 ps after the tree and
at global route in every build (runs/qdec_top_deep_trial.rst).

M7 pairs
--------

A bank is 8.36 um wide and the M7 pitch 9.216 um, so a column placed as in
the released top may have no VDD or no VSS strap wholly across its banks.
On a first floorplan with the released column placement (a stand-in
netlist with the same macros, not kept), the outer column's four banks had
no VDD strap of M7 across them, and their own grids would have been fed
through M6 alone, the case of review row D2. ``BANK_M7_PAIRS`` moves each
column east from its place until a pair crosses its banks a micron inside
their edges, clear of the via arrays of the banks' own grid.

.. list-table::
   :header-rows: 1

   * - column
     - released place
     - on a pair
     - pin-side gap
   * - 0
     - 179.18 um
     - 183.168 um
     - (faces the strip)
   * - 1
     - 195.59 um
     - 201.582 um
     - 10.054 um
   * - 2
     - 211.99 um
     - 220.050 um
     - 10.108 um
   * - 3
     - 228.40 um
     - 238.464 um
     - 10.054 um

The east strip grew from 71.1 to 81.198 um and the die to 247.698 um
(goal at most 250 um).

Queue SRAM
----------

The 5.51 um queue SRAM stands in the first bank column between tile rows 1
and 2, at the array's middle, in R0 with its pins facing the readout. Its x
centres the M7 pair nearest to the column's middle on it. The first builds
took the column's west edge for its middle and put the SRAM on the pair
6.7 um west of it (x = 177.93 um), beside the column. It still had both
straps across it, but it stood in the strip's logic. Build 6 of
runs/qdec_top_deep_trial.rst put it at x = 187.110 um, y = 149.376 um.

The floorplan check of the placed and final layouts finds an M7 strap of
each rail across all eighteen SRAMs, the banks in four columns with gaps of
10.054, 10.108 and 10.054 um, and every SRAM in R0. Its fault run catches a
closed gap in the second column, bank 3 moved west until no VDD strap
crosses it, and the queue SRAM moved by half the M7 pitch
(``make top-deep-check-faults``).
