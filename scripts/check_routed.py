#!/usr/bin/env python3
"""Hold a routed level's logs to the routing checks.

Fails on a missing or unread log, on global-route overflow, router
violations, or negative setup (SS) or hold (FF) slack on the extracted
parasitics in any mode, unless signoff/pending lists the miss under the key named below.
A listed miss that has gone away fails too, so the list stays true.

Overflow is read from the last global route: the gcell edges that hold more
wires than free tracks, where the router says so, else the congestion total
of its table. Router violations are the last detailed route's, that of the
ECO stage where its log is given.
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


def last(pattern, text):
    found = re.findall(pattern, text, re.M)
    return found[-1] if found else None


def worst(pattern, text):
    found = [float(value) for value in re.findall(pattern, text, re.M)]
    return min(found) if found else None


def routing_overflow(text):
    table = r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$"
    states = [(match.start(), "0") for match in
              re.finditer(r"gcell edges exceed the adjusted capacity by \d+ tracks; all have free tracks", text)]
    states += [(match.start(), match.group(1)) for match in
               re.finditer(r"(\d+) gcell edges have more wires than free tracks", text)]
    states += [(match.start(), match.group(1)) for match in re.finditer(table, text, re.M)]
    return max(states)[1] if states else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--finish-log", required=True)
    parser.add_argument("--setup-log", required=True)
    parser.add_argument("--hold-log", required=True)
    parser.add_argument("--eco-log")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    texts = {}
    logs = [("route", args.route_log), ("finish", args.finish_log),
            ("setup", args.setup_log), ("hold", args.hold_log)]
    if args.eco_log:
        logs.append(("eco", args.eco_log))
    for name, path in logs:
        try:
            texts[name] = open(path).read()
        except OSError as error:
            print(f"check_routed: {args.level}: FAIL cannot read {path}: {error}")
            return 1

    route = texts["route"] + texts.get("eco", "")
    last_route = args.eco_log or args.route_log
    figures = {
        "overflow": routing_overflow(route),
        "violations": last(r"Number of violations = (\d+)\.", texts.get("eco", route)),
        "setup": worst(r"^worst slack max (-?[0-9.]+)$", texts["setup"]),
        "hold": worst(r"^worst slack min (-?[0-9.]+)$", texts["hold"]),
    }
    sources = {"overflow": args.route_log, "violations": last_route,
               "setup": args.setup_log, "hold": args.hold_log}
    failures = []
    for name, value in figures.items():
        if value is None:
            failures.append(f"no {name} figure in {sources[name]}")
    if not re.search(r"^wrote \S+/final\.def ", texts["finish"], re.M):
        failures.append(f"no final DEF written in {args.finish_log}")
    if not re.search(r"^\[INFO RCX-0443\]", texts["finish"], re.M):
        failures.append(f"no extraction in {args.finish_log}")

    keys = pending_keys(args.pending)
    misses = []
    if figures["overflow"] is not None:
        misses.append((f"{args.level}_route_overflow", int(figures["overflow"]) > 0,
                       f"global-route overflow {figures['overflow']} tracks"))
    if figures["violations"] is not None:
        misses.append((f"routed_violations_{args.level}", int(figures["violations"]) > 0,
                       f"router violations {figures['violations']}"))
    if figures["setup"] is not None:
        misses.append((f"routed_setup_{args.level}", float(figures["setup"]) < 0,
                       f"setup slack at SS {float(figures['setup']):.1f} ps"))
    if figures["hold"] is not None:
        misses.append((f"routed_hold_{args.level}", float(figures["hold"]) < 0,
                       f"hold slack at FF {float(figures['hold']):.1f} ps"))

    for key, missed, text in misses:
        print(f"check_routed: {args.level}: {text}")
        if missed and key not in keys:
            failures.append(f"{text} is not listed as {key}")
        if not missed and key in keys:
            failures.append(f"{key} is listed in {args.pending} but the figure is met")

    for failure in failures:
        print(f"check_routed: {args.level}: FAIL {failure}")
    if not failures:
        print(f"check_routed: {args.level}: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
