#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys

# REGISTERS
# Name in the specification, localparam of the AXI4-Lite slave, access and
# fields as (bits, field, reset). The fail registers get their fields from
# the way count.
REGISTERS = (
    ("ID", "ADDR_ID", "RO", None),
    ("CONFIG", "ADDR_CONFIG", "RO", None),
    ("STATUS", "ADDR_STATUS", "RO", (("0", "core_ready", "0"), ("1", "bist_running", "0"),
                                     ("2", "bist_done", "0"), ("3", "bist_pass", "0"))),
    ("BIST_CTRL", "ADDR_BIST_CTRL", "WO", (("0", "start", "0"),)),
    ("BIST_CYCLES", "ADDR_BIST_CYCLES", "RO", (("15:0", "cycles", "0"),)),
    ("BIST_FAIL_S0", "ADDR_FAIL_S0", "RO", None),
    ("BIST_FAIL_S1", "ADDR_FAIL_S1", "RO", None),
    ("BIST_FAIL_S2", "ADDR_FAIL_S2", "RO", None),
    ("BIST_FAIL_S3", "ADDR_FAIL_S3", "RO", None),
    ("BIST_FAIL_PF", "ADDR_FAIL_PF", "RO", None),
    ("RET_MERGED", "ADDR_RET_MERGED", "RO", (("31:0", "count", "0"),)),
    ("RET_DROPPED", "ADDR_RET_DROPPED", "RO", (("31:0", "count", "0"),)),
)

# SRAM INSTANCES
# Each name is the hierarchical path of the macro in the finished netlists,
# where the partitions' generate blocks are flattened into dotted names.
SLICE_SRAM = "u_slice{slice}/g_way[{way}].u_collar.u_sram.g_256x64.u_macro"
PREFILL_SRAMS = (
    ("u_prefill/g_way[{way}].u_map_collar.u_sram.g_256x128.u_macro", "fakeram_256x128", "bitmap"),
    ("u_prefill/g_way[{way}].u_tag_collar.u_sram.g_256x32.u_macro", "fakeram7_256x32", "tag"),
)
FOOTPRINT_WAYS = 4

# Names of the path that the RTL must hold, as (file, pattern).
RTL_NAMES = (
    ("rtl/btb_top.sv", r"btb_slice\s+u_slice0\s*\("),
    ("rtl/btb_top.sv", r"btb_slice\s+u_slice3\s*\("),
    ("rtl/btb_top.sv", r"btb_prefill\s+u_prefill\s*\("),
    ("rtl/btb_slice.sv", r"for\s*\(genvar\s+w\s*=\s*0;\s*w\s*<\s*WAYS;.*begin\s*:\s*g_way\b"),
    ("rtl/btb_slice.sv", r"btb_mem_collar\s*#\(\.WIDTH\(64\)\)\s*u_collar\b"),
    ("rtl/btb_slice.sv", r"\.fail\s*\(collar_fail\[w\]\)"),
    ("rtl/btb_prefill.sv", r"for\s*\(genvar\s+w\s*=\s*0;\s*w\s*<\s*4;.*begin\s*:\s*g_way\b"),
    ("rtl/btb_prefill.sv", r"btb_mem_collar\s*#\(\.WIDTH\(128\)\)\s*u_map_collar\b"),
    ("rtl/btb_prefill.sv", r"btb_mem_collar\s*#\(\.WIDTH\(32\)\)\s*u_tag_collar\b"),
    ("rtl/btb_prefill.sv", r"\.fail\s*\(collar_fail\[4\+w\]\)"),
    ("rtl/btb_mem_collar.sv", r"btb_sram\s*#\(\.WIDTH\(WIDTH\)\)\s*u_sram\b"),
    ("rtl/btb_sram.sv", r"begin\s*:\s*g_256x64\s+fakeram_256x64\s+u_macro\b"),
    ("rtl/btb_sram.sv", r"begin\s*:\s*g_256x128\s+fakeram_256x128\s+u_macro\b"),
    ("rtl/btb_sram.sv", r"begin\s*:\s*g_256x32\s+fakeram7_256x32\s+u_macro\b"),
)


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Write the AXI4-Lite register map and the BIST fail bits from the RTL, and check "
        "the specification's register table against it.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--spec", help="reStructuredText whose Registers section is checked")
    parser.add_argument("--netlist", action="append", default=[], metavar="INSTANCE=FILE",
                        help="partition netlist whose SRAM macros must match the fail bits")
    parser.add_argument("--json", help="register map to write")
    return parser.parse_args()


def read(path):
    with open(path) as handle:
        return handle.read()


def integer_parameter(text, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no localparam {name}")
    return int(match.group(1))


def vector_parameter(text, name):
    match = re.search(rf"localparam\s+logic\s*\[[^]]*\]\s*{name}\s*=\s*\d*'h([0-9a-fA-F_]+)\s*;", text)
    if not match:
        raise ValueError(f"no localparam {name}")
    return int(match.group(1).replace("_", ""), 16)


# MAP FROM THE RTL
def build_map(rtl):
    package = read(f"{rtl}/btb_pkg.sv")
    slave = read(f"{rtl}/btb_top_axi.sv")
    ways = integer_parameter(package, "WAYS")
    slices = integer_parameter(package, "SLICES")
    streams = integer_parameter(package, "LINE_STREAMS")
    identity = vector_parameter(slave, "ID_VALUE")
    for path, pattern in RTL_NAMES:
        if not re.search(pattern, read(path.replace("rtl", rtl, 1))):
            raise ValueError(f"{path} has no match for {pattern}")

    fail_bits = []
    for slice_index in range(slices):
        for way in range(ways):
            fail_bits.append({"register": f"BIST_FAIL_S{slice_index}", "bit": way,
                              "instance": SLICE_SRAM.format(slice=slice_index, way=way),
                              "macro": "fakeram_256x64", "content": f"slice {slice_index} way {way}"})
    for group, (template, macro, content) in enumerate(PREFILL_SRAMS):
        for way in range(FOOTPRINT_WAYS):
            fail_bits.append({"register": "BIST_FAIL_PF", "bit": FOOTPRINT_WAYS * group + way,
                              "instance": template.format(way=way), "macro": macro,
                              "content": f"footprint way {way} {content}"})

    registers = []
    for name, parameter, access, fields in REGISTERS:
        offset = 4 * vector_parameter(slave, parameter)
        if name == "ID":
            fields = (("31:0", "id", f"0x{identity:08X}"),)
        elif name == "CONFIG":
            fields = (("4:0", "ways", str(ways)), ("12:8", "line_streams", str(streams)),
                      ("18:16", "slices", str(slices)))
        elif name.startswith("BIST_FAIL_"):
            fields = tuple((str(bit["bit"]), "fail", "0") for bit in fail_bits if bit["register"] == name)
        registers.append({"offset": f"0x{offset:03X}", "name": name, "access": access,
                          "fields": [{"bits": bits, "field": field, "reset": reset}
                                     for bits, field, reset in fields]})
    return {"ways": ways, "slices": slices, "line_streams": streams,
            "registers": registers, "fail_bits": fail_bits}


# SPECIFICATION
# The Registers section's table gives each offset once; a row of the slice
# fail registers reads "0x020 + 4s" and names S0 to S3.
def check_spec(path, register_map):
    faults = []
    text = read(path)
    section = re.search(r"^Registers\n-+\n(.*?)(?=^\S[^\n]*\n-+\n)", text, re.MULTILINE | re.DOTALL)
    if not section:
        return [f"{path} has no Registers section"]
    listed = {}
    for offset, step, names in re.findall(
            r"\*\s+-\s+(0x[0-9a-fA-F]+)(\s*\+\s*4s)?\s*\n\s+-\s+(.*)", section.group(1)):
        first = re.search(r"``(\w+)``", names)
        if not first:
            faults.append(f"unread register row at {offset}")
            continue
        if step:
            base = first.group(1).rstrip("0123456789")
            for index in range(register_map["slices"]):
                listed[f"{base}{index}"] = int(offset, 16) + 4 * index
        else:
            listed[first.group(1)] = int(offset, 16)
    for register in register_map["registers"]:
        name = register["name"]
        if name not in listed:
            faults.append(f"{name} is not in the specification's table")
        elif listed[name] != int(register["offset"], 16):
            faults.append(f"{name} at 0x{listed[name]:03X} in the specification, {register['offset']} in the RTL")
    for name in sorted(set(listed) - {register["name"] for register in register_map["registers"]}):
        faults.append(f"{name} is in the specification but not in the RTL")

    ways = re.search(r"ways per slice \((\d+)\)", section.group(1))
    if not ways or int(ways.group(1)) != register_map["ways"]:
        faults.append(f"CONFIG ways per slice is not {register_map['ways']} in the specification")
    count = re.search(r"(\d+) fail bits", section.group(1))
    if not count or int(count.group(1)) != len(register_map["fail_bits"]):
        faults.append(f"the specification does not give {len(register_map['fail_bits'])} fail bits")
    return faults


# NETLISTS
# Every fail bit must name one macro of the partition's netlist, and every
# macro must have its fail bit.
def check_netlist(instance, path, register_map):
    faults = []
    macros = {}
    for master, name in re.findall(r"^\s*(fakeram\w*)\s+\\?(\S+)\s*\(", read(path), re.MULTILINE):
        macros[name] = master
    expected = {bit["instance"].split("/", 1)[1]: bit["macro"] for bit in register_map["fail_bits"]
                if bit["instance"].split("/", 1)[0] == instance}
    for name, master in expected.items():
        if macros.get(name) != master:
            faults.append(f"{instance}/{name} ({master}) is not in {path}")
    for name in sorted(set(macros) - set(expected)):
        faults.append(f"{instance}/{name} in {path} has no fail bit")
    return faults


def main():
    arguments = parse_arguments()
    try:
        register_map = build_map(arguments.rtl)
        faults = []
        if arguments.spec:
            faults += check_spec(arguments.spec, register_map)
        for item in arguments.netlist:
            instance, path = item.split("=", 1)
            faults += check_netlist(instance, path, register_map)
    except (OSError, ValueError) as error:
        print(f"FAIL register map cannot be read: {error}")
        return 1
    print(f"REPORT {len(register_map['registers'])} registers, {len(register_map['fail_bits'])} fail bits")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    if arguments.json:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
        register_map = {"generator": "scripts/register_map.py",
                        "commit": commit.stdout.strip() or "unknown", **register_map}
        with open(arguments.json, "w") as handle:
            json.dump(register_map, handle, indent=1)
            handle.write("\n")
        print(f"REPORT wrote {arguments.json}")
    print("PASS register map")
    return 0


if __name__ == "__main__":
    sys.exit(main())
