Partition repair with the port-skew step (ch-eco-4)
===================================================

ch-eco-3's sign-off failed only port-register skew, on
``u_media.media_cmd_data[110]``, 52.4 ps ahead of the mean at the slow
corner (``wlr_channel_eco_3.rst``). This run repeats the repair stage on the
same routed base, ch-route-6, with two settings added in
``flow/wlr_channel/flow.mk``: ``WLR_ECO_PORT_SKEW=40`` and
``WLR_ECO_BRANCH_PORT_SKEW=1``. It ran as ``make -o wlr_channel_final
wlr_channel_eco`` on eight threads, with the top's flow beside it.

A first launch with the port-skew bound alone was stopped in its first
minutes, because the stage named the register and left it::

  ECO: 1 port registers on the branch net clknet_2_1_0_u_media.command_data_clock stay: u_media.media_cmd_data[110]$_DFF_P_/CLK

The register hangs directly on a branch net of the media command data's
gated tree. The stage leaves branch nets alone since top-eco-1, whose
rerouted branch net took a fourfold detour. The partition routes every net
again in any case, so it now sets ``WLR_ECO_BRANCH_PORT_SKEW``, with which
the early registers on a branch net get a buffer of their own beside them.

Repair
------

::

  ECO: 9903 port registers, 3 more than 40 ps ahead of the mean on 2 leaves
  ECO: 1 port registers on the branch net clknet_2_1_0_u_media.command_data_clock get a buffer of their own: u_media.media_cmd_data[110]$_DFF_P_/CLK
  ECO: 1 port registers of clknet_2_1_0_u_media.command_data_clock from -53.2 to -30.9 ps at the earliest (latest -21.6 ps) with 1 buffers
  ECO: 2 port registers of clknet_leaf_25_u_media.rsp_data_clock from -44.7 to -21.4 ps at the earliest (latest -17.1 ps) with 1 buffers
  ECO: 3 buffers sized up
        0 |       0 |       0 |            0 |    +0.0% | -31.590 | -198.281 | u_media.response_select[45]$_SDFF_PN0_/D
    final |       0 |      10 |            0 |    +0.0% |   6.728 |   0.000 | u_ingress.g_entry[1].stored_data[277]$_DFF_P_/SI
  ECO: 18 new cells, 3 resized
  ECO: 56681 nets to route again in all

The clock pin moved in ch-eco-3 (``u_ingress.g_entry[7].stored_data[469]``)
moved again. The route took 7 passes (21,894, 2,904, 2,106, 52, 3, 3 and 0
violations), 75.1 min at a peak of 27.7 GB. The swap stage read setup -3.2
ps and hold +5.3 ps, and made four swaps (two AND3x1 RVT to LVT, one
BUFx2 LVT to SLVT, one hold buffer RVT to LVT) to setup +8.1 ps, hold
unchanged.

Sign-off
--------

``signoff run signoff/wlr_channel.toml -j 6 --record`` on ch-eco-4
(``signoff_wlr_channel_eco_4.txt``) gives SIGNOFF FAIL with 25 checks
passed. Clocks now pass, 20 of 20 items, port-register skew included; setup,
hold, slew, DRC, IR and mutants pass as on ch-eco-3. Routing, LVS and
parasitics fail, all on one net::

  FAIL  lvs          6 of 7 items passed, 244 s
        fail opens: 1 of 56683 nets open: eco_port_delay_net_217106 (u_media.rsp_data[121]$_DFF_P_/CLK on M1 at 69.336 33.700 um does not reach eco_port_delay_217107/Y)
  FAIL  parasitics   0 of 3 items passed, 1085 s
        fail SS: 1 of 56681 loaded nets have no or partial parasitics (unrouted or open?): eco_port_delay_net_217106

Read back from the final database, that net, the new clock net of the
port-skew buffer on ``clknet_leaf_25_u_media.rsp_data_clock``, has no wire
and no global route guide; it is the only signal net with pins and no wire.
Its buffer and its two registers lie within 2 um of one another. The other
new net (``eco_port_delay_net_117105``, the branch case) has three guides
and a wire. The router reported 0 violations, so nothing in the stage saw
the open. Why the incremental global route gave this net no guide was not
found.

What follows
------------

* ``flow/eco.tcl`` now stops after detailed routing on any signal net that
  has pins to join and no wire, and names it. Run on ch-eco-4's final
  database the check stops on ``eco_port_delay_net_217106 (0 guides)``; on
  ch-route-6's it passes.
* The partition's stage no longer sets the port-skew settings, so the
  committed flow gives ch-eco-3 again, whose only miss is the 52.4 ps
  port-register skew, until the stage routes such nets.
* The top's repair stage makes the same kind of nets (clock splits, gate
  delays, port-skew buffers); top-eco-2 was never signed off, so whether it
  left any of them unrouted is not known.
