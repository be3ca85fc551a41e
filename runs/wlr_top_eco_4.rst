Second round of the top repair stage on top-eco-3 (top-eco-4)
=============================================================

This run repairs the routed and repaired top of run top-eco-3 (flow variant
``eco``, ``wlr_top_eco_3.rst``) once more, in the variant ``eco2``, as the
target ``wlr_top_eco2`` of ``flow/wlr_top/flow.mk`` describes, on 12
threads, with the partition's views and GDS of ch-eco-5. It ran as ``make
-o wlr_top_eco wlr_top_eco2`` on the flow files of commit ``d10ea19``; the
bound on slow clock pins was raised from 65 to 90 ps after its first attempt
(below) and before the run that this record gives. Figures marked "stage's
estimate" are the stage's own timer before routing, where the nets that the
stage changes have no parasitics.

Why a second round
------------------

The first round (top-eco-3) timed the nets that it changed without
parasitics (EST-0027: the resizer takes wire load models for them). Its
whole sign-off run found what that left: 68 hold misses at FF, the worst
-30.5 ps on the chain-end lockup ``scan_lockup_45_1``, whose clock pin the
round had moved 104 um to ``clknet_leaf_146_clk_regs``; 30 slew misses at
SS, half of the worst twelve driven by the round's own hold buffers (BUFx2)
on nets of 20 to 60 um; and setup -55.2 ps. This round reads the first round's own
extraction (``WLR_ECO_SPEF``), so only the nets that it changes lack
parasitics.

What the analysis of top-eco-3 showed
-------------------------------------

Read from sign-off's reports and from sta sessions on sign-off's layout and
parasitics (one corner a session, as sign-off times):

* Hold at FF: 46 of the 68 misses are media response inputs into
  ``u_channel3`` (-9.6 to 0 ps). ``u_channel3``'s clock pin sits 67 to 78
  ps after the other partitions' (the top's feed to it runs on two long
  wires), so its registers are 31 ps behind the top's at slow and 61 ps at
  fast. Its inputs keep 16.7 ps or more of setup at SS and its outputs 13.2
  ps or more of hold at FF, so its pin was left where it is and the media
  inputs are repaired at the top.
* Setup at SS: ``u_channel0`` and ``u_channel2`` sit 47 and 46 ps ahead of
  the top's registers at slow (6 and 25 ps at fast), ``u_channel1`` 22 ps
  (7 ps). Their media tag inputs, whose budget counts from the top's mean,
  miss setup by up to 36 ps (12 ps on ``u_channel1``). Their inputs keep
  14.5 ps (``u_channel0``) or more of hold at FF. One clock buffer ahead of
  each pin (about 24 ps at slow, 14 at fast) is what that hold allows.
* The host gate's enable (-55.2 ps): the input ``host_rsp_ready`` drives
  18.8 fF of wire to its first repeater (77.6 ps, 157 ps of slew at the
  port), before 177 ps of logic; the gate's clock pin is 300 ps ahead of
  its registers and the ICG's setup is 73 ps.
* Port-register skew: the late registers sit on leaves of the east half of
  the register tree, whose levels wander (x from 509 to 601 um and back to
  505 um), 60 to 70 ps a level at SS: ``u_completion.host_cpl_tag`` on
  ``clknet_leaf_145`` and ``146`` (+100 to +113 ps),
  ``u_completion.skid_tag[14]`` on a leaf behind the clock tree stage's
  leaf delay ``clkleaf_delay_33`` (+127.5 ps), ``u_response.credits_owed``
  on ``clknet_leaf_80`` (+126 ps), and chain-end lockups hung on the
  level-4 nets ``clknet_4_12_0`` and ``4_13_0`` (+117 to +127 ps).

Changes to the stage
--------------------

* ``WLR_ECO_SPEF``: the parasitics that the stage reads, here the first
  round's ``eco/6_final.spef``.
* ``WLR_ECO_PARTITION_DELAY``: clock buffers ahead of the named
  partitions' clock pins, one each for ``u_channel0`` to ``u_channel2``.
* ``WLR_ECO_PORT_BUFFER``: a BUFx12f at the named input's pin, which takes
  the port's wire over; here ``host_rsp_ready``.
* ``WLR_ECO_BRANCH_CLOCK_SLEW``: slow clock pins on branch nets may move or
  get a leaf buffer of their own, as those on leaf nets do.
* ``WLR_ECO_LATE_PORT``: each port register over the bound behind the mean
  at slow or fast moves to the nearest leaf of its own tree within 20 um
  whose registers sit within the bound at both corners.
* Hold margin 8 ps (5 in the first round). The media tag and valid inputs of
  ``u_channel0`` to ``u_channel2`` stay out of hold repair;
  ``u_channel3``'s are repaired, and the resizer inserts no hold buffer
  that makes setup negative.

First attempt
-------------

The first attempt kept the first round's bound of 65 ps at SS on clock-pin
slew. It found five pins over it and, with branch nets now allowed, gave
three chain-end lockups on ``clknet_4_12_0_clk_regs`` (76 to 78 ps at SS;
sign-off had them under 60 ps at TT) a leaf buffer of their own, which took
them from +127 to +160 ps behind the mean at SS: worse port-register skew
for no slew gain. It was stopped before routing, and the bound raised to
90 ps at SS, which takes the two pins that sign-off found over 60 ps at TT
(``u_regfile.cfg_rdata_seen[0]``, 158.4 ps at SS; ``scan_lockup_45_1``,
104.0 ps).

First stage, as its log printed it
----------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Change
   * - Before repair (flow's timer, the first round's extraction)
     - setup -60.6 ps at slow, hold -30.5 ps at fast, 30 slew misses
   * - Slow clock pins, over 90 ps at SS
     - 2 found, both given a leaf buffer of their own
       (``u_regfile.cfg_rdata_seen[0]`` on the branch net
       ``clknet_4_1_0_clk_regs``, ``scan_lockup_45_1`` on
       ``clknet_leaf_146_clk_regs``)
   * - Partition clock pins
     - one BUFx12 ahead of each of ``u_channel0``, ``u_channel1`` and
       ``u_channel2``
   * - Late port registers, over 40 ps behind the mean
     - 50 found, none moved: no leaf of their own tree within 20 um sits
       within 40 ps of the mean at both corners
   * - Early port registers, over 40 ps ahead of the mean
     - 39 on 10 leaves; 4 clock buffers; 23 registers on branch nets left
       (20 of them chain-end lockups)
   * - Input buffer
     - ``host_rsp_ready``: one BUFx12f at its pin
   * - Buffer sizing, ``repair_design``
     - 27 buffers sized up; 30 slew misses found, 11 buffers in 30 nets, 6
       cells sized up
   * - Delay cells on setup misses
     - none on paths under 5 ps of setup
   * - Setup repair, 5 ps margin
     - 18 endpoints from -39.9 ps (the host gate's enable); nothing changed
       (stage's estimate)
   * - Hold repair, 8 ps margin
     - 237 endpoints from -9.0 ps (``u_spare_pool`` SRAM write data) to
       +4.6 ps, 251 buffers; the resizer left some under the margin
       (RSZ-0064) where setup would go negative
   * - Placement
     - 272 new cells, 24 resized; 582 changed nets

Routing
-------

Every net (57,557) was routed again along the kept global routes, on 12
threads: 9 passes, 143.0 minutes, 38.7 GB at the peak, with 33,866,
8,741, 5,715, 378, 99, 30, 7, 7 and 0 violations. The last three passes
ran on one or two threads (guide and stubborn tiles); the first round's
router needed 14 passes and 110.6 minutes.

Final report and threshold swaps
--------------------------------

The flow's final report (both corners in one session, the flow's own
extraction, 10.1 minutes) read -35.1 ps of setup at slow. The swaps made 11
threshold swaps (none undone for hold) and stopped where no path under the
15 ps margin had a faster stage; the second final report took 12.1 minutes.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - top-eco-3
     - top-eco-4, hand-off
   * - Setup at slow
     - -60.6 ps, TNS -593 ps, 22 endpoints
     - -35.1 ps, TNS -180 ps, 12 endpoints
   * - Hold (both corners in one session)
     - 27 endpoints, worst -32.4 ps at fast
     - 3 endpoints, worst -24.3 ps
   * - Slew over 320 ps
     - 30 pins, worst 579.8 ps on ``_29529_/A``
     - 9 pins, worst 420.6 ps on ``u_response.g_channel[2].data[76]/D``
   * - Design area
     - 112,541 um2, 61%
     - 112,565 um2, 61%

The picture (``wlr_top_eco_4.png``, ``scripts/layout_picture.py --kinds``
on the hand-off database) shows the same layout as top-eco-3's, with the
round's 251 hold buffers (green) among the first round's.

.. image:: wlr_top_eco_4.png

Sign-off and own checks
-----------------------

The whole sign-off run on the hand-off (``signoff run signoff/wlr_top.toml
-j 10 --record`` on commit ``3abf1aa``, 61 minutes, excerpt in
``signoff_wlr_top_eco_4.txt``) gives SIGNOFF OPEN: 26 checks pass (DRC in
the 384 windows it draws, LVS, routing, IR, and the rest), and slack,
clocks and electrical stay open. A first start of the same run, beside a
release run, was stopped after 20 minutes, when the release run was stopped
to keep memory free and both were in one process group; it printed the same
slack and electrical figures before it stopped.

.. list-table::
   :header-rows: 1

   * - Check
     - top-eco-3
     - top-eco-4
   * - Setup at SS
     - -55.2 ps, 21 endpoints
     - -29.5 ps, 11 endpoints (``host_rsp_ready`` into the host gate's
       enable; then the media tags into ``u_channel0`` and ``u_channel2``,
       -13.7 to -1.4 ps)
   * - Hold at SS / TT / FF
     - met / -5.2 / -30.5 ps (0 / 1 / 68 endpoints)
     - met / met / -24.3 ps (64 endpoints)
   * - Slew over 320 ps, SS / TT / FF
     - 30 / 8 / 6
     - 9 / 4 / 4
   * - Port-register skew, SS / TT / FF
     - 127.5 / 114.8 / 106.6 ps against 50
     - 128.7 / 114.0 / 104.9 ps against 50
   * - Clock-pin slew at TT
     - 149.5 ps on 2 pins against 60
     - passes
   * - Static IR
     - 1.10% on VDD against 1.8%
     - 1.10% on VDD against 1.8%

Read from sta sessions on sign-off's layout and parasitics at FF, the 64
hold misses are 54 media data inputs into ``u_channel1`` (-2.5 ps at
most), 4 media data inputs and 1 tag into ``u_channel3`` (-3.7 ps),
``host_cpl_ready`` into ``u_completion.host_cpl_valid[0]`` (-5.7 ps),
``scan_in`` into ``u_channel1``, and the lockup ``scan_lockup_45_1``
(-24.3 ps). The lockup's clock now comes through the round's own leaf
buffer, which sits beside it about 100 um from its leaf's driver: 58.8 ps
at FF on that wire and buffer, which the round's hold repair, without the
new net's parasitics, did not see; its two new hold buffers (hold42655 and
hold42656, beside the first round's hold42610 and hold42247) fell short. ``u_channel1``'s inputs missed in the
same way: the new clock buffer ahead of its pin was timed without its
wires. The setup misses on the media tags into ``u_channel0`` and
``u_channel2`` fell from -36 to -14 ps, as the one clock buffer each
predicted (about 24 ps at slow), and ``u_channel1``'s were met.

The own checks on the sign-off run's netlists and parasitics: flat timing
fails (setup -69.2 ps at slow on ``scan_in[43]`` into a scan input of
``u_channel3``, from -52.8 ps on top-eco-3, not traced further; hold -24.3
ps at fast and -2.8 ps at slow; 8 sessions), the clock across levels fails
on ``u_channel3`` at fast (+60.7 ps against 50; the partitions sit -24.7
to +30.9 ps from the top's mean at slow and -10.2 to +60.7 ps at fast,
from -47.0 to +60.6 ps on top-eco-3), the summed IR passes (1.44% at most,
VDD at ``u_channel3``, against 2.40%), the scan exception proof, the SLVT
share (4.8% of the top's 53,530 cells) and the chain counts pass, and the
netlist simulations pass (``netlist_sims.rst``). The release run
(``signoff run signoff/wlr_top.toml --release -j 13``, 56.6 minutes,
``signoff_wlr_top_eco_4_release.txt``) gives SIGNOFF FAIL on slack,
clocks and electrical, the three that the pending list holds open, with 27
checks passed. The hand-off files were
written by ``make -o wlr_top_eco2 -o wlr_top_eco wlr_top_handoff`` (24
files).

What follows
------------

* The repairs' new nets still have no parasitics, and the misses left are
  where that mattered: a clock buffer or a moved pin whose new wire the
  hold repair did not see. A third round would see them, as this one saw
  the first round's; better, the stage could estimate the nets that it
  changes (from their placement) before it repairs hold.
* The chain-end lockup ``scan_lockup_45_1`` sits about 100 um from the
  flop that feeds it and from the leaf of its own clock. It belongs beside
  that flop, on the flop's leaf, in the scan stitching itself.
* The late port registers need an earlier clock in the tree: the leaf
  delay buffer ahead of ``u_completion.skid_tag``'s leaf, which the clock
  tree stage added on its placement estimate, now makes that leaf late,
  and the east half of the register tree wanders back and forth in x.
* ``u_channel3``'s clock pin, 67 to 78 ps after the other partitions', and
  the SRAMs' clock (``wlr_top_route_7.rst``), in the tree itself.
