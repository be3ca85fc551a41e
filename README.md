# Etawah-WLR

Etawah-WLR is the wear-leveling remap unit of a CXL memory expander. It sits
between the CXL.mem transaction layer and four media channel controllers for
phase-change-class media, accepts one 64-byte request per cycle, scrambles the
28-bit line address with a keyed three-round Feistel network, steers it to one
of four channels, and in each channel maps it through start-gap wear leveling
and a spare table of retired lines before it becomes a media command. It is
hardened in ASAP7 at 1.0 GHz in two levels: the channel partition
`wlr_channel`, placed four times, and the top `wlr_top`, with scan, memory
BIST of its 27 SRAM macros and an IEEE 1149.1 TAP.

![Routed channel partition of run ch-route-3, cells coloured by unit: request queue (brown) around the north half, mapping pipeline (pink), hazard checker (purple) and gap-move engine (cyan) in the middle, spare-table banks (dark, centre), line buffers (dark, south corners) and media interface (olive) along the south edge](runs/wlr_channel_route.png)

**Status: not signed off.** The channel partition is routed to GDS with no
router violations. `signoff run` on it (run ch-route-3) passes 24 checks,
among them routing, DRC, LVS, the grid, IR drop, power, equivalence with its
synthesized netlist, the bench on both netlists, coverage, mutants, clocks
and hold in all four modes. It fails setup by 1.6 ps on one scan output in
the three 1.0 GHz modes and leaves open 7 slew misses at the slow corner (33
at the fast one). Its comparison with the RTL passes in a run of its own,
with 4 of 45,607 points resting on 20,000 random cycles, once registers that
synthesis merged or recoded are listed. The top is synthesized,
placed with all 48 scan chains balanced across both levels, and has its
clock tree and global route (no overflow, hold repaired to -48.7 ps on the
media inputs into the partitions); its detailed route was still running at
this commit, so its GDS and sign-off run are not in this commit's
figures. `signoff/pending` lists every open check with its
figure and reason.

## Targets and results

Figures come from the runs named in each row, on the RTL frozen at commit
`385d617`. The bench, coverage and mutant figures are from `signoff run
--only lock,design,bench,coverage,mutants` (top) and the partition's own
mutant draw, on the bench of commit `39685e2`; the layout figures are from
the runs recorded in `runs/`, whose table names each one.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput, uniform writes with gap moves | at least 1.0 request a cycle | 1.00 | bench `+test=workload` |
| Host request to media command | at most 14 cycles | 11 | bench `+test=latency` |
| Setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | partition -1.6 ps on `scan_out[10]` in func, capture and mbist, every other endpoint met (sign-off, ch-route-3); top -40.8 ps after its clock tree, not routed | `runs/signoff_wlr_channel.txt`, `runs/wlr_top_route_1.rst` |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | partition +6.7 ps (sign-off, all modes, ch-route-3); top not routed | `runs/signoff_wlr_channel.txt` |
| Slew | the kit's 320 ps | partition 7 pins over at SS (worst 321.4 ps) and 33 at FF (337.6 ps) on ch-route-3, from 55 at SS on ch-route-2 | `runs/signoff_wlr_channel.txt` |
| Routing, DRC, LVS | clean | partition clean (sign-off, ch-route-3); top not routed | `runs/signoff_wlr_channel.txt` |
| SLVT share | at most 28% of cells, each level | partition 8.1% routed, top 4.6% placed | `make own_levels` |
| Scan | at most 48 chains within 5% | 48 chains of 1,369 to 1,375 flops (partition chains continue through top segments), 52 lockup latches at the top | top flow, `make own_scan_shift` on the placed top |
| Memory BIST | all 27 macros pass from the TAP within 50,000 cycles on the final netlist | passes on the placed top with the routed partition, done 7,200 cycles after the request | `make own_netlist_bist` |
| Static IR drop | 3% at 1.25 times the heaviest draw (top 1.8%, partition 0.6%) | partition within its 0.6% (sign-off, 44.1 mW on the workload); top not measured | `runs/signoff_wlr_channel.txt` |
| Size | about 22,000 cells a partition, 104,000 placed | partition 47,638 cells synthesized (`REGIONS` 8), top about 36,600 placed cells of its own | `runs/wlr_channel_route_2.rst` |
| Spare-table capacity | stated from the project's own simulation | median 778 random retirements to the first refused install | `model/spare_capacity.py` |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.6% of branches | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 in control logic | top 27 of 30 and 16 of 20; partition 26 of 30 and 17 of 20 | signoff mutants |

## What is closed and what is open

Closed: the specification, interface and design review documents; the
reference model and the Murphi models of the ordering rules; the full RTL of
both levels, frozen at `385d617` (`REGIONS` 8, the count nearest the size
estimate); the self-checking top-level testbench, whose 12 runs pass on the
RTL with 98.9% line and 98.6% branch coverage and catch the mutant bars at
both levels; per-mode constraints of both levels; the partition through GDS;
the top through its clock tree; scan of both levels (48 chains within 0.5%);
the project's own checks, written and seen to fail on bad inputs (see
`doc/own_checks.rst`).

Open:

- The top's detailed route, GDS, hand-off views and `signoff run` in every
  mode. After its clock tree the top's setup WNS was -40.8 ps at the slow
  corner, and its global route needed about 2,900 hold repairs, most on scan
  inputs between differently gated clock branches; 607 hold buffers left the
  worst at -48.7 ps on the media inputs into the partitions, whose
  constraints assume 50 ps of minimum outside delay against the top's 0 ps
  (`runs/wlr_top_route_1.rst`). The fix is a minimum input delay of 0 ps in
  the partition's constraints and a new partition run.
- The partition's slew misses (7 at SS, 33 at FF) and its 1.6 ps miss on
  `scan_out[10]`. A repair stage on the routed database (`make
  wlr_channel_eco`, `flow/eco.tcl`) fixes the slew, but the router then stops
  at pin access (`DRT-1231`) on a flip-flop that the repair did not touch, so
  the partition's hand-off is its base route.
- Flat timing across both levels and the summed IR drop, which need the
  routed top.
- The partition is about twice the plan's estimated size, and the top's
  outline is 960.8 by 196.0 um against the plan's 875 by 175 um.
- After a core reset, a partition takes media command credits only from the
  fifth `clk` edge after `rst_n` rises (found by a bench case). The RTL is
  frozen, so the interface now states it as a rule for the media controller.
- Surviving mutants with their reasons: four at the partition (an
  idle-refusal path the top always refuses first, two in in-flight entries
  that 8 regions never reach, one flag always rewritten before it is read),
  and at the top two in in-flight entries 9 to 15, a repeated register access
  that changes nothing, a read-beat bypass that only costs latency.
- The bench build and its 12 runs take about 53 s in the sign-off check
  (runs alone about 12 s), over the 40 s aim; most of it is the Verilator
  build.
- CI took 23 minutes on commit `8560747` (run from a fresh clone with an
  empty home directory), over the 20-minute aim; the mutant check, at
  10 minutes, runs beside the partition flow through placement, the views,
  the top's synthesis and the two early runs.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the Python tests (reference model, floorplan check and the own
checks' failure cases), then two things side by side: `signoff run
signoff/wlr_top.toml --only lock,design,bench,coverage,mutants`, and the
partition's flow through placement with the floorplan and scan check, the
partition's views, the top's synthesis and `signoff run --early` on both
levels. It fails if either fails. Other targets:

| Target | What it does |
| --- | --- |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level, then the own checks (hours, outside CI) |
| `make wlr_channel_place`, `wlr_channel_cts`, `wlr_channel_grt`, `wlr_channel_route`, `wlr_channel_final`, `wlr_channel_eco` | the partition by stage into `build/wlr_channel/`; `wlr_channel_eco` repairs the routed database and gives the partition's hand-off |
| `make wlr_top_views` | the partition's abstract and timing views, one corner a session |
| `make wlr_top_place`, `wlr_top_cts`, `wlr_top_grt`, `wlr_top_route`, `wlr_top_final` | the top by stage into `build/wlr_top/` |
| `make wlr_top_handoff` | GDS, LEF, Liberty, netlist, SPEF, per-mode SDC and scan chain descriptions of both levels into `build/handoff/` |
| `make own_checks` | the own checks on the sign-off outputs of both levels (see `doc/own_checks.rst`) |
| `make model` | the Murphi models with rumur (outside CI, about 15 minutes) |

The flows run on pinned thread counts (partition synthesis and placement 4,
partition routing 8, top 8), since results repeat exactly only at a fixed
count. `build/` holds every generated file and is never committed.

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module, rumur (for `make model` only) and the sign-off command
`signoff`, which judges each level against the limits in
`signoff/*.limits.toml`. Only SIGNOFF PASS from `signoff` counts as signed
off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, protocol models, integration notes, own checks |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/models/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | top-level testbench; `tb/unit/` unit testbenches |
| `model/` | reference model, spare-table capacity simulation, vector generator, Murphi models |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | ORFS settings and hook scripts of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks, floorplan check, layout picture, model runs |
| `tests/` | Python tests; `tests/cases/` generated vectors; `tests/own/` failure cases of the own checks |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
