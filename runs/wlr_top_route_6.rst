Top rebuilt on the new partition views, stopped at global route (top-route-6)
==========================================================================

The machine that held top-route-5 and its repair top-eco-2 was replaced, and
every database was lost. This run builds the top again from an empty build,
on the flow files of top-route-5 (none of the top's hooks has changed since
``fe2fd39``), with the partition rebuilt beside it (ch-route-6): synthesis read the
partition's floorplan views, which it uses only as a black box's pins, and
the floorplan, placement and later stages read the views of ch-route-6, the
partition's routed base before its repair stage (``wlr_channel_eco_3.rst``),
so that the top could start about 90 minutes earlier. It ran as ``make
wlr_top_grt`` on 8 threads, and was stopped in the global route step because
its setup repair no longer converged. It was not routed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow's log)
     - top-route-5
     - top-route-6
   * - Request bus chains at placement
     - 641 nets to 2,475 pins, 8,537 buffers
     - 643 nets to 2,471 pins, 8,658 buffers
   * - Gate clones, far pins moved, buffers ahead of early gates
     - 28, 60, 32
     - 32, 8, 24
   * - Buffers ahead of early partitions, of early leaves
     - 13, 50
     - 6, 30
   * - Partitions' registers from the top's mean, slow and fast, after
       those buffers
     - -25.7/+8.1, -17.2/-1.2, -16.5/-1.1, -19.9/+5.6 ps
     - -49.2/+22.2, -7.3/+11.3, -21.8/-1.7, -34.4/+4.8 ps
   * - Clock tree stage before repair, slow setup and hold
     - -254.0 ps, -150.0 ps (TNS -82,058 ps)
     - -286.1 ps, -108.2 ps (TNS -76,959 ps)
   * - Hold buffers at the clock tree stage
     - 582
     - 5,066 (4,607 endpoints, mostly scan inputs)
   * - Clock tree stage after repair, slow setup, fast hold
     - -14.9 ps, -2.9 ps
     - -25.5 ps, -0.7 ps
   * - Global route overflow
     - 0
     - 0 (26.0% of tracks, M4 the fullest at 34.3%)
   * - Global route slew repair
     - 2,367 buffers
     - 2,702 buffers in 1,331 nets
   * - Global route setup before repair
     - -235.3 ps on 144 endpoints
     - -411.9 ps on 1,001 endpoints (the resizer's cap)
   * - Global route setup after repair
     - -1.7 ps
     - -131.7 ps after 3,710 iterations, TNS -42,496 ps, stopped

What was read
-------------

A timing session on the clock tree stage's database (slow corner, placement
parasitics, after the stage's repair) shows the path into
``u_channel0/req_data[11]``, the worst of the global route step, with +23.7
ps of slack there; the worst setup at that stage is -32.0 ps, on
``media_rsp_tag`` into ``u_channel0``. The launching register's clock
arrives at 938.8 ps, 141 ps after the mean of the clk registers (797.8 ps):
it hangs on the latest leaf of the request bus's gated tree, whose registers
average 833.1 ps, 35 ps after the mean. On its way to the gate the clock
passes thirteen of the tree builder's own delay buffers::

  clkbuf_1_1_3_clk/Y      312.6
  delaybuf_86_clk/Y       529.5   (nine delay buffers, 24 ps each)
  clkbuf_2_2_0_clk/Y      556.7
  delaybuf_68_clk/Y       762.1   (four more)
  u_request_bus.u_payload_gate.u_icg/GCLK   826.9
  u_request_bus.req_data[11]$_DFF_P_/CLK    938.8
  u_channel0/clk          470.0 (plus about 300 ps inside, library setup -198.2 ps)

So the step from +23.7 ps at the clock tree stage to -411.9 ps before repair
at global route comes from the global route's wires on the request bus into
``u_channel0``, 435 ps worse than the placement estimate, where top-route-5
lost about 220 ps the same way. The path's wires and repeaters at global
route were not read before the run was stopped, so the cause of the larger
loss is not known. The partitions' balance also left ``u_channel0`` 49 ps
early at slow, because the hook balances each partition on the average of
its slow and fast offsets (+22.2 ps at fast).

The 5,066 hold buffers (582 in top-route-5) were not traced to a cause:
the spread of the clk registers after the hook's buffers was about 100 ps at
both corners, like top-route-5's, and the misses were mostly scan inputs.

Trial of a late-gate step
~~~~~~~~~~~~~~~~~~~~~~~~~

A step that moves the clock pin of a late clock gate up its clock path, one
buffer at a time, while its registers' mean arrival is more than 10 ps
after the mean of all clk registers, was written into ``cts_post.tcl`` and
run once, by hand, on the clock tree stage's database after its repair (not
in a run of the stage). It moved 10 gates; the request bus's gate came from
833.1 to 808.0 ps, and the slack into ``u_channel0/req_data[11]`` from
+23.7 to +40.3 ps. The worst setup stayed at -32.0 ps (media tags), and hold
fell to -13.7 ps at slow and -8.2 ps at fast for the repair to mend. The step
is in the hook behind ``WLR_TOP_LATE_GATES=1``, off by default.

A second run of the whole top to the clock tree stage (synthesis, floorplan
and placement again, on ch-eco-3's views, with ``WLR_TOP_LATE_GATES=1``)
then judged it in the stage itself. The stage moved 23 late gates up their
clock path, yet needed 5,366 hold buffers, and its repair ended at -39.2 ps
of setup at slow (TNS -585 ps) and +14.8 ps of hold at fast, worse than the
first run's -25.5 ps. The partitions' registers sat 19 to 39 ps ahead of the
top's at slow after 14 delay buffers, and the clk registers spread 110 ps
at slow and 101 ps at fast. The step gives no gain at this stage and stays
off. That run was stopped in its global route step, before any figure.

What follows
------------

* The request bus's wires at global route must be read (layer, repeaters,
  detours) on a saved global route database, to find why they cost 435 ps
  over the placement estimate.
* The late-gate step must be judged in a run of the clock tree stage, and
  the partition balance should read the slow corner first, since the top's
  setup paths into the partitions are judged there; the second was not
  written.
* The top must be built again on the views of ch-eco-3, then routed, and
  its repair stage run (``wlr_top_eco_2.rst``) before its sign-off.
