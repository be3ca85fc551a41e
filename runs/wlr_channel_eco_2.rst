Channel ECO with a hold budget on the media tag and valid (ch-eco-2)
===================================================================

This run repeats the partition's repair stage on the routed partition of run
ch-route-4, as ch-eco-1 did, with two changes: the stage reads the
partition's SDC again after the routed parasitics, and that SDC now lets
``media_rsp_tag`` and ``media_rsp_valid`` arrive 60 ps early for hold
(``set_input_delay -min -60``); the stage repairs hold to a 5 ps margin.
It ran as ``make -o wlr_channel_final wlr_channel_eco`` on eight threads.

Its figures below are the flow's own, as its log printed them. Its
databases and logs were lost with the machine before its sign-off run
ended, so no sign-off figure of ch-eco-2 exists; the partition was built
again from an empty build with the same files (see the runs table).

Cause
-----

The top's sign-off of top-swap-1 missed hold by 30.7 ps at FF on the media
tags into ``u_channel3``, whose own sign-off kept 15.6 ps on the same
inputs. The top's port budgets count from the mean arrival of its own
registers, and at the fast corner the registers of ``u_channel3`` sat about
46 ps after that mean. The top could not pad the tags: they also feed the
response decode, over 300 ps at the slow corner, and a delay cell there
costs about 2.5 times in setup what it gives in hold. Inside the partition
the tags and valid reach two kinds of register: the response select and
valid registers through short branches, and the decode through the long
one. Padding the short branches costs no setup. A budget of -60 ps keeps
14 ps more than the 46 ps seen.

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - Change
   * - Clock pin
     - 1 pin moved to a nearer leaf buffer (as ch-eco-1)
   * - Buffer sizing
     - 109 buffers sized up (as ch-eco-1)
   * - ``repair_design``
     - 2 buffers
   * - Hold repair to 5 ps
     - 65 endpoints from -44.2 ps to -0.9 ps in the stage's estimate
       (RSZ-0064 left the last ones), 56 hold buffers
   * - Routing
     - every net again along the kept global routes: 5 passes, 21,758,
       2,998, 2,046, 44 and 0 violations, 57.0 min, 27.8 GB peak
   * - Threshold swaps
     - 15 swaps, 2 undone for hold

The hold buffers sit on branches that the response decode shares, so setup
after the route read -25.0 ps; the swap stage took it back.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report, both corners)
     - ch-eco-2
   * - Setup WNS
     - +7.28 ps
   * - Hold WNS
     - +0.65 ps
   * - Slew and capacitance misses
     - 0
   * - Router violations
     - 0

The partition's views were written from this run, and the top's repair stage
top-eco-2 read them (``wlr_top_eco_2.rst``).

Open points
-----------

ch-eco-2 repaired ch-route-4, whose global route still had the flow-only
fanout limit; the committed base flow no longer sets it (ch-route-5), so a
build from an empty folder gives another base for the stage. Its hold
margin of +0.65 ps in the flow's report is under the 5 ps that the stage
aimed at.
