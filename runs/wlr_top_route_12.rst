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
   * - Global route (11:25 to 13:53, stopped)
     - The first pass left overflow, which the router's extra passes
       removed (13 of 30; 940 s in all): no overflow, 27.89% of routing
       resources used, 2,176,126 um of wire. Slew repair took 4,246 s
       (71 min) and inserted 3,806 buffers in 1,892 nets and resized 386
       cells (top-route-9: 3,501 in 1,769). Setup repair (593 s) started
       at -230.3 ps (``u_channel0/req_data[404]``, the request bus) on 400
       endpoints and stopped at -55.3 ps on 29, TNS -542 ps, worst the
       enable of the response's host clock gate
       (``u_response.u_host_gate.u_icg/ENA``): 608 cells resized (486
       threshold swaps), 47 buffers inserted. Hold repair found 2,114
       endpoints short of its 15 ps margin, worst -55.2 ps on a scan input
       of ``u_response.g_channel[1].g_slot[0].low[186]``, and stayed at
       -47.0 ps on the scan input of
       ``u_response.g_channel[1].g_slot[1].low[101]`` from its tenth to
       its 2,200th iteration, when the run was stopped so that the
       session's work could land; no global-route database was written.

Reading of the run
------------------

Setup at global route ends where top-route-9 ended on views of the
partition of ``88b15b8`` (-55.2 ps on the host gate's enable and the request
bus), so the new partition's views leave the top's setup misses as they
were, while the tree step's hold repair needed a tenth of the buffers. The
slew repair is the longest step of the global route (71 of the 148
minutes that it ran). The hold miss that the repair could not move is a shift path into
the response merge's line slots, whose scan inputs the repair did not reach
in 2,200 iterations; why was not read.
