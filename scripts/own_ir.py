#!/usr/bin/env python3
# Static IR drop of both levels added

import argparse
import csv
import pathlib
import sys

INSTANCES = ("u_channel0", "u_channel1", "u_channel2", "u_channel3")

# The specification's limit: 3% of the supply at 1.25 times the heaviest draw.
# A static drop scales with current, so the drops measured at the workload's
# power must add up to at most 3% / 1.25 = 2.4%.
LIMIT_PCT = 3.0
DRAW_FACTOR = 1.25


class CannotRun(Exception):
    pass


def read_voltages(path):
    """Worst drop per instance from an analyze_power_grid voltage file."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        fields = [name.strip() for name in reader.fieldnames or []]
        if "Instance" not in fields or "Voltage" not in fields:
            raise CannotRun(f"{path}: no Instance and Voltage columns in {fields}")
        rows = []
        for number, row in enumerate(reader, 2):
            row = {key.strip(): value for key, value in row.items() if key}
            try:
                rows.append((row["Instance"].replace("\\", "").strip(), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise CannotRun(f"{path}:{number}: unparsed voltage '{row.get('Voltage')}'")
    if not rows:
        raise CannotRun(f"{path} holds no voltage")
    return rows


def rails(run):
    folder = pathlib.Path(run) / "ir"
    files = sorted(folder.glob("*.voltage.csv"))
    if not files:
        raise CannotRun(f"no voltage files in {folder}; run sign-off's ir check on that level first")
    return {path.name[:-len(".voltage.csv")]: path for path in files}


def main():
    parser = argparse.ArgumentParser(description="Add the top's drop at each partition to the partition's own drop")
    parser.add_argument("--top-run", required=True, help="the top's signoff output folder")
    parser.add_argument("--partition-run", required=True, help="the partition's signoff output folder")
    parser.add_argument("--instances", nargs="+", default=list(INSTANCES))
    parser.add_argument("--vdd", type=float, default=0.7, help="supply of the power corner, in volts")
    arguments = parser.parse_args()
    limit = LIMIT_PCT / DRAW_FACTOR
    problems = []

    try:
        top_rails = rails(arguments.top_run)
        partition_rails = rails(arguments.partition_run)
        if set(top_rails) != set(partition_rails):
            raise CannotRun(f"the top has rails {sorted(top_rails)} and the partition {sorted(partition_rails)}")
        print(f"own_ir: rails {', '.join(sorted(top_rails))}, supply {arguments.vdd:g} V, "
              f"limit {LIMIT_PCT:g}% at {DRAW_FACTOR:g} times the draw, so {limit:.2f}% as measured")
        print(f"{'rail':<6} {'instance':<12} {'top mV':>8} {'partition mV':>13} {'sum mV':>8} {'sum %':>7}")
        for rail in sorted(top_rails):
            top = read_voltages(top_rails[rail])
            partition = read_voltages(partition_rails[rail])

            # Tell power from ground by where the voltages lie
            median = sorted(value for _, value in top)[len(top) // 2]
            nominal = arguments.vdd if median > arguments.vdd / 2 else 0.0
            highest = max(value for _, value in top + partition)
            if highest > arguments.vdd * 1.001:
                raise CannotRun(f"{rail} reaches {highest:.4f} V, above the {arguments.vdd:g} V supply")
            partition_drop = max(abs(value - nominal) for _, value in partition)

            for instance in arguments.instances:
                at_pins = [abs(value - nominal) for name, value in top if name == instance]
                if not at_pins:
                    raise CannotRun(f"{top_rails[rail]} has no voltage at {instance}")
                total = max(at_pins) + partition_drop
                share = 100 * total / arguments.vdd
                print(f"{rail:<6} {instance:<12} {1e3 * max(at_pins):>8.2f} {1e3 * partition_drop:>13.2f} "
                      f"{1e3 * total:>8.2f} {share:>7.3f}")
                if share > limit:
                    problems.append(f"{rail} at {instance}: {share:.3f}% over {limit:.2f}%")
    except (CannotRun, OSError) as error:
        print(f"own_ir: FAIL: cannot run: {error}")
        return 1

    for problem in problems:
        print(f"own_ir: {problem}")
    if problems:
        print(f"own_ir: FAIL ({len(problems)} over the limit)")
        return 1
    print("own_ir: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
