top-route-12: the top of a69c494 on views of the routed partition
=================================================================

Run: ``make wlr_top_views WLR_PARTITION_DB=.../base/6_final.odb`` and
``make wlr_top_grt`` from an empty top build (8 threads), started 09:29
UTC on commit ``e45e330``, beside the partition's repair stage ch-eco-11
(14 threads). The views come from ch-route-11, the routed partition of
``a69c494`` before its repair stage; the repair stage adds 175 hold
buffers inside the partition, so the top's timing against the repaired
partition may differ by a few picoseconds at its ports. Figures are from
the flow's logs.

Views (one corner a session, extracted wires, tree built), clock pin's
insertion delay, rise and fall:

.. list-table::
   :header-rows: 1

   * - Corner
     - min clock tree path (ps)
     - max clock tree path (ps)
   * - slow
     - 276.4, 285.6
     - 343.3, 378.8
   * - fast
     - 158.2, 158.6
     - 225.5, 240.8
   * - typical
     - 202.7, 204.0
     - 266.6, 284.4

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Plan (09:38)
     - Top's own cells 32,611, 6,809 um2 with scan twins; centre column
       127.872 um wide; die 981.504 x 194.130 um (the hand-off of
       ``a9ea0ef`` was 950.400 wide), bumps 19 x 3 sites at 50 um from
       (40.75, 47.07).
   * - Floorplan
     - The rail via step added 5 VSS stacks at y = 34.56 um, x = 541.872
       to 550.512 um, on the rail along the lower edge of
       ``u_retirement_log``'s SRAM halo (36.72 um less its 2.16 um), and
       found no other crossing without a via.
   * - Placement (done 10:27)
     - 113,833 um2 of cells, 60% (top-place-10, on views of the placed
       partition: 113,195).
   * - Clock tree (10:27 to 11:25)
     - 701 hold buffers (top-route-9: 7,567, on views of the partition of
       ``88b15b8``). Before its repair, setup -347.5 ps at slow and hold
       -107.5 ps at slow, -79.6 ps at fast; after it, setup -99.6 ps (TNS
       -386 ps) at slow and +133.3 ps at fast, hold -29.3 ps at slow and
       -32.2 ps at fast.
   * - Global route (from 11:25)
     - Overflow left after the first pass; the router's extra iterations
       were running at 11:38.
