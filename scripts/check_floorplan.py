#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan plan."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MYR90", "FE": "MXR90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CHAIN_LIMIT = 750

# SETTINGS
# The level's settings are Tcl, so tclsh reads them as the flow does.
SETTINGS_DUMP = r"""
set platform_dir [lindex $argv 0]
set ::env(PLATFORM_DIR) $platform_dir
set ::env(BUILD_DIR) [lindex $argv 2]
source flow/kit.tcl
source flow/levels/[lindex $argv 1].tcl
foreach name {utilization utilization_band core_margin macro_halo pin_groups
              signal_layers pin_layer_horizontal pin_layer_vertical
              macro_orientations partition_places scan_chains
              plain_channel_limit plain_channels macro_channel} {
  if {[info exists $name]} {
    puts "$name\t[string map {\n " "} [set $name]]"
  }
}
puts "lefs\t[concat $cell_lefs $macro_lefs $partition_lefs]"
"""


def tcl_list(text):
    """Split a Tcl list of words and braced groups."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(level, build_dir):
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    result = subprocess.run(["tclsh", "/dev/stdin", platform, level, build_dir],
                            input=SETTINGS_DUMP, capture_output=True, text=True,
                            cwd=ROOT, check=False)
    if result.returncode != 0:
        sys.exit(f"settings of {level} unreadable: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


# LEF AND DEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = {"class": "", "width": 0.0, "height": 0.0}
                elif macro and words[0] == "CLASS":
                    sizes[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro]["width"] = float(words[1])
                    sizes[macro]["height"] = float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [tuple(int(v) for v in match) for match in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "status": status,
                               "x": int(x) / units, "y": int(y) / units,
                               "orient": DEF_ORIENT[orient]})
        elif entry.strip():
            name_master = entry.split()
            if len(name_master) >= 3 and name_master[0] == "-":
                components.append({"name": name_master[1], "master": name_master[2],
                                   "status": "UNPLACED"})
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        if "+ SPECIAL" in entry or not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)", entry).group(1)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins.append({"name": name, "layer": layer.group(1) if layer else None,
                     "x": int(place.group(1)) / units if place else None,
                     "y": int(place.group(2)) / units if place else None})
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            connections = entry.split(" + ")[0]
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return {"die": die, "rows": rows, "units": units,
            "components": components, "pins": pins, "nets": nets}


# SCAN CHAINS
def trace_chains(layout, chains):
    """Follow each chain from its input port, through buffers and inverters,
    to the port it ends at. Returns the flops and the end of each chain."""
    masters = {c["name"]: c["master"] for c in layout["components"]}
    net_of = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def next_stops(net):
        stops = []
        pending = [net]
        while pending:
            for inst, pin in layout["nets"].get(pending.pop(), []):
                master = masters.get(inst, "")
                if inst == "PIN" and pin.startswith("scan_out"):
                    stops.append(("port", pin))
                elif pin == "SI" and master.startswith("SDF"):
                    stops.append(("flop", inst))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master) and (inst, "Y") in net_of:
                    pending.append(net_of[(inst, "Y")])
        return stops

    traced = []
    for chain in range(chains):
        flops = []
        end = "nothing"
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        while net is not None:
            stops = next_stops(net)
            if len(stops) != 1:
                end = "nothing" if not stops else "a fork"
                break
            kind, name = stops[0]
            if kind == "port":
                end = name
                break
            if name in flops:
                end = "a loop"
                break
            flops.append(name)
            net = net_of.get((name, "QN"))
        traced.append((flops, end))
    return traced


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def layer_range(text):
    low, high = text.split("-")
    return LAYERS.index(low), LAYERS.index(high)


def bbox(component, sizes):
    size = sizes[component["master"]]
    width, height = size["width"], size["height"]
    if component["orient"] in ("R90", "R270", "MYR90", "MXR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge_of(component):
    """The side of the placed macro that holds its pins (R0: west)."""
    return {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(component["orient"])


def pending_keys(path):
    try:
        with open(path) as pending:
            return {line.split()[0] for line in pending
                    if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        return set()


def check(level, def_path, build_dir, pending=frozenset()):
    settings = read_settings(level, build_dir)
    layout = read_def(def_path)
    sizes = read_lef_sizes(tcl_list(settings["lefs"]))
    report = Report()
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"{level}: {def_path}, die {width:.2f} x {height:.2f} um")

    # OUTLINE
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    goals = {goal.get("figure"): goal for goal in limits.get("goal", [])}
    if "die_area_um2" in goals:
        most = float(goals["die_area_um2"]["max"])
        report.item(width * height <= most, f"die area {width * height:.0f} um2, at most {most:.0f}")
    if "die_aspect" in goals:
        low, high = float(goals["die_aspect"]["min"]), float(goals["die_aspect"]["max"])
        aspect = width / height
        report.item(low <= aspect <= high, f"die aspect {aspect:.3f}, within {low} to {high}")

    unknown = sorted({c["master"] for c in layout["components"] if c["master"] not in sizes})
    report.item(not unknown, f"every master has a LEF size {unknown[:3] if unknown else ''}")
    if unknown:
        return report

    macros = [c for c in layout["components"] if sizes[c["master"]]["class"].startswith("BLOCK")]
    taps = [c for c in layout["components"] if "WELLTAP" in sizes[c["master"]]["class"]]
    cells = [c for c in layout["components"]
             if sizes[c["master"]]["class"] == "CORE"]
    unplaced = [c["name"] for c in layout["components"] if c["status"] == "UNPLACED"]
    report.item(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")

    # UTILIZATION
    # The core is the die less the flow's core margin: rows need not reach
    # every part of it, since rows too narrow for a tap beside a macro are cut.
    core_rows = layout["rows"]
    used = sum(sizes[c["master"]]["width"] * sizes[c["master"]]["height"] for c in cells + taps + macros)
    if "utilization" in settings and core_rows:
        margin = float(settings.get("core_margin", "0"))
        core_box = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
        core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
        target = float(settings["utilization"])
        band = float(settings.get("utilization_band", "0.04"))
        share = used / core_area
        text = f"utilization {100 * share:.1f}% within {100 * target:.0f} +- {100 * band:.0f}%"
        key = f"utilization_{level}"
        met = abs(share - target) <= band
        if key in pending:
            # A listed miss passes while it stands, and fails once it is met.
            report.item(not met, f"{text}: listed as {key}")
        else:
            report.item(met, text)

    # KEEP-OUTS
    halo = float(settings.get("macro_halo", "0"))
    boxes = [bbox(m, sizes) for m in macros]
    intruders = []
    for cell in cells:
        x, y = cell["x"], cell["y"]
        size = sizes[cell["master"]]
        for box in boxes:
            if (x < box[2] + halo - 1e-3 and x + size["width"] > box[0] - halo + 1e-3
                    and y < box[3] + halo - 1e-3 and y + size["height"] > box[1] - halo + 1e-3):
                intruders.append(cell["name"])
                break
    report.item(not intruders,
                f"no cell within {halo} um of a macro ({len(intruders)} inside, e.g. {intruders[:2]})")
    overlaps = []
    for i, first in enumerate(boxes):
        for second in boxes[i + 1:]:
            if (first[0] < second[2] - 1e-3 and second[0] < first[2] - 1e-3
                    and first[1] < second[3] - 1e-3 and second[1] < first[3] - 1e-3):
                overlaps.append((first, second))
    outside = [m["name"] for m, box in zip(macros, boxes)
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] + 1e-3 or box[3] > die[3] + 1e-3]
    report.item(not overlaps and not outside, "macros inside the die and apart")

    # MACRO ORIENTATION
    if "partition_places" in settings:
        places = dict(zip(*[iter(tcl_list(settings["partition_places"]))] * 2))
        for name, orient in places.items():
            found = [m for m in macros if m["name"] == name]
            report.item(bool(found) and found[0]["orient"] == orient,
                        f"{name} placed {orient} ({found[0]['orient'] if found else 'missing'})")
    if "macro_orientations" in settings:
        allowed = tcl_list(settings["macro_orientations"])
        channel = float(settings.get("macro_channel", "10")) / 2
        for macro, box in zip(macros, boxes):
            ok = macro["orient"] in allowed
            side = pin_edge_of(macro)
            # The pin edge must face open space, not another macro or the die edge.
            if side == "west":
                probe = (box[0] - channel, box[1], box[0] - 1e-3, box[3])
            else:
                probe = (box[2] + 1e-3, box[1], box[2] + channel, box[3])
            blocked = probe[0] < die[0] or probe[2] > die[2] or any(
                probe[0] < other[2] and other[0] < probe[2] and probe[1] < other[3] and other[1] < probe[3]
                for other in boxes if other != box)
            report.item(ok and not blocked,
                        f"{macro['name']} {macro['orient']}, pins face {side} onto a channel")

    # PINS
    groups = [tcl_list(group) for group in tcl_list(settings["pin_groups"])]
    low, high = layer_range(settings["signal_layers"])
    wrong_side = []
    wrong_layer = []
    for pin in layout["pins"]:
        group = next(g for g in groups if _match(g[0], pin["name"]))
        _, edge, start, end = group[:4]
        if pin["x"] is None:
            wrong_side.append(pin["name"])
            continue
        on_edge = {"bottom": abs(pin["y"] - die[1]) < 0.5, "top": abs(pin["y"] - die[3]) < 0.5,
                   "left": abs(pin["x"] - die[0]) < 0.5, "right": abs(pin["x"] - die[2]) < 0.5}[edge]
        along = pin["x"] if edge in ("bottom", "top") else pin["y"]
        length = width if edge in ("bottom", "top") else height
        if not on_edge or not float(start) * length - 0.5 <= along <= float(end) * length + 0.5:
            wrong_side.append(pin["name"])
        if pin["layer"] not in LAYERS or not low <= LAYERS.index(pin["layer"]) <= high:
            wrong_layer.append(pin["name"])
    report.item(not wrong_side, f"{len(layout['pins'])} pins on their edges ({len(wrong_side)} off, e.g. {wrong_side[:3]})")
    report.item(not wrong_layer, f"pins on {settings['signal_layers']} ({len(wrong_layer)} off)")

    # ROUTING LAYERS
    top_layer = limits.get("routing", {}).get("top_layer")
    report.item(top_layer == LAYERS[high],
                f"flow routes up to {LAYERS[high]}, the limit is {top_layer}")

    # SCAN
    # The top's last stages of the prefill's chains stay plain flops.
    plain = [c["name"] for c in cells if re.match(r"DFF|DHL|DLL", c["master"])
             and not c["name"].startswith("prefill_scan_tail")]
    flops = [c for c in cells if c["master"].startswith("SDF")]
    report.item(not plain, f"every flop is a scan flop ({len(plain)} are not, e.g. {plain[:2]})")
    if "scan_chains" in settings:
        chains = int(settings["scan_chains"])
        traced = trace_chains(layout, chains)
        broken = [f"{chain} ends at {end}" for chain, (_, end) in enumerate(traced)
                  if end != f"scan_out[{chain}]"]
        lengths = [len(chain_flops) for chain_flops, _ in traced]
        report.item(not broken,
                    f"{chains - len(broken)} of {chains} scan chains run from scan_in to scan_out "
                    f"of the same bit {broken[:2] if broken else ''}")
        report.item(max(lengths, default=0) <= CHAIN_LIMIT,
                    f"scan chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                    f"at most {CHAIN_LIMIT}")
        seen = {}
        for chain_flops, _ in traced:
            for name in chain_flops:
                seen[name] = seen.get(name, 0) + 1
        missing = [c["name"] for c in flops if c["name"] not in seen]
        repeated = [name for name, count in seen.items() if count > 1]
        report.item(not missing and not repeated,
                    f"every scan flop on exactly one chain ({len(missing)} on none, "
                    f"{len(repeated)} on more, e.g. {(missing + repeated)[:2]})")

    # CHANNELS
    if "plain_channels" in settings:
        limit = float(settings["plain_channel_limit"])
        named = {m["name"]: box for m, box in zip(macros, boxes)}
        for pair in tcl_list(settings["plain_channels"]):
            first, second = (named.get(name) for name in tcl_list(pair))
            if first is None or second is None:
                report.item(False, f"channel {pair}: partition missing")
                continue
            gap = max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])
            report.item(0 <= gap <= limit + 1e-3, f"channel {pair} is {gap:.2f} um, at most {limit}")

    print(f"{level}: {report.failures} failed")
    return report


def _match(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"),
                        name.replace("\\", "")) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--build", default=None)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    build_dir = args.build or os.path.dirname(args.def_path)
    report = check(args.level, args.def_path, build_dir, pending_keys(args.pending))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
