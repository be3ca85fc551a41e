Partition on the RTL of a69c494 (ch-route-11, ch-eco-11)
========================================================

The partition of ``a69c494`` built again from an empty ``build/``, through
its repair stage with the rail via step, to sign-off. Flow files are those
of ch-route-10 (``wlr_channel_route_10.rst``); the commits between hold
comments and notes only.

Base run ch-route-11
--------------------

``make wlr_channel_eco WLR_CHANNEL_LAYOUT_CORES=14`` on commit ``2a52202``
with comment edits (``df564c4``), started 06:36 UTC: synthesis and placement
on 4 threads, the clock tree, routes, final steps and repair stage on 14.
A floorplan of the top on views of the partition's floorplan ran beside it
from 06:43 to 06:49 (4 threads, in a folder of its own), for the top's via
check. The machine was slower than on the day of ch-route-10: synthesis to
GDS took 172 minutes against 91, of which the detailed route 113.9 minutes
(18.4 hours of CPU time) against 54.8.

Every figure equals ch-route-10's, as the fixed thread count should give:

.. list-table::
   :header-rows: 1

   * - Figure (flow's logs)
     - ch-route-11
   * - Clock tree step
     - 26 hold buffers
   * - Global route
     - 433 slew buffers in 193 nets, 8 hold buffers, no overflow
   * - Detailed route
     - 8 passes (22,030, 3,242, 2,270, 79, 14, 4, 4, 0 violations), 113.9
       min, peak 29.9 GB
   * - Final report, setup at slow
     - +6.65 ps, TNS 0
   * - Cell area
     - 14,350 um2 (58%)

Repair stage ch-eco-11
----------------------

The same make, after the base run's GDS, on 14 threads: 09:28 to 12:08 UTC
(160 minutes, of which the detailed route 135.6 minutes, peak 31.6 GB).
The top's views of ch-route-11, its synthesis, placement, clock tree and
global route (top-route-12, ``wlr_top_route_12.rst``, 8 threads) ran beside
it.

- Rail via step (``6_0_rail_vias.log``): VSS had 9 strap crossings without
  a via, all at y = 38.88 um, x = 55.32 to 98.52 um, and VDD none; the 9
  stacks (M2 to M5, copied from the net's own) were added.
- First stage (``6_0_eco.log``), on timing read from the base run's
  extraction: setup +6.5 ps and hold -2.0 ps on entry; no clock pin over
  65 ps and no port register over 40 ps ahead; 2 buffers sized up for slew
  (worst load slew 281.4 to 270.3 ps and 287.1 to 277.6 ps), 3 slew
  buffers in 4 nets, 179 endpoints under the 5 ps hold margin, 175 hold
  buffers; setup +4.4 ps and hold +5.0 ps on placement estimates of the
  changed nets; 178 new cells, 360 changed nets, 57,385 nets routed again.
- Detailed route: 7 passes, 21,901, 3,051, 2,240, 65, 14, 14 and 0
  violations.
- First final report, on its own extraction: setup +7.77 ps, TNS 0.
- Threshold swaps (``6_0_eco_swap.log``): none needed; setup +7.8 ps and
  hold +4.7 ps in the flow's timer, with both corners loaded.
- Cell area 14,364 um2 (58%).

The layout picture (``wlr_channel_eco_11.png``, ``scripts/layout_picture.py
--kinds`` on ``eco/6_final.odb``) shows the four spare-table banks west of
the middle, the two line-buffer SRAMs in the south corners, the clock tree
(red) over the whole core, the repair stage's hold buffers (green) in a
line along the south edge by the media input pins, and repair and slew
buffers (orange).

Static drop first, then the whole sign-off
------------------------------------------

``signoff run signoff/wlr_channel.toml --only power,ir -j 2 --out
build/signoff/ch_eco_ir`` on ch-eco-11 (12:09 to 13:02 UTC; 50 minutes,
most of them the activity simulation of the flat netlist): power 48.8 mW;
VSS 0.479% (3.35 mV, at the VSS pins of ``u_spare_table.g_bank[3]``, 97.33,
61.824 um) and VDD 0.339% (2.37 mV), both against 0.6%. The rail at
y = 38.88 um no longer shows: the drop is what the hand measurement of the
vias on ch-route-10 gave. The check itself failed only on the partition's
pending ir row, which no longer held, since that run read the pending list
before the row was taken out.

``signoff run signoff/wlr_channel.toml -j 7 --record --out
build/signoff/wlr_channel`` on commit ``319eb3b``, with the partition's
pending rows taken out, 12:27 to 13:39 UTC (72 minutes, beside the top's
global route on 8 threads; excerpt in ``signoff_wlr_channel_eco_11.txt``):
SIGNOFF FAIL on goals alone.

- goals: die area 25,642 um2 against at most 25,600. The outline is
  207.360 x 123.660 um; on ``a9ea0ef`` it was 206.928 x 123.660 (25,589).
  The floorplan sizes the core from the synthesized cell and macro area at
  a starting utilization of 53% and rounds the width up to 0.432 um, and
  the cells of ``a69c494`` took it one step further (core 205.200 um wide
  against 204.768). ch-route-9's sign-off failed goals for the same reason.
  The floorplan's formula on its logged areas (cells 8,669 um2, macros
  4,517 um2, aspect 0.593) gives a raw core width of 204.829 um at 53%,
  0.061 um over the 204.768 step, and 206.928 x 123.660 um (25,589 um2)
  at 53.1% or 53.2% (worked by hand from ``floorplan.tcl``, not run).
  That changes the floorplan and every later step, and was not run.
- slack: met in every mode and corner; setup +6.4 ps at SS (func, capture,
  mbist), hold +0.9 ps at SS in shift and +5.7 ps at FF, against -2.4 ps at
  FF and -0.16 ps at SS on the unrepaired ch-route-9.
- ir 0.48% (VSS) and 0.34% (VDD) against 0.6%; power 48.8 mW.
- clocks: port-register skew 36.5 ps at SS against 50, clock-pin slew 45.2
  ps at TT against 60.
- electrical: no pin over 320 ps, worst 303.2 ps at SS.
- routing 0 violations, DRC 0 in the 55 of 273 windows that the deck
  samples, LVS, equivalence, crossings, bench, coverage, mutants (26 of 30
  and 20 of 20), gatesim, structure and the constraint checks passed.
