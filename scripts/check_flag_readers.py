#!/usr/bin/env python3
"""Where a net's value goes, in a flattened design written as JSON by the synthesizer's
open front end (proc, flatten and opt_clean, no other optimisation).

--reach SOURCE:TARGET   the combinational cone from every bit of net SOURCE ends only at the
                        registers that drive net TARGET: no other register, memory, macro
                        or output port reads it within the cycle.
--and SOURCE:TARGET     every cell that reads a bit of net SOURCE is one AND reduction of the
                        whole of SOURCE whose output is net TARGET.

Each check prints PASS or FAIL; a net that is missing, a cell that the script does not know,
or no check at all fails.
"""

import argparse
import json
import sys

REGISTERS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff",
}
MEMORY_WRITES = {"$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}
MEMORY_READS = {"$memrd", "$memrd_v2"}
COMBINATIONAL = {
    "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not", "$logic_and", "$logic_or",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx",
    "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor",
    "$pow", "$mux", "$pmux", "$bmux", "$demux", "$bwmux", "$tribuf", "$concat", "$slice",
    "$lut", "$sop", "$alu", "$macc", "$fa", "$lcu",
}


def fail(message):
    print(f"FAIL {message}")
    return False


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        raise SystemExit(f"FAIL the JSON has {len(tops)} top modules")
    return design, design["modules"][tops[0]]


def net_bits(module, name):
    entry = module["netnames"].get(name)
    if entry is None:
        return None
    return [bit for bit in entry["bits"] if isinstance(bit, int)]


def readers(module):
    """Map each bit to the cells and ports that take it as an input."""
    table = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    table.setdefault(bit, []).append((cell_name, port))
    for port_name, port in module["ports"].items():
        if port["direction"] != "input":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    table.setdefault(bit, []).append((None, port_name))
    return table


def outputs(cell):
    directions = cell.get("port_directions", {})
    return [bit for port, bits in cell["connections"].items() if directions.get(port) == "output"
            for bit in bits if isinstance(bit, int)]


def check_reach(design, module, table, source, target):
    source_bits = net_bits(module, source)
    target_bits = net_bits(module, target)
    if not source_bits or not target_bits:
        return fail(f"reach {source}: net {source if not source_bits else target} not found")
    pending = list(source_bits)
    seen = set(pending)
    sinks = set()
    while pending:
        bit = pending.pop()
        for cell_name, port in table.get(bit, []):
            if cell_name is None:
                sinks.add(f"output port {port}")
                continue
            cell = module["cells"][cell_name]
            kind = cell["type"]
            synchronous_read = kind in MEMORY_READS and int(str(cell["parameters"].get("CLK_ENABLE", "0")), 2) != 0
            if kind in REGISTERS:
                if port in ("D", "AD") and set(outputs(cell)) <= set(target_bits):
                    sinks.add("target")
                else:
                    sinks.add(f"register {cell_name} ({kind}, {port})")
                continue
            if kind in MEMORY_WRITES or synchronous_read or kind in design["modules"] or not kind.startswith("$"):
                sinks.add(f"memory or macro {cell_name} ({kind})")
                continue
            if kind not in COMBINATIONAL and kind not in MEMORY_READS:
                sinks.add(f"unknown cell {cell_name} ({kind})")
                continue
            for out in outputs(cell):
                if out not in seen:
                    seen.add(out)
                    pending.append(out)
    others = sorted(sinks - {"target"})
    if "target" not in sinks:
        return fail(f"reach {source}: never reaches the registers of {target}")
    if others:
        return fail(f"reach {source}: also reaches " + "; ".join(others[:6]))
    print(f"PASS reach {source}: read within the cycle only by the registers of {target}")
    return True


def check_and(module, table, source, target):
    source_bits = net_bits(module, source)
    target_bits = net_bits(module, target)
    if not source_bits or not target_bits:
        return fail(f"and {source}: net {source if not source_bits else target} not found")
    cells = {cell_name for bit in source_bits for cell_name, _ in table.get(bit, [])}
    if None in cells:
        return fail(f"and {source}: an output port reads it")
    if len(cells) != 1:
        return fail(f"and {source}: read by {len(cells)} cells: " + ", ".join(sorted(cells)[:6]))
    cell_name = cells.pop()
    cell = module["cells"][cell_name]
    if cell["type"] != "$reduce_and":
        return fail(f"and {source}: read by {cell_name}, a {cell['type']}")
    if cell["connections"]["A"] != source_bits and sorted(cell["connections"]["A"]) != sorted(source_bits):
        return fail(f"and {source}: {cell_name} does not take the whole net")
    if outputs(cell) != target_bits:
        return fail(f"and {source}: {cell_name} does not drive {target}")
    print(f"PASS and {source}: read only by one AND of all its {len(source_bits)} bits, which drives {target}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--reach", action="append", default=[])
    parser.add_argument("--and", dest="ands", action="append", default=[])
    args = parser.parse_args()
    if not args.reach and not args.ands:
        print("FAIL no check was asked for")
        return 1
    design, module = load(args.json)
    table = readers(module)
    passed = True
    for item in args.reach:
        source, target = item.split(":")
        passed &= check_reach(design, module, table, source, target)
    for item in args.ands:
        source, target = item.split(":")
        passed &= check_and(module, table, source, target)
    print(f"FLAG READERS {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
