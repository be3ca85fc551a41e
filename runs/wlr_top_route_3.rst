Top, third route (top-route-3)
==============================

Run of the top flow from the global-route database of top-route-1 (views of
the partition's routed ch-route-3, RTL of ``385d617``), detailed route on 12
threads with ``flow/wlr_top/drt_pre.tcl`` of commit ``89e042c`` and at most
12 router passes, then fill, extraction, final report and the GDS with the
partition's GDS merged.

Strap cut before the route
--------------------------

::

  drt_pre: 376 M5 straps cut back from 6540 partition edge pins on M5

Detailed route
--------------

The router reached no violations in its seventh pass, 65 minutes after it
started and 72 minutes with the strap cut, peaking at 34.4 GB::

  pass        0       1      2      3    4   5   6
  violations  28,965  6,597  4,249  154  22  5   0

Supply vias
-----------

The final report then stopped at the supply check (``PSM-0069``, fill cells'
VDD pins open in the rows 129.87 to 131.49 um up). That version of
``drt_pre.tcl`` had removed, with each strap piece it cut, every supply via
whose box crossed the piece, and so also the rails' M1 to M2 via arrays,
which run the whole row. ``flow/wlr_top/rail_vias.tcl`` put back the arrays
that the routed database lacked against the global-route one, and
``drt_pre.tcl`` now keeps vias that reach beyond the strap::

  rail_vias: 1662 M1 to M2 supply vias listed
  rail_vias: 1662 M1 to M2 supply vias in the list, 1658 in the routed database
  rail_vias: 4 vias put back

Fill, the final report and the GDS then ran through.

Final report (flow's timer, extracted)
--------------------------------------

::

  Design area 111675 um^2 61% utilization.
  Final: slow setup WNS -217.5 ps TNS -10955 ps, hold WNS -1.6 ps TNS -3 ps
  Final: fast setup WNS 59.6 ps TNS 0 ps, hold WNS -35.5 ps TNS -1114 ps

The worst setup paths run from the request bus's output registers in the
column to the north pins of ``u_channel3`` and ``u_channel0``, the two
partitions farthest from it. On the worst, to ``u_channel3/req_data[341]``,
the register is clocked at 815 ps (behind the payload clock gate and the
delay buffers that balance it), three placement buffers carry the bit east,
and the last wire, from ``place26925`` to the pin, takes 258 ps with a slew
of 789 ps at the pin: the routed wire into the pin is far slower than the
global route's estimate. The worst hold misses are the media inputs into
``u_channel0`` (-35.5 ps at the fast corner), whose partition constraints of
ch-route-3 still assume 50 ps outside.

The flow's drop analysis read 96.6% of VDD as its worst drop. Sign-off's
worst point (below) lies in a row just north of ``u_channel2``, inside the
stretch where the strap cut took away the rails' feeds; where exactly the
rails are left open or fed from far away was not traced in this run.

Sign-off
--------

See ``runs/signoff_wlr_top.txt`` for the excerpt of the whole sign-off run on
this database.
