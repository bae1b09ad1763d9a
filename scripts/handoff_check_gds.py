#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Compare a level's GDS with its DEF: top cell, outline and placed cells.")
    parser.add_argument("--level", required=True, help="top cell name")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    return parser.parse_args()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                    text, re.MULTILINE)
    components = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text,
                           re.MULTILINE | re.DOTALL)
    via_section = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", text, re.MULTILINE | re.DOTALL)
    if not (units and die and components):
        raise ValueError(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    scale = int(units.group(1))
    outline = tuple(int(value) / scale for value in die.groups())
    declared = int(components.group(1))
    masters = collections.Counter(
        re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(2), re.MULTILINE))
    if declared != sum(masters.values()):
        raise ValueError(f"{path} declares {declared} components and lists {sum(masters.values())}")
    vias = set(re.findall(r"^\s*-\s+(\S+)", via_section.group(1), re.MULTILINE)) if via_section else set()
    return outline, masters, vias


def read_gds(path, level):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(level):
        raise ValueError(f"{path} has no cell {level}")
    top = layout.cell(level)
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    box = top.dbbox()
    return (box.left, box.bottom, box.right, box.top), placed


def main():
    arguments = parse_arguments()
    faults = []
    try:
        outline, masters, vias = read_def(arguments.def_file)
        box, placed = read_gds(arguments.gds, arguments.level)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL {arguments.level} GDS check cannot run: {error}")
        return 1

    # Shapes may reach past the die only by less than one manufacturing
    # grid step, so the outline is compared to 1 nm.
    if any(abs(gds - def_value) > 0.001 for gds, def_value in zip(box, outline)):
        faults.append("outline {:.3f} {:.3f} {:.3f} {:.3f} um, DEF die {:.3f} {:.3f} {:.3f} {:.3f} um"
                      .format(*box, *outline))
    # Vias of the wiring are cells of their own in the GDS, named after the
    # DEF's or the technology's vias.
    for name in sorted(set(masters) | set(placed)):
        if name not in masters:
            if name not in vias and not name.startswith("VIA"):
                faults.append(f"{placed[name]} instances of {name}, which the DEF does not place")
        elif placed[name] != masters[name]:
            faults.append(f"{placed[name]} instances of {name}, DEF {masters[name]}")

    print("REPORT {} GDS {:.3f} x {:.3f} um, {} cells of {} masters, DEF {} components".format(
        arguments.level, box[2] - box[0], box[3] - box[1],
        sum(placed[name] for name in masters), len(masters), sum(masters.values())))
    for fault in faults:
        print(f"FAIL {arguments.level} GDS {fault}")
    if faults:
        return 1
    print(f"PASS {arguments.level} GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
