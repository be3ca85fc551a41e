#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import own_models  # noqa: E402
import own_netlist  # noqa: E402

EXTRA_CYCLES = 256
PERIOD_NS = 10


class CannotRun(Exception):
    pass


def say(text):
    print(f"own_scan_shift: {text}", flush=True)


def parse_hold(pairs):
    holds = {}
    for pair in pairs:
        match = re.match(r"^(\w+)=([01])$", pair)
        if not match:
            raise CannotRun(f"--hold '{pair}' is not PORT=0 or PORT=1")
        holds[match.group(1)] = int(match.group(2))
    return holds


def listed_chains(arguments):
    """Chains described by the chain files, by top-level scan_in bit, and the problems in joining them."""
    return own_netlist.join_chain_files(own_netlist.chain_arguments(arguments.chains))


def testbench(module, chains, lengths, clocks, holds, seed):
    """A testbench that shifts a random pattern through every chain at once.

    lengths gives each chain's expected delay in cycles, its flop count in the chain description.
    """
    longest = max(max(chain.length for chain in chains.values()), max(lengths.values()))
    cycles = longest + EXTRA_CYCLES
    indexes = sorted(chains)
    lines = ["`timescale 1ns/1ps", "", "module own_scan_tb;", ""]
    for port in module.ports:
        width = module.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  logic {declared}{port};")
    lines += ["", f"  localparam int CHAINS = {len(indexes)};", f"  localparam int CYCLES = {cycles};"]
    lines.append("  int length [CHAINS] = '{" + ", ".join(str(lengths[i]) for i in indexes) + "};")
    lines.append("  bit parity [CHAINS] = '{" + ", ".join(str(chains[i].inversions) for i in indexes) + "};")
    lines.append("  int port_bit [CHAINS] = '{" + ", ".join(str(i) for i in indexes) + "};")
    lines += ["  bit shifted_in [CHAINS][CYCLES];", "  bit shifted_out [CHAINS][CYCLES];", ""]
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines += [f"  {module.name} dut (", connections, "  );", ""]

    lines += ["  initial begin", "    int errors;", "    int failed;", f"    void'($urandom({seed}));"]
    for port in module.ports:
        if module.directions.get(port) == "input":
            value = 1 if holds.get(port) else 0
            lines.append(f"    {port} = '{value};")
    lines.append(f"    $display(\"own_scan_tb: shifting %0d chains for %0d cycles\", CHAINS, CYCLES);")
    lines += ["    #5;", "    for (int cycle = 0; cycle < CYCLES; cycle++) begin"]

    # Sample each output while the lockup latches are open, then drive the next bit
    lines.append("      #2;")
    for position, index in enumerate(indexes):
        lines.append(f"      shifted_out[{position}][cycle] = scan_out[{index}];")
        lines.append(f"      shifted_in[{position}][cycle] = 1'($urandom);")
        lines.append(f"      scan_in[{index}] = shifted_in[{position}][cycle];")
    half = PERIOD_NS // 2
    lines.append(f"      #{half - 2};")
    lines.append("      " + " ".join(f"{clock} = 1;" for clock in clocks))
    lines.append(f"      #{half};")
    lines.append("      " + " ".join(f"{clock} = 0;" for clock in clocks))
    lines += ["    end", ""]

    # Compare each chain's output with its input delayed by the chain length
    lines += [
        "    failed = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      errors = 0;",
        "      for (int cycle = length[c]; cycle < CYCLES; cycle++) begin",
        "        if (shifted_out[c][cycle] !== (shifted_in[c][cycle - length[c]] ^ parity[c])) errors++;",
        "      end",
        "      if (errors == 0 && parity[c]) begin",
        "        $display(\"own_scan_tb: chain %0d: %0d bits out inverted after %0d cycles, pass\", port_bit[c],",
        "                 CYCLES - length[c], length[c]);",
        "      end else if (errors == 0) begin",
        "        $display(\"own_scan_tb: chain %0d: %0d bits out after %0d cycles, pass\", port_bit[c],",
        "                 CYCLES - length[c], length[c]);",
        "      end else begin",
        "        int found;",
        "        found = -1;",
        "        for (int delay = 0; delay < CYCLES - 64 && found < 0; delay++) begin",
        "          for (int invert = 0; invert < 2 && found < 0; invert++) begin",
        "            int wrong;",
        "            wrong = 0;",
        "            for (int cycle = delay; cycle < CYCLES; cycle++) begin",
        "              if (shifted_out[c][cycle] !== (shifted_in[c][cycle - delay] ^ invert[0])) wrong++;",
        "            end",
        "            if (wrong == 0) found = 2 * delay + invert;",
        "          end",
        "        end",
        "        failed++;",
        "        if (found >= 0) begin",
        "          $display(\"own_scan_tb: chain %0d: FAIL, %0d wrong bits; it shifts out after %0d cycles, inverted %0d, where %0d cycles, inverted %0d, are expected\",",
        "                   port_bit[c], errors, found / 2, found % 2, length[c], parity[c]);",
        "        end else begin",
        "          $display(\"own_scan_tb: chain %0d: FAIL, %0d of %0d bits wrong, and no shift of the input matches\",",
        "                   port_bit[c], errors, CYCLES - length[c]);",
        "        end",
        "      end",
        "    end",
        "    if (failed == 0) $display(\"SCAN SHIFT PASS\");",
        "    else $display(\"SCAN SHIFT FAIL: %0d chains\", failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", cycles


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist")
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", default=[],
                        help="scan_chains.txt as FILE, or INSTANCE:OFFSET:FILE for a partition's")
    parser.add_argument("--expect-chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock ports pulsed in shift")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    started = time.time()

    try:
        if shutil.which(arguments.verilator) is None:
            raise CannotRun(f"{arguments.verilator} is not installed")
        if not arguments.clock:
            raise CannotRun("no clock port given")
        holds = parse_hold(arguments.hold)
        for path in arguments.netlist:
            if not pathlib.Path(path).is_file():
                raise CannotRun(f"netlist {path} is missing")

        # Trace every chain from its scan_in bit
        say("reading " + ", ".join(arguments.netlist))
        modules = own_netlist.read_netlists(arguments.netlist)
        design = own_netlist.Design(modules, arguments.top).connect()
        module = modules[arguments.top]
        for port in ["scan_in", "scan_out"] + arguments.clock + list(holds):
            if port not in module.ports:
                raise CannotRun(f"{arguments.top} has no port {port}")
        count = len(module.port_bits("scan_in"))
        if count != arguments.expect_chains or len(module.port_bits("scan_out")) != count:
            raise CannotRun(f"{arguments.top} has {count} scan inputs, {arguments.expect_chains} chains expected")
        chains = {}
        problems = []
        for index in range(count):
            try:
                chains[index] = own_netlist.trace_chain(design, f"scan_in[{index}]", f"scan_out[{index}]")
            except own_netlist.NetlistError as error:
                problems.append(str(error))
        say(f"traced {len(chains)} of {count} chains in {len(design.cells)} cells")

        # Hold the traced chains to the chain files
        described, joined = listed_chains(arguments)
        problems.extend(joined)
        lengths = {}
        for index, chain in sorted(chains.items()):
            if index not in described:
                problems.append(f"chain {index} is in no chain file")
                lengths[index] = len(chain.flops)
                continue
            lengths[index] = described[index][1]
            path, listed_count, members = described[index]
            unknown = [member for member in members if member not in design.cells]
            listed = set(members)
            traced = [member for member in chain.order if member in listed]
            left_out = [flop for flop in chain.flops if flop not in listed]
            if unknown:
                problems.append(f"chain {index}: {path} lists {len(unknown)} cells that the netlist lacks, such as {unknown[0]}")
            elif traced != members:
                first = next(i for i, (a, b) in enumerate(zip(members + [None], traced + [None])) if a != b)
                problems.append(f"chain {index}: the netlist's order leaves {path} at its cell {first} ({members[first] if first < len(members) else 'end'})")
            if left_out:
                scopes = sorted({flop.rsplit("/", 1)[0] if "/" in flop else "the top" for flop in left_out})
                problems.append(f"chain {index}: the description leaves out {len(left_out)} traced flops, "
                                f"in {', '.join(scopes)}, such as {left_out[0]}")
            flops = [member for member in members if own_netlist.is_scan_flop(design.cells[member].master)] if not unknown else []
            if not unknown and not (listed_count == len(flops) == len(chain.flops)):
                problems.append(f"chain {index}: {path} gives {listed_count} flops and lists {len(flops)}, "
                                f"and the netlist has {len(chain.flops)}")
        for index in sorted(set(described) - set(range(count))):
            problems.append(f"{described[index][0]} lists chain {index}, which has no port")

        if not chains:
            raise CannotRun("no chain could be traced: " + "; ".join(problems[:3]))

        # Build models and the testbench
        say("writing cell models")
        models = own_models.build(own_models.masters_of(design), out / "models")
        say(f"expecting each chain's bits after as many cycles as its description counts flops, "
            f"{min(lengths.values())} to {max(lengths.values())}")
        bench, cycles = testbench(module, chains, lengths, arguments.clock, holds, arguments.seed)
        bench_path = out / "own_scan_tb.sv"
        bench_path.write_text("// Generated by scripts/own_scan_shift.py\n" + bench)

        say(f"compiling {len(design.cells)} cells with Verilator on {arguments.threads} threads")
        build = out / "obj"
        if build.exists():
            shutil.rmtree(build)
        command = [arguments.verilator, "--binary", "--timing", "-j", str(arguments.threads),
                   "--top-module", "own_scan_tb", "--Mdir", str(build), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
                   *map(str, models), *arguments.netlist, str(bench_path)]
        with open(out / "build.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        if result.returncode != 0:
            raise CannotRun(f"Verilator failed, see {out / 'build.log'}")

        say(f"shifting {cycles} cycles through {len(chains)} chains")
        with open(out / "run.log", "w") as log:
            result = subprocess.run([str(build / "Vown_scan_tb"), f"+verilator+seed+{arguments.seed}",
                                     "+verilator+rand+reset+2"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        text = (out / "run.log").read_text(errors="replace")
        for line in text.splitlines():
            if line.startswith("own_scan_tb") and ("FAIL" in line or "pass" in line):
                print(line)
        if result.returncode != 0 or not re.search(r"^SCAN SHIFT (PASS|FAIL)", text, re.M):
            raise CannotRun(f"the simulation ended without a verdict, see {out / 'run.log'}")
        if "SCAN SHIFT PASS" not in text:
            problems.append(re.search(r"^SCAN SHIFT FAIL.*$", text, re.M).group(0))
    except subprocess.TimeoutExpired as error:
        say(f"FAIL: cannot run: {error.cmd[0]} timed out after {arguments.timeout} s")
        return 1
    except (CannotRun, own_netlist.NetlistError, own_models.ModelError, FileNotFoundError, OSError) as error:
        say(f"FAIL: cannot run: {error}")
        return 1

    for problem in problems:
        say(problem)
    minutes = (time.time() - started) / 60
    if problems:
        say(f"FAIL: {len(problems)} problems, {len(chains)} of {arguments.expect_chains} chains simulated ({minutes:.1f} min)")
        return 1
    say(f"PASS: {len(chains)} chains, {sum(c.length for c in chains.values())} elements ({minutes:.1f} min)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
