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

**Status: the channel partition is signed off; the top is not.** This is
release 1.0 (see "Release 1.0" below), made with the top's listed misses
open. Figures below come from the runs named in each row; the top's are
from its whole sign-off run on top-swap-1, made on commit `37915aa`.

- The channel partition's hand-off is run ch-eco-1 (flow variant `eco`).
  Its whole `signoff run` gives SIGNOFF PASS with 27 checks passed, and its
  release run (`--release`) SIGNOFF PASS with 29
  (`runs/signoff_wlr_channel.txt`, `runs/signoff_wlr_channel_release.txt`).
- The top's hand-off is run top-swap-1 (flow variant `swap`): the routed
  top of top-route-5 (RTL of `a9ea0ef`, the partition's ch-eco-1 views and
  GDS) with 36 threshold swaps on its worst setup paths and no wire
  changed. Its release run gives SIGNOFF FAIL on slack, clocks and
  electrical alone, with 27 checks passed
  (`runs/signoff_wlr_top_release.txt`). Its whole sign-off run with `--record` gives SIGNOFF FAIL, whose one failed check, record, is a pending row that the run read at its start and that was removed minutes later (the run wrote the top's figures to `runs/signoff.csv`); 26 checks pass, DRC and LVS among them, and slack, clocks and electrical are open
  (`runs/signoff_wlr_top.txt`): setup -38.9 ps at SS (98 endpoints), hold -30.7 ps at FF on the media inputs into `u_channel3`, 38 slew misses at SS, port-register skew of about 60 ps against 50 and clock-pin slew of 135 ps at TT on 40 pins.
- The full repair stage on the routed top (top-eco-1) came out worse than
  its input, because a rerouted clock branch took a fourfold detour, and is
  not the hand-off (`runs/wlr_top_eco_1.rst`).
- `signoff/pending` lists every open check with its figure and reason.

## Targets and results

The RTL is frozen at commit `a9ea0ef`. The top's figures are from its
whole sign-off run on top-swap-1 (`runs/signoff_wlr_top.txt`) and the
partition's from its whole run on ch-eco-1; the own checks ran on the same
outputs (`make own_checks` targets, one by one), the partition's from its
release run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput, uniform writes with gap moves | at least 1.0 request a cycle | 1.00 | bench `+test=workload` |
| Host request to media command | at most 14 cycles | 11 | bench `+test=latency` |
| Setup at SS, 5% OCV, 30 ps uncertainty | no negative slack | partition +15.7 ps (ch-eco-1); top -38.9 ps in func, capture and mbist, 98 endpoints, worst `host_rsp_ready` into the enable of the response's host clock gate, the request bus into `u_channel3` among the rest, TT and FF met (top-swap-1; -71.7 ps in top-route-5); flat across both levels -44.5 ps, 5.6 ps from the views' figure (`make own_flat_timing`) | `runs/signoff_wlr_channel.txt`, `runs/signoff_wlr_top.txt` |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | partition +5.6 ps (ch-eco-1); top -30.7 ps at FF and -15.0 ps at TT, 29 endpoints, all on the media inputs into `u_channel3` (top-swap-1, as in top-route-5; -95.5 ps on 819 in top-route-4); flat -41.4 ps at fast in shift, -35.2 ps in func, and -16.9 ps at slow, all on the media inputs into `u_channel3` | same |
| Slew | the kit's 320 ps | partition none over (ch-eco-1); top 38 pins over at SS, 1 at TT, 6 at FF, worst 491 ps (top-swap-1, as in top-route-5; 97 at SS in top-route-4) | same |
| Clocks | port registers within 50 ps of their mean, clock-pin slew at most 60 ps at TT | partition pass (ch-eco-1); top port-register skew 60.1 ps at SS, 60.4 ps at TT, 61.7 ps at FF; clock-pin slew 135 ps at TT on 40 pins (top-swap-1; 295 ps and 244 ps in top-route-4) | same |
| Routing, DRC, LVS | clean | partition clean, DRC in the deck's sampled windows (ch-eco-1); top routed with 0 router violations, LVS passes, DRC passes in the 384 windows of 1,920 that the deck samples (425,527 markers in 19 rules that stock blocks break too are not judged) (top-swap-1) | same |
| Static IR drop | 3% at 1.25 times the heaviest draw (top 1.8%, partition 0.6%) | partition within its 0.6% (ch-eco-1); top within its 1.8% (top-swap-1); summed at the partitions at most 1.44% (VDD at `u_channel3`) against 2.40% | same, `make own_ir` |
| SLVT share | at most 28% of cells, each level | partition 8.0% (ch-eco-1); top 4.8% (top-swap-1) | `make own_levels` |
| Clock across levels | the partitions' registers within 50 ps of the top's | -34.4 to +9.5 ps at slow, -9.2 to +28.8 ps at fast in func, capture and mbist (top-swap-1 with ch-eco-1; -53.4 to +102.6 ps on top-route-4) | `make own_levels` |
| Scan | at most 48 chains within 5% | 48 chains of 1,364 to 1,370 flops (partition chains continue through top segments); shift simulation passes through all 48 at the top and the partition's 11 alone | `make own_netlist_sims` (top-swap-1, ch-eco-1) |
| Memory BIST | all 27 macros pass from the TAP within 50,000 cycles on the final netlist | 27 of 27 pass, 5,683 cycles from the request; a stuck read bit planted in macro 13 reads back as its fail alone | `make own_netlist_sims` (top-swap-1) |
| Four-state reset | no control output unknown after reset | passes (1,390 cycles) | `make own_netlist_sims` (top-swap-1) |
| Size | about 22,000 cells a partition, 104,000 placed | partition 47,638 cells synthesized (`REGIONS` 8), 55,060 routed; top 112,438 um2 of cells with the partitions (61%) | `runs/wlr_channel_route_2.rst`, `runs/wlr_top_route_5.rst` |
| Spare-table capacity | stated from the project's own simulation | median 778 random retirements to the first refused install | `model/spare_capacity.py` |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.6% of branches | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 in control logic | top 29 of 30 and 18 of 20; partition 26 of 30 and 20 of 20; every survivor argued equivalent in `runs/bench_mutants_s5.rst` | signoff mutants |


## What is closed and what is open

Closed: the specification, interface and design review documents; the
reference model and the Murphi models of the ordering rules; the full RTL of
both levels, frozen at `a9ea0ef` (`REGIONS` 8); the self-checking top-level
testbench, whose runs pass on the RTL with 98.9% line and 98.6% branch
coverage and catch the mutant bars at both levels; per-mode constraints of
both levels; both levels through GDS with no router violations; the channel
partition's sign-off (ch-eco-1, SIGNOFF PASS, its release run too); scan
of both levels (48 chains within 0.5%); the hand-off files of both levels
(`make wlr_top_handoff`, 24 files from ch-eco-1 and top-swap-1); the
netlist simulations of the hand-off (memory BIST from the TAP with a
planted fault, scan shift through all chains, the four-state reset check,
on top-swap-1 with ch-eco-1); the project's own checks, written, seen to
fail on bad inputs (see `doc/own_checks.rst`) and run on the hand-off.

Open:

- The top's timing (`runs/wlr_top_route_5.rst`, `runs/wlr_top_swap_1.rst`).
  Sign-off of top-swap-1 leaves setup -38.9 ps at SS (98 endpoints), hold
  -30.7 ps at FF (29 endpoints), 38 slew misses at SS, port-register skew
  of about 60 ps against 50 and clock-pin slew of 135 ps at TT. The media
  inputs into `u_channel3` cannot meet hold at FF and setup at SS with one
  delay: the partition needs them about 50 ps after the top's mean edge at
  FF, and the same path may take only about 50 ps beyond its budget at SS,
  where the delay that meets hold takes about 85 ps. The fix lies in the
  partition's media input paths or in the clock of the partitions against
  the top, and neither has been made. The threshold swaps stopped on
  `host_rsp_ready` into the enable of the response's host clock gate,
  whose cells are SLVT already; the request bus into `u_channel3` is among
  the remaining endpoints.
- The full repair stage on the routed top (`make wlr_top_eco`, run
  top-eco-1) fixes slew, clock-pin slew and port skew in its own timer but
  routes every changed clock net again, and one register-tree branch grew
  from 197 to 839 um of wire, which made the result far worse
  (`runs/wlr_top_eco_1.rst`). It needs clock changes on leaf nets only with
  the old wires kept, and has not been run again.
- DRC of the top ran on the 384 of its 1,920 windows that the sign-off command draws; the other windows have not been checked (`signoff run --seed` draws others).
- The top's release run (`signoff run signoff/wlr_top.toml --release`,
  `runs/signoff_wlr_top_release.txt`) gives SIGNOFF FAIL: under
  `--release` the open slack, clocks and electrical checks fail; its other
  27 checks pass, record among them.
- The partition's base flow without the fanout limit (run ch-route-5)
  leaves no slew miss after routing and 4 setup endpoints of 4.6 ps, but it
  is not the hand-off: the hand-off stays ch-eco-1, whose views the top
  uses. `make wlr_channel_eco` has not been repeated from an empty build,
  and `flow/eco.tcl` has changed since ch-eco-1 was made (the flow's barred
  cells are now set in the stage; ch-eco-1's stage repaired no hold, so only
  its two `repair_design` buffers could differ).
- `make signoff` has not been run in one go from a clean checkout; its
  time in "Release 1.0" is the sum of the stages' measured times.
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
  is the partition's idle refusal, which the top always makes first.
- The bench build and its runs take about 53 s in the sign-off check (runs
  alone about 12 s), over the 40 s aim; most of it is the Verilator build.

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
| Partition sign-off | 26 min whole (ch-eco-1), 45 min as the release run | 6 and 4 |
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
| `make wlr_top_swap` | threshold swaps on the routed top (variant `swap`), which give the top's hand-off |
| `make wlr_top_eco` | the full repair stage on the routed top (variant `eco`); not the hand-off, see `runs/wlr_top_eco_1.rst` |
| `make wlr_top_handoff` | GDS, LEF, Liberty, netlist, SPEF, per-mode SDC and scan chain descriptions of both levels into `build/handoff/` |
| `make own_checks` | the own checks on the sign-off outputs of both levels (see `doc/own_checks.rst`) |
| `make model` | the Murphi models with rumur (outside CI, about 15 minutes) |

CI passed in 23.4 minutes on commit `4b09b87`, run from a fresh clone with an
empty home directory while a sign-off run held 11 of the 15 cores (17.5
minutes alone on `26a7fcc`).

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
