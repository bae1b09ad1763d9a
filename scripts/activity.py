#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402


def split_name(name):
    """Scopes, signal and bit indices of a flop named after its register."""
    name = re.sub(r"\$.*$", "", name)
    parts = []
    depth = 0
    word = ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(word)
            word = ""
        else:
            word += char
    parts.append(word)
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)((?:\[\d+\])*)", parts[-1])
    if not match:
        return None
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", match.group(2))]
    return parts[:-1], match.group(1), indices


# NETLIST TARGETS
# Flops are annotated at their output and clock gates at their gated
# clock, each with the register or gate of the same name in the RTL.
def targets(modules, top):
    found = []

    def walk(module_name, path):
        module = modules[module_name]
        for name, (master, pins) in module.instances.items():
            if master in modules:
                walk(master, path + [name])
            elif re.match(r"(SDF|DFF)", master):
                output = "QN" if "QN" in pins else "Q"
                found.append(("flop", path, name, output))
            elif master.startswith("ICG"):
                found.append(("gate", path, name, "GCLK"))
            elif master.startswith("fakeram"):
                for pin in pins:
                    if pin.startswith("rd_out"):
                        found.append(("macro", path, name, pin))

    walk(top, [])
    for port, direction in modules[top].ports.items():
        if direction == "input" and port != "clk":
            found.append(("port", [], port, ""))
    return found


def rtl_key(kind, path, name, pin):
    if kind == "gate":
        return tuple(path) + tuple(name.split(".")), "GCLK", None
    if kind == "macro":
        signal, _, bit = pin.partition("[")
        return tuple(path) + tuple(split_name(name + ".x")[0]), signal, int(bit.rstrip("]"))
    if kind == "port":
        signal, _, bit = name.partition("[")
        return (), signal, int(bit.rstrip("]")) if bit else None
    split = split_name(name)
    if split is None:
        return None
    scopes, signal, indices = split
    # An unpacked array comes out of the simulator one element a variable.
    signal += "".join(f"[{index}]" for index in indices[:-1])
    return tuple(path) + tuple(scopes), signal, indices[-1] if indices else None


# VCD
def read_vcd(path, scope, wanted, start, end):
    """Toggles and time at 1 in [start, end] of each wanted (scope, signal, bit)."""
    ids = {}
    widths = {}
    stack = []
    prefix = tuple(scope.split("."))
    header = True
    values = {}
    last_time = {}
    toggles = {}
    high = {}
    time = 0

    def settle(code, now):
        value = values.get(code)
        if value is None:
            return
        low, top = max(last_time[code], start), min(now, end)
        if top > low:
            for bit in ids[code]:
                if bit < len(value) and value[-1 - bit] == "1":
                    high[(code, bit)] = high.get((code, bit), 0) + top - low
        last_time[code] = now

    def change(code, value):
        width = widths[code]
        value = value.lower().rjust(width, "0" if value[0] in "01" else value[0])[-width:]
        old = values.get(code)
        settle(code, time)
        if old is not None and start < time <= end:
            for bit in ids[code]:
                if old[-1 - bit] != value[-1 - bit] and value[-1 - bit] in "01" and old[-1 - bit] in "01":
                    toggles[(code, bit)] = toggles.get((code, bit), 0) + 1
        values[code] = value
        last_time.setdefault(code, time)

    with open(path) as vcd:
        for line in vcd:
            if header:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var":
                    width, code, signal = int(words[2]), words[3], words[4]
                    if tuple(stack[:len(prefix)]) != prefix:
                        continue
                    key_scope = tuple(stack[len(prefix):])
                    offset = 0
                    if len(words) > 6 and words[5].startswith("["):
                        match = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                        offset = int(match.group(2) or match.group(1))
                    bits = set()
                    for bit in range(width):
                        if (key_scope, signal, bit + offset) in wanted or (width == 1 and (key_scope, signal, None) in wanted):
                            bits.add(bit)
                    if bits:
                        ids.setdefault(code, set()).update(bits)
                        widths[code] = width
                        for bit in bits:
                            index = None if width == 1 and (key_scope, signal, None) in wanted else bit + offset
                            wanted[(key_scope, signal, index)].append((code, bit))
                elif words[0] == "$enddefinitions":
                    header = False
                continue
            if line[0] == "#":
                time = int(line[1:])
                if time > end:
                    break
            elif line[0] in "bBrR":
                value, code = line[1:].split()
                if code in ids:
                    change(code, value)
            elif line[0] in "01xXzZ":
                code = line[1:].strip()
                if code in ids:
                    change(code, line[0])
    for code in list(values):
        settle(code, end)
    return toggles, high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="the simulator's log of the run")
    parser.add_argument("--netlist", nargs="+", required=True, help="top netlist first, then the partitions'")
    parser.add_argument("--top", default="btb_top")
    parser.add_argument("--scope", default="btb_tb.dut")
    parser.add_argument("--period-ps", type=float, default=900.9)
    parser.add_argument("--window", choices=["idle", "stall", "load", "ready"], required=True,
                        help="idle, stall or load: between the bench's marks of that name; "
                             "ready: from the first ready to the end")
    parser.add_argument("--out", required=True, help="Tcl file of activity commands")
    args = parser.parse_args()

    log = Path(args.log).read_text() if Path(args.log).exists() else ""
    if not re.search(r"^BENCH PASS$", log, re.M):
        print(f"FAIL  the run in {args.log} did not pass, so its activity is not used")
        return 1

    unit = timescale(args.vcd)
    if unit != "1ps":
        print(f"FAIL  the dump counts time in {unit}, not in ps")
        return 1

    # WINDOW
    if args.window in ("idle", "stall", "load"):
        name = args.window
        marks = dict(re.findall(rf"^FIGURE ({name}_start_ns|{name}_end_ns) ([0-9.]+)$", log, re.M))
        if len(marks) != 2:
            print(f"FAIL  no {name} window in {args.log}")
            return 1
        start, end = int(float(marks[f"{name}_start_ns"]) * 1000), int(float(marks[f"{name}_end_ns"]) * 1000)
        if end <= start:
            print(f"FAIL  the {name} window in {args.log} ends before it starts")
            return 1
    else:
        start, end = ready_time(args.vcd, args.scope), None
        if start is None:
            print("FAIL  ftq_redir_ready never rises in the run")
            return 1
        end = last_time(args.vcd)
    cycles = (end - start) / args.period_ps

    modules = netlist.read(args.netlist)
    found = targets(modules, args.top)

    # CLOCK-GATE COPIES
    # The layout copies a clock gate next to its registers and names the copy
    # clone_<n>_<gate path, every other character an underscore>. The copy has no signal of its
    # own in the run, so it takes the activity of the gate it copies.
    originals = {}
    for kind, path, name, pin in found:
        if kind == "gate" and not name.startswith("clone_"):
            originals[(tuple(path), re.sub(r"[^A-Za-z0-9_]", "_", name))] = name
    copies = 0
    wanted = {}
    keys = {}
    for kind, path, name, pin in found:
        source = name
        match = re.match(r"clone_\d+_(.+)$", name) if kind == "gate" else None
        if match:
            source = originals.get((tuple(path), match.group(1)))
            if source is None:
                print(f"FAIL  clock-gate copy {'/'.join(path + [name])} matches no gate of the netlist")
                return 1
            copies += 1
        key = rtl_key(kind, path, source, pin)
        if key is not None:
            wanted.setdefault(key, [])
            keys[(tuple(path), name, pin)] = key
    toggles, high = read_vcd(args.vcd, args.scope, wanted, start, end)

    # ACTIVITY COMMANDS
    # Densities are transitions a picosecond. A flop's QN is the complement
    # of its register, so its duty is the register's time at 0.
    annotated = {"flop": 0, "gate": 0, "macro": 0, "port": 0}
    total = dict.fromkeys(annotated, 0)
    with open(args.out, "w") as out:
        out.write(f"# {args.window} window {start} to {end} ps, {cycles:.0f} cycles of {args.period_ps} ps\n")
        for kind, path, name, pin in found:
            total[kind] += 1
            key = keys.get((tuple(path), name, pin))
            sources = wanted.get(key) if key else None
            if not sources:
                continue
            code, bit = sources[0]
            density = toggles.get((code, bit), 0) / (end - start)
            duty = high.get((code, bit), 0) / (end - start)
            if pin == "QN":
                duty = 1.0 - duty
            escaped = "/".join(path + [name]).replace("[", "\\[").replace("]", "\\]")
            if kind == "port":
                target = f"-input_ports [get_ports {{{name}}}]"
            else:
                target = f"-pins [get_pins {{{escaped}/{pin}}}]"
            out.write(f"set_power_activity {target} -density {density:.6g} -duty {duty:.4f}\n")
            annotated[kind] += 1
    for kind in annotated:
        print(f"{args.window}: {annotated[kind]} of {total[kind]} {kind}s annotated from the run")
    print(f"{args.window}: {copies} clock-gate copies take their gate's activity")
    print(f"{args.window}: window {start / 1000:.1f} to {end / 1000:.1f} ns, {cycles:.0f} cycles")
    return 0


def timescale(path):
    header = ""
    with open(path) as vcd:
        for line in vcd:
            header += line
            if "$enddefinitions" in line or len(header) > 100000:
                break
    match = re.search(r"\$timescale\s+(\S+)\s*(\S*)\s+\$end", header)
    return (match.group(1) + match.group(2)).replace(" ", "") if match else "unknown"


def ready_time(path, scope):
    """The first time that the block's ftq_redir_ready is 1."""
    prefix = tuple(scope.split("."))
    stack = []
    code = None
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if code is None:
                if words and words[0] == "$scope":
                    stack.append(words[2])
                elif words and words[0] == "$upscope":
                    stack.pop()
                elif words and words[0] == "$var" and tuple(stack) == prefix and words[4] == "ftq_redir_ready":
                    code = words[3]
                continue
            if line[0] == "#":
                time = int(line[1:])
            elif line[0] == "1" and line[1:].strip() == code:
                return time
    return None


def last_time(path):
    time = 0
    with open(path) as vcd:
        for line in vcd:
            if line[0] == "#":
                time = int(line[1:])
    return time


if __name__ == "__main__":
    sys.exit(main())
