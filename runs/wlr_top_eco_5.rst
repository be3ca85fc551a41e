Third round of the top repair stage on top-eco-4 (top-eco-5)
=============================================================

This run repairs the routed and repaired top of run top-eco-4 (flow variant
``eco2``, ``wlr_top_eco_4.rst``) once more, in the variant ``eco3``, as the
target ``wlr_top_eco3`` of ``flow/wlr_top/flow.mk`` describes, on 12
threads, with the partition's views and GDS of ch-eco-5. Its first stage
ran as ``make -o wlr_top_eco -o wlr_top_eco2 wlr_top_eco3`` on the flow
files of commit ``4a14029`` plus the legalization retry of ``e9193dd``
(below). Figures marked "stage's estimate" are the stage's own timer before
routing.

Why a third round
-----------------

Sign-off of top-eco-4 (``signoff_wlr_top_eco_4.txt``) left setup -29.5 ps
at SS, hold -24.3 ps at FF on 64 endpoints and 9 slew misses. Sessions of
sta on sign-off's layout and parasitics (one corner a session) showed:

* The hold misses were where the second round had changed a net and then
  timed it with no wire: the lockup ``scan_lockup_45_1`` behind the round's
  own leaf buffer about 100 um away, and the media inputs of ``u_channel1``
  behind the new buffer ahead of its clock pin (-2.5 ps).
* The host gate's 521 registers, all of them port registers, sat 19 to
  109 ps ahead of the mean at SS (about 33 on average) and 17 to 72 ps at
  FF. The gate's enable (-29.5 ps) gains whatever the gate's clock is
  delayed. The worst hold into those registers was 17.3 ps at FF and the
  worst setup out of them 404 ps at SS.
* The media tags into ``u_channel0`` and ``u_channel2`` missed setup by
  13.7 and 11.3 ps at SS, with those partitions' registers 24.7 and 21.9 ps
  ahead of the top's at slow (``make own_levels``); ``u_channel0``'s media
  data inputs kept 63.4 ps of setup at SS and 1.0 ps of hold at FF.
* The nine slew misses sat at the ends of long routed nets from strong
  drivers (a 125 um net from a BUFx24, ``place30071``, at 420.6 ps): the
  flow's extraction saw them too (412 ps), but sizing ends at BUFx24 and
  ``repair_design`` builds its buffering from an estimate of the wire that
  the routed detour exceeds.

A trial on top-eco-4 (a clock buffer put ahead of ``u_channel0``'s pin in
an sta session) timed that pin 2.1 ps later when the placement was named
as the parasitics' source (``est::set_parasitics_src placement``) than
with no wire, and kept every unchanged net's extraction.

Changes to the stage
--------------------

* ``WLR_ECO_ESTIMATE_NEW``: nets that the edits change are timed with
  placement estimates; unchanged nets keep the extraction.
* ``WLR_ECO_GATE_DELAY='u_response.u_host_gate.u_icg 2'``: two clock
  buffers ahead of the host gate's clock pin.
* ``WLR_ECO_PARTITION_DELAY='u_channel0 1 u_channel2 1'``: one more clock
  buffer ahead of each of those partitions' pins.
* ``WLR_ECO_BRANCH_PORT_SKEW=1``: early port registers on branch nets get a
  buffer of their own (``host_rsp_data[272]`` sat 109 ps ahead on a branch
  of the host gate's tree).
* ``WLR_ECO_WIRE_REPEAT=272``: a BUFx12f half-way from the driver to the
  loads' centre on each signal net with a load over 272 ps of slew at SS
  after sizing.
* Legalization: a new cell that finds no free site within the legalizer's
  default reach (about 27 um) is placed again over 100 um. The first start
  stopped there (DPL-0036 on the hold buffer ``hold43463``, in front of the
  partitions' pins, where two rounds' buffers had taken the free sites);
  with the retry the largest move was 22.4 um.
* Hold margin 8 ps, the media tag and valid inputs of ``u_channel0`` to
  ``u_channel2`` left out of hold repair, as in the second round.

First stage, as its log printed it
----------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Change
   * - Before repair (flow's timer, the second round's extraction)
     - setup -35.1 ps at slow, hold -24.3 ps at fast, 9 slew misses
   * - Host gate
     - 2 clock buffers on its clock input; its 521 registers from -25.5 to
       +16.3 ps about the mean at slow and -22.2 to +3.0 ps at fast (stage's
       estimate)
   * - Partition clock pins
     - one BUFx12 more ahead of ``u_channel0`` and ``u_channel2``
   * - Late port registers, over 40 ps behind the mean
     - 50 found, none moved (no leaf of their tree near the mean within
       20 um)
   * - Early port registers, over 40 ps ahead of the mean
     - 58 on 10 leaves, 14 clock buffers (among them the branch-net
       registers ``host_rsp_data[272]`` and the lockups ``scan_lockup_0``,
       ``3``, ``22`` to ``30``, ``46`` and ``47``)
   * - Sizing and repeaters
     - 19 buffers sized up; 23 repeaters on long nets, among them
       ``net30070`` (420.6 ps), ``net41146`` (390.7 ps), ``net38569``
       (383.0 ps) and ``net31267`` (1,631.7 ps in the flow's extraction,
       261 um)
   * - Setup repair, 5 ps margin
     - 4 endpoints from +1.8 ps; +1.1 ps after (stage's estimate), worst
       ``u_channel0/media_rsp_tag[1]``
   * - Hold repair, 8 ps margin
     - 446 endpoints from -24.3 ps to +3.4 ps, 580 buffers
   * - Placement
     - 621 new cells, 10 resized; 1,252 changed nets

Routing
-------

Every net (58,178) was routed again along the kept global routes, on 12
threads: 10 passes, 184 minutes (3 h 4 min), 38.7 GB at the peak, with
34,581, 8,444, 5,643, 360, 37, 35, 34, 25, 25 and 0 violations. The five
last passes ran on one or two threads for 15 to 18 minutes each; the
second round's router took 143.0 minutes.

The stage's script was edited (the legalization retry and a new step that
did not run) while the router ran; after writing ``6_1_fill.odb`` the
interpreter read on into the changed file and stopped on a shifted line
("invalid command name"), after the last statement of the stage had run.
The remaining commands of the target (final report, threshold swaps,
final report and GDS) were then run as the target gives them.

Final report and threshold swaps
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report, both corners in one session)
     - top-eco-4
     - top-eco-5 before swaps
     - top-eco-5, hand-off
   * - Setup at slow
     - -35.1 ps, 12 endpoints
     - -8.4 ps, TNS -26 ps
     - -1.8 ps, TNS -2 ps (``u_channel0/media_rsp_tag[1]``, no faster
       stage)
   * - Hold at fast
     - -24.3 ps, 3 endpoints
     - -5.3 ps, 1 endpoint
     - -5.3 ps, 1 endpoint
   * - Slew over 320 ps
     - 9 pins
     - 0
     - 0
   * - Design area
     - 112,565 um2, 61%
     - 112,618 um2, 61%
     - 112,618 um2, 61%

The swaps made 15 threshold swaps, none undone for hold.

.. image:: wlr_top_eco_5.png

Sign-off
--------

The whole sign-off run of top-eco-5 (``signoff run signoff/wlr_top.toml -j
13 --record`` on commit ``66a69af``, 63 minutes, excerpt in
``signoff_wlr_top_eco_5.txt``) gives SIGNOFF FAIL with 26 checks passed
(DRC in its windows, LVS, routing, IR and the rest). Setup is met in every
mode and corner (top-eco-4: -29.5 ps at SS); hold misses by 5.3 ps at FF on
2 endpoints and 0.6 ps at TT on 1, ``u_randomizer.steer_data[0]`` into
``u_request_bus.req_data[0]`` (top-eco-4: -24.3 ps on 64); no pin is over
the slew limit (9 on top-eco-4), and the electrical check failed only
because its pending row no longer held; clocks stay open on port-register
skew alone, 126.9 ps at SS, 112.8 at TT and 103.6 at FF (48, 44 and 40 of
1,195 registers over; 128.7, 114.0 and 104.9 on top-eco-4), with clock-pin
slew passing. The own checks, netlist simulations and hand-off files were
not run again on top-eco-5.

Still open after this round: the two hold misses, port-register skew (50 late port registers on
the east half of the register tree, which no step of this round moves;
``WLR_ECO_LATE_LIFT``, committed in ``e9193dd``, is written for it and not
run), ``u_channel3``'s registers 60.7 ps after the top's at fast, and the
flat setup on the media tags (below).

Flat timing against the views
-----------------------------

With the top's SDC now naming the partitions' scan inputs with
``-through`` in a flat reading, flat timing of top-eco-4 (func at slow
only, ``own_flat_timing.py --modes func --corners slow``) no longer times
``scan_in[43]`` into ``u_channel3``'s SI (-69.2 ps before); its worst
setup is ``media0_rsp_tag[1]`` into ``u_channel0``'s
``u_media.response_select[28]`` at -42.4 ps, where the views read -13.7
ps on the same input. Flat, the partition's share of that path is 321.7 ps
of data (five of the partition's own hold buffers among its cells), 23.9
ps of register setup and 255.7 ps of clock from the partition's pin to the
register: 89.9 ps net. The slow view's setup arc on that pin is 61.6 ps.
The view thus reads this input 28.3 ps more favourably than the flat
netlist does, which is the whole gap; whether the partition's own
extraction (in the views) or the clock pin's slew at the top explains it
was not traced.
