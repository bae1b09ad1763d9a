#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from check_floorplan import read_def, read_lef_sizes, read_settings, tcl_list  # noqa: E402

UTILIZATION_TARGET = 62.0
CHANNEL_LIMIT = 12.0
SLVT_LIMIT = 28.0


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        self.failures += not ok


def box_of(component, sizes):
    size = sizes[component["master"]]
    width, height = size["width"], size["height"]
    if component["orient"] in ("R90", "R270", "MYR90", "MXR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def layout_sizes(level, build_dir, extra_lefs):
    settings = read_settings(level, build_dir)
    return read_lef_sizes(tcl_list(settings["lefs"]) + extra_lefs)


# UTILIZATION
# Cells, taps and macros count against the core. Fill
# and decap cells are left out, as sign-off leaves them out of placed cells.
def utilization(args, report):
    layout = read_def(args.def_path)
    sizes = layout_sizes(args.level, str(Path(args.def_path).parent), args.lef)
    unknown = sorted({c["master"] for c in layout["components"] if c["master"] not in sizes})
    if unknown:
        report.item(False, f"{args.level}: masters without a LEF size, e.g. {unknown[:3]}")
        return
    # The core is the die less the flow's core margin, since rows need not
    # reach a channel between two macro rows.
    settings = read_settings(args.level, str(Path(args.def_path).parent))
    margin = float(settings.get("core_margin", "0"))
    x_low, y_low, x_high, y_high = layout["die"]
    core = (x_high - x_low - 2 * margin) * (y_high - y_low - 2 * margin)

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for component in layout["components"]:
        size = sizes[component["master"]]
        area = size["width"] * size["height"]
        if size["class"].startswith("BLOCK"):
            areas["macros"] += area
        elif "WELLTAP" in size["class"] or "ENDCAP" in size["class"]:
            areas["taps"] += area
        elif "SPACER" in size["class"] or re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        else:
            areas["cells"] += area
    share = 100.0 * sum(areas.values()) / core
    report.item(abs(share - UTILIZATION_TARGET) <= args.band,
                f"{args.level} utilization {share:.1f}% (cells {areas['cells']:.0f}, taps {areas['taps']:.0f}, "
                f"macros {areas['macros']:.0f} um2 over a core of {core:.0f} um2), "
                f"target {UTILIZATION_TARGET:.0f} +- {args.band:.0f}%")


# CHANNELS
# A gap between two placed partitions is a channel where they face each
# other with no partition between. The spine and the central channel lie
# between slice copies and hold the steering logic; a gap between partitions
# of different kinds is a plain channel.
def channels(args, report):
    layout = read_def(args.def_path)
    sizes = read_lef_sizes(args.lef)
    partitions = [c for c in layout["components"] if c["master"] in sizes
                  and sizes[c["master"]]["class"].startswith("BLOCK")]
    if len(partitions) < 2:
        report.item(False, f"fewer than two partitions placed in {args.def_path}")
        return
    boxes = {c["name"]: box_of(c, sizes) for c in partitions}
    masters = {c["name"]: c["master"] for c in partitions}

    def between(first, second, axis):
        low = min(first[axis + 2], second[axis + 2])
        high = max(first[axis], second[axis])
        other = 1 - axis
        span_low = max(first[other], second[other])
        span_high = min(first[other + 2], second[other + 2])
        for box in boxes.values():
            if box in (first, second):
                continue
            if box[axis] < high and box[axis + 2] > low and box[other] < span_high and box[other + 2] > span_low:
                return True
        return False

    found = 0
    names = sorted(boxes)
    for index, first_name in enumerate(names):
        for second_name in names[index + 1:]:
            first, second = boxes[first_name], boxes[second_name]
            for axis in (0, 1):
                other = 1 - axis
                facing = min(first[other + 2], second[other + 2]) - max(first[other], second[other])
                gap = max(second[axis] - first[axis + 2], first[axis] - second[axis + 2])
                if facing <= 0 or gap < 0 or between(first, second, axis):
                    continue
                found += 1
                pair = f"{first_name} | {second_name}"
                if masters[first_name] == masters[second_name]:
                    print(f"note  channel {pair}: {gap:.2f} um over {facing:.2f} um, between copies of "
                          f"{masters[first_name]}, holds logic, no limit")
                else:
                    report.item(gap <= CHANNEL_LIMIT + 1e-3,
                                f"plain channel {pair}: {gap:.2f} um over {facing:.2f} um, at most {CHANNEL_LIMIT}")
    if found == 0:
        report.item(False, "no channel found between the partitions")


# SLVT SHARE
# Cells are counted by name in each level's netlist, without taps, fill,
# decap, macros and partitions. The whole block counts each partition as
# often as the top places it.
def slvt(args, report):
    modules = netlist.read(args.netlist)
    counts = {}
    for name, module in modules.items():
        cells = slvt_cells = 0
        for master, _ in module.instances.values():
            if master == "assign" or master in modules or netlist.physical(master) or master.startswith("fakeram"):
                continue
            cells += 1
            slvt_cells += master.endswith("_SL")
        counts[name] = (cells, slvt_cells)
    if args.top not in modules:
        report.item(False, f"no module {args.top} in {args.netlist}")
        return
    for name, (cells, slvt_cells) in counts.items():
        share = 100.0 * slvt_cells / max(cells, 1)
        report.item(cells > 0 and share <= SLVT_LIMIT,
                    f"{name} SLVT {slvt_cells} of {cells} cells, {share:.1f}%, at most {SLVT_LIMIT:.0f}%")

    def totals(name):
        cells, slvt_cells = counts[name]
        for master, _ in modules[name].instances.values():
            if master in modules:
                inner_cells, inner_slvt = totals(master)
                cells += inner_cells
                slvt_cells += inner_slvt
        return cells, slvt_cells

    cells, slvt_cells = totals(args.top)
    share = 100.0 * slvt_cells / max(cells, 1)
    report.item(share <= SLVT_LIMIT,
                f"whole block SLVT {slvt_cells} of {cells} cells, {share:.1f}%, at most {SLVT_LIMIT:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["utilization", "channels", "slvt"])
    parser.add_argument("--level", default="btb_top")
    parser.add_argument("--top", default="btb_top")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beside the kit's")
    parser.add_argument("--netlist", nargs="*", default=[], help="top netlist first, then the partitions'")
    parser.add_argument("--band", type=float, default=4.0, help="utilization band in points")
    args = parser.parse_args()

    report = Report()
    try:
        if args.check == "utilization":
            utilization(args, report)
        elif args.check == "channels":
            channels(args, report)
        else:
            slvt(args, report)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        report.item(False, f"{args.check}: input unreadable: {error}")
    print(f"{args.check}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
