Partition on the RTL of 88b15b8 (ch-route-7, ch-eco-6, ch-eco-7)
================================================================

The RTL changed after its freeze at ``a9ea0ef`` (``runs/bench_rtl_repairs.rst``),
and the machine that held the last builds was replaced, so the partition
was built again from an empty ``build/``. Its only RTL change is in the
retire path (``rtl/wlr_channel_retire.sv``, one term of the queue's pop).
Nothing in the flow changed for it.

Base run ch-route-7
-------------------

``make wlr_channel_eco`` on commit ``ddcfe87`` with the RTL of ``88b15b8``
in the working tree (the RTL commit followed 30 minutes later, with the
same content), synthesis and placement on 4 threads and the rest on 8,
beside the bench's sign-off checks, CI and the top's flow. Synthesis to GDS
took 120 minutes.

.. list-table::
   :header-rows: 1

   * - Figure (flow's logs)
     - ch-route-6 (RTL of ``a9ea0ef``)
     - ch-route-7
   * - Global route repair
     - \-
     - 395 buffers in 174 nets, 16 hold buffers; hold -37.6 ps on
       ``u_media.response_select[44]`` left to the repair stage
   * - Detailed route
     - 7 passes, 78.8 min, 26.1 GB
     - 8 passes (13,548, 2,369, 1,798, 51, 11, 8, 8, 0 violations), 84.4
       min, 26.4 GB
   * - Final report, setup at slow
     - +11.3 ps
     - +7.8 ps
   * - Final report, hold at fast
     - -36.6 ps (24 endpoints, media tags)
     - -39.6 ps (``media_rsp_tag[3]`` into ``u_media.response_select[44]``)

The media tag and valid have a hold budget of -60 ps in the partition's
SDC, which the repair stage meets on the routed extraction.

First repair round ch-eco-6
---------------------------

The repair stage (variant ``eco``) ran on ch-route-7's routed database and
extraction::

  ECO: 9903 port registers, 0 more than 40 ps ahead of the mean on 0 leaves
  ECO: 2 buffers sized up
  [INFO RSZ-0046] Found 23 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -29.601 | -309.484 | u_media.response_select[44]$_SDFF_PN0_/D
      final |       0 |       0 |            0 |    +0.0% | -21.511 | -186.431 | u_media.response_select[44]$_SDFF_PN0_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  ECO: 13 new cells, 2 resized
  ECO: 56890 nets to route again in all

Every net was routed again in 7 passes (13,695, 2,286, 1,652, 30, 3, 3 and
0 violations), 66.9 min at a peak of 28.4 GB. The swap stage made two swaps
(hold buffers from RVT to LVT) and ended with setup +5.7 ps at slow and hold
-16.4 ps at fast.

A session on the result (the repair stage's own loading, ``6_final.odb``
with its extraction at both corners) listed the response-select registers
short of hold at fast, with their setup at slow:

.. list-table::
   :header-rows: 1

   * - Endpoint (``u_media.response_select``)
     - Hold at fast (ps)
     - Setup at slow (ps)
   * - [44], [45]
     - -16.4, -16.1
     - 18.1, 5.7
   * - [12], [13]
     - -15.3, -15.0
     - 19.0, 12.5
   * - [40], [41], [8], [9]
     - -14.0 to -12.5
     - 27.6 to 29.9
   * - [14], [15], [46], [47]
     - -1.8 to -0.3
     - 28.3 to 31.2

The worst hold path runs from ``media_rsp_tag[3]`` through three hold
buffers to an AND4 that feeds the register, and the worst setup path into
the same register from ``media_rsp_tag[0]`` through four other hold
buffers, an AND3 and the same AND4. The repair's log warns that it found
no estimated parasitics and used wire load models for its new nets.

Second repair round ch-eco-7
----------------------------

A second round (variant ``eco2``, target ``wlr_channel_eco2``, commit with
this record) reads ch-eco-6's extraction and times the nets that it changes
on placement estimates (``WLR_ECO_ESTIMATE_NEW=1``, as the top's third
round did). Its trial, which stops before legalization
(``WLR_ECO_TRIAL=1``), read::

  worst slack max 6.9
  worst slack min -17.4
  [INFO RSZ-0046] Found 16 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -17.443 | -132.799 | u_media.response_select[44]$_SDFF_PN0_/D
    final |       0 |       2 |            0 |    +0.0% |   5.906 |   0.000 | u_media.response_select[39]$_SDFF_PN0_/D
  [INFO RSZ-0032] Inserted 2 hold buffers.
  worst slack max 6.9
  worst slack min 5.9

ch-eco-7: the second round, routed
----------------------------------

``make -o wlr_channel_eco wlr_channel_eco2`` (variant ``eco2``, started
21:50 UTC, about 76 minutes to GDS) read ch-eco-6's extraction, timed its
changed nets on placement estimates, and inserted 2 hold buffers
(``6_0_eco.log``: hold -17.4 ps to +5.9 ps, setup +6.9 ps), sized up one
buffer for slew, and routed every net again with no router violations. The
threshold-swap stage found no path under its margin. The flow's final report
on the routed result, with each corner's SPEF, gives setup +7.22 ps and hold
+0.58 ps, with no hold violation counted.

ch-eco-7 was not signed off. Its RTL (``88b15b8``) was then changed: the
response merge's credit count in the partition grew from 3 to 4 bits, so
the partition is laid out again, and the first round of the repair stage
now estimates its changed nets as this round did.

Sign-off of ch-eco-6
--------------------

``signoff run signoff/wlr_channel.toml -j 6`` on ch-eco-6 (about 41
minutes beside the second round and the top's global route;
``signoff_wlr_channel_eco_6.txt``) gives SIGNOFF FAIL with 27 checks
passed, DRC, LVS, IR, clocks, electrical and mutants among them. Slack
fails on hold alone, -17.4 ps at FF in every mode on 12 endpoints (worst
``media_rsp_tag[3]`` into ``u_media.response_select[44]``), and record on
the figures that the new workload prints and that no run has recorded yet,
on that hold and on power (47.4 mW, from 44.6 mW on ch-eco-5, now taken
over the workload's full-rate writes alone). Setup keeps +6.6 ps. The four
mutant survivors are those of ch-eco-5, argued in
``bench_mutants_s5.rst``.

Layout
------

``runs/wlr_channel_eco_6.png`` (``scripts/layout_picture.py --kinds`` on
ch-eco-6's final database) shows the partition with its six SRAMs (dark),
clock buffers (red), hold buffers (green) and repair buffers (orange).
