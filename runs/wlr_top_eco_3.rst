Top repair stage on top-route-7 (top-eco-3)
===========================================

This run repairs the routed top of run top-route-7 (flow variant ``base``,
``wlr_top_route_7.rst``) in the variant ``eco``, as the target
``wlr_top_eco`` of ``flow/wlr_top/flow.mk`` describes, on 12 threads, with
the partition's views and GDS of ch-eco-5. It ran as ``make -o
wlr_top_final wlr_top_eco``, first on the flow files of commit ``12472eb``
(stopped in detailed routing, below) and then on those of ``01721f8``.
Figures marked "stage's estimate" are the stage's own timer before routing,
where new nets have no parasitics.

Changes to the stage
--------------------

* The gate delays and the fast gate that top-eco-2 named were measured on
  top-route-5's tree. The clock tree stage now balances each gate's
  registers to the mean itself, so the stage names no gate.
* Four of the five worst setup paths of top-route-7 at SS ran through the
  global route's HB4 delay cells: 201 ps on the BIST start bit into
  ``u_channel0`` (-96.7 ps), four of 117 to 151 ps on a randomizer address
  bit (-61.3 ps). The stage now tries each delay cell on a path under 5 ps
  of setup as BUFx2, HB1, HB2 and HB3 in that order and keeps the first
  whose hold slack through it stays at the 5 ps margin (or at what it was).
* It then repairs setup with a 5 ps margin, with buffer removal off, so
  that the hold repair's buffers stay.

First stage, as its log printed it
----------------------------------

Both attempts made the same edits: their logs' repair lines (every "ECO:"
line, the slack lines and the resizer's counts) are the same, line for
line, apart from the count of nets to route.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
   * - Before repair (flow's timer, routed parasitics)
     - setup -96.7 ps at slow, hold -68.2 ps at fast, 27 slew misses
   * - Slow clock pins, over 65 ps at SS
     - 46 found: 8 moved to a nearer leaf, 34 on 8 new leaf buffers, 4 on
       branch nets left (``u_regfile.cfg_rdata_seen[0]`` at 168.8 ps and
       three chain-end lockup latches at 75 to 77 ps)
   * - Early port registers, over 40 ps ahead of the mean
     - 994 of 1,298 on 93 leaves; 136 clock buffers on 89 leaves (42 with
       one, 47 with two), for example the host port's payload leaves from
       -47 to -26 ps and the response's host leaves from -72 to -28 ps;
       14 registers on 4 branch nets left (13 chain-end lockup latches and
       ``u_response.host_rsp_data[272]``)
   * - Buffer sizing, ``repair_design``
     - 76 buffers sized up; 38 buffers in 45 nets, 16 resized
   * - Delay cells on setup misses
     - 12 found, 5 shortened: ``hold39430`` (BIST start) HB4 to HB1,
       setup -96.7 to -19.2 ps, hold through it 45.7 to 11.6 ps; the four on
       the randomizer bit to BUFx2. The other 7 stay: hold through them was
       already short (-21.5 to -38.3 ps) on paths that also miss setup
       (-35.9 to -0.9 ps)
   * - Setup repair, 5 ps margin
     - 108 endpoints; 74 cells resized (46 of them threshold swaps), 2
       buffers; -63.1 ps left (stage's estimate)
   * - Hold repair, 5 ps margin
     - 1,061 endpoints from -69.3 ps (``u_retirement_log`` SRAM address) to
       +5.0 ps, 1,660 buffers; setup -62.4 ps (stage's estimate)
   * - Placement
     - 2,162 new cells, 152 resized

Between the delay cell step and the setup repair the stage's estimate read
-979.9 ps of setup; the resizer warned that it had no estimated parasitics
for the nets it changed (EST-0027) and took wire load models for them. The
setup repair's report of -63.1 ps follows on the same estimate. Neither
figure was traced further; the final report below is the routed one.

First attempt: routing the changed nets only
--------------------------------------------

The stage routed the 4,198 changed nets along new guides and kept every
other wire. The router's passes read 15,867, then 1,598 violations, and in
its third pass it stopped after 60 minutes on
``u_randomizer.steer_data[29]$_DFF_P_/D`` without an access point
(DRT-1231). This is the failure that the partition's stage met and that
made it route every net again. The stage now does the same at the top
(``WLR_ECO_ROUTE_ALL``), along the kept global routes, and keeps the
database that the router starts from (``5_eco_grt.odb``).

Second attempt: every net routed again
--------------------------------------

The OOM killer stopped the second attempt's router in its second pass (a
sign-off run of the partition had been started beside it). The stage was
then started again from ``5_eco_grt.odb`` (``WLR_ECO_RESUME=1``, which
the stage gained for this), the database that the second attempt's router
had started from, and the rest of the target's
recipe ran as written: the final report, the threshold swaps, the final
report again and the GDS.

The router, on 12 threads along the kept global routes, needed 14 passes
and 110.6 minutes, with 34.3 GB at its peak: 33,616, 8,416, 5,776, 469,
103, 45, 8, 6, 4, 4, 2, 1, 1 and 0 violations. The stage's own timer, on
the old parasitics with the new nets unextracted, then read -82.2 ps of
setup and -0.7 ps of hold.

Final report and threshold swaps
--------------------------------

The flow's final report (both corners in one session, the flow's own
extraction, 11.3 minutes) read -70.4 ps of setup at slow. The swaps made 72
threshold swaps (3 undone for hold) and stopped on the enable of the
response's host clock gate, whose path has no faster stage left::

  ECO: no stage of the path to u_response.u_host_gate.u_icg/ENA has a faster variant (-60.6 ps)
  ECO: no path under the margin has a faster stage
  ECO: 72 threshold swaps, 3 undone for hold

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - top-route-7
     - top-eco-3 before swaps
     - top-eco-3, hand-off
   * - Setup at slow
     - -96.7 ps, TNS -1,962 ps, 102 endpoints
     - -70.4 ps, TNS -807 ps, 35 endpoints
     - -60.6 ps, TNS -593 ps, 22 endpoints
   * - Hold
     - 1,230 endpoints, -71.6 ps shown
     - 26 endpoints
     - 27 endpoints, worst -32.4 ps at fast (``u_retirement_log``
       ``write_pointer[0]`` into the chain-end lockup ``scan_lockup_45_1``)
   * - Slew over 320 ps
     - 27 pins
     - 32 pins
     - 30 pins, worst 579.8 ps on ``_29529_/A``
   * - Design area
     - 112,355 um2, 61%
     - \-
     - 112,541 um2, 61%

Hold fell from 1,230 endpoints to 27, and setup from -96.7 to -60.6 ps,
but slew got worse: the stage's repairs timed the nets they changed without
parasitics, and several of the new hold buffers (``hold41135``,
``hold41147``) and the nets behind the setup repair's resized cells came
out long once routed. The worst setup endpoints after the swaps are the
host gate's enable (-60.6 ps, input budget of 400 ps plus its path) and the
media response tags into ``u_channel0`` and ``u_channel2`` (-32.7 to
-41.6 ps), which the hold repair leaves out at the top because the
partition pads them.

The picture (``wlr_top_eco_3.png``, ``scripts/layout_picture.py --kinds``
on the hand-off database) shows the hold buffers (green) gathered at the
centre column's foot, by the host port and the randomizer, and around the
column's SRAMs, with repair buffers (orange) over the band.

.. image:: wlr_top_eco_3.png

Sign-off and own checks
-----------------------

The whole sign-off run on the hand-off (``signoff run signoff/wlr_top.toml
-j 9 --record``, 59.9 minutes, excerpt in ``signoff_wlr_top_eco_3.txt``)
gives SIGNOFF OPEN: 26 checks pass (DRC in the 384 windows it draws, LVS,
routing, IR, and the rest), and slack, clocks and electrical stay open.

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-7 (partial runs)
     - top-eco-3 (whole run)
   * - Setup at SS
     - -96.7 ps, 100 endpoints
     - -55.2 ps, 21 endpoints (``host_rsp_ready`` into the host gate's
       enable)
   * - Hold at SS / TT / FF
     - -38.7 / -54.7 / -68.2 ps (85 / 203 / 902 endpoints)
     - met / -5.2 / -30.5 ps (0 / 1 / 68 endpoints)
   * - Output hold at FF
     - -4.8 ps on 12 ports
     - met
   * - Slew over 320 ps, SS / TT / FF
     - 27 / 2 / 1
     - 30 / 8 / 6
   * - Port-register skew, SS / TT / FF
     - no figure (time limit)
     - 127.5 / 114.8 / 106.6 ps against 50
   * - Clock-pin slew at TT
     - no figure
     - 149.5 ps on 2 pins against 60
   * - Static IR
     - passes
     - passes, 1.10% on VDD against 1.8%

The port-register skew comes from late registers (``u_completion.skid_tag``
at +127.5 ps at SS, ``u_response.credits_owed`` at +106.6 ps at FF): the
stage delays early port registers only, and it delayed 994 of them here.

The own checks on the sign-off run's netlists and parasitics: flat timing
fails (setup -52.8 ps at slow on ``scan_in[43]`` into a scan input of
``u_channel3``, hold -30.5 ps at fast and -2.5 ps at slow; 20.4 minutes),
the clock across levels fails on ``u_channel3`` at fast (+60.6 ps against
50; -47.0 to +30.7 ps at slow), the summed IR passes (1.44% at most, VDD
at ``u_channel3``, against 2.40%), the scan exception proof passes, and the
netlist simulations pass (``netlist_sims.rst``).

What follows
------------

* A second round of this stage on its own routed result, for the 30 slew
  misses and the 68 hold misses at FF, with the repairs' new nets given an
  estimate of their wires rather than none.
* An earlier clock for the late port registers (the stage has no step for
  them) and for ``u_channel3``'s pin at the fast corner.
* The SRAMs' clock and the trunk's detours, in the tree itself
  (``wlr_top_route_7.rst``).
