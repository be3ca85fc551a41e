Top, fifth route (top-route-5)
==============================

Run of the top flow from synthesis to GDS on the RTL frozen at ``a9ea0ef``,
with the partition's views and GDS of its hand-off ch-eco-1, in the flow
variant ``r5``. It carries every change that the reports of top-route-4
called for, each judged at placement or the clock tree stage before the
route was started. The flow files are those of commit ``fe2fd39``.

Changes against top-route-4
---------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in top-route-4
   * - Request bus chains (``bus_repeaters.tcl``): placement's repair
       buffers on the nets into the partitions' north-edge pins are taken
       out, and each side of a driver gets one chain of BUFx4f every 70 um
       with a tap buffer above each pin
     - the worst path, ``u_request_bus.req_data[272]`` into
       ``u_channel3``, ran through three BUFx3 90 to 220 um apart and
       reached the pin with 640 ps of slew, 880 ps from its register
   * - Dense M7 pairs every 2.7 um over the partitions (``pdn.tcl``)
     - the static drop peaked at the partitions' M6 supply pins, fed
       through M7 straps every 10.8 um
   * - Each SRAM on its own clock buffer beside its leaf
     - an SRAM clock pin (25 fF) hung on a leaf net slowed every register
       there
   * - Registers more than 40 um from their clock buffer moved to a near
       leaf of their own tree (``clock_sinks.tcl``)
     - ``u_bist.fail_seen[5]`` hung on a branch net 144 um from its buffer,
       244 ps of clock slew at TT
   * - Partitions delayed by whole clock buffers until their registers sit
       within 15 ps of the top's on average over slow and fast; early
       leaves delayed by one or two buffers (``cts_post.tcl``)
     - the partitions' registers sat 60 to 100 ps behind the top's at
       fast, and 5,976 hold buffers went in at the clock tree stage
   * - The clock balance hook (``clock_balance.tcl``): gate clones by
       region, macro-tree pairs within 80 um, chain end latches moved to
       the mean
     - committed after top-route-4, tried before only at the clock tree
       stage of the third top's placement
   * - No setup check on the scan wires between the levels outside shift
       (``constraints/wlr_top.sdc``, proved by ``make
       own_scan_exception``)
     - ``u_channel0/scan_out[9]`` to a top SI was timed at 1 GHz and
       missed by 27.5 ps at TT

The first try of the chains also chained the media pins on the partitions'
south edges, which their port buffers drive from straight below, and sent
them round the partitions: the clock tree stage read -146 ps on
``u_channel1/media_rsp_tag[4]``. The chains now take the north-edge pins
only. The first try of the far-register move counted a partition's clock
net as a leaf, because the partition's timing model is sequential, and
clocked ``u_bist.fail_seen[5]`` 300 ps early. Leaves now drive registers
and the tree's dummy loads only. Both were found at the clock tree stage
and the stage was run again.

Placement
---------

::

  bus_repeaters: 2707 placement buffers removed
  bus_repeaters: 641 nets chained to 2475 partition pins, 8537 buffers

At the placement estimate with ideal clocks the request bus into the
partitions had its worst slack at +93.7 ps, and the path from
``u_request_bus.req_data[272]`` reached ``u_channel3`` in 575.7 ps against
750.2 ps before.

Clock tree
----------

::

  CTS: 24 clock gates, 28 clones added
  CTS: 60 far clock pins moved to a near leaf
  CTS: 32 buffers ahead of early clock gates
  CTS: u_channel0 registers -74.9 ps at slow and -7.2 ps at fast from the top's, -25.7 and +8.1 after 3 buffers
  CTS: u_channel1 registers -99.9 ps at slow and -44.4 ps at fast from the top's, -17.2 and -1.2 after 4 buffers
  CTS: u_channel2 registers -97.1 ps at slow and -41.0 ps at fast from the top's, -16.5 and -1.1 after 4 buffers
  CTS: u_channel3 registers -56.0 ps at slow and -7.4 ps at fast from the top's, -19.9 and +5.6 after 2 buffers
  CTS: 50 buffers ahead of 50 early leaves (means 795.8 ps slow, 472.5 ps fast)
  CTS: 48 of 48 end latches moved up their branch
  CTS: before repair, slow setup WNS -254.0 ps TNS -1530 ps, hold WNS -150.0 ps TNS -82058 ps
  CTS: after repair, slow setup WNS -14.9 ps TNS -15 ps, hold WNS 16.0 ps TNS 0 ps
  CTS: after repair, fast setup WNS 202.7 ps TNS 0 ps, hold WNS -2.9 ps TNS -9 ps
  [INFO RSZ-0032] Inserted 582 hold buffers.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - top-route-4
     - top-route-5
   * - Hold buffers
     - 5,976
     - 582
   * - clk register spread, slow
     - 168.4 ps
     - 160.8 ps
   * - clk register spread, fast
     - 88.2 ps
     - 109.9 ps
   * - Partitions' mean registers from the top's, slow
     - -77 to -20 ps
     - -28 to -19 ps
   * - Partitions' mean registers from the top's, fast
     - -24 to +45 ps
     - -3 to +6 ps
   * - Setup after repair, slow
     - -37.5 ps
     - -14.9 ps
   * - Hold after repair, fast
     - -37.6 ps
     - -2.9 ps

The partitions' means are the midpoints of their views' earliest and latest
registers.

Global route
------------

No overflow (25.9% of all tracks, M4 the fullest at 33.0%). Repair found
1,356 slew violations and inserted 2,367 buffers, repaired setup from
-235.3 ps on 144 endpoints (the request bus into ``u_channel0`` on the
global-route wires) to -1.7 ps, then inserted 350 hold buffers and stopped
at -33.9 ps on the media inputs into ``u_channel3`` (RSZ-0064). The step
took 53 minutes (68 in top-route-4). On the step's database::

  u_channel0/req_data[115] (wlr_channel) 1664.58 1702.83  -38.25 (VIOLATED)
  u_channel3/media_rsp_tag[3] (wlr_channel)  524.11  490.19  -33.92 (VIOLATED)
  max slew: 4 pins over 320 ps at slow, worst u_response.g_channel[3].data[74]$_DFF_P_/D at 521.8 ps

The worst setup path leaves ``u_request_bus`` at 910.3 ps, 110 ps after
the mean of the clk registers: the request bus's gated tree came out late,
and the chain to the far partition (eight repeaters, 70 ps a stage on the
global-route wires against 50 ps at placement) uses the rest.

The media inputs' hold is bounded by their setup. At the fast corner
``u_channel3`` needs its media inputs to arrive about 50 ps after the top's
mean clock edge, from which their minimum budget counts, and at the slow
corner the same path may take at most about 50 ps beyond the port budget.
The delay that meets hold at fast takes about 85 ps at slow, so no delay
cell closes both, and the resizer stops (RSZ-0064).

Detailed route
--------------

::

  drt_pre: 376 M5 straps cut back from 6540 partition edge pins on M5

  pass        0       1      2      3    4   5   6  7  8  9  10  11
  violations  32,573  8,222  5,176  274  26  12  3  3  1  1  1   0

102 minutes on 12 threads, 36.7 GB at its peak (74 minutes and 35.9 GB for
top-route-4). The router reached 0 violations on its twelfth and last
allowed pass; the first two passes took longer than in top-route-4 (26
minutes each against 15 and 19), around the tap buffers that stand in the
band's bottom rows above every partition pin.

Final report (flow's timer, extracted)
--------------------------------------

::

  Design area 112438 um^2 61% utilization.
  Final: slow setup WNS -71.7 ps TNS -2005 ps, hold WNS 3.7 ps TNS 0 ps
  Final: fast setup WNS 199.6 ps TNS 0 ps, hold WNS -34.6 ps TNS -329 ps
  Clock: clk slow 9251 registers, arrival 766.4 to 925.1 ps, mean 835.4 ps, spread 158.7 ps
  Clock: clk fast 9251 registers, arrival 446.4 to 558.2 ps, mean 508.0 ps, spread 111.8 ps

The flow's own drop analysis read 0.49% on VDD and 0.40% on VSS (0.60% and
0.50% in top-route-4).

.. list-table::
   :header-rows: 1

   * - Figure (flow's timer)
     - top-route-4
     - top-route-5
   * - Setup WNS at slow
     - -103.6 ps
     - -71.7 ps
   * - Setup TNS at slow
     - -1,580 ps
     - -2,005 ps
   * - Hold WNS at fast
     - -67.5 ps
     - -34.6 ps
   * - Hold TNS at fast
     - -8,383 ps
     - -329 ps
   * - Cell area with the partitions
     - 111,942 um2
     - 112,438 um2
   * - Router passes to 0 violations
     - 10
     - 12

Sign-off
--------

See ``runs/signoff_wlr_top.txt``: every check but mutants, drc and record,
with drc in a run of its own. Against top-route-4:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - top-route-4
     - top-route-5
   * - Setup at SS
     - -104.1 ps, 47 endpoints
     - -71.7 ps, 104 endpoints (-2.05 ns in all)
   * - Setup at TT
     - -27.5 ps on a scan input
     - met
   * - Hold at FF
     - -95.5 ps, 819 endpoints
     - -30.7 ps, 29 endpoints
   * - Slew misses at SS, TT, FF
     - 97, 38, 31
     - 38, 1, 6
   * - Port-register skew at SS
     - 295 ps
     - 60.1 ps (61.7 ps at FF)
   * - Clock-pin slew at TT
     - 244 ps on 24 pins
     - 135 ps on 40 pins
   * - Static IR, top's share
     - 1.99% VDD, 2.10% VSS against 1.8%
     - within 1.8% (worst 1.10%, 7.7 mV)
   * - Summed IR at the partitions (``make own_ir``)
     - 2.44% against 2.40%
     - 1.44% (VDD at ``u_channel3``)

The worst setup path is ``u_request_bus.req_data[265]`` into
``u_channel3``, on the chain to the far partition from the late request bus
tree. The hold misses are all the media inputs into ``u_channel3``. The
slew misses sit on the registers of ``u_response.g_channel[3]``, whose beat
gate's clock-pin slew of 135 ps at TT is also the worst clock pin. Their
cause has not been traced yet. The repair stage on the routed top was not
run.
