#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402


def instance_span(text, name):
    """Start and end of an instance's statement, its closing semicolon included."""
    escaped = re.escape(name)
    match = re.search(r"^\s*\w+\s+(?:\\" + escaped + r"\s|" + escaped + r"\b)\s*\(", text, re.M)
    if not match:
        raise ValueError(f"no instance {name}")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def pin_span(statement, pin):
    """Start and end of a pin's connection inside an instance statement."""
    match = re.search(r"\." + re.escape(pin) + r"\s*\(", statement)
    if not match:
        raise ValueError(f"no pin {pin}")
    depth = 1
    for position in range(match.end(), len(statement)):
        depth += {"(": 1, ")": -1}.get(statement[position], 0)
        if depth == 0:
            return match.end(), position
    raise ValueError(f"pin {pin} is not closed")


# FAIL BITS
# Two bits of a partition's bist_fail connection trade nets at the top.
def swap_fail(text, instance, first, second):
    start, end = instance_span(text, instance)
    statement = text[start:end]
    open_at, close_at = pin_span(statement, "bist_fail")
    expression = statement[open_at:close_at].strip()
    if not expression.startswith("{"):
        raise ValueError(f"{instance}.bist_fail is not a list of bits: {expression[:60]}")
    parts = [part.strip() for part in netlist.split_top(expression[1:expression.rindex("}")])]
    width = len(parts)
    if not (0 <= first < width and 0 <= second < width) or first == second:
        raise ValueError(f"bits {first} and {second} do not lie in {instance}.bist_fail[{width - 1}:0]")
    high, low = width - 1 - first, width - 1 - second
    if parts[high] == parts[low]:
        raise ValueError(f"bits {first} and {second} of {instance}.bist_fail share one net")
    print(f"{instance}.bist_fail[{first}] takes {parts[low]} and [{second}] takes {parts[high]}")
    parts[high], parts[low] = parts[low], parts[high]
    connection = "{" + ",\n    ".join(parts) + "}"
    statement = statement[:open_at] + connection + statement[close_at:]
    return text[:start] + statement + text[end:]


# SCAN ENABLE
# A flop whose scan enable is tied low takes its functional input while
# the chain shifts, so the chain through it breaks.
def tie_scan_enable(text, flop):
    start, end = instance_span(text, flop)
    statement = text[start:end]
    open_at, close_at = pin_span(statement, "SE")
    print(f"{flop}.SE was {statement[open_at:close_at].strip()}, now 1'b0")
    statement = statement[:open_at] + "1'b0" + statement[close_at:]
    return text[:start] + statement + text[end:]


def chain_flop(chain_list, chain):
    """The first flop of a chain in the list that scripts/scan_chains.py writes."""
    for line in Path(chain_list).read_text().splitlines()[1:]:
        words = line.split()
        if words and words[0] == str(chain):
            if "/" in words[4] or words[4] == "-":
                raise ValueError(f"chain {chain} does not start in the top: {words[4]}")
            return words[4]
    raise ValueError(f"no chain {chain} in {chain_list}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    swap = commands.add_parser("swap-fail")
    swap.add_argument("--instance", required=True)
    swap.add_argument("--bits", type=int, nargs=2, required=True)
    tie = commands.add_parser("scan-enable")
    tie.add_argument("--chains", required=True, help="chain list")
    tie.add_argument("--chain", type=int, required=True)
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
        if args.command == "swap-fail":
            changed = swap_fail(text, args.instance, *args.bits)
        else:
            changed = tie_scan_enable(text, chain_flop(args.chains, args.chain))
    except (OSError, ValueError) as error:
        print(f"FAIL  bad netlist: {error}")
        return 1
    if changed == text:
        print("FAIL  bad netlist: the copy did not change")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
