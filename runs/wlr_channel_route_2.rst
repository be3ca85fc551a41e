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
