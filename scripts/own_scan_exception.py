#!/usr/bin/env python3
# Proof of the scan data exceptions between the levels

import argparse
import gzip
import itertools
import re
import sys

import own_netlist


def say(text):
    print(f"own_scan_exception: {text}", flush=True)


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def next_state_functions(liberty_files):
    """The next_state expression of every scan flop in the libraries."""
    functions = {}
    for path in liberty_files:
        text = read_liberty(path)
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            if not match.group(1).startswith("SDF"):
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            found = re.search(r'next_state\s*:\s*"([^"]+)"', text[match.start():end])
            if found is None:
                raise own_netlist.NetlistError(f"{path}: {match.group(1)} has no next_state")
            functions[match.group(1)] = found.group(1)
    if not functions:
        raise own_netlist.NetlistError("no scan flop in the Liberty files")
    return functions


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    python = python.replace("&", " and ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", python)) - {"not", "and", "or"}
    missing = names - set(values)
    if missing:
        raise own_netlist.NetlistError(f"next_state '{expression}' names {', '.join(sorted(missing))}")
    return bool(eval(python, {"__builtins__": {}}, dict(values)))


def ignores_scan_data(expression):
    """True when the next state does not depend on SI while SE is low."""
    for data, scan in itertools.product([False, True], repeat=2):
        low = evaluate(expression, {"D": data, "SE": False, "SI": False})
        high = evaluate(expression, {"D": data, "SE": False, "SI": True})
        if low != high:
            return False
    return True


def follows_scan_enable(design, flop, port_net):
    """Trace a flop's SE back through buffers and inverters to the scan_en port, true parity only."""
    net = own_netlist.output_net(design, flop, ["SE"])
    parity = 0
    for _ in range(64):
        if net == port_net:
            return parity == 0
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return False
        path, pin = drivers[0]
        master = design.cells[path].master
        if not (own_netlist.is_buffer(master) or own_netlist.is_inverter(master)):
            return False
        parity ^= own_netlist.is_inverter(master)
        net = own_netlist.output_net(design, path, ["A"])
    return False


def reached_loads(design, start):
    """Every load behind a net, through buffers, inverters and lockup latches."""
    loads = []
    frontier = [start]
    visited = set()
    while frontier:
        net = frontier.pop()
        if net in visited:
            continue
        visited.add(net)
        for path, pin in design.loads.get(net, []):
            master = design.cells[path].master
            if pin == "A" and (own_netlist.is_buffer(master) or own_netlist.is_inverter(master)):
                frontier.append(own_netlist.output_net(design, path, ["Y"]))
            elif pin == "D" and own_netlist.is_latch(master):
                loads.append((path, pin, master))
                frontier.append(own_netlist.output_net(design, path, ["Q", "QN"]))
            else:
                loads.append((path, pin, master))
    return loads, visited


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--partitions", default="u_channel0,u_channel1,u_channel2,u_channel3")
    parser.add_argument("--scan-bits", type=int, default=11)
    arguments = parser.parse_args()

    # Read the cells' next-state functions and both levels
    functions = next_state_functions(arguments.liberty)
    say(f"{len(functions)} scan flop cells in the Liberty files")
    modules = own_netlist.read_netlists([arguments.top_netlist, arguments.channel_netlist])
    design = own_netlist.Design(modules, "wlr_top").connect()
    scan_enable = design.port_net("scan_en")
    ports = {design.port_net(bit) for bit, direction in design.ports.items() if direction == "output"}

    # Collect the flops that take scan data across each partition edge
    problems = []
    flops = set()
    for partition in arguments.partitions.split(","):
        if not any(path.startswith(partition + "/") for path in design.cells):
            raise own_netlist.NetlistError(f"{partition} has no cells in the netlists")
        for bit in range(arguments.scan_bits):
            for port in ("scan_out", "scan_in"):
                start = design.find(f"{partition}/{port}[{bit}]")
                loads, nets = reached_loads(design, start)

                # Keep the loads on the far side of the partition pin
                wanted = port == "scan_in"
                loads = [load for load in loads if load[0].startswith(partition + "/") == wanted]
                if not loads and not (port == "scan_out" and nets & ports):
                    problems.append(f"{partition}/{port}[{bit}] reaches no load")
                for path, pin, master in loads:
                    if own_netlist.is_scan_flop(master) and pin == "SI":
                        flops.add(path)
                    elif not (own_netlist.is_latch(master) and pin == "D"):
                        problems.append(f"{partition}/{port}[{bit}] reaches {path}/{pin} ({master}), not scan data")

    # Prove each such flop ignores SI while scan_en is low
    for flop in sorted(flops):
        master = design.cells[flop].master
        if master not in functions:
            problems.append(f"{flop}: {master} has no next_state in the Liberty files")
        elif not ignores_scan_data(functions[master]):
            problems.append(f"{flop}: {master} next state '{functions[master]}' depends on SI with SE low")
        if not follows_scan_enable(design, flop, scan_enable):
            problems.append(f"{flop}: SE does not follow scan_en through buffers")
    say(f"{len(flops)} scan flops take data across the partition edges")
    for problem in problems[:20]:
        say(f"FAIL: {problem}")
    if problems or not flops:
        say(f"FAIL ({len(problems)} problems{', no flop found' if not flops else ''})")
        return 1
    say("pass: every flop at either end of a scan wire between the levels ignores SI while scan_en is low")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (own_netlist.NetlistError, OSError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
