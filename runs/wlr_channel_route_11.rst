Partition on the RTL of a69c494 (ch-route-11, ch-eco-11)
========================================================

The partition of ``a69c494`` built again from an empty ``build/``, through
its repair stage with the rail via step, to sign-off. Flow files are those
of ch-route-10 (``wlr_channel_route_10.rst``); the commits between hold
comments and notes only.

Base run ch-route-11
--------------------

``make wlr_channel_eco WLR_CHANNEL_LAYOUT_CORES=14`` on commit ``2a52202``
with comment edits (``df564c4``), started 06:36 UTC: synthesis and placement
on 4 threads, the clock tree, routes, final steps and repair stage on 14.
A floorplan of the top on views of the partition's floorplan ran beside it
from 06:43 to 06:49 (4 threads, in a folder of its own), for the top's via
check. The machine was slower than on the day of ch-route-10: synthesis to
GDS took 172 minutes against 91, of which the detailed route 113.9 minutes
(18.4 hours of CPU time) against 54.8.

Every figure equals ch-route-10's, as the fixed thread count should give:

.. list-table::
   :header-rows: 1

   * - Figure (flow's logs)
     - ch-route-11
   * - Clock tree step
     - 26 hold buffers
   * - Global route
     - 433 slew buffers in 193 nets, 8 hold buffers, no overflow
   * - Detailed route
     - 8 passes (22,030, 3,242, 2,270, 79, 14, 4, 4, 0 violations), 113.9
       min, peak 29.9 GB
   * - Final report, setup at slow
     - +6.65 ps, TNS 0
   * - Cell area
     - 14,350 um2 (58%)

Repair stage ch-eco-11
----------------------

The same make, after the base run's GDS, on 14 threads: 09:28 to 12:08 UTC
(160 minutes, of which the detailed route 135.6 minutes, peak 31.6 GB).
The top's views of ch-route-11, its synthesis, placement, clock tree and
global route (top-route-12, ``wlr_top_route_12.rst``, 8 threads) ran beside
it.

- Rail via step (``6_0_rail_vias.log``): VSS had 9 strap crossings without
  a via, all at y = 38.88 um, x = 55.32 to 98.52 um, and VDD none; the 9
  stacks (M2 to M5, copied from the net's own) were added.
- First stage (``6_0_eco.log``), on timing read from the base run's
  extraction: setup +6.5 ps and hold -2.0 ps on entry; no clock pin over
  65 ps and no port register over 40 ps ahead; 2 buffers sized up for slew
  (worst load slew 281.4 to 270.3 ps and 287.1 to 277.6 ps), 3 slew
  buffers in 4 nets, 179 endpoints under the 5 ps hold margin, 175 hold
  buffers; setup +4.4 ps and hold +5.0 ps on placement estimates of the
  changed nets; 178 new cells, 360 changed nets, 57,385 nets routed again.
- Detailed route: 7 passes, 21,901, 3,051, 2,240, 65, 14, 14 and 0
  violations.
- First final report, on its own extraction: setup +7.77 ps, TNS 0.
- Threshold swaps (``6_0_eco_swap.log``): none needed; setup +7.8 ps and
  hold +4.7 ps in the flow's timer, with both corners loaded.
- Cell area 14,364 um2 (58%).

The layout picture (``wlr_channel_eco_11.png``, ``scripts/layout_picture.py
--kinds`` on ``eco/6_final.odb``) shows the four spare-table banks west of
the middle, the two line-buffer SRAMs in the south corners, the clock tree
(red) over the whole core, the repair stage's hold buffers (green) in a
line along the south edge by the media input pins, and repair and slew
buffers (orange).
