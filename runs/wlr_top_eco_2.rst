Top ECO on top-route-5 with leaf-only clock edits (top-eco-2)
=============================================================

This run repairs the routed top of run top-route-5 (flow variant ``base``)
in the variant ``eco``, as the target ``wlr_top_eco`` of
``flow/wlr_top/flow.mk`` now describes, on 12 threads, with the partition's
views and GDS of ch-eco-2 (``wlr_channel_eco_2.rst``). It ran as ``make -o
wlr_top_final wlr_top_eco``. Its figures are the flow's own, as its logs
printed them, and those of a one-corner-a-session timing preview on the
flow's extraction. Its databases and logs were lost with the machine while
its sign-off run was under way, so no sign-off figure of top-eco-2 exists.

What top-eco-1 taught
---------------------

top-eco-1 destroyed and rerouted a register-tree branch net whole, which
took a fourfold detour (``wlr_top_eco_1.rst``). The stage now edits no
clock net that drives a clock buffer, a clock gate or a partition: a slow
pin on such a net is moved, split to a new leaf, or skipped and named in the
log. Leaf nets and the single-load nets of a gate's input and output are the
only clock nets it changes.

Causes read on top-swap-1
-------------------------

* The host port's payload gate: its 370 port registers arrived 46 to 60 ps
  ahead of the mean at the slow corner.
* The response's host gate: its 522 port registers sat 11 to 44 ps ahead,
  and its enable, from ``host_rsp_ready``, was the worst setup path
  (-38.9 ps at SS in sign-off), because the gate's clock came early.
* The request bus's payload gate: its registers sat 55 ps after the mean,
  and 77 of the 98 setup misses ran from them to the partitions.
* The media tag and valid inputs into ``u_channel3`` missed hold at FF;
  the partition now pads their short branches (ch-eco-2), so the top's hold
  repair leaves them out, in its own session only.

Changes of the first stage
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Change, as the log printed it
   * - Gate delays
     - one buffer on the payload gate's output (550 registers from -47.7 to
       -28.3 ps from the mean at slow); two buffers ahead of the host gate's
       clock input (522 registers from -39.0 to +2.4 ps)
   * - Fast gate
     - the request bus's payload gate, the two buffers ahead of it and 40
       cells of its gated tree to SLVT (547 registers from +0.2 to -30.4 ps
       at slow, from -3.6 to -13.2 ps at fast)
   * - Slow clock pins, over 65 ps at SS
     - 44 found; 12 moved, 32 on 7 new leaf buffers
   * - Early port registers, over 40 ps ahead
     - 2 leaf buffers (10 registers); 12 chain-end lockup latches on 7
       branch nets left, named in the log
   * - Buffer sizing, ``repair_design``
     - 95 buffers sized; 58 buffers in 68 nets, 14 resized
   * - Hold repair, 5 ps margin
     - 49 endpoints from -9.4 to +5.0 ps in the stage's estimate, 44
       buffers
   * - Routing
     - 114 new cells, 149 resized, 464 nets routed again; 8 passes, 5,996,
       794, 655, 27, 6, 5, 5 and 0 violations, 56.8 min, 36.9 GB peak

Threshold swaps
---------------

The final report before swaps read -60.5 ps of setup at slow (TNS -465 ps;
worst ``u_completion.host_cpl_valid[0]``, then the request bus at -35.7).
A first round at a 5 ps margin made 45 swaps and reached +5.1 ps; a
one-corner-a-session preview on the same wires read -3.7 ps at SS, so the
margin became 15 ps, and a second round from that result made 46 more and
reached +12.6 ps, where it stopped::

  no stage of the path to u_response.u_host_gate.u_icg/ENA

A single round at 15 ps from the routed result was not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-swap-1 (sign-off)
     - top-eco-2 (flow's report)
   * - Setup WNS at slow
     - -38.9 ps
     - +12.6 ps, TNS 0
   * - Hold at slow
     - met
     - +4.2 ps
   * - Hold at fast
     - -30.7 ps
     - -34.1 ps with ch-eco-1's views in the flow's report; the media tag
       and valid of ch-eco-2 were not read back there
   * - Slew and capacitance misses
     - 38 at SS
     - 0
   * - Spread of register clock arrivals at slow
     - \-
     - 158.8 ps, mean 837.9 ps

The one-corner-a-session preview on the flow's extraction read setup -0.03
ps at SS on ``host_rsp_ready`` into the enable of the response's host gate,
and no other miss; slew 0 at every corner; clock-pin slew at TT 0 pins over
60 ps (worst 59.1 ps, an SRAM clock); port-register skew over 50 ps on 4
registers at SS (``scan_lockup_20`` -55.3 ps; three ``skid_lanes``
registers +53.2 ps on a leaf that the stage had split), 6 lockups at TT
(worst -62.4 ps) and 9 at FF (-63.5 ps), where top-swap-1 had 359 port
registers over at SS.

Open points
-----------

* Chain-end lockup latches on branch nets of the register tree and of the
  gated trees stay over 50 ps of port skew, because the stage does not
  change a branch net.
* The enable of the response's host gate stays within a fraction of a
  picosecond of setup at SS; its path has no faster stage.
* Every figure here waits for a sign-off run on a rebuilt top.
