Top ECO on top-route-5 (top-eco-1)
==================================

This run repairs the routed top of run top-route-5 (flow variant ``base``)
in the variant ``eco``, with ``flow/eco.tcl`` driven as the target
``wlr_top_eco`` of ``flow/wlr_top/flow.mk`` describes, on 12 threads. It
aimed at what sign-off of top-route-5 left open: 38 slew misses at SS,
clock-pin slew of 135 ps at TT on 40 pins, port-register skew of about 60
ps against 50, hold on the media inputs into ``u_channel3`` and setup on the
request bus. It came out far worse than its input and is not the hand-off:
the hand-off stays top-route-5. Three attempts were made; the last one
routed to 0 violations and was judged by the flow's final report.

Changes made in the first stage
-------------------------------

The ECO changes the routed database in this order (third attempt, from
``logs/asap7/wlr_top/eco/6_0_eco.log``):

.. list-table::
   :header-rows: 1

   * - Step
     - Change
   * - Clock pins over 65 ps at the slow corner
     - 44 found; 12 moved to a leaf of their own tree at the same depth and
       at most 0.7 times as far; 32 with no such leaf put on 7 new leaf
       buffers at the centre of each leaf's slow pins (``u_response``'s beat
       gate trees of channels 0 and 3)
   * - Port registers more than 40 ps ahead of the mean arrival
     - 1,299 port registers found, 543 of them early on 57 leaves (the host
       port's payload tree 46 to 61 ps ahead at slow, the response's host
       tree about 42 ps); 61 clock buffers put ahead of them, the host port's
       leaves coming to 18 to 39 ps ahead
   * - Buffer sizing for slew
     - 95 buffers sized up against 272 ps on the routed parasitics
   * - ``repair_design``
     - 58 buffers in 68 nets
   * - Hold repair, 10 ps margin
     - 192 buffers; the stage's own estimate, with no wires on the new nets,
       went from -34.6 to -12.8 ps on ``u_channel3/media_rsp_tag[3]``
   * - Legalization and routing
     - 318 new cells, 109 resized; 818 nets routed again, 7 passes of the
       detailed router from 6,429 violations to 0 (62 min, 38.0 GB peak)

Result
------

The flow's final report on the routed result read::

  tns max -202434.67
  wns max -858.23
  max slew violation count 23

The worst path starts at ``u_regfile.channel_init_seen[2]``, whose clock
arrives at 1,790 ps at slow instead of about 800::

  clkbuf_4_15__f_clk_regs/Y (BUFx12_ASAP7_75t_L)   fanout 15, 116.41 fF
  clkbuf_leaf_113_clk_regs/A                        slew 2308.09, wire delay 766.76

The net ``clknet_4_15__leaf_clk_regs`` is a branch of the register tree
with 15 leaf buffers. Its wire measured 197.1 um in top-route-5 and 839.0
um after this run (read from both databases with odb). The port-register
step had put one buffer on it, ahead of one chain-end latch; the net's pins
changed, so the ECO destroyed its whole wire, and the incremental global
and detailed route laid it again with a fourfold detour. Every register
below it came 700 to 1,000 ps late, which also broke hold (-814.5 ps).
The second stage ran 29 threshold swaps on it before the run was stopped.

Earlier attempts
----------------

The first attempt freed the HB delay cells for its hold repair only, as the
clock tree stage does. The ECO session had never set the flow's
``DONT_USE_CELLS`` (each flow stage sets them itself), and the hold
repair's own slew repair then put 57 HB1 cells on long wires as repeaters.
One sat on the request bus at 878 ps of slew, and the final report read
-319.7 ps. The second attempt kept the delay cells barred by name only; the
new check that stops the stage on any new delay cell stopped it
(``new cell hold41190 is the delay cell HB4xp67_ASAP7_75t_R``), which showed
that nothing was barred at all. The third sets ``DONT_USE_CELLS`` after
loading, as every flow stage does.

What follows
------------

* ``flow/eco.tcl`` keeps the fixes: ``DONT_USE_CELLS`` set after loading,
  the stop on new delay cells, and in the swap stage an undo also when the
  total negative hold slack grows. These apply to the partition's ECO too;
  its hand-off ch-eco-1 was made before them, and its stage repaired no
  hold, so only its two ``repair_design`` buffers could differ on a rerun,
  which was not made.
* A clock change on a routed top must not reroute a tree net whole. The
  port-register and slow-pin buffers should go on leaf nets only, and the
  changed clock nets should keep their old wire up to the new pin, or be
  routed with their non-default rule and the old global route as guide.
  Not done in this session.
* The hand-off, sign-off and own checks stay on top-route-5, and the
  ``wlr_top_eco`` target is kept as it is with this record.
