#!/usr/bin/env python3
# Four-state check of the control outputs after reset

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
BENCH = HERE / "own_xcheck_tb.sv"


class CannotRun(Exception):
    pass


def say(text):
    print(f"own_xcheck: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Icarus simulation of the final netlist: no control output unknown after reset")
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist, then the partition's")
    parser.add_argument("--top", default="wlr_top")
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    try:
        for tool in (arguments.iverilog, arguments.vvp):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} is not installed")
        for path in arguments.netlist:
            if not pathlib.Path(path).is_file():
                raise CannotRun(f"netlist {path} is missing")

        # Link the levels and write models for every master
        say("reading " + ", ".join(arguments.netlist))
        modules = own_netlist.read_netlists(arguments.netlist)
        design = own_netlist.Design(modules, arguments.top)
        unlinked = sorted({instance.master for instance in design.cells.values()
                           if instance.master in ("wlr_channel",)})
        if unlinked:
            raise CannotRun(f"{', '.join(unlinked)} has no netlist")
        say(f"{len(design.cells)} cells; writing cell models")
        models = own_models.build(own_models.masters_of(design), out / "models")

        # Compile and run in Icarus, four-state, with memories unknown at the start
        say("compiling with Icarus")
        image = out / "own_xcheck.vvp"
        command = [arguments.iverilog, "-g2012", "-o", str(image), "-s", "own_xcheck_tb", "-I", str(HERE),
                   *map(str, models), *arguments.netlist, str(BENCH)]
        with open(out / "build.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        if result.returncode != 0:
            raise CannotRun(f"Icarus failed, see {out / 'build.log'}")

        say("simulating reset, initialization and a few requests")
        with open(out / "run.log", "w") as log:
            result = subprocess.run([arguments.vvp, "-n", str(image)], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        text = (out / "run.log").read_text(errors="replace")
        for line in text.splitlines():
            if line.startswith("own_xcheck_tb") or line.startswith("XCHECK"):
                print(line)
        verdict = re.search(r"^XCHECK (PASS|FAIL).*$", text, re.M)
        if result.returncode != 0 or not verdict:
            raise CannotRun(f"the simulation ended without a verdict, see {out / 'run.log'}")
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
