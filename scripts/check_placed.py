#!/usr/bin/env python3
"""Hold a placed level's report to its placement checks.

Fails on a missing or unread report, on any macro or supply fault, and on
negative setup slack that signoff/pending does not list under the key
placed_slack_LEVEL.
"""
import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    try:
        with open(path) as pending:
            for line in pending:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"check_placed: {args.level}: cannot read {args.log}: {error}")
        return 1

    failures = []
    faults = re.search(r"^REPORT macro and supply faults (\d+)$", text, re.M)
    slack = re.search(r"^worst slack max (-?[0-9.]+)$", text, re.M)
    if faults is None:
        failures.append("the macro and supply report is missing")
    elif int(faults.group(1)) != 0:
        failures.extend(re.findall(r"^FAULT (.*)$", text, re.M) or ["faults counted but not listed"])
    if slack is None:
        failures.append("the worst setup slack is missing")

    key = f"placed_slack_{args.level}"
    listed = key in pending_keys(args.pending)
    if slack is not None:
        value = float(slack.group(1))
        print(f"check_placed: {args.level}: worst setup slack {value:.1f} ps")
        if value < 0 and not listed:
            failures.append(f"negative setup slack {value:.1f} ps is not listed as {key}")
        if value >= 0 and listed:
            failures.append(f"{key} is listed in {args.pending} but slack is met")

    for failure in failures:
        print(f"check_placed: {args.level}: FAIL {failure}")
    if not failures:
        print(f"check_placed: {args.level}: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
