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

![Routed top of run top-route-5, whose hand-off top-swap-1 has the same layout, cells coloured by kind: the four partitions and three SRAMs (dark), the clock tree (red) in the centre column and along the north band with its taps down to each partition, the request bus repeaters (blue) along the band's bottom rows above the partitions' north-edge pins, hold buffers (green), repair buffers (orange) and logic (grey)](runs/wlr_top_route.png)

**Status: the channel partition is signed off on this commit's flow; the
top is not.** Release 1.0 (see "Release 1.0" below) was made with the top's
listed misses open. Since then the machine that held every database was
replaced, the partition was built again from an empty build and signed off,
and the top was built again on its views, routed and repaired, not signed
off.

- The channel partition's hand-off is run ch-eco-5 (flow variant `eco`):
  its base ch-route-6 was built by `make wlr_channel_final` from an empty
  `build/` on the flow files of commit `e91720f`, and its repair stage by
  `make wlr_channel_eco` on the flow files of commit `b68aa35`
  (`runs/wlr_channel_eco_5.rst`). Its whole sign-off run gives **SIGNOFF
  PASS**, 28 checks passed (`runs/signoff_wlr_channel_eco_5.txt`): setup
  +7.5 ps at SS, hold +7.3 ps at FF, port-register skew 43.8 ps. Its base
  flow no longer sets the flow-only fanout limit, its SDC lets the media
  response's tag and valid arrive 60 ps early for hold, which the top's
  clock needs, and its repair stage delays port registers more than 40 ps
  ahead of the mean (ch-eco-3, without that step, missed port skew at 52.4
  ps; ch-eco-4, with it, left one new clock net unrouted).
- Release 1.0's hand-offs (ch-eco-1 and top-swap-1) were lost with the
  machine, and the flow of this commit builds neither of them again: the
  partition's SDC and base flow changed, and the top's hand-off is now its
  repair stage's variant `eco`. Release 1.0's own figures stay in
  `runs/signoff_wlr_top.txt` and `runs/signoff_wlr_top_release.txt`.
- The top built again on the signed-off partition's views (top-route-7,
  flow variant `base`, the flow files of commit `341990a`;
  `runs/wlr_top_route_7.rst`) was routed with no router violations, and
  its repair stage (top-eco-3, flow variant `eco`, the top's hand-off;
  `runs/wlr_top_eco_3.rst`) routed every net again with no violations. The
  flow's final report on top-eco-3 reads -60.6 ps of setup at slow (22
  endpoints, from -96.7 ps on top-route-7), 27 hold misses at fast (from
  1,230; worst -32.4 ps) and 30 slew misses (from 27). Its whole sign-off
  run is under "Targets and results". The top of this commit is not signed
  off.
- `signoff/pending` lists every open check with its figure and reason.

## Targets and results

The RTL is frozen at commit `a9ea0ef`. The partition's figures are from
its whole sign-off run on ch-eco-5, whose base was built on this machine
from an empty build on the flow files of commit `e91720f` and whose repair
stage ran on those of commit `b68aa35`
(`runs/signoff_wlr_channel_eco_5.txt`). The top's figures are release
1.0's: its whole sign-off run on top-swap-1 (`runs/signoff_wlr_top.txt`,
with ch-eco-1 inside), and the own checks on those outputs. The top routed
on this commit's flow (top-route-7) has no sign-off run yet; its flow's own
final report is in `runs/wlr_top_route_7.rst`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput, uniform writes with gap moves | at least 1.0 request a cycle | 1.00 | bench `+test=workload` |
| Host request to media command | at most 14 cycles | 11 | bench `+test=latency` |
| Setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | partition +7.5 ps (ch-eco-5); top -38.9 ps in func, capture and mbist, 98 endpoints, worst `host_rsp_ready` into the enable of the response's host clock gate, the request bus into `u_channel3` among the rest, TT and FF met (top-swap-1; -71.7 ps in top-route-5); flat across both levels -44.5 ps, 5.6 ps from the views' figure (`make own_flat_timing`) | `runs/signoff_wlr_channel_eco_5.txt`, `runs/signoff_wlr_top.txt` |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | partition +7.3 ps at FF, the media tag and valid held to a -60 ps budget (ch-eco-5); top -30.7 ps at FF and -15.0 ps at TT, 29 endpoints, all on the media inputs into `u_channel3` (top-swap-1, as in top-route-5; -95.5 ps on 819 in top-route-4); flat -41.4 ps at fast in shift, -35.2 ps in func, and -16.9 ps at slow, all on the media inputs into `u_channel3` | same |
| Slew | the kit's 320 ps | partition none over (ch-eco-5); top 38 pins over at SS, 1 at TT, 6 at FF, worst 491 ps (top-swap-1, as in top-route-5; 97 at SS in top-route-4) | same |
| Clocks | port registers within 50 ps of their mean, clock-pin slew at most 60 ps at TT | partition port-register skew 43.8 ps, clock-pin slew 58.0 ps at TT (ch-eco-5); top port-register skew 60.1 ps at SS, 60.4 ps at TT, 61.7 ps at FF; clock-pin slew 135 ps at TT on 40 pins (top-swap-1; 295 ps and 244 ps in top-route-4) | same |
| Routing, DRC, LVS | clean | partition clean, DRC in the 55 of 273 windows that the deck samples (ch-eco-5); top routed with 0 router violations, LVS passes, DRC passes in the 384 windows of 1,920 that the deck samples (425,527 markers in 19 rules that stock blocks break too are not judged) (top-swap-1) | same |
| Static IR drop | 3% at 1.25 times the heaviest draw (top 1.8%, partition 0.6%) | partition 0.34% against its 0.6% (ch-eco-5); top within its 1.8% (top-swap-1); summed at the partitions at most 1.44% (VDD at `u_channel3`) against 2.40% | same, `make own_ir` |
| SLVT share | at most 28% of cells, each level | partition 7.9% by a count of ch-eco-5's final netlist, 4,443 of 56,559 cells (8.0% on ch-eco-1 by `make own_levels`); top 4.8% (top-swap-1) | `make own_levels`, `runs/wlr_channel_eco_5.rst` |
| Clock across levels | the partitions' registers within 50 ps of the top's | -34.4 to +9.5 ps at slow, -9.2 to +28.8 ps at fast in func, capture and mbist (top-swap-1 with ch-eco-1; -53.4 to +102.6 ps on top-route-4) | `make own_levels` |
| Scan | at most 48 chains within 5% | 48 chains of 1,364 to 1,370 flops (partition chains continue through top segments); shift simulation passes through all 48 at the top (top-swap-1) and the partition's 11 alone (ch-eco-5) | `make own_netlist_sims` (top-swap-1, ch-eco-1), `own_scan_shift.py` (ch-eco-5) |
| Memory BIST | all 27 macros pass from the TAP within 50,000 cycles on the final netlist | 27 of 27 pass, 5,683 cycles from the request; a stuck read bit planted in macro 13 reads back as its fail alone | `make own_netlist_sims` (top-swap-1) |
| Four-state reset | no control output unknown after reset | passes (1,390 cycles) | `make own_netlist_sims` (top-swap-1) |
| Size | about 22,000 cells a partition, 104,000 placed | partition 47,632 cells synthesized (`REGIONS` 8), 56,559 placed (ch-eco-5); top 112,438 um2 of cells with the partitions (61%) | `runs/wlr_channel_eco_5.rst`, `runs/wlr_top_route_5.rst` |
| Spare-table capacity | stated from the project's own simulation | median 778 random retirements to the first refused install | `model/spare_capacity.py` |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.6% of branches | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 in control logic | top 29 of 30 and 18 of 20; partition 26 of 30 and 20 of 20; every survivor argued equivalent in `runs/bench_mutants_s5.rst` | signoff mutants |


## What is closed and what is open

Closed: the specification, interface and design review documents; the
reference model and the Murphi models of the ordering rules; the full RTL of
both levels, frozen at `a9ea0ef` (`REGIONS` 8); the self-checking top-level
testbench, whose runs pass on the RTL with 98.9% line and 98.6% branch
coverage and catch the mutant bars at both levels; per-mode constraints of
both levels; the partition from an empty build through its repair stage with
no router violations and SIGNOFF PASS (ch-eco-5);
release 1.0, whose partition ch-eco-1 was signed off and whose hand-off
files, netlist simulations (memory BIST from the TAP with a planted fault,
scan shift through all 48 chains, the four-state reset check) and own checks
ran on top-swap-1 with ch-eco-1; the project's own checks, written and seen
to fail on bad inputs (see `doc/own_checks.rst`).

Open:

- The top is routed on this commit's flow but not repaired or signed off.
  Built on ch-route-6's views (top-route-6) it stopped at global route at
  -131.7 ps of setup (`runs/wlr_top_route_6.rst`). Probes of that build
  found why (`runs/wlr_top_route_7.rst`): each request register's output
  inverter, which drives the bus, sat 80 to 140 um from its register, and
  the bus's repeater nets ran on M2; and 2,026 of the 2,148 flop-to-flop
  pairs behind the hold buffers crossed from one gated tree to another in
  scan order. The flow now puts the inverters beside their registers,
  orders scan runs by clock arrival after the tree and reads the
  constraints again on the finished tree. Built again on ch-eco-5's views
  (top-route-7), with wider gaps in the request driver's rows (commit
  `ffdc2f1`), the clock tree stage ended at -24.8 ps of setup at slow with
  4,255 hold buffers. Its global route had no overflow after 6 passes and
  its setup repair reached -55.1 ps (the media tags into `u_channel0` the
  worst). Its hold repair stalled on the top's SRAM inputs: on the global
  route's wires the SRAMs are clocked up to 220 ps after the registers
  that drive them at the fast corner (85 ps on the placement's estimate),
  because the trunk's east half detours around the band's full M4 and each
  SRAM's buffer hangs on a level-4 net far from its driver, and their
  address pins also end long setup paths, so no delay cell fixes them
  without breaking setup (a probe that tried took one pin to -241.7 ps of
  setup). The global route's hold repair now leaves the SRAM inputs out
  (commit `341990a`): 1,569 hold buffers, -16.8 ps left off the SRAMs and
  -64.1 ps on them. The detailed route then ended with no violations after
  9 passes (134.5 minutes), and the flow's final report reads -96.7 ps of
  setup at slow (`u_bist.bist_start` into `u_channel0`, behind a hold cell
  of 201 ps at slow), 1,230 hold misses and 27 slew misses; a partial
  sign-off run reads the same setup and slew and -68.2 ps of hold at FF on
  902 endpoints. The SRAMs'
  clock needs a fix in the tree itself. The late-gate step stays behind
  `WLR_TOP_LATE_GATES=1`, off by default (`runs/wlr_top_route_6.rst`).
- The media response's tag and valid into each partition now have a hold
  budget of -60 ps, which the partition meets (ch-eco-5, +7.3 ps at FF),
  so that the top's clock may lead a partition's registers by up to 60 ps
  on those inputs. Whether that closes hold at the top, where release 1.0
  missed by 30.7 ps on them, has not been measured.
- The last sign-off of a top is release 1.0's (top-swap-1): setup -38.9 ps
  at SS (98 endpoints), hold -30.7 ps at FF (29 endpoints), 38 slew misses
  at SS, port-register skew of about 60 ps against 50 and clock-pin slew of
  135 ps at TT; its release run gave SIGNOFF FAIL on slack, clocks and
  electrical (`runs/signoff_wlr_top_release.txt`). DRC of that top ran on
  the 384 of its 1,920 windows that the sign-off command draws.
- Flat timing, clock across levels, summed IR and the netlist simulations
  were last run on release 1.0's outputs; none has a top to run on at this
  commit.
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
- The bench build and its runs take about 53 s in the sign-off check (runs
  alone about 12 s), over the 40 s aim; most of it is the Verilator build.
- CI took 28.9 minutes on commit `fb2db3d` (25.5 on `5bb1c27`), from a
  fresh clone with an empty home, with the top's detailed route running
  beside it on 12 threads; over the aim of about 20. The mutant check is
  13 of those minutes.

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
| Partition sign-off | 26 min whole (ch-eco-1), 45 min as the release run, 40 min whole (ch-eco-3), 48 min whole (ch-eco-5) | 6 and 4 |
| Top sign-off | 51 (DRC the longest check, 48) min | 12 |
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
| `make wlr_top_eco` | the repair stage on the routed top (variant `eco`), which gives the top's hand-off (`runs/wlr_top_eco_2.rst`) |
| `make wlr_top_handoff` | GDS, LEF, Liberty, netlist, SPEF, per-mode SDC and scan chain descriptions of both levels into `build/handoff/` |
| `make own_checks` | the own checks on the sign-off outputs of both levels (see `doc/own_checks.rst`) |
| `make model` | the Murphi models with rumur (outside CI, about 15 minutes) |

CI passed in 27.2 minutes on commit `d1947b1`, run from a fresh clone with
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
| `tests/` | Python tests; `tests/cases/` generated vectors; `tests/own/` failure cases of the own checks |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
