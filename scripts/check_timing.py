#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SRAM_MARGIN = 45.0
IDLE_LIMIT = 15.0


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        self.failures += not ok


def read_log(report, path):
    try:
        return Path(path).read_text()
    except OSError as error:
        report.item(False, f"cannot read {path}: {error}")
        return None


def parasitics_note(report, text, path, allow_estimate):
    match = re.search(r"^REPORT parasitics (\w+)$", text, re.M)
    if match is None:
        report.item(False, f"{path}: no parasitics were read")
        return None
    if match.group(1) != "extracted":
        state = "accepted for a placed layout" if allow_estimate else "not extracted"
        report.item(allow_estimate, f"{path}: parasitics {match.group(1)}, {state}")
        return f" ({match.group(1)} parasitics, ideal clocks)"
    return ""


# FLAT TIMING
# Setup is held at every corner and hold at both, in every mode.
def flat(args, report):
    for path in args.log:
        text = read_log(report, path)
        if text is None:
            continue
        note = parasitics_note(report, text, path, args.allow_estimate)
        if note is None:
            continue
        figures = re.findall(r"^FIGURE (setup|hold) (\w+) (\w+) wns (-?[0-9.]+) tns (-?[0-9.]+)$", text, re.M)
        kinds = {figure[0] for figure in figures}
        for kind in ("setup", "hold"):
            if kind not in kinds:
                report.item(False, f"{path}: no {kind} figure")
        for kind, mode, corner, worst, total in figures:
            report.item(float(worst) >= 0.0,
                        f"{kind} {mode} {corner}: WNS {float(worst):+.1f} ps, TNS {float(total):.1f} ps{note}")
        for kind in ("setup", "hold"):
            if not re.search(rf"^REPORT crossing {kind} paths \d+$", text, re.M):
                report.item(False, f"{path}: no {kind} paths across partition pins")
                continue
            crossing = re.search(rf"^PATH {kind} (\w+) (\w+) (-?[0-9.]+) (.*)$", text, re.M)
            if crossing:
                mode, corner, slack, ends = crossing.groups()
                print(f"note  worst {kind} path across partition pins, {mode} {corner}: {float(slack):+.1f} ps {ends}")


# SRAM PINS
def sram(args, report):
    for item in args.log:
        level, _, path = item.partition("=")
        text = read_log(report, path)
        if text is None:
            continue
        note = parasitics_note(report, text, path, args.allow_estimate)
        if note is None:
            continue
        count = re.search(r"^REPORT srams (\d+)$", text, re.M)
        lines = re.findall(r"^SRAM (\S+) (\S+) in (\S+) (\d+) out (\S+) (\d+)$", text, re.M)
        if count is None or int(count.group(1)) != len(lines) or not lines:
            report.item(False, f"{level}: SRAM report missing or cut short in {path}")
            continue
        under_total = 0
        worst = {"in": None, "out": None}
        for instance, master, slack_in, under_in, slack_out, under_out in lines:
            slacks = {"in": slack_in, "out": slack_out}
            ok = all(value != "none" and float(value) >= SRAM_MARGIN for value in slacks.values())
            under = int(under_in) + int(under_out)
            under_total += under
            for side, value in slacks.items():
                if value != "none" and (worst[side] is None or float(value) < worst[side]):
                    worst[side] = float(value)
            report.item(ok and under == 0,
                        f"{level} {instance} ({master}): in {slack_in} ps, out {slack_out} ps, "
                        f"{under} pins and endpoints under {SRAM_MARGIN:.0f} ps{note}")
        print(f"{level}: {len(lines)} SRAMs, worst in {worst['in']} ps, worst out {worst['out']} ps, "
              f"{under_total} pins and endpoints under {SRAM_MARGIN:.0f} ps")


# IDLE POWER
# Standard-cell power is the total less the SRAMs, which the timer reports
# as macros.
def power(args, report):
    text = read_log(report, args.log[0])
    if text is None:
        return
    note = parasitics_note(report, text, args.log[0], args.allow_estimate)
    if note is None:
        return
    figures = {}
    for run, section in re.findall(r"^REPORT power (\w+)$(.*?)(?=^REPORT power |\Z)", text, re.M | re.S):
        rows = {}
        for group, total in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)",
                                       section, re.M):
            rows[group] = float(total)
        if "Total" not in rows:
            report.item(False, f"no power table for the {run} run")
            continue
        annotated = re.search(r"^input\s+(\d+)$", section, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)$", section, re.M)
        if annotated is None or unannotated is None:
            report.item(False, f"no activity annotation for the {run} run")
            continue
        pins = int(annotated.group(1)) + int(unannotated.group(1))
        print(f"note  {run}: {annotated.group(1)} of {pins} pins take their activity from the run (flop and "
              f"clock gate outputs, SRAM outputs, input ports); the rest is carried through each cell's function")
        cells = rows["Total"] - rows.get("Macro", 0.0) - rows.get("Pad", 0.0)
        figures[run] = cells
        print(f"note  {run}: standard cells {cells * 1e3:.3f} mW (sequential {rows.get('Sequential', 0) * 1e3:.3f}, "
              f"combinational {rows.get('Combinational', 0) * 1e3:.3f}, clock {rows.get('Clock', 0) * 1e3:.3f}), "
              f"SRAMs {rows.get('Macro', 0) * 1e3:.3f} mW{note}")
    if "workload" not in figures or figures["workload"] <= 0:
        report.item(False, "no workload power reported")
        return
    for run, threads in (("idle", "stopped"), ("stall", "stalled")):
        if run not in figures:
            report.item(False, f"no {run} power reported")
            continue
        share = 100.0 * figures[run] / figures["workload"]
        report.item(share <= IDLE_LIMIT,
                    f"idle standard-cell power with both threads {threads} {share:.1f}% of full load, "
                    f"at most {IDLE_LIMIT:.0f}%{note}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat", "sram", "power"])
    parser.add_argument("--log", nargs="+", required=True, help="session logs; for sram LEVEL=LOG")
    parser.add_argument("--allow-estimate", action="store_true",
                        help="accept estimated parasitics, for work on placed layouts")
    args = parser.parse_args()
    report = Report()
    {"flat": flat, "sram": sram, "power": power}[args.check](args, report)
    print(f"{args.check}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
