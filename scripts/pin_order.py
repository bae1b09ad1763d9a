#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = (
    ("north", "Fetch target queue (north)", "north-west", "east"),
    ("east", "Cache fill (east)", "south-east", "north"),
    ("south", "Retire (south)", "south-west", "east"),
    ("west", "Control, clock, reset and scan (west)", "south-west", "north"),
)
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the top's pin order from its DEF as reStructuredText.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layout-commit", required=True, help="commit that the layout was built from")
    parser.add_argument("--note", default="", help="sentence on the layout, placed under the title")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE).group(1))
    die = [int(value) / units for value in re.search(
        r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE).groups()]
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    pins = []
    for block in re.findall(r"^\s*-\s+(.*?);", section.group(2), re.MULTILINE | re.DOTALL):
        name = block.split()[0]
        use = re.search(r"\+\s*USE\s+(\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", block)
        layer = re.search(r"\+\s*LAYER\s+(\w+)", block)
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if not (direction and layer and place):
            raise ValueError(f"pin {name} has no direction, layer or place")
        pins.append((name, DIRECTIONS[direction.group(1)], layer.group(1),
                     int(place.group(1)) / units, int(place.group(2)) / units))
    if len(pins) == 0:
        raise ValueError(f"{path} has no signal pins")
    return die, pins


# A pin belongs to the edge that it lies on, within one micron.
def edge_of(die, x, y):
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        raise ValueError(f"a pin at {x:.3f}, {y:.3f} um is on no edge")
    return edge


def position(die, edge, x, y):
    return x - die[0] if edge in ("north", "south") else y - die[1]


def name_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def table(rows):
    headers = ("Pin", "Dir", "Layer", "Position (um)")
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    arguments = parse_arguments()
    try:
        die, pins = read_pins(arguments.def_file)
        placed = {edge: [] for edge, _, _, _ in EDGES}
        for name, direction, layer, x, y in pins:
            edge = edge_of(die, x, y)
            placed[edge].append((position(die, edge, x, y), name_key(name), name, direction, layer))
    except (OSError, ValueError, AttributeError) as error:
        print(f"pin order: {error}", file=sys.stderr)
        return 1

    lines = ["Pin order", "=========", ""]
    lines += [f"Written by ``scripts/pin_order.py`` (``make pin-order``) from the top's final DEF of the "
              f"layout at commit {arguments.layout_commit}."]
    if arguments.note:
        lines[-1] += " " + arguments.note
    lines += ["", "The die is {:.3f} x {:.3f} um. Every signal pin lies on the die boundary and is "
              "listed in edge order, with the position of its centre along the edge, measured from the "
              "corner named in its section. Supply pins are described in the integration "
              "notes.".format(die[2] - die[0], die[3] - die[1]), ""]
    for edge, title, corner, direction in EDGES:
        rows = sorted(placed[edge])
        lines += [title, "-" * len(title), ""]
        lines += [f"{len(rows)} pins, measured from the {corner} corner towards the {direction}.", ""]
        lines += table([(f"``{name}``", pin_direction, layer, f"{offset:.3f}")
                        for offset, _, name, pin_direction, layer in rows])
        lines.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin order: {sum(len(rows) for rows in placed.values())} pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
