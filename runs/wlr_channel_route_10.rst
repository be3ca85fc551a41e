Partition on the RTL of a69c494 (ch-route-10, ch-eco-10)
========================================================

The partition of ``a69c494`` built again from an empty ``build/`` on a
faster machine, to its repair stage and sign-off. Flow files are those of
ch-route-9 (``wlr_channel_route_8.rst``), except the thread count of the
base run's layout steps and the rail via step of the repair stage below.

Base run ch-route-10
--------------------

``make wlr_channel_eco WLR_CHANNEL_LAYOUT_CORES=14`` on commit ``b08c621``,
started 06:14 UTC: synthesis and placement on 4 threads, as always, and the
clock tree, routes and final steps on 14 (ch-route-8 and ch-route-9 ran
them on 8). The top's views, synthesis and placement ran beside it from
06:28 to 06:49. Synthesis to GDS took 91 minutes.

.. list-table::
   :header-rows: 1

   * - Figure (flow's logs)
     - ch-route-9 (8 threads)
     - ch-route-10 (14 threads)
   * - Clock tree step
     - 26 hold buffers
     - 26 hold buffers; after its repair setup +9.7 ps at slow, hold -27.9
       ps at fast (272 ps total), 4.3 min
   * - Global route
     - 433 slew buffers in 193 nets, 8 hold buffers
     - the same, no overflow, 11 min
   * - Detailed route
     - 8 passes, 187.5 min, 26.9 GB
     - 8 passes (22,030, 3,242, 2,270, 79, 14, 4, 4, 0 violations), 54.8
       min, peak 30.2 GB
   * - Final report, setup at slow
     - +6.65 ps
     - +6.65 ps
   * - Cell area
     - 14,350 um2 (58%)
     - 14,350 um2 (58%)

Static drop on the unrepaired layout
------------------------------------

``signoff run signoff/wlr_channel.toml -D variant=base --only power,ir -j 2``
on ch-route-10 (run ch-base-ir, beside the first start of the repair stage)
read 48.7 mW and passed VDD (0.34%) but not VSS: 1.04% against the
partition's 0.6%, 7.28 mV at ``u_move_engine.g_buffer[0].u_buffer.u_collar.done``
(68.2, 38.9 um). This is the ir miss that ch-route-9's sign-off reported
without its reason.

The solver's node voltages (``ir/VSS.voltage.csv``) put every node over 3
mV on one row rail, y = 38.88 um, rising from both ends of the stretch from
x = 44 to 104 um to a peak in its middle: the rail is fed only at those two
ends. The grid's shapes there (read from the database) show why: the M2
rail crosses VSS straps on M5 at x = 55.32 to 98.52 um with no via stack,
while every other VSS rail has one at each strap. The four spare-table
banks stand from y = 41.04 um with a macro grid halo of 2.16 um, so that
rail lies on the halo's lower edge, where the grid generator drops no via;
the row below it holds cells (clock leaf buffers among them) and uses it as
its VSS rail. No other rail of either net lacks a via at a strap.

Repair: ``scripts/rail_vias.py`` copies the net's own via stack (M2 to M5)
to each strap crossing of a rail that has none, outside macros. Run on the
routed ch-route-10 it found the 9 crossings and no other, and all 9 were
blocked by signal wires on M3 and M4 (two long nets run along that row on
M4), so the vias can't go in after routing without routing again. The
repair stage routes every signal net again anyway, so the step now runs at
its start (``--rerouted``: wires are not checked, and the router keeps clear
of the new vias). The signoff command's own solver script for VSS, rerun
here by hand on ch-route-10 with the 9 stacks added (wires left as they
were, so only as a measure of the grid), read a worst drop of 3.35 mV,
0.48%, at the banks' own VSS pins, against 7.28 mV before.

The grid generator's halo is the cause, and changing it (for example a
halo that ends short of the rail) would remove the need for the step; that
was not run, since it changes the floorplan and every later step.

Repair stage ch-eco-10 (stopped)
--------------------------------

``make -o wlr_channel_final wlr_channel_eco WLR_CHANNEL_LAYOUT_CORES=14`` on
commit ``2a52202`` (the repair stage with its rail via step), on
ch-route-10's routed database, started 08:35 UTC. Its logs, up to the stop:

- the rail via step added the 9 VSS stacks at y = 38.88 um and no other;
- first stage: 2 buffers sized up, 3 slew buffers, 179 endpoints short of
  the 5 ps hold margin, 175 hold buffers, hold +5.04 ps on placement
  estimates, 178 new cells, 57,385 nets routed again;
- detailed route: 21,901, 3,051 and 2,240 violations after its first three
  passes (09:13 UTC), when the machine stopped and ended the run.

It left no database. The repair stage ran again on a new base run,
ch-route-11 (``wlr_channel_route_11.rst``).
