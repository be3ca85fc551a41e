#!/usr/bin/env python3
# Spare-table capacity under random retirements

import argparse
import random
import statistics
import sys
import time

from wlr_model import OFFSET_BITS, REGIONS, SpareTable, single_row, skewed_row

LINES = 1 << OFFSET_BITS


def random_slot_address(generator):
    region = generator.randrange(REGIONS)
    slot = generator.randrange(LINES + 1)
    return (region << (OFFSET_BITS + 1)) | slot


def fill_until_refused(row_function, generator):
    """Install random slots until the first refusal; return the entries installed."""
    table = SpareTable(row_function)
    installed = []
    seen = set()
    while True:
        slot_address = random_slot_address(generator)
        if slot_address in seen:
            continue
        seen.add(slot_address)
        place = table.reserve(slot_address)
        if place is None:
            break
        table.install(place, slot_address, len(installed) & 0x7FF)
        installed.append(slot_address)

    # Check that relocation kept every entry reachable
    for spare_id, slot_address in enumerate(installed):
        if table.lookup(slot_address) != spare_id & 0x7FF:
            raise SystemExit(f"slot 0x{slot_address:07x} lost after {len(installed)} installs")
    if table.entries() != len(installed):
        raise SystemExit(f"{table.entries()} entries held for {len(installed)} installs")
    return len(installed), table.relocations


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def measure(name, row_function, trials, generator):
    counts = []
    relocations = []
    started = time.time()
    for trial in range(trials):
        count, moved = fill_until_refused(row_function, generator)
        counts.append(count)
        relocations.append(moved)
        if (trial + 1) % max(1, trials // 10) == 0:
            print(f"  {name}: {trial + 1}/{trials} trials, {time.time() - started:.0f} s", flush=True)
    return {
        "name": name,
        "trials": trials,
        "median": statistics.median(counts),
        "mean": statistics.mean(counts),
        "stdev": statistics.stdev(counts),
        "p5": percentile(counts, 0.05),
        "p95": percentile(counts, 0.95),
        "minimum": min(counts),
        "maximum": max(counts),
        "relocations": statistics.mean(relocations),
    }


def main():
    parser = argparse.ArgumentParser(description="Monte Carlo of the spare-table install algorithm")
    parser.add_argument("--trials", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    generator = random.Random(options.seed)
    print(f"spare table: 4 banks of 256 rows, {options.trials} trials, seed {options.seed}", flush=True)
    results = [
        measure("skewed indexes, one relocation", skewed_row, options.trials, generator),
        measure("one index for all banks", single_row, options.trials, generator),
    ]

    print()
    print("Entries installed when the first install is refused")
    print(f"{'scheme':34} {'median':>7} {'mean':>7} {'stdev':>6} {'5%':>5} {'95%':>5} {'min':>5} {'max':>5} {'reloc':>6}")
    for result in results:
        print(f"{result['name']:34} {result['median']:7.0f} {result['mean']:7.1f} {result['stdev']:6.1f} "
              f"{result['p5']:5d} {result['p95']:5d} {result['minimum']:5d} {result['maximum']:5d} "
              f"{result['relocations']:6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
