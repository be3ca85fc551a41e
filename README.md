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

![Routed top of run top-route-3: the four partitions (dark) in a row on the south strip, the centre column between the second and third with its SRAMs (dark), the randomizer (yellow-green) at the column's foot, the request bus (olive) and response path in the column and along the north band](runs/wlr_top_route.png)

**Status: not signed off.** Both levels are routed to GDS with no router
violations, and `signoff run` has been run on each in all four modes.

- The channel partition (run ch-route-3, at commit `16a4fe8`) passes 24
  checks, among them routing, DRC, LVS, the grid, IR drop, power,
  equivalence, the bench on both netlists, coverage, mutants, clocks and
  hold in all four modes. It fails setup by 1.6 ps on one scan output in the
  three 1.0 GHz modes and leaves 7 slew misses at the slow corner (33 at the
  fast one). Its comparison with the RTL passes in a run of its own.
- The top (run top-route-3, whose sign-off ran at commit `941ef07` with the
  constraints and pending list of that commit) passes lock, design, bench,
  coverage, mutants, size, structure, equivalence, the comparison with the
  RTL, gate-level simulation, placement, macros, the grid, routing,
  antennas, DRC, LVS, power, parasitics, corners, goals and the constraint
  audit. Its whole run ended FAIL, mostly because the pending list still
  named 17 checks that now pass (the list is mended in this commit). Open at
  the top: setup -217.5 ps and hold -30.6 ps, 1,240 slew misses at the slow
  corner, the clock's port-register skew (168 ps against 50), a 68% VDD drop
  in the band's first rows, the BIST's running flag crossing into `tck`
  through logic, and the scan crossings through lockup latches, which
  `constrained` finds unbounded (the unmatched exception is mended).
- The project's own checks on the routed top pass scan shift through all 48
  chains, the four-state reset check and memory BIST from the TAP on the
  final netlists; they measure flat timing (setup -373 ps, hold -89 ps,
  with 6,992 drivers left without parasitics), the summed IR drop (VSS
  2.42% against 2.40%) and the clock across levels (the partitions'
  registers 70 to 147 ps after the top's), which fail.

`signoff/pending` lists every open check with its figure and reason.

## Targets and results

Figures come from the runs named in each row, on the RTL frozen at commit
`385d617`. The bench, coverage and mutant figures of the top are from its
whole sign-off run on top-route-3; the partition's are from its run on
ch-route-3; the layout figures are from the runs recorded in `runs/`, whose
table names each one. The own checks ran on the sign-off outputs of
top-route-3 and ch-route-3 (`make own_checks` targets, one by one).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput, uniform writes with gap moves | at least 1.0 request a cycle | 1.00 | bench `+test=workload` |
| Host request to media command | at most 14 cycles | 11 | bench `+test=latency` |
| Setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | partition -1.6 ps on `scan_out[10]` in func, capture and mbist (ch-route-3); top -217.5 ps in func, capture and mbist, 266 endpoints on the request bus into the far partitions (top-route-3); flat across both levels -373 ps | `runs/signoff_wlr_channel.txt`, `runs/signoff_wlr_top.txt`, `make own_flat_timing` |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | partition +6.7 ps (ch-route-3); top -30.6 ps at FF, 85 endpoints (top-route-3); flat -89 ps | same |
| Slew | the kit's 320 ps | partition 7 pins over at SS (321.4 ps) and 33 at FF (337.6 ps); top 1,240 pins over at SS (662 ps) | same |
| Routing, DRC, LVS | clean | partition clean; top routing and LVS clean, DRC clean in the 384 of 1,920 windows that the deck ran on | same |
| Static IR drop | 3% at 1.25 times the heaviest draw (top 1.8%, partition 0.6%) | partition within its 0.6%; top VDD 68% in the band's first rows, VSS 2.08%; summed at the partitions VSS 2.42% against 2.40% | same, `make own_ir` |
| SLVT share | at most 28% of cells, each level | partition 8.0%, top 4.8% (routed) | `make own_levels` |
| Clock across levels | the partitions' registers within 50 ps of the top's | 70 to 147 ps after the top's mean | `make own_levels` |
| Scan | at most 48 chains within 5% | 48 chains of 1,371 to 1,378 elements (partition chains continue through top segments), 52 lockup latches at the top; shift simulation passes through all 48 on the final netlists | `make own_scan_shift`, `make own_levels` |
| Memory BIST | all 27 macros pass from the TAP within 50,000 cycles on the final netlist | passes on the routed top, done 7,200 cycles after the request | `make own_netlist_bist` |
| Four-state reset | no control output unknown after reset | passes on the routed top (1,390 cycles) | `make own_xcheck` |
| Size | about 22,000 cells a partition, 104,000 placed | partition 47,638 cells synthesized (`REGIONS` 8), 55,060 routed; top 47,307 routed cells of its own | `runs/wlr_channel_route_2.rst`, `make own_levels` |
| Spare-table capacity | stated from the project's own simulation | median 778 random retirements to the first refused install | `model/spare_capacity.py` |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.6% of branches | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 in control logic | top 27 of 30 and 16 of 20; partition 26 of 30 and 17 of 20 | signoff mutants |

## What is closed and what is open

Closed: the specification, interface and design review documents; the
reference model and the Murphi models of the ordering rules; the full RTL of
both levels, frozen at `385d617` (`REGIONS` 8, the count nearest the size
estimate); the self-checking top-level testbench, whose 12 runs pass on the
RTL with 98.9% line and 98.6% branch coverage and catch the mutant bars at
both levels; per-mode constraints of both levels; both levels through GDS
with no router violations; scan of both levels (48 chains within 0.5%); the
project's own checks, written, seen to fail on bad inputs (see
`doc/own_checks.rst`) and run on the routed top.

Open:

- The top's timing and electrical misses (`runs/wlr_top_route_3.rst`). The
  routed wires into the partitions' north pins are far slower than global
  route's estimate (258 ps and a 789 ps slew on the last wire of the worst
  path), which gives most of the setup and slew misses; the repair stage on
  the routed top (`make wlr_top_eco`) has not been run. The clock reaches
  the partitions' registers 70 to 147 ps after the top's (cause not
  traced).
- The top's supply grid. The partitions' north pins are on M5 under the
  band's M5 straps, so the router could not reach them (665 violations that
  no longer fell); `flow/wlr_top/drt_pre.tcl` cuts those straps back before
  detailed routing, which let the route finish clean but left the band's
  first rows with a 68% VDD drop. The next top build needs the pins placed
  clear of the strap columns instead.
- A design fault found by `crossings`: the BIST's running flag, a decode of
  its two-bit state, enters the TAP's synchronizer through logic and can
  glitch on the step from RUN to SETTLE. The fix is a register on the flag,
  an RTL change for the next top build.
- The partition's slew misses and its 1.6 ps miss on `scan_out[10]`, and
  the top's hold on the media inputs into `u_channel0`. Run ch-route-4
  (variant `r4`, commit `12f3348`: media inputs padded from 0 ps, 10 ps of
  setup margin, a flow-only fanout limit of 40 and a 30% slew margin at
  global route) routed clean, and its whole sign-off run (`signoff run
  signoff/wlr_channel.toml -D variant=r4`, `runs/signoff_wlr_channel_r4.txt`)
  meets setup and hold in all four modes, but has 988 slew misses at the
  slow corner (worst 379 ps, on scan-enable pins) and one clock pin at
  61.6 ps against 60 ps at TT, so it ends FAIL and the hand-off stays
  ch-route-3. The fanout limit is the first suspect for the scan-enable
  slew; not traced.
- The scan crossings through the top's four mid-chain lockup latches had
  false paths and so no bound (`constrained`), and one of them matched no
  path (`exceptions`); the constraints now bound them by one `clk` period
  outside shift. A run of `constrained`, `exceptions` and `sdc` alone on
  top-route-3 with these constraints passes `exceptions` and `sdc`, while
  `constrained` still reports the crossings unbounded; why was not traced.
- Flat timing left 6,992 drivers without parasitics; the cause was not
  traced, so its figures are estimates.
- The partition is about twice the plan's estimated size, and the top's
  outline is 960.8 by 196.0 um against the plan's 875 by 175 um.
- After a core reset, a partition takes media command credits only from the
  fifth `clk` edge after `rst_n` rises (found by a bench case). The RTL is
  frozen, so the interface states it as a rule for the media controller.
- Surviving mutants with their reasons: four at the partition (an
  idle-refusal path the top always refuses first, two in in-flight entries
  that 8 regions never reach, one flag always rewritten before it is read),
  and at the top two in in-flight entries 9 to 15, a repeated register access
  that changes nothing, a read-beat bypass that only costs latency.
- The bench build and its 12 runs take about 53 s in the sign-off check
  (runs alone about 12 s), over the 40 s aim; most of it is the Verilator
  build.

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

CI passed in 19 minutes on commit `29dde02`, run from a fresh clone with an
empty home directory.

The flows run on pinned thread counts (partition synthesis and placement 4,
partition routing 8, top 8 and its detailed route 12), since results repeat
exactly only at a fixed count. `build/` holds every generated file and is never committed.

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
