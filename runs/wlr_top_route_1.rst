Top, first route
================

Run of the top flow at commit ``f1e8ffc`` and later hooks (RTL of
``385d617``), on eight threads, with the partition's views written one corner
a session from the routed partition of ch-route-2. It was stopped once during
the global route's hold repair and started again with the HB delay cells free
for that repair; placement and the clock tree came out the same both times.

Placement and scan
------------------

The top's own flops are scan twins (9,250 on ``clk``, 85 on ``reg_clk``; the
TAP's and the reset synchronizers' flops stay plain). Each partition chain
continues through a segment of about 86 top flops, and the top's own four
chains take the rest::

  Scan chains: 48 chains of 1369 to 1375 flops, the shortest 99.6% of the
  longest, 52 lockup latches at the top

Clock tree
----------

::

  Clock: clk slow 9250 registers, arrival 620.1 to 785.6 ps, mean 665.2 ps, spread 165.5 ps
  Clock: clk fast 9250 registers, arrival 374.1 to 459.8 ps, mean 405.5 ps, spread 85.7 ps
  CTS: after repair, slow setup WNS -40.8 ps TNS -90 ps, hold WNS 16.3 ps TNS 0 ps
  CTS: after repair, fast setup WNS 144.8 ps TNS 0 ps, hold WNS 2.3 ps TNS 0 ps

The partitions' clock pins are reached at 401 to 424 ps (slow), and their
registers lie 98 to 122 ps before and up to 35 ps after the top's mean.

Global route
------------

Global routing had no overflow (M2 30%, M3 22%, M4 35%, M5 20%, M6 32%, M7
9% of the derated tracks). On its wires, setup repair left the worst
endpoint at -17.6 ps, and hold repair found 2,916 endpoints short, worst
-166 ps and -40.6 ns in total. Most are scan inputs between flops on
differently gated branches (a ``u_response`` slot gate's leaf at 382 ps
against a beat gate's leaf at 571 ps at the fast corner), and media inputs
into the partitions, whose registers are clocked after the top's mean. With
BUFx2 alone the repair crept to -11.4 ns in 50 minutes and left the worst
endpoint at -154.5 ps, so the run was stopped; with the HB delay cells free
for this repair, the worst fell to -73 ps within a few minutes.

The rest of this run (detailed route, final report, GDS and sign-off) is
recorded below once it has run.

With the HB cells free, the hold repair at global route ran 47 minutes and
inserted 607 hold buffers, and stopped with the worst endpoint at
-48.7 ps, on the media inputs into the partitions::

  final |  34 |  607 |  0 | +0.3% | -48.739 | -1131.739 | u_channel0/media_rsp_valid
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The media inputs have 0 ps of minimum outside delay at the top plus a port
buffer, while the partition's own constraints assume 50 ps outside, so its
input registers carry no hold margin of their own. The fix is the
partition's: a minimum input delay of 0 ps, so that its own flow pads the
inputs. It needs a new partition run and is not made here.

Detailed routing started at 11:37 on eight threads and took 33 minutes for
its first iteration (21,054 violations at 90% of it), peaking at 25 GB.

The first iteration ended at 30,128 violations (the partition's first ended
at 21,704 to 22,003), mostly on M2 to M4 and peaking at 29.6 GB::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    675      0    634      0    251      0     84      0
  EOL                  0    645      0    403      0    806      0     62      0     14      0      0
  Metal Spacing      204    498      0   1794      0   1524      0    512      0    105      0      5
  Short                0   2057    126   1382     46   2049     91    574     85    975     18     46
  eolKeepOut           0   3214      0   1226      0   3870      0    440      0     51      0      0

Global routing had used 30% of M2 and 35% of M4 against 9% of M7. The
second iteration was at 40% with 22,954 violations when this record was
written. The run was then still going and had written no routed database,
so the top's routed timing, GDS and sign-off are not in this record. Derating
M2 and M4 further at global route, as for the partition, is the first thing
to try if the route does not converge.

Detailed route, second start (top-route-2)
------------------------------------------

The route was started again from the same global-route database at 13:01 on
eight threads (commit ``6f9c849``), after the first start was cut short by
the end of a working session. The router's passes came out as before and
then stopped falling::

  pass        0       1      2     3    4    5    6    7
  violations  30,128  7,647  5,258 958  710  685  678  665

Its report after the fifth pass placed all of them on one line along the
partitions' north edges, 0.12 to 0.13 um north of them, mostly on M5
(shorts, spacing and end-of-line against VDD and VSS)::

  Viol/Layer          M3     M4     M5
  Metal Spacing        0      5    184
  Short               23     23    258
  eolKeepOut           0      0    172

The partitions' north pins are on M5 and reach their edge (y 127.44 um at
the top). The band's M5 straps, 2.16 um apart and 0.12 um wide, begin at the
first M6 strap, at y 127.564 um, and where one stands over a pin (for
example the VDD strap at x 32.304 to 32.424 um over ``rsp_data[47]`` of
``u_channel0`` at x 32.400 to 32.424 um) the pin has no way out. The run was
stopped after the eighth pass (about two hours in, no routed database
written). ``flow/wlr_top/drt_pre.tcl`` now cuts each strap within 72 nm of
such a pin back to the next M6 strap of its net, with its vias and landing
patches, before the router starts; on the global-route database it cut 376
straps and left no partition pin with a strap above it. The route was then
started a third time (top-route-3), on twelve threads and with at most 12
passes.
