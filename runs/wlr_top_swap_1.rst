Threshold swaps on top-route-5 (top-swap-1)
===========================================

This run takes the routed top of run top-route-5 (flow variant ``base``) and
swaps threshold variants of cells on the worst setup paths, in the variant
``swap``, with the swap stage of ``flow/eco.tcl`` as the target
``wlr_top_swap`` of ``flow/wlr_top/flow.mk`` runs it (setup margin 5 ps,
hold margin 5 ps), on the base run's own extraction. The kit's LVT, RVT and
SLVT variants of a cell share their LEF geometry, so no wire or cell place
changes and the GDS differs only in the cells' threshold layers. It is the
top's hand-off.

It was made after the full repair stage (``runs/wlr_top_eco_1.rst``) came out
worse than its input. The request bus paths of top-route-5 ran through
chains of BUFx4f LVT repeaters (about 78 ps a stage at SS) behind an RVT
INVx4 at each payload register, and no wire needed to change to speed them.

Swaps
-----

The stage swapped, one at a time, the slowest stage with a faster variant
on the worst path, and undid a swap that took hold below its floor or added
negative hold slack (none was undone). It stopped after 36 swaps, when the
worst path had no faster variant left::

  ECO: before threshold swaps, 38 slew and 0 capacitance violations
  worst slack max -71.7
  worst slack min -34.6
  ECO: no stage of the worst path has a faster variant
  ECO: 36 threshold swaps, 0 undone for hold
  worst slack max -26.8
  worst slack min -34.6

.. list-table::
   :header-rows: 1

   * - Swap
     - Cells
   * - BUFx4f LVT to SLVT (request bus repeaters)
     - 16
   * - INVx4 RVT to LVT (payload register drivers)
     - 11
   * - INVx4 LVT to SLVT
     - 2
   * - OA211x2 RVT to LVT
     - 4
   * - OA211x2 LVT to SLVT, INVx3 RVT to LVT, BUFx6f LVT to SLVT
     - 1 each

Flow's final report
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - top-route-5
     - top-swap-1
   * - Setup WNS at slow
     - -71.69 ps
     - -26.85 ps
   * - Setup TNS at slow
     - -2,005 ps
     - -1,261 ps
   * - Setup endpoints missing
     - 101
     - 95
   * - Hold WNS at fast
     - -36.48 ps
     - -36.48 ps
   * - Hold endpoints missing
     - 34
     - 34
   * - Slew misses
     - 38
     - 38

The worst setup path is now ``host_rsp_ready`` to the enable of the
response's host clock gate ``u_response.u_host_gate.u_icg`` (a clock gating
check, -26.85 ps), whose cells are SLVT already apart from the RVT gate,
which the stage does not swap because it is sequential. The request bus
still has paths among the 95 endpoints. The sign-off figures of this
variant are in ``signoff_wlr_top.txt``.
