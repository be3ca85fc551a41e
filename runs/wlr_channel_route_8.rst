Partition on the RTL of a69c494 (ch-route-8, ch-eco-8, ch-route-9, ch-eco-9)
=============================================================================

The response merge of ``a69c494`` returns 8 credits a channel, so the
partition's count of the top's credits (``top_credits`` in
``rtl/wlr_channel_media.sv``) grew from 3 to 4 bits. That is the
partition's only RTL change since ``88b15b8``, whose layouts are recorded
in ``wlr_channel_eco_6.rst``. Ports, floorplan and flow settings are those
of ch-route-7, except that the repair stage's first round now times the
nets that it changes on placement estimates (``WLR_ECO_ESTIMATE_NEW=1``,
commit ``ec7b668``).

Base run ch-route-8
-------------------

``make wlr_channel_final`` from an empty ``build/`` with the RTL of
``a69c494`` (started 03:34 UTC, beside the top's flow and the bench's
sign-off checks; synthesis and placement on 4 threads, the rest on 8).
Synthesis to GDS took 133 minutes. Figures from the stage logs and the
final report:

.. list-table::
   :header-rows: 1

   * - Figure
     - ch-route-7 (RTL of ``88b15b8``)
     - ch-route-8
   * - Clock tree
     - \-
     - 4.0 min, 26 hold buffers
   * - Global route repair
     - 395 buffers in 174 nets, 16 hold buffers; hold -37.6 ps on
       ``u_media.response_select[44]`` left to the repair stage
     - 433 buffers in 193 nets for slew, setup +10.3 ps, 8 hold buffers;
       hold +10.0 ps at fast against the stage's 15 ps margin (12.5 min)
   * - Detailed route
     - 8 passes, 84.4 min, 26.4 GB
     - 8 passes (22,030, 3,242, 2,270, 79, 14, 4, 4, 0 violations), 95.2
       min, 27.6 GB
   * - Final report, setup at slow
     - +7.8 ps
     - +6.65 ps, no slew, capacitance or hold violation counted
   * - Design area
     - \-
     - 14,350 um2 of cells, 58% utilization

The repair stage's own loading of the routed database, with the final
extraction at both corners, read hold -2.0 ps at fast (179 endpoints, worst
``u_media.buffer_write_data[57]``) where the final report counted none, and
setup +6.5 ps.

Repair run ch-eco-8
-------------------

``make -o wlr_channel_final wlr_channel_eco`` on ch-route-8. Its first
round sized up 2 buffers, added 3 slew buffers, repaired hold on 179
endpoints from -2.05 ps to +5.04 ps at fast with 175 hold buffers (setup
+4.4 ps after it, 178 new cells in all) and routed every net again (57,385
nets). Its detailed route stood at 21,896, 3,050 and 2,239 violations after
its first three passes when the session ended; the machine that held the
build was then replaced, so ch-eco-8 has no final report, no sign-off and
no database. The partition was built again from an empty build on the same
commit (ch-route-9 below).

Base run ch-route-9
-------------------

``make wlr_channel_eco`` from an empty ``build/`` on commit ``58462de``
(RTL of ``a69c494``, flow files unchanged since ch-route-8), started 02:33
UTC with the top's synthesis and placement beside it until 03:33, then
alone. Synthesis to GDS took 247 minutes. Every figure that both runs
report is the same as in ch-route-8: 26 hold buffers in the clock tree
step, 433 slew buffers in 193 nets and 8 hold buffers in the global route
step, detailed-route violations of 22,030, 3,242, 2,270, 79, 14, 4, 4 and
0 after its eight passes, setup +6.65 ps in the final report, 14,350 um2 of
cells at 58% utilization. The times differ: clock tree 6.8 min, global
route 19.0 min, detailed route 187.5 min on 8 threads (peak 26.9 GB), against
95.2 min for ch-route-8; no other run shared the machine during this
detailed route, so the difference is the machine's.

Repair run ch-eco-9
-------------------

``make -o wlr_channel_final wlr_channel_eco WLR_CHANNEL_LAYOUT_CORES=14``
on ch-route-9, started 06:40 UTC on 14 threads so that its detailed route
might end within the session. Its first round repeated ch-eco-8's figures
exactly: worst slack +6.5 ps setup and -2.0 ps hold on loading, 2 buffers
sized up, 3 slew buffers in 4 nets, 175 hold buffers, then setup +4.4 ps and
hold +5.0 ps on placement estimates of the 360 changed nets, no slew or
capacitance violation, and 57,385 nets to route again. Its detailed route's
first pass was at 80% with 10,656 violations after 18 minutes. At the
base run's pass times (29, 45, 28, 20, 13 and three of about 10 minutes on
8 threads), the route would have ended after about 09:10 UTC and the
stage with its threshold swaps, reports and GDS after about 09:40, leaving
no time for sign-off in this session, so it was stopped at 07:11 and
ch-eco-9 has no database. The partition's sign-off ran on the unrepaired
ch-route-9 instead (below).

Sign-off of ch-route-9
----------------------

``signoff run signoff/wlr_channel.toml -D variant=base -j 8`` on commit
``3df9d26``, on the unrepaired ch-route-9, gave SIGNOFF FAIL
(``runs/signoff_wlr_channel_route_9.txt``; its log was kept only up to the
check ``sdc``). Every check of the layout, the netlist and the function
passed: placement, size, grid, structure, design, equiv, lvs, crossings,
parasitics, bench, electrical (25 of 25), corners, macros, routing
(router-clean), coverage, drc (55 of the die's 273 windows), rtl, gatesim
(24 of 24), exceptions, constrained, clocks (20 of 20), sdc, mutants and
power. slack failed on hold only, which the repair stage is there for:
-2.4 ps at FF in every mode on 36 endpoints (worst ``media_rsp_data[57]``
into ``u_media.buffer_write_data[57]``) and -0.16 ps at SS on one
(``scan_in[10]`` into the scan input of ``u_media.rsp_data[243]``); setup
was met. ir failed too, and its reason was not read; goals and record
failed with it. ch-route-9 is the partition's last finished layout of
``a69c494``, and it is not signed off.
