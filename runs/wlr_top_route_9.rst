top-route-9: the top on the RTL of a69c494
==========================================

Run: ``make wlr_top_grt`` from an empty top build (started 03:36 UTC, 8
threads), RTL of ``a69c494`` (four line slots and 8 credits a channel in
the response merge), on the views that top-route-8 had written one corner a
session from ch-route-7, the partition of ``88b15b8``. The partition's
ports, abstract and floorplan are the same on ``a69c494``; its timing
inside is that of the older partition until views of ch-eco-8 are written.
Figures are from the stage logs and, where named, from a session that
loaded the global-routed database with its global-route parasitics
(``estimate_parasitics -global_routing``, both corners).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Clock tree (30.3 min)
     - 7,567 hold buffers (top-route-8 took 5,891).
   * - Global route (2 h 05 min, 5.4 GB)
     - No overflow, 27.75% of routing resources used. Slew repair added
       3,501 buffers in 1,769 nets. Setup repair removed 8 buffers,
       inserted 77 and resized 569 cells (376 threshold swaps) and stopped
       at -31.9 ps on ``u_channel0/media_rsp_tag[4]``. Hold repair found
       2,293 endpoints short of its 15 ps margin at -77.7 ps and stopped
       at -48.8 ps (``u_channel2/media_rsp_tag[3]``), with the SRAM input
       pins left out of it (worst of those
       ``u_retirement_log.u_sram.u_macro/wd_in[30]``, -10.4 ps). Design
       area 115,231 um2, 61% utilization (114,040 on top-route-8).
   * - Session on the result
     - Setup -55.2 ps at slow, TNS -415.7 ps on 22 endpoints: the request
       bus into ``u_channel0`` (``req_data[406]`` -55.2, ``req_data[259]``
       -47.6), ``u_channel0``'s media tags and valid (-32.6 to -19.1), the
       enable of the response's host clock gate (-23.0), two response
       registers (``host_rsp_data[33]`` -18.1, ``credits_owed[2][3]``
       -18.0) and one input of ``u_channel3`` (-5.7). Hold -48.9 ps at
       fast: the media tags into ``u_channel2`` (-48.9 to -11.9) and
       ``u_channel1`` (-19.2 to -14.9), three response registers (-19.6 to
       -17.0) and media data into ``u_channel2`` (-12.6 ps and better).


top-place-10: the top of a69c494 to placement on the new partition's views
------------------------------------------------------------------------------

``make wlr_top_views`` and ``make wlr_top_place`` from an empty top build on
commit ``58462de`` (8 threads), on views written from the placed ch-route-9
(the partition of ``a69c494``; views of a placed partition carry estimated
wires and no clock tree). Synthesis to placement took about 36 minutes;
placement ends with 113,195 um2 of cells, 60% utilization. The clock tree
and later steps were not run: they were to run on views of the routed
partition, whose detailed route took 3 hours, and the run was stopped so
that the partition's repair stage could have 14 threads.
