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
