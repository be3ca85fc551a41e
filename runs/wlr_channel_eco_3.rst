Partition from an empty build: ch-route-6 and its repair ch-eco-3
=================================================================

``make wlr_channel_eco`` ran from an empty ``build/`` on the files of commit
``e91720f``, at the pinned thread counts (synthesis and placement 4, clock
tree to routing 8, repair stage 8): the base flow without the flow-only
fanout limit at global route (as ch-route-5), the SDC with the -60 ps hold
budget on ``media_rsp_tag`` and ``media_rsp_valid``, then the repair stage
that reads the SDC again. The base run is ch-route-6 (variant ``base``) and
its repair ch-eco-3 (variant ``eco``), the partition's hand-off. The top's
flow ran beside it for most of the time, so the stage times below are longer
than on a free machine.

Base flow (ch-route-6)
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's log and metrics)
   * - Clock tree
     - before repair: slow setup -19.2 ps, slow hold -47.0 ps, fast hold
       -58.1 ps (TNS -9,708 ps); 114 hold buffers; after repair slow setup
       +10.2 ps, fast hold -20.6 ps (RSZ-0064), on media tags into
       ``u_media.response_select``
   * - Global route
     - 186 slew violations, 404 buffers in 184 nets; setup +10.2 ps; hold
       -33.5 ps on 13 endpoints left (RSZ-0064), all media tag paths into
       ``u_media.response_select``; 57.5% utilization
   * - Detailed route
     - 7 passes, 21,926, 3,189, 2,062, 39, 24, 9 and 0 violations, 78.8
       min, 26.1 GB peak
   * - Final report
     - setup +11.3 ps, hold -36.6 ps (24 endpoints), 0 slew misses;
       59,133 cells, 14,309.5 um2

The hold left on the media tags is the new budget's: the tag reaches a
``response_select`` register through a short branch, and its long branch
through the response decode shares the first buffers, so the resizer stops
where a buffer on the shared part would break setup at the slow corner
(the flow repairs hold to 15 ps). Without the fanout limit, no slew miss
reached the routed partition (ch-route-4 had 988).

Repair stage (ch-eco-3)
-----------------------

::

  ECO: before repair, 0 slew and 0 capacitance violations
  ECO: u_ingress.g_entry[7].stored_data[469]$_DFF_P_/CLK at 67.8 ps moves from clknet_leaf_70_... (78.192 um) to clknet_leaf_65_...
  ECO: 3 buffers sized up
  [INFO RSZ-0046] Found 20 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -31.590 | -198.281 | u_media.response_select[45]$_SDFF_PN0_/D
      final |       0 |       7 |            0 |    +0.0% |   6.258 |   0.000 | u_ingress.g_entry[14].stored_data[469]$_DFF_P_/SI
  ECO: 12 new cells, 3 resized
  ECO: 56675 nets to route again in all

The route took 7 passes (22,070, 3,058, 2,043, 45, 9, 9 and 0 violations),
76.9 min at a peak of 28.3 GB. The swap stage then read setup +1.6 ps and
hold +5.1 ps, and made one swap (``place10186`` BUFx2 LVT to SLVT) to setup
+5.9 ps. The stage's final report reads setup +5.86 ps, hold +2.76 ps, no
slew miss, 59,145 cells.

Compared with ch-eco-1, the stage had little to do: one clock pin, three
buffers and seven hold buffers, against 109 buffers sized for slew on
ch-route-4.

Sign-off
--------

``signoff run signoff/wlr_channel.toml -j 6 --record`` on ch-eco-3 gives
SIGNOFF FAIL with 27 checks passed and one failed, clocks
(``signoff_wlr_channel_eco_3.txt``)::

  FAIL  clocks       17 of 20 items passed, 2256 s
        fail port_skew/func/SS/clk: 0.052386 ns (at most 0.05), u_media.media_cmd_data[110]$_DFF_P_/CLK at 0.2718, mean 0.3242; 1 of 9902 port registers over

The same register fails in capture and mbist; every other clock item passes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ch-eco-1
     - ch-eco-3
   * - Setup, SS (func, capture, mbist)
     - +15.7 ps
     - +4.2 ps
   * - Hold, FF (func, capture, mbist)
     - +5.6 ps
     - +5.1 ps, the media tag and valid held to -60 ps
   * - Slew, capacitance
     - pass
     - pass (electrical, 25 of 25)
   * - Port-register skew, SS
     - pass
     - 52.4 ps on one register of 9,902, against 50
   * - Routing, DRC (55 of 273 windows sampled), LVS, IR
     - pass
     - pass
   * - Cell area
     - 9,715 um2
     - 9,719 um2
   * - Mutants
     - 26 of 30, 20 of 20
     - the same four survivors, argued in ``bench_mutants_s5.rst``

The partition's 11 scan chains shift through its final netlist
(``own_scan_shift.py`` on sign-off's netlist with ch-eco-3's chain
description: 11 chains, 14,126 elements, pass). By a count of the cells of
that netlist, 4,443 of 56,553 are SLVT (7.9%); ``make own_levels``, which
needs the top, was not run.

Cause and next step
-------------------

The repair stage had no port-skew step at the partition; the top's has one
(``WLR_ECO_PORT_SKEW``), which gives a port register more than a bound ahead
of the mean its own clock buffer on its leaf. The partition's stage now
sets it at 40 ps, and its run on ch-route-6 is ch-eco-4.

Layout
------

.. image:: wlr_channel_eco_3.png

The routed partition of ch-eco-3, drawn by ``scripts/layout_picture.py
--kinds`` from its final database: the six SRAMs (dark), the clock tree
(red), hold buffers (green) along the south edge under the media pins,
repair buffers (orange) and logic (grey).
