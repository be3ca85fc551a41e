top-route-8: the top on the RTL of 88b15b8, to global route
===========================================================

Run: ``make wlr_top_views && make wlr_top_grt`` from an empty top build,
RTL of ``88b15b8`` (three line slots a channel in the response merge),
views written one corner a session from ch-route-7 (the partition's
unrepaired routed database of the same RTL), 8 threads. Figures are from
the stage logs of that run; the run was not routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Clock tree (13.8 min)
     - Before repair: setup -314.4 ps at slow, hold -91.0 ps at slow and
       -69.3 ps at fast. After repair: setup -66.9 ps (TNS -430 ps) at
       slow, hold +15.5 ps at slow and +8.2 ps at fast, with 5,891 hold
       buffers (top-route-7 took 4,255).
   * - Global route (1 h 57 min, 5.1 GB)
     - No overflow, 27.5% of routing resources used. Slew repair added
       3,448 buffers. Setup repair stopped at -63.1 ps (TNS -750 ps, 45
       endpoints), worst ``u_channel0/media_rsp_tag[4]``. Hold repair
       added 2,437 buffers and reached +5.2 ps with the SRAM pins left
       out of it (worst of those
       ``u_retirement_log.u_sram.u_macro/wd_in[28]``, -87.0 ps, as the
       flow leaves them to the repair stage). Design area 114,040 um2, 61%
       utilization.

The partition's views gave its clock tree paths from 254.1 to 370.6 ps at
slow, a range of 116 ps, where the partition's own flow reported a 72 ps
spread; the cause was not traced. The worst setup path, as in top-route-7,
runs from the die's media tag input into ``u_channel0``.

The run was stopped at global route because the response merge was then
changed again (four line slots and 8 credits a channel, with a wider
credit count in the partition), so both levels are laid out again.
