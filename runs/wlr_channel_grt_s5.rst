Channel global route without the fanout limit (ch-grt-s5)
=========================================================

This run repeats the global-route step of ch-route-4 in the flow variant
``s5fix``, with the one change to ``flow/wlr_channel/grt_pre.tcl`` that drops
the flow-only fanout limit of 40. It starts from ch-route-4's own clock tree
database (``4_cts.odb`` and ``4_cts.sdc`` of the ``base`` variant, copied
byte for byte), so the two global routes differ only in the hook. The run
stopped at ``5_1_grt`` on four threads. No detailed route was made.

Cause
-----

Sign-off of ch-route-4 found 988 pins over the kit's 320 ps slew at the slow
corner, all on nets driven by BUFx2 ``fanoutNNNNN`` buffers with 40 loads.
Those buffers come from ``repair_design`` at global route. With
``set_max_fanout 40`` in the hook it split each of the 237 nets of more than 40
loads. These nets are driven by placement buffers (106 BUFx5, 63 BUFx10, 48
BUFx6f and 20 smaller), and 8,398 of their 13,112 loads are scan-enable pins. A
fanout repeater is always the smallest buffer that the resizer may use, and
``report_buffers -filtered`` lists all 36 BUF cells of the three flavours, so
that is BUFx2. The same step resized only two instances, so ``repair_design``
did not size its repeaters to their 40 loads. Of the 49 that ended larger than
BUFx2, at least 47 were sized by the setup repair that follows. The global
route log of ch-route-4::

  repair_design -verbose -cap_margin 20 -slew_margin 30
  [INFO RSZ-0034] Found 169 slew violations.
  [INFO RSZ-0035] Found 237 fanout violations.
  [INFO RSZ-0039] Resized 2 instances.
  [INFO RSZ-0038] Inserted 696 buffers in 404 nets.

The misses were already there at global route. Counted with
``report_check_types -scenes slow -max_slew -violators`` on that run's
``5_1_grt.odb``, 3,724 pins were over 320 ps, 3,614 of them ``SE`` pins, and
every one sat on a fanout repeater (91 drivers, all BUFx2). The worst net::

  Net net16183
   Pin capacitance: 31.99-42.12
   Wire capacitance: 20.02-20.02
   Number of loads: 40
  Driver pins
   fanout16184/Y output (BUFx2_ASAP7_75t_L)
  u_media.response_select[10]$_SDFF_PP0_/SE  320.00  441.39 -121.39 (VIOLATED)

The same repeaters also slowed ``scan_en``, which the flow's own mode times
at 1.0 GHz. The setup repair after ``repair_design`` started from 2,690
failing endpoints at -250.3 ps, the worst of them ``SE`` pins, and spent 161
threshold swaps and 61 upsizes on them.

The fanout limit had been added for one net of ch-route-3, ``net10457``,
112 loads behind a placement BUFx10. Read on that run's databases, its far
loads were at 238.6 ps at global route and 321.4 ps after routing. The slew
margin was raised from 25% to 30% in the same change, which sets the target
at 224 ps, under that net's global-route figure. The slew margin alone
therefore covers the net that the limit was meant for, and the limit is not
needed. Note that ASAP7's Liberty files give no ``max_fanout`` and the
constraints set none, so sign-off has no fanout limit to meet.

The buffer list was the other candidate. Barring BUFx2 at this step would
make the fanout repeaters BUFx3 and would also change the hold buffer, which
is BUFx2 (RVT). To meet its 272 ps target on routed wires, the ECO on
ch-route-4 sized 106 of these repeaters from BUFx2 to BUFx3, two to BUFx4 and
one from BUFx5 to BUFx8, so a BUFx3 floor would keep the split and leave some
nets near the limit. It was not tried.

Fix
---

``grt_pre.tcl`` keeps the 30% slew and 20% capacitance margins and sets no
fanout limit. Nets of more than 40 loads now stay on their placement
drivers (234 of the 237), and ``repair_design`` buffers any of them that is
over the target with a buffer sized for its load. The new global route
log::

  repair_design -verbose -cap_margin 20 -slew_margin 30
  [INFO RSZ-0034] Found 177 slew violations.
  [INFO RSZ-0039] Resized 2 instances.
  [INFO RSZ-0038] Inserted 389 buffers in 175 nets.
  [INFO RSZ-0094] Found 19 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 505 hold buffers.
  [INFO FLW-0009] Clock clk slack 10.836

``net10457`` is now split behind a BUFx16f (``wire15683``), and its far loads
read 106.7 ps.

Results
-------

The global route itself is the same in both runs (792,173 um, 48.26% of the
derated tracks, no overflow), because the repair comes after it. Figures are
the flow's timer on ``5_1_grt.odb`` with global-route parasitics. Slew and
setup are at the slow corner, and hold at the fast corner unless stated.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - ch-route-4
     - ch-grt-s5
   * - Pins over 320 ps slew, slow corner
     - 3,724 (worst 441.4 ps)
     - 0 (worst 224.0 ps)
   * - Pins over 224 ps, slow corner
     - 7,644
     - 0
   * - Pins over 200 ps, slow corner
     - 9,626
     - 1,948
   * - Slew misses at the fast corner, load misses at either corner
     - 0
     - 0
   * - Fanout repeaters (BUFx2 / BUFx3 to BUFx5)
     - 305 (256 / 49)
     - 0
   * - Other repeaters from ``repair_design`` (BUFx2 to BUFx6f / BUFx10 to
       BUFx16f)
     - 380 (366 / 14)
     - 389 (366 / 23)
   * - Failing setup endpoints before the setup repair
     - 2,690 (-250.3 ps)
     - 19 (-32.5 ps)
   * - Setup repair (upsized, threshold swaps, buffers)
     - 61, 161, 13 inserted and 11 removed
     - 1, 15, 3
   * - Setup WNS, TNS
     - +10.9 ps, 0
     - +10.8 ps, 0
   * - Hold WNS (fast, slow)
     - +14.8 ps, +15.0 ps
     - +14.8 ps, +15.0 ps
   * - Hold buffers
     - 498
     - 505
   * - Cells, SLVT share
     - 56,509, 8.03%
     - 56,210, 7.92%
   * - Standard cell area (utilization with macros)
     - 9,789 um2 (57%)
     - 9,768 um2 (57%)
   * - Step time, peak memory
     - 15.0 min on 8 threads, 2.9 GB
     - 12.6 min on 4 threads, 2.9 GB

The counts over 224 and 200 ps were taken with the limit tightened by
``set_max_transition`` in a session of their own. The same script counted
3,724 on ch-route-4, as the step's own report does, so a zero from it is a
real zero.

Detailed route (ch-route-5)
---------------------------

The variant was then routed and finished from this global route (the hook's
reworded comment left its commands unchanged, so ``5_1_grt`` was kept): 7
router passes to 0 violations, 84 minutes on 6 threads, 26.6 GB at its
peak. Sign-off of the slack, electrical and clocks groups on it
(``signoff run signoff/wlr_channel.toml -D variant=s5fix --only
slack,electrical,clocks``)::

  PASS  electrical   25 of 25 items passed
  FAIL  slack        81 of 84 items passed
        fail setup/func/SS: -0.004573 ns (at least 0), u_media.response_select[39]$_SDFF_PN0_/QN
             to u_media.rsp_data[190]$_DFF_P_/D; 4 of 28984 endpoints miss, by 0.01393 ns in all
  PASS  clocks       20 of 20 items passed

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ch-route-4 (base flow with the limit)
     - ch-route-5 (base flow without it)
   * - Pins over 320 ps slew at SS
     - 988
     - 0
   * - Setup at SS (func, capture, mbist)
     - +2.1 ps
     - -4.6 ps, 4 endpoints
   * - Hold at FF
     - +6.9 ps
     - +7.8 ps
   * - Port-register skew
     - not in its record
     - 48.0 ps
   * - Worst register clock-pin slew at TT
     - 61.6 ps
     - 57.9 ps

The base flow now leaves no slew miss, and what the ECO would still have to
do is the four setup endpoints of 4.6 ps, which its threshold swaps keep
routing for. The ECO was not run on this variant, and the hand-off stays
ch-eco-1, whose views the top uses. The repeat of ``make wlr_channel_eco``
from an empty build has not been made.
