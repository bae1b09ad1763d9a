#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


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
    tie = commands.add_parser("scan-enable")
    tie.add_argument("--chains", required=True, help="chain list")
    tie.add_argument("--chain", type=int, required=True)
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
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
