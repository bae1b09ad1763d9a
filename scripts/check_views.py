#!/usr/bin/env python3

import argparse
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# LIBERTY READER
# Groups become (name, arguments, attributes, children); only what the
# delay arcs need is kept.
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(words):
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            end = position + 2
            while words[end] != ";" and words[end] != "}":
                end += 1
            stack[-1][2][word] = " ".join(words[position + 2:end]).strip('"')
            position = end
            continue
        if following == "(":
            end = position + 2
            arguments = []
            while words[end] != ")":
                if words[end] != ",":
                    arguments.append(words[end].strip('"'))
                end += 1
            end += 1
            if end < len(words) and words[end] == "{":
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1][2].setdefault(word, []).append(arguments) if word == "values" else None
                position = end
            continue
        position += 1
    return root


def table_values(group):
    numbers = []
    for line in group[2].get("values", []):
        for row in line:
            numbers.extend(float(value) for value in row.split(",") if value.strip())
    return numbers


def pins(group):
    for child in group[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from pins(child)


def delay_arcs(path):
    with open(path) as file:
        root = parse(tokens(file.read()))
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    arcs = {}
    cells = [group for group in libraries[0][3] if group[0] == "cell"]
    if not cells:
        raise ValueError(f"{path}: no cell")
    for cell in cells:
        for pin in pins(cell):
            for timing in (group for group in pin[3] if group[0] == "timing"):
                kind = timing[2].get("timing_type", "combinational")
                if kind not in DELAY_TYPES:
                    continue
                for table in (group for group in timing[3] if group[0] in DELAY_TABLES):
                    values = table_values(table)
                    if not values:
                        raise ValueError(f"{path}: {pin[1][0]} {table[0]} has no values")
                    key = (cell[1][0], pin[1][0], timing[2].get("related_pin", "-"), kind,
                           timing[2].get("sdf_cond", "-"), table[0])
                    arcs[key] = min(values)
    return arcs


# CORNER ORDER
# Every delay arc of a view must be faster at each corner than at the one
# before it in the list. A view written with several corners loaded keeps
# the slow corner's delays at the fast one, which hides hold misses where
# the view is used.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--view", action="append", required=True, metavar="CORNER=LIB",
                        help="slowest corner first")
    args = parser.parse_args()

    corners = [item.split("=", 1) for item in args.view]
    if len(corners) < 2 or any(len(item) != 2 for item in corners):
        print(f"FAIL  {args.level}: give two views or more as CORNER=LIB")
        return 1
    try:
        views = [(corner, delay_arcs(path)) for corner, path in corners]
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  {args.level}: {error}")
        return 1

    failures = 0
    keys = set(views[0][1])
    for corner, arcs in views[1:]:
        if set(arcs) != keys:
            missing = len(keys - set(arcs)) + len(set(arcs) - keys)
            print(f"FAIL  {args.level}: {corner} and {views[0][0]} differ in {missing} delay arcs")
            failures += 1
    if not keys:
        print(f"FAIL  {args.level}: no delay arc in {views[0][0]}")
        failures += 1

    for (slow, slow_arcs), (fast, fast_arcs) in zip(views, views[1:]):
        misses = [key for key in sorted(keys & set(fast_arcs)) if fast_arcs[key] >= slow_arcs[key]]
        for key in misses[:5]:
            cell, pin, related, kind, _, table = key
            print(f"FAIL  {args.level} {pin} from {related} {kind} {table}: "
                  f"{fast} {fast_arcs[key]:.1f} ps, not below {slow} {slow_arcs[key]:.1f} ps")
        if len(misses) > 5:
            print(f"FAIL  {args.level}: {len(misses) - 5} more arcs of {fast} not below {slow}")
        failures += len(misses)
        if not misses:
            ratios = [fast_arcs[key] / slow_arcs[key] for key in keys if slow_arcs[key] > 0]
            print(f"pass  {args.level} {fast} below {slow} on {len(keys)} delay arcs, "
                  f"{fast}/{slow} {min(ratios):.2f} to {max(ratios):.2f}")

    print(f"VIEW CORNERS {'FAIL' if failures else 'PASS'} {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
