#!/usr/bin/env python3

import argparse
import csv
import json
import sys
from pathlib import Path

TOTAL_LIMIT = 2.5


def fail(text):
    print("FAIL  " + text)
    return 1


def worst_own(path, partitions, ground, supply):
    # Each row is one cell terminal. A partition's row stands for its whole
    # current in one node, so the top's own cells are judged without them.
    worst = None
    with open(path, newline="") as file:
        rows = csv.DictReader(file)
        for row in rows:
            if row["Instance"] in partitions:
                continue
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--top-limit", type=float, default=1.5)
    parser.add_argument("--partition", nargs=3, action="append", default=[],
                        metavar=("PATTERN", "REPORT", "LIMIT"),
                        help="instance prefix, the partition's sign-off report.json, its limit in %%")
    args = parser.parse_args()

    failures = 0
    prefixes = [prefix for prefix, _, _ in args.partition]
    if not prefixes:
        return fail("no partition given")

    # PARTITIONS
    worst_partition = 0.0
    for prefix, report_path, limit in args.partition:
        try:
            figures = json.loads(Path(report_path).read_text())["figures"]
            drop = float(figures["ir_drop_pct"])
        except (OSError, KeyError, ValueError) as error:
            failures += fail(f"{prefix}: no ir_drop_pct in {report_path} ({error})")
            continue
        ok = drop <= float(limit)
        print(("pass  " if ok else "FAIL  ") + f"{prefix}: own drop {drop:.2f}% fed at its pins, at most {limit}%")
        failures += not ok
        worst_partition = max(worst_partition, drop)

    # TOP CELLS
    worst_top = 0.0
    for net, ground in (("VDD", False), ("VSS", True)):
        path = Path(args.top_ir) / f"{net}.voltage.csv"
        if not path.exists():
            failures += fail(f"{net}: no {path}")
            continue
        instances = set()
        with open(path, newline="") as file:
            instances = {row["Instance"] for row in csv.DictReader(file)}
        partitions = {name for name in instances if any(name.startswith(prefix) for prefix in prefixes)}
        if not partitions:
            failures += fail(f"{net}: no instance of {', '.join(prefixes)} in {path}")
            continue
        worst = worst_own(path, partitions, ground, args.supply)
        if worst is None:
            failures += fail(f"{net}: no cell of the top's own in {path}")
            continue
        drop, row = worst
        percent = 100.0 * drop / args.supply
        ok = percent <= args.top_limit
        print(("pass  " if ok else "FAIL  ")
              + f"{net}: top's own cells drop {percent:.2f}% at {row['Instance']} "
              f"({row['X location']}, {row['Y location']}), at most {args.top_limit}%")
        failures += not ok
        worst_top = max(worst_top, percent)

    total = worst_top + worst_partition
    ok = total <= TOTAL_LIMIT
    print(("pass  " if ok else "FAIL  ") + f"levels added: {worst_top:.2f}% + {worst_partition:.2f}% = {total:.2f}%, at most {TOTAL_LIMIT}%")
    failures += not ok
    print("IR LEVELS " + ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
