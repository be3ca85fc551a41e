#!/usr/bin/env python3
# Memory BIST from the TAP on the final netlist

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

HERE = pathlib.Path(__file__).resolve().parent
BENCH = HERE / "own_bist_tb.sv"
MACROS = 27


class CannotRun(Exception):
    pass


def say(text):
    print(f"own_netlist_bist: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run memory BIST through the TAP on the final netlist")
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist, then the partition's")
    parser.add_argument("--top", default="wlr_top")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    try:
        if shutil.which(arguments.verilator) is None:
            raise CannotRun(f"{arguments.verilator} is not installed")
        for path in arguments.netlist:
            if not pathlib.Path(path).is_file():
                raise CannotRun(f"netlist {path} is missing")

        # Link the levels and count the macros
        say("reading " + ", ".join(arguments.netlist))
        modules = own_netlist.read_netlists(arguments.netlist)
        design = own_netlist.Design(modules, arguments.top)
        macros = sorted(path for path, instance in design.cells.items() if instance.master.startswith("fakeram"))
        say(f"{len(design.cells)} cells, {len(macros)} SRAM macros")
        if len(macros) != MACROS:
            raise CannotRun(f"{len(macros)} SRAM macros in the netlist, {MACROS} expected")
        models = own_models.build(own_models.masters_of(design), out / "models")

        say(f"compiling with Verilator on {arguments.threads} threads")
        build = out / "obj"
        if build.exists():
            shutil.rmtree(build)
        command = [arguments.verilator, "--binary", "--timing", "-j", str(arguments.threads),
                   "--top-module", "own_bist_tb", "--Mdir", str(build), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1", f"-I{HERE}",
                   *map(str, models), *arguments.netlist, str(BENCH)]
        with open(out / "build.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        if result.returncode != 0:
            raise CannotRun(f"Verilator failed, see {out / 'build.log'}")

        say("running BIST through the TAP")
        with open(out / "run.log", "w") as log:
            result = subprocess.run([str(build / "Vown_bist_tb"), f"+verilator+seed+{arguments.seed}",
                                     "+verilator+rand+reset+2"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        text = (out / "run.log").read_text(errors="replace")
        for line in text.splitlines():
            if line.startswith("own_bist_tb") or line.startswith("BIST"):
                print(line)
        verdict = re.search(r"^BIST (PASS|FAIL).*$", text, re.M)
        if result.returncode != 0 or not verdict:
            raise CannotRun(f"the simulation ended without a verdict, see {out / 'run.log'}")
        judged = re.findall(r"^own_bist_tb: macro (\d+): (pass|FAIL)", text, re.M)
        if verdict.group(1) == "PASS" and len(judged) != MACROS:
            raise CannotRun(f"{len(judged)} macros read back, {MACROS} expected")
    except subprocess.TimeoutExpired as error:
        say(f"FAIL: cannot run: {error.cmd[0]} timed out after {arguments.timeout} s")
        return 1
    except (CannotRun, own_netlist.NetlistError, own_models.ModelError, FileNotFoundError, OSError) as error:
        say(f"FAIL: cannot run: {error}")
        return 1

    minutes = (time.time() - started) / 60
    if verdict.group(1) != "PASS":
        say(f"FAIL ({minutes:.1f} min)")
        return 1
    say(f"PASS ({minutes:.1f} min)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
