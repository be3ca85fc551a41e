Runs
====

Each row is one flow run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold), from the flow's own timer, before
extraction. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ch-synth-1
     - ``wlr_channel``
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,225 with macros
     - ``wlr_channel_synth_1.rst``
   * - ch-place-1
     - ``wlr_channel``
     - placement
     - +31.2
     - 0
     - +1.6
     - 0 (trial global route)
     - \-
     - 9,132 and 4,517 of macros
     - ``wlr_channel_place_1.rst``
   * - ch-cts-0
     - ``wlr_channel``
     - clock tree, stock step
     - -395.6
     - \-
     - -341.9, stopped (RSZ-0060)
     - \-
     - \-
     - \-
     - ``wlr_channel_cts_1.rst``
   * - ch-cts-1
     - ``wlr_channel``
     - clock tree
     - -48.0
     - \-
     - -24.8 (297 endpoints)
     - \-
     - \-
     - \-
     - ``wlr_channel_cts_1.rst``
   * - ch-cts-2
     - ``wlr_channel``
     - clock tree
     - -48.0
     - -688
     - +14.8
     - \-
     - \-
     - \-
     - ``wlr_channel_cts_2.rst``
   * - ch-grt-1
     - ``wlr_channel``
     - global route
     - -68.7
     - -1,012
     - +15.0
     - 0
     - \-
     - 57% utilization
     - ``wlr_channel_cts_3.rst``
   * - ch-drt-1
     - ``wlr_channel``
     - detailed route, stopped after 3 iterations
     - \-
     - \-
     - \-
     - \-
     - 4,640 router violations
     - \-
     - ``wlr_channel_cts_4.rst``
   * - top-place-1
     - ``wlr_top``
     - placement
     - -78.1
     - -1,123
     - +6.3 (slow corner)
     - \-
     - \-
     - 5,123 of the top's own cells
     - ``wlr_top_place_1.rst``
   * - top-place-2
     - ``wlr_top``
     - placement, global route
     - -77.2
     - -600
     - +2.0 (slow corner)
     - 0
     - \-
     - 5,122 of the top's own cells
     - ``wlr_top_place_1.rst``
   * - ch-route-2
     - ``wlr_channel``
     - GDS (``REGIONS`` 8, M2 to M6 derated before global route)
     - +3.7 (routed, flow's extraction)
     - 0
     - +5.4
     - 0
     - 0 router violations; sign-off: routing, DRC, LVS, antenna, setup and
       hold in all four modes pass, 55 slew misses
     - 14,167 (57%)
     - ``wlr_channel_route_2.rst``
   * - ch-eco-1
     - ``wlr_channel``
     - repair of the routed database, stopped
     - \-
     - \-
     - \-
     - \-
     - detailed route stopped (DRT-1231, a pin without access point after
       cells moved)
     - \-
     - ``wlr_channel_route_2.rst``
   * - top-place-3
     - ``wlr_top``
     - placement (completion skid register, top scan stitched)
     - -207.8 (``scan_out[47]`` from a lockup latch), -63.1 on the request
       bus with views of the placed partition
     - -527
     - +2.3 (slow corner)
     - \-
     - \-
     - 6,043 of the top's own cells
     - ``wlr_top_route_1.rst``
   * - ch-route-3
     - ``wlr_channel``
     - GDS, 25% slew and 20% load margin at the global-route repair
     - +4.1 (routed, flow's extraction)
     - 0
     - +5.8
     - 0
     - 0 router violations after 7 iterations (73 min); sign-off below
     - 14,195 (57%)
     - ``wlr_channel_route_2.rst``
   * - ch-eco-2 to 4
     - ``wlr_channel``
     - repair of ch-route-3's 33 slew misses, stopped
     - \-
     - \-
     - \-
     - \-
     - detailed route stopped at pin access (``DRT-1231``) in each of three
       runs, the last with routed cells locked and ``scan_en`` routed again
     - \-
     - ``wlr_channel_route_2.rst``
   * - top-route-1
     - ``wlr_top``
     - clock tree, global route (views of ch-route-2)
     - -40.8 after the tree
     - -90
     - +16.3 slow, +2.3 fast after the tree; 2,916 endpoints at global route
     - 0
     - \-
     - \-
     - ``wlr_top_route_1.rst``
   * - top-route-2
     - ``wlr_top``
     - detailed route from top-route-1's global route, stopped
     - \-
     - \-
     - \-
     - \-
     - 665 after the eighth pass, all at the partitions' north pins under
       the band's M5 straps; no routed database
     - \-
     - ``wlr_top_route_1.rst``
   * - top-route-3
     - ``wlr_top``
     - GDS; M5 straps cut back from partition pins, rail vias put back
     - -217.5 (routed, flow's extraction; sign-off the same)
     - -10,955
     - -1.6 slow, -35.5 fast (sign-off -30.6 at FF)
     - 0
     - 0 router violations after 7 passes (72 min on 12 threads); sign-off
       DRC clean in its sampled windows
     - 111,675 with the partitions (61%)
     - ``wlr_top_route_3.rst``, ``signoff_wlr_top.txt``
   * - ch-route-4
     - ``wlr_channel``
     - GDS (variant ``r4``): media inputs padded from 0 ps, 10 ps setup
       margin, flow-only fanout limit 40, 30% slew margin at global route
     - +10.9 at global route, +2.1 routed (flow); sign-off meets setup and
       hold in all four modes
     - 0
     - +15.0 after hold repair at global route (498 buffers)
     - 0
     - 0 router violations after 7 passes; sign-off DRC clean; 988 slew
       misses at SS (worst 379 ps on scan-enable pins), one clock pin at
       61.6 ps against 60 at TT
     - 14,305 (57%) at global route
     - ``signoff_wlr_channel_r4.txt``
   * - ch-eco-1
     - ``wlr_channel``
     - GDS (variant ``eco``, the hand-off): ECO on ch-route-4, 109 fanout
       buffers sized up, one clock pin moved, every net routed again, two
       threshold swaps
     - sign-off +15.7 at SS
     - 0
     - sign-off +5.6 at FF
     - \-
     - 0 router violations after 6 passes (54 min, 28.2 GB); sign-off
       passes every check, 0 slew misses, clock pin 54.0 ps at TT
     - \-
     - ``wlr_channel_eco_1.rst``, ``signoff_wlr_channel_eco.txt``
   * - top-route-4
     - ``wlr_top``
     - GDS: RTL of ``a9ea0ef``, views with wires, strap cut across the
       row halo only, slew and cap margins at global route
     - -103.6 (routed, flow's extraction)
     - -1,580
     - -17.2 slow, -67.5 fast
     - 0
     - 0 router violations after 10 passes (74 min on 12 threads, 35.9
       GB)
     - 111,942 with the partitions (61%)
     - ``wlr_top_route_4.rst``, ``signoff_wlr_top.txt``
   * - top-route-5
     - ``wlr_top``
     - GDS: request bus chains, dense M7 over the partitions, partitions
       and early leaves delayed after the tree, SRAMs on own buffers,
       clock balance hook
     - -71.7 (routed, flow's extraction)
     - -2,005
     - +3.7 slow, -34.6 fast
     - 0
     - 0 router violations after 12 passes (102 min on 12 threads, 36.7
       GB); 582 hold buffers at the clock tree stage (5,976 in
       top-route-4)
     - 112,438 with the partitions (61%)
     - ``wlr_top_route_5.rst``, ``signoff_wlr_top.txt``
   * - ch-grt-s5
     - ``wlr_channel``
     - global route of ch-route-4's clock tree database (variant
       ``s5fix``) without the flow-only fanout limit
     - +10.8
     - 0
     - +14.8 (505 hold buffers)
     - 0
     - not routed, 0 pins over 320 ps slew at SS at global route (3,724
       on ch-route-4)
     - 14,285 (57%) at global route
     - ``wlr_channel_grt_s5.rst``
   * - ch-route-5
     - ``wlr_channel``
     - GDS of ch-grt-s5 (variant ``s5fix``)
     - -4.6 (sign-off, SS)
     - -14
     - +7.8 (sign-off, FF)
     - 0
     - 0 router violations after 7 passes (84 min on 6 threads, 26.6
       GB); sign-off: 0 slew misses, clocks pass, 4 setup endpoints miss
     - 14,285 (57%)
     - ``wlr_channel_grt_s5.rst``
   * - top-eco-1
     - ``wlr_top``
     - repair of top-route-5's routed database (variant ``eco``): clock
       pins moved or given own leaf buffers, clock buffers ahead of early
       port registers, buffers sized, hold repair, 818 nets routed again
     - -858.2 (routed, flow's extraction)
     - -202,435
     - -814.5 (after the swap stage)
     - \-
     - 0 router violations after 7 passes (62 min, 38.0 GB); a rerouted
       register-tree branch grew from 197 to 839 um of wire; not the
       hand-off
     - \-
     - ``wlr_top_eco_1.rst``
   * - top-swap-1
     - ``wlr_top``
     - GDS (variant ``swap``, the top's hand-off): 36 threshold swaps on
       top-route-5's routed database, no wire changed
     - -26.9 (routed, flow's extraction)
     - -1,261
     - -36.5 fast (final report; top-route-5's reads the same there)
     - 0
     - 0 router violations (routing of top-route-5)
     - 112,438 with the partitions (61%)
     - ``wlr_top_swap_1.rst``, ``signoff_wlr_top.txt``
   * - ch-eco-2
     - ``wlr_channel``
     - GDS (variant ``eco``): ECO on ch-route-4 reading the SDC again,
       media tag and valid with a -60 ps hold budget, hold repair to 5 ps
       (56 buffers), every net routed again, 15 threshold swaps
     - +7.28 (flow's final report)
     - 0
     - +0.65 (flow's final report)
     - \-
     - 0 router violations after 5 passes (57 min, 27.8 GB); no sign-off
       figure: databases lost with the machine
     - \-
     - ``wlr_channel_eco_2.rst``
   * - top-eco-2
     - ``wlr_top``
     - repair of top-route-5's routed database with ch-eco-2's views: two
       clock gates delayed, the request bus's payload gate tree to SLVT,
       slow pins moved or split on leaf nets only, hold repair to 5 ps (44
       buffers), 464 nets routed again, 91 threshold swaps
     - +12.6 (routed, flow's extraction)
     - 0
     - +4.2 slow; -34.1 fast with ch-eco-1's views
     - \-
     - 0 router violations after 8 passes (57 min, 36.9 GB); 0 slew
       misses; no sign-off figure: databases lost with the machine
     - \-
     - ``wlr_top_eco_2.rst``
   * - ch-route-6
     - ``wlr_channel``
     - GDS (variant ``base``) from an empty build: no flow-only fanout
       limit, media tag and valid with a -60 ps hold budget
     - +11.3 (routed, flow's extraction)
     - 0
     - -36.6 (24 endpoints, media tags into ``u_media.response_select``)
     - 0
     - 0 router violations after 7 passes (78.8 min, 26.1 GB); 0 slew
       misses
     - 14,310 (57.5%)
     - ``wlr_channel_eco_3.rst``
   * - ch-eco-3
     - ``wlr_channel``
     - GDS (variant ``eco``): repair of ch-route-6, one clock pin moved, 3
       buffers sized, 7 hold buffers, every net routed again, one
       threshold swap
     - sign-off +4.2 at SS
     - 0
     - sign-off +5.1 at FF
     - \-
     - 0 router violations after 7 passes (76.9 min, 28.3 GB); sign-off
       fails only port-register skew, 52.4 ps on one register against 50
     - 9,719 (cells)
     - ``wlr_channel_eco_3.rst``, ``signoff_wlr_channel_eco_3.txt``
   * - top-route-6
     - ``wlr_top``
     - global route, stopped: the top on ch-route-6's views from an empty
       build
     - -131.7 (setup repair at global route, not converging)
     - -42,496
     - -0.7 fast at the clock tree stage (5,066 hold buffers)
     - 0
     - not routed; the request bus into ``u_channel0`` +23.7 at the clock
       tree stage, -411.9 on the global route's wires
     - \-
     - ``wlr_top_route_6.rst``
   * - ch-eco-4
     - ``wlr_channel``
     - GDS (variant ``eco``): ch-eco-3's repair with the port-skew step at
       40 ps, branch nets allowed, 10 hold buffers, four threshold swaps
     - +8.1 (flow's final report)
     - 0
     - +5.3 (flow's final report)
     - \-
     - 0 router violations after 7 passes (75.1 min, 27.7 GB); sign-off
       fails LVS and parasitics on one new clock net with no wire and no
       guide; not the hand-off
     - \-
     - ``wlr_channel_eco_4.rst``, ``signoff_wlr_channel_eco_4.txt``
   * - ch-eco-5
     - ``wlr_channel``
     - GDS (variant ``eco``): ch-eco-4's edits with the incremental global
       route opened before them, 10 hold buffers, four threshold swaps
     - sign-off +7.5 at SS
     - 0
     - sign-off +7.3 at FF
     - \-
     - 0 router violations after 7 passes (78.7 min, 28.3 GB); SIGNOFF
       PASS, port-register skew 43.8 ps; the hand-off
     - 9,719 (cells)
     - ``wlr_channel_eco_5.rst``, ``signoff_wlr_channel_eco_5.txt``
   * - top-route-7
     - ``wlr_top``
     - routed and finished (flow variant ``base``): the top on ch-eco-5's
       views, request inverters beside their registers, scan runs ordered
       by clock arrival, the request driver's gaps twice each register's
       width (fourth attempt), hold repair at global route with the SRAM
       inputs left out (fifth)
     - -96.7 (flow's final report; -55.1 at global route)
     - -1,962
     - 1,230 endpoints in the flow's final report, -71.6 on an SRAM
       address pin
     - 0 after 6 overflow passes (fifth global route)
     - 0 router violations after 9 passes (134.5 min, 35.9 GB); 27 slew
       misses; no sign-off run
     - \-
     - ``wlr_top_route_7.rst``
   * - top-eco-3
     - ``wlr_top``
     - GDS (variant ``eco``) from top-route-7: leaf clock edits, HB4 delay
       cells on setup misses shortened, setup and hold repair, every net
       routed again, 72 threshold swaps; the top's hand-off
     - -60.6 (flow's final report after swaps)
     - -593
     - 27 endpoints, -32.4 at fast (a chain-end lockup latch)
     - \-
     - 0 router violations after 14 passes (110.6 min, 34.3 GB); 30 slew
       misses
     - 112,541 (design)
     - ``wlr_top_eco_3.rst``
   * - top-eco-4
     - ``wlr_top``
     - GDS (variant ``eco2``) from top-eco-3: the repair stage's second
       round on the first round's extraction, one clock buffer ahead of each
       of ``u_channel0`` to ``u_channel2``, ``host_rsp_ready`` buffered at
       its pin, two slow clock pins on leaf buffers of their own, 251 hold
       buffers, every net routed again, 11 threshold swaps
     - -35.1 (flow's final report after swaps)
     - -180
     - 3 endpoints, -24.3 (a chain-end lockup latch)
     - \-
     - 0 router violations after 9 passes (143.0 min, 38.7 GB); 9 slew
       misses
     - 112,565 (design)
     - ``wlr_top_eco_4.rst``
   * - top-eco-5
     - ``wlr_top``
     - GDS (variant ``eco3``) from top-eco-4: the third round, changed nets
       on placement estimates, two clock buffers ahead of the host gate,
       one more ahead of ``u_channel0`` and ``u_channel2``, early port
       registers on branch nets buffered, 23 repeaters on long nets, 580
       hold buffers, every net routed again, 15 threshold swaps; the top's
       hand-off
     - -1.8 (flow's final report after swaps)
     - -2
     - 1 endpoint, -5.3 at fast
     - \-
     - 0 router violations after 10 passes (184 min, 38.7 GB); no slew
       miss
     - 112,618 (design)
     - ``wlr_top_eco_5.rst``
   * - ch-route-7
     - ``wlr_channel``
     - GDS (variant ``base``) from an empty build, RTL of ``88b15b8``
     - +7.8 (flow's final report)
     - 0
     - -39.6 (media tags into ``u_media.response_select``)
     - 0
     - 0 router violations after 8 passes (84.4 min, 26.4 GB)
     - \-
     - ``wlr_channel_eco_6.rst``
   * - ch-eco-6
     - ``wlr_channel``
     - GDS (variant ``eco``): repair of ch-route-7, 2 buffers sized up,
       hold repair stopped at -21.5 ps, every net routed again, two
       threshold swaps
     - +5.7 (flow's final report)
     - 0
     - -16.4 (media tags into ``u_media.response_select``)
     - \-
     - 0 router violations after 7 passes (66.9 min, 28.4 GB)
     - \-
     - ``wlr_channel_eco_6.rst``
   * - ch-eco-7
     - ``wlr_channel``
     - GDS (variant ``eco2``): second repair round on ch-eco-6, 2 hold
       buffers with changed nets on placement estimates, every net routed
       again
     - +7.22 (flow's final report)
     - 0
     - +0.58 (flow's final report)
     - \-
     - 0 router violations
     - \-
     - ``wlr_channel_eco_6.rst``
   * - top-route-8
     - ``wlr_top``
     - global route, RTL of ``88b15b8``, views of ch-route-7
     - -63.1 (``u_channel0/media_rsp_tag[4]``)
     - -750
     - +5.2 (SRAM pins left out)
     - 0
     - \-
     - 114,040 (design)
     - ``wlr_top_route_8.rst``
   * - ch-route-8
     - ``wlr_channel``
     - GDS (variant ``base``) from an empty build, RTL of ``a69c494``
     - +6.65 (flow's final report)
     - 0
     - -2.0 (repair stage's loading, extraction at both corners)
     - 0
     - 0 router violations after 8 passes (95.2 min, 27.6 GB)
     - 14,350 (design)
     - ``wlr_channel_route_8.rst``
   * - ch-eco-8
     - ``wlr_channel``
     - repair of ch-route-8, ended in its detailed route with the session;
       no database
     - +4.4 (before its route)
     - \-
     - +5.04 (before its route)
     - \-
     - \-
     - \-
     - ``wlr_channel_route_8.rst``
   * - top-route-9
     - ``wlr_top``
     - global route, RTL of ``a69c494``, views of ch-route-7 (RTL of
       ``88b15b8``)
     - -55.2 (``u_channel0/req_data[406]``)
     - -415.7
     - -48.9 (``u_channel2/media_rsp_tag[3]``)
     - 0
     - \-
     - 115,231 (design)
     - ``wlr_top_route_9.rst``
   * - ch-route-9
     - ``wlr_channel``
     - GDS (variant ``base``) from an empty build, RTL of ``a69c494``;
       every figure the same as ch-route-8
     - +6.65 (flow's final report)
     - 0
     - \-
     - 0
     - 0 router violations after 8 passes (187.5 min, 26.9 GB)
     - 14,350 (design)
     - ``wlr_channel_route_8.rst``
   * - top-place-10
     - ``wlr_top``
     - placement, RTL of ``a69c494``, views of the placed ch-route-9
     - \-
     - \-
     - \-
     - \-
     - \-
     - 113,195 (design)
     - ``wlr_top_route_9.rst``
   * - ch-route-10
     - ``wlr_channel``
     - GDS (variant ``base``) from an empty build, RTL of ``a69c494``, layout
       steps on 14 threads; every figure the same as ch-route-9
     - +6.65 (flow's final report)
     - 0
     - \-
     - 0
     - 0 router violations after 8 passes (54.8 min, 30.2 GB)
     - 14,350 (design)
     - ``wlr_channel_route_10.rst``
   * - ch-route-11
     - ``wlr_channel``
     - GDS (variant ``base``) from an empty build, RTL of ``a69c494``, layout
       steps on 14 threads; every figure the same as ch-route-10
     - +6.65 (flow's final report)
     - 0
     - \-
     - 0
     - 0 router violations after 8 passes (113.9 min, 29.9 GB)
     - 14,350 (design)
     - ``wlr_channel_route_11.rst``
   * - ch-eco-11
     - ``wlr_channel``
     - repair stage on ch-route-11 (variant ``eco``): 9 VSS via stacks, 175
       hold buffers, every net routed again
     - +7.8 (flow's final report, extracted)
     - 0
     - +4.7 (final report, extracted, both corners loaded)
     - \-
     - 0 router violations after 7 passes (135.6 min, 31.6 GB)
     - 14,364 (design)
     - ``wlr_channel_route_11.rst``
   * - top-route-12
     - ``wlr_top``
     - global route, stopped in its hold repair, RTL of ``a69c494``, views
       of the routed ch-route-11
     - -55.3 (after the route's setup repair)
     - -542
     - -47.0 (during the route's hold repair)
     - 0 after the router's extra passes
     - \-
     - 113,833 (design, placement)
     - ``wlr_top_route_12.rst``
