#!/usr/bin/env python3
# Targets across the two levels

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import own_netlist  # noqa: E402

# The specification's limits
SLVT_LIMIT_PCT = 28.0
MAX_CHAINS = 48
CHAIN_BALANCE = 0.05

# The floorplan check's utilization band, around the specification's 53% start
UTILIZATION_BAND = (50.0, 65.0)

# Registers at a port are held within 5% of the period or 30 ps of their own
# level's mean clock arrival, whichever is larger, and each level's budgets
# count from that mean. The means of the two levels are held to the same bar.
SKEW_SHARE = 0.05
SKEW_LEAST_PS = 30.0


class CannotRun(Exception):
    pass


def say(text):
    print(f"own_levels: {text}", flush=True)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not sizes:
        raise CannotRun("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    """Units, row boxes and component masters of a DEF."""
    units = None
    rows = []
    masters = []
    in_components = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and "MICRONS" in words:
            units = float(words[words.index("MICRONS") + 1])
        elif words[0] == "ROW":
            rows.append((int(words[3]), int(words[4]), words[2], words[5], int(words[7]), int(words[9]), int(words[11])))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            in_components = False
        elif in_components and words[0] == "-":
            masters.append(words[2])
    if units is None or not rows or not masters:
        raise CannotRun(f"{path}: no units, rows or components")
    return units, rows, masters


def utilization(def_path, sizes):
    """Cells, taps and macros over the core, which the rows span."""
    units, rows, masters = read_def(def_path)
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        raise CannotRun(f"no LEF size for {', '.join(missing[:5])}")
    height = min(sizes[master][1] for master in masters if own_netlist.level_of(master))
    x1 = min(row[0] for row in rows) / units
    y1 = min(row[1] for row in rows) / units
    x2 = max(row[0] + row[4] * row[6] for row in rows) / units
    y2 = max(row[1] for row in rows) / units + height
    used = sum(sizes[master][0] * sizes[master][1] for master in masters if not re.match(r"(FILLER|DECAP)", master))
    return 100.0 * used / ((x2 - x1) * (y2 - y1)), x2 - x1, y2 - y1


def slvt_share(cells, sizes):
    counts = {}
    areas = {}
    for instance in cells:
        flavour = own_netlist.level_of(instance.master)
        if flavour is None or own_netlist.is_physical(instance.master):
            continue
        counts[flavour] = counts.get(flavour, 0) + 1
        width, height = sizes.get(instance.master, (0.0, 0.0))
        areas[flavour] = areas.get(flavour, 0.0) + width * height
    total = sum(counts.values())
    if total == 0:
        raise CannotRun("no standard cell in the netlist")
    area = sum(areas.values())
    return 100.0 * counts.get("SL", 0) / total, total, (100.0 * areas.get("SL", 0) / area) if area else None


def main():
    parser = argparse.ArgumentParser(description="SLVT share, utilization, scan chains and clocks across levels")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top", default="wlr_top")
    parser.add_argument("--partition", default="wlr_channel")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flat-timing", required=True, help="flat_timing.json of own_flat_timing")
    parser.add_argument("--chains", action="append", default=[],
                        help="scan_chains.txt as FILE, or INSTANCE:OFFSET:FILE for a partition's, held to the trace")
    arguments = parser.parse_args()
    problems = []

    def judge(ok, text):
        say(("pass: " if ok else "FAIL: ") + text)
        if not ok:
            problems.append(text)

    try:
        for path in [arguments.top_netlist, arguments.partition_netlist, arguments.partition_def,
                     arguments.flat_timing, *arguments.lef]:
            if not pathlib.Path(path).is_file():
                raise CannotRun(f"{path} is missing")
        sizes = read_lef_sizes(arguments.lef)

        # SLVT share at each level, by count of standard cells
        say("reading the netlists")
        modules = own_netlist.read_netlists([arguments.top_netlist, arguments.partition_netlist])
        if arguments.partition not in modules or arguments.top not in modules:
            raise CannotRun(f"the netlists do not define both {arguments.top} and {arguments.partition}")
        for level in (arguments.top, arguments.partition):
            share, total, area_share = slvt_share(modules[level].instances.values(), sizes)
            area_text = f", {area_share:.1f}% by area" if area_share is not None else ""
            judge(share <= SLVT_LIMIT_PCT,
                  f"{level}: SLVT {share:.1f}% of {total} standard cells by count{area_text}, limit {SLVT_LIMIT_PCT:g}%")

        # Partition utilization
        percent, width, height = utilization(arguments.partition_def, sizes)
        low, high = UTILIZATION_BAND
        judge(low <= percent <= high,
              f"{arguments.partition}: utilization {percent:.1f}% of a {width:.2f} x {height:.2f} um core, band {low:g} to {high:g}%")

        # Scan chains over both levels, lockup latches counted
        design = own_netlist.Design(modules, arguments.top).connect()
        count = len(modules[arguments.top].port_bits("scan_in"))
        judge(count <= MAX_CHAINS, f"{count} scan chains, at most {MAX_CHAINS}")
        lengths = {}
        flops = {}
        for index in range(count):
            try:
                chain = own_netlist.trace_chain(design, f"scan_in[{index}]", f"scan_out[{index}]")
                lengths[index] = chain.length
                flops[index] = len(chain.flops)
            except own_netlist.NetlistError as error:
                judge(False, str(error))

        # Hold the traced chains to the chain descriptions, where they are given
        if arguments.chains:
            described, joined = own_netlist.join_chain_files(own_netlist.chain_arguments(arguments.chains))
            for problem in joined:
                judge(False, problem)
            differ = [index for index in flops if described.get(index, (None, None))[1] != flops[index]]
            for index in differ[:8]:
                judge(False, f"chain {index}: the description gives "
                             f"{described[index][1] if index in described else 'no'} flops, the netlist {flops[index]}")
            judge(not differ and not joined and len(described) == count,
                  f"{len(described)} described chains, {len(flops) - len(differ)} of {count} traced chains "
                  f"with the described flop count")
        if lengths:
            longest = max(lengths.values())
            shortest = min(lengths.values())
            short = sorted(index for index, length in lengths.items() if length < (1 - CHAIN_BALANCE) * longest)
            judge(not short, f"chains of {shortest} to {longest} elements with lockup latches, "
                             f"{len(short)} shorter than {100 * (1 - CHAIN_BALANCE):g}% of the longest"
                             + (f" ({', '.join(map(str, short[:8]))})" if short else ""))

        # Clock arrival across levels, from the flat timing sessions
        flat = json.loads(pathlib.Path(arguments.flat_timing).read_text())
        sessions = flat.get("sessions")
        if not sessions:
            raise CannotRun(f"{arguments.flat_timing} holds no complete session")
        for key, figures in sorted(sessions.items()):
            try:
                period_ps = 1000 * float(figures["period_ns"])
                top = figures["clock_top_registers_ps"].split()
                bar = max(SKEW_SHARE * period_ps, SKEW_LEAST_PS)
                for instance in flat["instances"]:
                    registers = figures[f"clock_registers_{instance}_ps"].split()
                    pin = figures[f"clock_pin_{instance}_ps"].split()
                    if "none" in (top[0], registers[0], pin[0]):
                        raise CannotRun(f"{key}: no clock arrival measured at {instance} or the top")
                    apart = float(registers[2]) - float(top[2])
                    judge(abs(apart) <= bar,
                          f"{key} {instance}: clock at the pin {float(pin[2]):.1f} ps, own insertion "
                          f"{float(registers[2]) - float(pin[2]):.1f} ps, registers' mean {float(registers[2]):.1f} ps "
                          f"against the top's {float(top[2]):.1f} ps, {apart:+.1f} ps apart, bar {bar:.0f} ps")
            except (KeyError, IndexError, ValueError) as error:
                raise CannotRun(f"{key}: unreadable clock figures ({error})")

        # Clock-pin slew, where the constraints limit it
        limit = flat.get("clock_slew_limit_ps")
        if limit is None:
            say("note: the constraints set no clock-path slew limit (set_max_transition -clock_path), so none is judged")
        else:
            for key, figures in sorted(sessions.items()):
                if "clock_slew_worst_ps" not in figures:
                    raise CannotRun(f"{key}: no clock slew was measured")
                worst, pin = figures["clock_slew_worst_ps"].split(" ", 1)
                judge(float(worst) <= limit, f"{key}: clock slew {float(worst):.1f} ps at {pin} over "
                                             f"{figures['clock_slew_pins']} pins, limit {limit:g} ps")
    except (CannotRun, own_netlist.NetlistError, OSError, json.JSONDecodeError) as error:
        say(f"FAIL: cannot run: {error}")
        return 1

    if problems:
        say(f"FAIL ({len(problems)} problems)")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
