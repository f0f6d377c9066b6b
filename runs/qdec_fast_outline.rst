Fast grade: tile outline
========================

The tile's outline is set for 52% utilization of the routed tile
(doc/spec.rst, Floorplan). The fast tile was derived again from its own
routed cell area, and the released outline, 62.1 x 65.34 um with a core of
3,814.3 um2, was kept because the fast tile fits it.

.. list-table::
   :header-rows: 1

   * - build
     - synthesized
     - routed cells and taps
     - of the released core
     - core at 52%
   * - released tile (1.06 GHz)
     - 10,313 cells, 1,653 um2
     - 1,982.2 um2
     - 52.0%
     - 3,812 um2
   * - fast trial, no fast settings
     - 10,126 cells, 1,654 um2
     - 1,992.9 um2
     - 52.2%
     - 3,833 um2
   * - fast, scan-control exceptions only
     - 10,137 cells, 1,655 um2
     - 1,987.4 um2
     - 52.1%
     - 3,822 um2
   * - fast, final (exceptions and SLVT)
     - 10,137 cells, 1,655 um2
     - 1,976.5 um2
     - 51.8%
     - 3,801 um2

The trial's 52.2% came from repair on the scan controls' paths, which the
flow timed at the core clock (runs/qdec_fast_trial.rst). With those paths
given their real requirement, the tile routed at 51.8%, and a core derived
at 52% would be 0.3% smaller than the released one, less than a row or a
column of sites. The tile therefore keeps the released outline, pins, grid
and feed points, and the fast top uses the same tile size.

What moved at the top
---------------------

The top's floorplan script sizes the strips from the synthesized units, and
the fast top's synthesis at 800 ps is larger:

.. list-table::
   :header-rows: 1

   * - figure
     - released top
     - fast top
   * - die
     - 196.398 x 313.470 um
     - 196.884 x 313.740 um
   * - west, east and north strips
     - 27.216, 31.587, 8.910 um
     - 27.648, 31.627, 9.180 um
   * - unit area, west, east, north
     - 990.6, 813.0, 363.1 um2
     - 1,018.2, 817.7, 385.2 um2
   * - tile array origin
     - (28.080, 6.480)
     - (28.512, 6.480)

The column and row pitches (73.728 and 77.22 um) and the channels are the
released ones, since they follow from the tile's size. The array stands
0.432 um further east, and the top's M7 straps, centred on the tiles' M6
supply pins and then snapped to the M7 grid, land 0.016 um east of the
released landings (3.056 um and 3.760 um from each tile's origin for VDD
and VSS). The fast tile's feed points in ``signoff/qdec_tile_fast.toml``
are written by ``scripts/feed_points`` at those landings, and the fast
top's floorplan check (``make top-fast-check``) finds every tile's landings
on them. The bumps stay on the 50 um grid from the die's corner, and
``make top-fast-bumps`` wrote the same 12 VDD and 12 VSS bumps, with 108
feed points each, as for the released top. The drop at each tile placement
is derived again by the project's IR check from the fast runs
(runs/release.rst).
