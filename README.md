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

![Routed and repaired top of run top-eco-5, of the RTL of `a9ea0ef`: the top's last finished layout, not signed off and no longer built. Cells coloured by kind: the four partitions and three SRAMs (dark), the clock tree (red) in the centre column and along the north band with its taps down to each partition, the request bus repeaters (blue) along the band's bottom rows above the partitions' north-edge pins, hold buffers (green), repair buffers (orange) and logic (grey)](runs/wlr_top_eco_5.png)

**Status: the RTL is frozen at `a69c494`, and neither level is signed off
on it.**

- Partition: its last finished layout is ch-eco-11, of `a69c494`: the
  repair stage on ch-route-11, which was routed to GDS from an empty build
  (`runs/wlr_channel_route_11.rst`). The repair stage first added the 9 VSS
  via stacks that the grid leaves out on the row rail along the lower edge
  of the spare-table banks' halo, the cause of the ir miss of the
  unrepaired layouts (VSS 1.04% against 0.6% on ch-route-10), then 175
  hold buffers, and routed every net again with 0 violations. It is not
  signed off: its whole sign-off run gave SIGNOFF FAIL on the goals check
  alone, a die of 25,642 um2 against the goal of 25,600 (207.360 x 123.660
  um; the floorplan sizes the outline from the cell area, which
  `a69c494` took one 0.432 um width step past the 206.928 um of
  `a9ea0ef`). Every other check passed, slack, ir and clocks among them:
  setup +6.4 ps at SS, hold +0.9 ps (shift, SS) and +5.7 ps (func, FF),
  VSS drop 0.48% and VDD 0.34% against 0.6%
  (`runs/signoff_wlr_channel_eco_11.txt`). All four repairs after
  `a9ea0ef` are in ch-eco-11. The partition's last signed-off layout is
  ch-eco-5, of the RTL of `a9ea0ef`, which no longer exists.
- Top: laid out on `a69c494` to its clock tree on views of the routed but
  unrepaired ch-route-11, with a global route that was stopped in its
  repair and left no database (top-route-12,
  `runs/wlr_top_route_12.rst`); no detailed route, repair or
  sign-off; its floorplan now adds the 5 VSS via stacks that its grid
  leaves out under `u_retirement_log`'s SRAM halo. Its last finished
  layout is top-eco-5, of the RTL of `a9ea0ef`: routed and repaired, not
  signed off, no longer built. The four repairs after `a9ea0ef`
  (`b491d5d`, `a617b85`, `88b15b8`, `a69c494`; see the specification's
  section "RTL freeze") are in no routed top layout.
- The own checks, the netlist simulations and the hand-off files last ran
  on top-eco-4 with ch-eco-5, of the RTL of `a9ea0ef`.
- Repair rounds and metal fixes kept in the flow's files, outside CI: the
  partition's second round (`make -o wlr_channel_eco wlr_channel_eco2`,
  written for ch-eco-6, run at `058229d`), the top's three rounds (`make
  wlr_top_eco`, `wlr_top_eco2`, `wlr_top_eco3`, written for top-route-7
  and run at `01721f8`, `d10ea19` and `e9193dd`, top-eco-5's last round at
  `89c67c3`) and `flow/wlr_top/rail_vias.tcl`, which put back M1 to M2
  rail vias on the third top route (run at `941ef07`). None has run on the
  RTL of `a69c494`. `make signoff` and sign-off's top configuration name
  the top's third round (variant `eco3`) as its hand-off until a repair of
  the new top is written.
- `signoff/pending` lists every open check with its figure and reason.

## Targets and results

The bench figures (throughput, latency, coverage, mutants) are from the RTL
of `a69c494` (`signoff run signoff/wlr_top.toml --only
lock,design,bench,coverage,mutants` on a checkout holding that RTL,
`runs/bench_rtl_repairs.rst`; coverage and mutants the same again with the
bench's case for region reads beyond the last region, run
bench-region-reads-1, `runs/bench_region_reads.rst`). The partition's
layout figures are of ch-eco-11, of the RTL of `a69c494`, from its whole
sign-off run on commit `319eb3b` (`runs/signoff_wlr_channel_eco_11.txt`,
SIGNOFF FAIL on goals alone), except its SLVT share, which `make
own_levels` last read on ch-eco-5. The top's layout figures, the figures
across levels and the netlist simulations are of the RTL of `a9ea0ef` and
of builds that no longer exist: the top's from the whole sign-off run of
top-eco-4 on commit `3abf1aa` (`runs/signoff_wlr_top_eco_4.txt`, SIGNOFF
OPEN: slack, clocks and electrical open, every other check passed), with
ch-eco-5 inside; the own checks ran on top-eco-4's netlists and
parasitics with ch-eco-5's. None of those has been measured on the RTL of
`a69c494`; the layouts of that RTL so far are in the status above.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput, one 64-byte request a cycle at the host port under uniform traffic, gap moves included | at least 1.0 request a cycle | 1.00000, the lowest of uniform writes 1.00000 (4,000 cycles), and uniform reads, half reads and three quarters reads 1.00000 each over 40,000 cycles after a warm-up of 1,000 requests; `read_rate` takes 40,000 requests in 40,000 cycles on seeds 1 to 9 and fails below one a cycle (reads alone advance no region, so the read-only mix has no gap moves; the mixes have a move in flight in about 20% and 10% of cycles) | bench `+test=workload` |
| Host request to media command | at most 14 cycles | 11 | bench `+test=latency` |
| Setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | partition +6.4 ps (ch-eco-11); top -29.5 ps in func, capture and mbist, 11 endpoints, worst `host_rsp_ready` into the enable of the response's host clock gate, then the media response tags into `u_channel0` and `u_channel2` (-13.7 to -1.4 ps); TT and FF met (top-eco-4; -55.2 ps on 21 endpoints on top-eco-3, -96.7 ps on 100 before the repair stage, top-route-7); flat across both levels -69.2 ps at slow (`scan_in[43]` into a scan input of `u_channel3`; `make own_flat_timing`) | `runs/signoff_wlr_channel_eco_11.txt`, `runs/signoff_wlr_top_eco_4.txt` |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | partition +0.9 ps at SS in shift and +5.7 ps at FF in func, the media tag and valid held to a -60 ps budget (ch-eco-11); top met at SS and TT, -24.3 ps at FF on 64 endpoints, worst `u_retirement_log.write_pointer[0]` into the chain-end lockup `scan_lockup_45_1`, then 54 media data inputs into `u_channel1` at -2.5 ps or less (top-eco-4; -30.5 ps on 68 on top-eco-3); flat -2.8 ps at slow and -24.3 ps at fast in every mode | same |
| Slew | the kit's 320 ps | partition none over, worst 303.2 ps at SS (ch-eco-11); top 9 pins over at SS, 4 at TT, 4 at FF, worst 420.6 ps on `u_response.g_channel[2].data[76]/D` (top-eco-4; 30 at SS on top-eco-3) | same |
| Clocks | port registers within 50 ps of their mean, clock-pin slew at most 60 ps at TT | partition port-register skew 36.5 ps at SS, clock-pin slew 45.2 ps at TT (ch-eco-11); top port-register skew 128.7 ps at SS, 114.0 ps at TT, 104.9 ps at FF (51, 47 and 55 of 1,195 registers over, all late ones), clock-pin slew at TT passes (top-eco-4; 149.5 ps on 2 pins on top-eco-3) | same |
| Routing, DRC, LVS | clean | partition clean, DRC in the 55 of 273 windows that the deck samples (ch-eco-11); top routed with 0 router violations, LVS passes, DRC passes in the 384 windows of 1,920 that the deck samples (424,438 markers in 19 rules that stock blocks break too are not judged) (top-eco-4) | same |
| Static IR drop | 3% at 1.25 times the heaviest draw (top 1.8%, partition 0.6%) | partition 0.48% on VSS and 0.34% on VDD against its 0.6% (ch-eco-11); top 1.10% on VDD at `u_channel3` and 1.02% on VSS at `u_channel0` against its 1.8% (top-eco-4); summed at the partitions at most 1.44% (VDD at `u_channel3`) against 2.40% (top-eco-4 with ch-eco-5) | same, `make own_ir` |
| SLVT share | at most 28% of cells, each level | partition 7.9% of 56,559 cells (ch-eco-5); top 4.8% of 53,530 (top-eco-4) | `make own_levels` |
| Clock across levels | the partitions' registers within 50 ps of the top's | -24.7 to +30.9 ps at slow; -10.2 to +60.7 ps at fast in func, capture and mbist, `u_channel3` over the bar by 10.7 ps (top-eco-4 with ch-eco-5; -47.0 to +60.6 ps on top-eco-3) | `make own_levels` |
| Scan | at most 48 chains within 5% | 48 chains of 1,365 to 1,372 elements with their lockup latches (partition chains continue through top segments); shift simulation passes through all 48 at the top and the partition's 11 alone (top-eco-4 with ch-eco-5) | `make own_netlist_sims`, `runs/netlist_sims.rst` |
| Memory BIST | all 27 macros pass from the TAP within 50,000 cycles on the final netlist | 27 of 27 pass, 5,683 cycles from the request; a stuck read bit planted in macro 13 reads back as its fail alone (top-eco-4 with ch-eco-5) | same |
| Four-state reset | no control output unknown after reset | passes (1,390 cycles; top-eco-4 with ch-eco-5) | same |
| Size | about 22,000 cells a partition, 104,000 placed | partition 47,864 cells synthesized (`REGIONS` 8), 57,252 placed, die 25,642 um2 against the goal of 25,600 (ch-eco-11); top 112,565 um2 of cells with the partitions (61%, top-eco-4) | `runs/wlr_channel_route_11.rst`, `runs/wlr_top_eco_4.rst` |
| Spare-table capacity | stated from the project's own simulation | median 778 random retirements to the first refused install | `model/spare_capacity.py` |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.6% of branches | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 in control logic | top 29 of 30 and 18 of 20; partition 26 of 30 and 20 of 20; every survivor argued equivalent in `runs/bench_mutants_s5.rst` | signoff mutants |


## What is closed and what is open

Closed: the specification, interface and design review documents; the
reference model and the Murphi models of the ordering rules; the full RTL of
both levels, frozen at `a69c494` (`REGIONS` 8); the self-checking top-level
testbench, whose runs pass on that RTL with 98.9% line and 98.6% branch
coverage and catch the mutant bars at the top, with uniform reads and read
mixes in its sustained workload, and fails on a planted fault in the
region read data (sign-off's faults check, `tests/faults/`); per-mode constraints of both levels; the
project's own checks, written and seen to fail on bad inputs (see
`doc/own_checks.rst`). On the RTL of `a9ea0ef`, and no longer built: the
partition from an empty build through its repair stage with SIGNOFF PASS
(ch-eco-5); the hand-off files of both levels from ch-eco-5 and top-eco-4
(`make wlr_top_handoff`, 24 files) and the netlist simulations on them
(memory BIST from the TAP with a planted fault, scan shift through all 48
chains and the partition's 11, the four-state reset check;
`runs/netlist_sims.rst`); release 1.0, whose partition ch-eco-1 was signed
off and whose hand-off files, netlist simulations and own checks ran on
top-swap-1 with ch-eco-1.

Open:

- Neither level is signed off on the RTL of `a69c494` (see the status
  above). The partition's ch-eco-11 misses only its die-area goal
  (25,642 um2 against 25,600): a base run with the width held at
  206.928 um, then its repair stage and sign-off, would close it; not
  run. The top's detailed route, repair and sign-off on views of the
  partition's final layout, the own checks, the netlist simulations and the
  hand-off files remain to be run on `a69c494`.
- The top's last finished layout, top-eco-5 of the RTL of `a9ea0ef`, was
  not signed off. Its second round, top-eco-4, left setup -29.5 ps at SS
  (the enable of the response's host clock gate from `host_rsp_ready`,
  then the media response tags into `u_channel0` and `u_channel2`), hold
  -24.3 ps at FF on 64 endpoints, 9 slew misses at SS and port-register
  skew of 128.7 ps at SS against 50. Its third, top-eco-5, met setup in
  every mode and corner and had no slew miss in its whole sign-off run,
  which gave SIGNOFF FAIL: hold -5.3 ps at FF on 2 endpoints and -0.6 ps at
  TT on 1 (`u_randomizer.steer_data[0]` into `u_request_bus.req_data[0]`),
  port-register skew of 126.9 ps at SS, and the electrical check failed
  only because its pending row no longer held (`signoff/pending`,
  `runs/wlr_top_eco_4.rst`,
  `runs/wlr_top_eco_5.rst`). The late port registers are on the east half
  of the register tree, and no step of the three repair rounds moved them;
  the SRAMs' clock in the tree and those late leaves need a fix in the tree
  itself, which was not run (the lift of late registers one clock level,
  `WLR_ECO_LATE_LIFT`, is written and has not run). Each round routes every net again (110.6, 143.0
  and 184 minutes), because routing only the changed nets stopped on a pin
  without an access point (DRT-1231). The late-gate step stays behind
  `WLR_TOP_LATE_GATES=1`, off by default (`runs/wlr_top_route_6.rst`).
- The top of `a69c494` reached global route on views of the partition of
  `88b15b8` (top-route-9, `runs/wlr_top_route_9.rst`): setup -55.2 ps at
  slow on the request bus into `u_channel0` and that partition's media
  tags, hold -48.9 ps at fast on the media tags into `u_channel2`. On
  views of the routed partition of `a69c494` (top-route-12,
  `runs/wlr_top_route_12.rst`) its clock tree step needed 701 hold
  buffers against 7,567 and ended at setup -99.6 ps at slow and hold
  -32.2 ps at fast; its global route was stopped in hold repair after 148
  minutes, with setup at -55.3 ps on the host gate's enable (as on
  top-route-9) and hold at -47.0 ps on a scan input of the response
  merge's line slots.
  The top's outline on `a69c494` is 981.504 um wide, 31.1 um wider than
  the hand-off of `a9ea0ef`: the plan sizes the centre column from the
  top's own cells (6,809 um2 with scan twins on `a69c494`).
- The media response's tag and valid into each partition have a hold
  budget of -60 ps, which the partition met on ch-eco-5 (+7.3 ps at FF),
  so that the top's clock may lead a partition's registers by up to 60 ps
  on those inputs. On top-eco-4 one still missed hold at FF by 3.7 ps
  (`media3_rsp_tag[1]` into `u_channel3`).
- DRC of the top runs on the 384 of its 1,920 windows that the sign-off
  command draws; the rest of the die is not checked.
- The own checks last ran on top-eco-4 with ch-eco-5 (RTL of `a9ea0ef`,
  sign-off run of `3abf1aa`): summed IR, the scan exception proof, the SLVT
  share, the scan chain counts and the netlist simulations passed; flat
  timing failed (setup -69.2 ps at slow on `scan_in[43]` into a scan input
  of `u_channel3`, which the top's SDC now names with `-through`, after
  which func at slow on the same netlists reads -42.4 ps on
  `media0_rsp_tag[1]` into `u_channel0`, `runs/wlr_top_eco_5.rst`; hold
  -24.3 ps at fast), and so did the clock across levels, with
  `u_channel3`'s registers 60.7 ps after the top's mean at fast against 50:
  the top's feed to that partition's pin runs on two long wires, 67 to 78
  ps after the other partitions'.
- `make signoff` has not been run in one go from a clean checkout. Its
  stages add up to more than eight hours on this machine (see "Release
  1.0"), longer than one working day here, so it has only been run stage by
  stage.
- A channel uses at most 9 of its 16 in-flight entries with 8 regions, so
  entries 9 to 15 (672 flops and 7 clock gates a partition) are never
  allocated. The RTL is frozen, and the specification states the bound.
- Each M9 supply pair is centred 0.8 um west of its bump column, so a bump
  centre falls between the pair's two straps rather than on its own net's
  strap. Sign-off holds every M9 strap at an ideal supply, so the drop from
  a bump into its strap is not in the IR figures.
- After a core reset, a partition takes media command credits only from the
  fifth `clk` edge after `rst_n` rises (found by a bench case). The RTL is
  frozen, so the interface states it as a rule for the media controller.
- Seven surviving mutants, each argued equivalent in
  `runs/bench_mutants_s5.rst`: four touch in-flight entries 12 and 14, which
  are never allocated, one sets a flag that is always rewritten before it is
  read, one changes `cpl_tag` only in cycles without a completion, and one
  is the partition's idle refusal, which the top always makes first. The
  partition's runs on ch-eco-3 and ch-eco-5 left the same four partition survivors.
- The bench's twelve runs take 43 s in the sign-off check on `a69c494`
  (bench-region-reads-1; 41 s before its case, 36 to 46 s on a loaded
  machine), over the 40 s at which sign-off notes
  that its netlist simulations and mutants get slow; the read and mixed
  phases count 40,000 cycles each so that a loss of one cycle in 40,000
  shows.
- The bench does not check `reg_rdata` on a write's acknowledge, which
  the interface leaves undefined (data is valid for a read), so a fault
  that returns a region's state there as the read data of a region write
  is caught by no run; this follows from the bench's text and was not
  planted and run (`runs/bench_region_reads.rst`).
- Sign-off's faults check, which plants the region read fault in a copy of
  the project and needs the bench to fail, is not in CI: it copies the
  build folder, which CI's partition flow writes at the same time. It runs
  in a whole sign-off run of the top and with `signoff run
  signoff/wlr_top.toml --only faults`.
- CI took 26.1 minutes on commit `e9193dd` from a fresh clone with an
  empty home, beside the top's final report and threshold swaps, over its
  20-minute aim; the mutant check is 9 to 12 of those minutes.

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`. It delivers the RTL frozen
at `a9ea0ef`, the partition's hand-off ch-eco-1 and the top's hand-off
top-swap-1, built by the flow files of commit `37915aa`, with the
integration notes (`doc/integration.rst`) and the specification as built
(`doc/specification.rst`). The partition is signed off and its release run
passes; the top's release run fails on its open slack, clocks and
electrical checks (`runs/signoff_wlr_top_release.txt`). **The top is not signed off**: its misses (setup, hold on the media
inputs into `u_channel3`, slew, port-register skew and clock-pin slew)
stand in `signoff/pending` and under "What is closed and what is open",
and a chip team taking this release must treat its timing as open.

Release 1.0's databases were lost with the machine that held them, and the
flow of later commits no longer builds them (the partition's SDC, base flow
and repair stage, and the top's hand-off variant, have changed); its
figures stand in the runs named here. On the flow of `e91720f` the
partition took 134 minutes from synthesis to GDS (78.8 of them in detailed
routing) and 93 for its repair stage, with the top's flow running beside
it.

To rebuild it, run `make signoff` from a clean checkout with `build/` empty:
the partition's flow and ECO, its views, the top's flow and threshold
swaps, `signoff run` on both levels and the own checks; then `make
wlr_top_handoff` writes the hand-off files into `build/handoff/`. It has not
been run in one go. The stages' times measured on this machine (15 cores,
47 GB) add up to about 9.4 hours:

| Stage | Time | Threads |
| --- | --- | --- |
| Partition, synthesis to GDS (ch-route-4's flow) | 105 min, 67 of them in detailed routing | 4 to 8 |
| Partition ECO (ch-eco-1) | 110 min | 8 |
| Partition views, three corners | about 5 min | 1 each |
| Top, synthesis to GDS (top-route-5) | 199 min, 102 of them in detailed routing | 8, routing 12 |
| Top threshold swaps with final report and GDS (top-swap-1) | about 22 min | 2 |
| Top repair stage with its reports, swaps and GDS (top-eco-3, every net routed again) | 19 min of edits, 110.6 min of routing, 26 min of reports, swaps and GDS | 12 |
| Its second round (top-eco-4, every net routed again) | 3 min of edits, 143.0 min of routing, 25 min of reports, swaps and GDS | 12 |
| Its third round (top-eco-5, every net routed again) | about 6 min of edits, 184 min of routing, about 40 min of reports, swaps and GDS beside CI | 12 |
| Partition sign-off | 26 min whole (ch-eco-1), 45 min as the release run, 40 min whole (ch-eco-3), 48 min whole (ch-eco-5) | 6 and 4 |
| Top sign-off | 51 min (top-swap-1; DRC the longest check, 48), 60 min (top-eco-3), 61 min (top-eco-4); release runs 91 min (top-eco-3, beside the partition's) and 57 min (top-eco-4, beside CI) | 12, 9, 10; 6, 13 |
| Own checks | about 46 min (flat timing 21 min, netlist simulations 22 min, the rest 3 min) | 2 to 3 |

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
| `make wlr_top_swap` | threshold swaps on the routed top (variant `swap`), release 1.0's hand-off |
| `make wlr_top_eco` | the repair stage on the routed top (variant `eco`, `runs/wlr_top_eco_3.rst`); a run stopped in detailed routing starts again from the router's database with `make wlr_top_eco WLR_ECO_RESUME=1` |
| `make wlr_top_eco2` | the repair stage's second round on the first round's result (variant `eco2`, `runs/wlr_top_eco_4.rst`); `make -o wlr_top_eco wlr_top_eco2` takes the first round as it is |
| `make wlr_top_eco3` | the third round on the second's result (variant `eco3`), the top's hand-off variant (`runs/wlr_top_eco_5.rst`); `make -o wlr_top_eco -o wlr_top_eco2 wlr_top_eco3` takes the earlier rounds as they are |
| `make wlr_top_handoff` | GDS, LEF, Liberty, netlist, SPEF, per-mode SDC and scan chain descriptions of both levels into `build/handoff/` |
| `make own_checks` | the own checks on the sign-off outputs of both levels (see `doc/own_checks.rst`) |
| `make model` | the Murphi models with rumur (outside CI, about 15 minutes) |

CI passed in 21.8 minutes on commit `74e70fd`, from a fresh clone with an
empty home directory, beside the partition's detailed route on 8 threads.
Earlier, it passed in 27.2 minutes on commit `d1947b1`, run from a fresh clone with
an empty home directory while the partition's repair stage held 8 of the 15
cores (27.7 minutes on `e91720f` beside the partition's flow, 23.4 minutes
on `4b09b87` beside a sign-off run, 17.5 minutes alone on `26a7fcc`).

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
| `tests/` | Python tests; `tests/cases/` generated vectors; `tests/own/` failure cases of the own checks; `tests/faults/` faults that sign-off plants |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
