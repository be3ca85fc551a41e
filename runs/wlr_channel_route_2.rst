Channel, second pass to GDS
===========================

Run of the partition flow at commit ``32b3744`` (RTL of ``385d617``:
``REGIONS`` 8, ingress gates enabled from the tail pointer, completion skid
register at the top), from synthesis to GDS. Synthesis, floorplan and
placement ran on four threads, the clock tree, routing and the final stage
on eight.

Two changes came from the first pass. The ingress entry gates had missed
setup by up to 69 ps at global route, because their enables came from
``req_valid``, which arrives late from the top and must settle a half cycle
early at an ICG. Each gate is now enabled from the tail pointer whenever the
queue is not full. The first detailed route had left most of its violations
on M2 and M3 while M6 carried 21% of its capacity, so the hook before global
routing now derates M2 by 0.50, M3 by 0.45, M4 by 0.30, M5 by 0.20 and M6 by
0.15, in place of the stock 0.25 everywhere.

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass (REGIONS 16)
     - This run (REGIONS 8)
   * - Synthesized cells
     - 50,433
     - 47,638 (14,115 flip-flops)
   * - Core
     - 208 x 124 um
     - 204.8 x 121.5 um, 54% after placement
   * - Clock tree, slow setup / hold
     - -48.0 ps / +14.8 ps
     - +2.1 ps / +16.8 ps (fast corner +14.8 ps)
   * - Global route, slow setup WNS
     - -68.7 ps (16 gate enables)
     - +0.4 ps, 480 hold buffers, 0 overflow
   * - Global-route usage M2 / M3 / M6
     - 51% / 51% / 21%
     - 55% / 57% / 28% of derated capacity (demand 182k / 283k / 134k,
       from 266k / 385k / 89k)
   * - Detailed route
     - stopped at 4,640 after 3 iterations
     - 0 violations after 11 iterations, 71 min
   * - Violations after iterations 0, 1, 2, 3
     - 32,845, 5,724, 4,640, stopped
     - 21,704, 3,096, 2,030, 62
   * - Final report (flow timer, extracted), setup / hold
     - \-
     - +3.7 ps, TNS 0 / +5.4 ps, 0 hold misses
   * - Antennas
     - \-
     - 0 net and 0 pin violations

The router's first iteration took 15 minutes against 19, and peaked at
28 GB on eight threads. The register tree's arrival at the slow corner
spans 281 to 368 ps (mean 333 ps), and the six SRAMs are clocked at 326 to
340 ps, on the register tree.

Not judged in this record: sign-off's own timing, DRC and LVS, which the
sign-off run of this database gives.

Sign-off of this database
-------------------------

``signoff run signoff/wlr_channel.toml`` on this database passed routing,
DRC, LVS, antennas, the grid, placement, macros, parasitics, corners, setup
and hold in all four modes at both corners, clocks, power, IR, equivalence
with the synthesized netlist and the bench on both netlists. It failed
electrical on 55 pins over the kit's 320 ps slew at the slow corner, the
worst a scan input at 385 ps::

  fail slew/func/SS: 55 pins over; worst u_media.buffer_write_data[158]$_DFF_P_/SI
  0.3847 ns (at most 0.32), _48036_/A 0.3661 ns (at most 0.32)

It also left open the comparison with the RTL (registers that synthesis
merged have no partner under their RTL names), the structure and crossing
lists (filled in since), the mutants (20 of 30 in this level's draw) and
coverage, whose runs were then the workload alone.

Repair of the routed database
-----------------------------

A repair stage on the routed database (``flow/wlr_channel/eco.tcl``, make
target ``wlr_channel_eco``) reads the final report's extraction, repairs
slew and load with a 15% margin, legalizes, clears the wires of every net
whose pins changed or whose cells moved, and routes again. It stopped twice:

- With extraction in the same session, the router found broken wires on
  thousands of nets and crashed, because extraction drops the router's
  patches from the database. The stage now reads the final report's SPEF.
- It then fixed the 55 pins with buffers on 233 nets, and the router stopped
  at pin access (``DRT-1231``: a scan-enable pin of an untouched flip-flop
  had no access point after its neighbours moved).

The partition was therefore routed again from global route, with a slew
margin of 25% and a load margin of 20% for the repair at that stage, in
``grt_pre.tcl``. That repair found 125 slew violations and inserted 270
buffers, and setup at global route was +0.1 ps. The repair stage stays in
the flow, and hands the routed database on unchanged when nothing is over
its limit.
