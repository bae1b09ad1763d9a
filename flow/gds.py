#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import time

import klayout.db as db


# SETTINGS
def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Stream a level's DEF to GDS, with every standard cell and "
        "partition replaced by its own layout.")
    parser.add_argument("--level", required=True, help="top cell name")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"),
                        help="ASAP7 platform folder (default: $PLATFORM_DIR)")
    parser.add_argument("--lef", action="append", default=[],
                        help="macro LEF, read after the kit's")
    parser.add_argument("--partition", nargs=3, action="append", default=[],
                        metavar=("NAME", "LEF", "GDS"),
                        help="hardened block and its own GDS")
    parser.add_argument("--allow-empty", action="append", default=[],
                        metavar="PATTERN",
                        help="macro left as an empty cell (glob)")
    arguments = parser.parse_args()
    if not arguments.platform and os.environ.get("FLOW_HOME"):
        arguments.platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not arguments.platform:
        parser.error("no platform: set PLATFORM_DIR or pass --platform")
    return arguments


def fail(message):
    print(f"gds: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def lef_macros(path):
    with open(path) as lef:
        return set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))


def lef_size(path, macro):
    with open(path) as lef:
        text = lef.read()
    block = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$",
                      text, re.MULTILINE | re.DOTALL)
    size = block and re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", block.group(1))
    if not size:
        fail(f"{path} gives no size for {macro}")
    return float(size.group(1)), float(size.group(2))


# LAYER COPIES
def copy_shapes(target_layout, target_cell, source_layout, source_cell):
    for source_layer in source_layout.layer_indexes():
        shapes = source_cell.shapes(source_layer)
        if shapes.is_empty():
            continue
        target_layer = target_layout.layer(source_layout.get_info(source_layer))
        target_cell.shapes(target_layer).insert(shapes)


class Merger:
    """Fills the cells of a layout read from DEF with the cells of other layouts."""

    def __init__(self, layout, allowed_empty):
        self.layout = layout
        self.allowed_empty = allowed_empty
        self.library = {}     # cell name -> (layout, cell) of a standard cell
        self.filled = set()   # cell indexes that hold their own layout now
        self.empty = set()    # names of macros left empty

    def add_library(self, path):
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - self.layout.dbu) > 1e-12:
            fail(f"{path} has a database unit of {source.dbu}, the DEF read at {self.layout.dbu}")
        for cell in source.each_cell():
            if not cell.child_cells():
                self.library.setdefault(cell.name, (source, cell))

    def is_allowed_empty(self, name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in self.allowed_empty)

    def empty_cell(self, name):
        cell = self.layout.cell(name)
        if cell is None:
            cell = self.layout.create_cell(name)
        cell.clear()
        cell.ghost_cell = False
        self.filled.add(cell.cell_index())
        self.empty.add(name)
        return cell

    def library_cell(self, name):
        cell = self.layout.cell(name)
        if cell is None:
            cell = self.layout.create_cell(name)
        if cell.cell_index() not in self.filled:
            source, source_cell = self.library[name]
            cell.clear()
            cell.ghost_cell = False
            copy_shapes(self.layout, cell, source, source_cell)
            self.filled.add(cell.cell_index())
        return cell

    # A partition's own sub-cells (vias, fill) are renamed with its name in
    # front, because each level's DEF names its generated vias alike and two
    # levels can hold different vias under one name. Standard cells and empty
    # macros keep their names and are shared with the level above.
    def fill_tree(self, cell, source, source_cell, prefix):
        cell.clear()
        cell.ghost_cell = False
        copy_shapes(self.layout, cell, source, source_cell)
        self.filled.add(cell.cell_index())
        mapped = {}
        for instance in source_cell.each_inst():
            child_index = instance.cell_index
            if child_index not in mapped:
                mapped[child_index] = self.child_cell(source, source.cell(child_index), prefix)
            array = instance.cell_inst.dup()
            array.cell_index = mapped[child_index].cell_index()
            if instance.has_prop_id():
                cell.insert(array, instance.prop_id)
            else:
                cell.insert(array)

    def child_cell(self, source, source_cell, prefix):
        if source_cell.name in self.library:
            return self.library_cell(source_cell.name)
        if source_cell.is_empty() and self.is_allowed_empty(source_cell.name):
            return self.empty_cell(source_cell.name)
        name = prefix + source_cell.name
        cell = self.layout.cell(name)
        if cell is not None:
            if cell.cell_index() not in self.filled:
                fail(f"cell {name} of a partition clashes with a cell of the DEF")
            return cell
        cell = self.layout.create_cell(name)
        self.fill_tree(cell, source, source_cell, prefix)
        return cell


def main():
    arguments = parse_arguments()
    start = time.time()
    platform = arguments.platform

    # INPUTS
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                 for vt in ("L", "SL")]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
                for vt in ("L", "SL")]
    partition_lefs = [lef for _, lef, _ in arguments.partition]
    partition_lef = {name: lef for name, lef, _ in arguments.partition}
    partition_gds = {name: gds for name, _, gds in arguments.partition}
    inputs = ([technology_file, tech_lef, arguments.def_file] + cell_lefs + cell_gds
              + arguments.lef + partition_lefs + list(partition_gds.values()))
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing input: " + ", ".join(missing))

    macros = set()
    for lef in cell_lefs + arguments.lef + partition_lefs:
        macros |= lef_macros(lef)

    # DEF
    # The LEF list of the .lyt holds paths relative to the DEF's folder, so
    # it is replaced by absolute paths here; without the technology LEF the
    # DEF's vias would be dropped with a warning only. LEFs lying beside the
    # DEF are not read, since a partition's folder holds its own abstract.
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path)
                        for path in [tech_lef] + cell_lefs + arguments.lef + partition_lefs]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Metal fill is streamed as metal, since the kit's DRC deck reads only
    # the metal datatypes and would not see it on a fill datatype.
    config.fills_suffix = config.routing_suffix
    config.fills_datatype = config.routing_datatype

    via_prefix = config.via_cellname_prefix
    pin_suffix = config.pins_suffix
    layer_map = config.layer_map.dup()
    outline = layer_map.mapping(layer_map.logical(db.LayerInfo(config.cell_outline_layer)))
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.def_file} gives {len(tops)} top cells")
    top = tops[0]
    if top.name != arguments.level:
        print(f"gds: top cell {top.name} renamed to {arguments.level}")
        top.name = arguments.level

    # STANDARD CELLS AND PARTITIONS
    merger = Merger(layout, arguments.allow_empty)
    for path in cell_gds:
        merger.add_library(path)

    replaced = {}
    unknown = []
    instance_counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        instance_counts[name] = instance_counts.get(name, 0) + instance.size()

    for name in sorted(instance_counts):
        cell = layout.cell(name)
        if name not in macros and (name.startswith(via_prefix) or name.endswith("_DEF_FILL")):
            continue
        if name in merger.library:
            merger.library_cell(name)
            replaced[name] = "cell"
        elif name in partition_gds:
            source = db.Layout()
            source.read(partition_gds[name])
            source_top = source.cell(name)
            if source_top is None:
                fail(f"{partition_gds[name]} has no cell {name}")

            # A partition's GDS from another run than its abstract would
            # not fit the place that the top left for it.
            outline_layer = source.find_layer(outline.layer, outline.datatype)
            if outline_layer is None or source_top.shapes(outline_layer).is_empty():
                fail(f"{partition_gds[name]} has no outline of {name} on {outline}")
            box = db.Region(source_top.shapes(outline_layer)).bbox().to_dtype(source.dbu)
            width, height = lef_size(partition_lef[name], name)
            if abs(box.width() - width) > 1e-6 or abs(box.height() - height) > 1e-6:
                fail(f"{name} is {box.width():.3f} x {box.height():.3f} um in {partition_gds[name]} "
                     f"but {width:.3f} x {height:.3f} um in {partition_lef[name]}")
            merger.fill_tree(cell, source, source_top, name + "_")
            replaced[name] = "partition"
        elif name in macros and merger.is_allowed_empty(name):
            merger.empty_cell(name)
        elif name in macros:
            unknown.append(f"{name}, {instance_counts[name]} placed, has no GDS and may not be empty")
        else:
            unknown.append(f"{name}, {instance_counts[name]} placed, is in no LEF")
    if unknown:
        for line in unknown:
            print(f"gds: ERROR cell {line}", file=sys.stderr)
        fail(f"{len(unknown)} cells neither replaced nor allowed empty, no GDS written")

    # DEF FILL
    # The reader puts the DEF's metal fill into a cell of its own, which is
    # flattened so that the fill lies in the top cell.
    for instance in list(top.each_inst()):
        if instance.cell.name.endswith("_DEF_FILL"):
            instance.flatten()

    # PINS AS METAL
    # DEF pins come out on the pin layers alone (M3.PIN), which the kit's
    # connectivity does not count as metal. They are copied to the metal
    # layer so that a wire of the level above, which ends on the pin, meets
    # metal in this level's layout.
    pin_copies = 0
    for layer_index in list(layout.layer_indexes()):
        info = layout.get_info(layer_index)
        if not info.name.endswith(pin_suffix) or top.shapes(layer_index).is_empty():
            continue
        metal = layer_map.logical(db.LayerInfo(info.name[:-len(pin_suffix)]))
        if metal < 0:
            fail(f"no metal layer in the layer map for {info}")
        drawing = layout.layer(layer_map.mapping(metal))
        pins = db.Region(top.shapes(layer_index))
        uncovered = pins.not_inside(db.Region(top.shapes(drawing)))
        top.shapes(drawing).insert(uncovered)
        pin_copies += uncovered.count()

    # CLEAN-UP
    orphans = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for index in orphans:
        layout.delete_cell_rec(index)
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        fail("cells left without a layout: " + ", ".join(sorted(ghosts)))
    unnumbered = []
    layers_written = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if not any(not cell.shapes(layer_index).is_empty() for cell in layout.each_cell()):
            continue
        if info.layer < 0:
            unnumbered.append(str(info))
        layers_written.append(info)
    if unnumbered:
        fail("layers with no GDS number: " + ", ".join(unnumbered))

    # WRITE
    save = technology.save_layout_options
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    partial = arguments.out + ".partial"
    layout.write(partial, save)
    os.replace(partial, arguments.out)

    # SUMMARY
    cell_count = sum(1 for kind in replaced.values() if kind == "cell")
    cell_instances = sum(instance_counts[name] for name, kind in replaced.items() if kind == "cell")
    print(f"gds: top cell {top.name}, bounding box {top.dbbox()} um")
    print(f"gds: standard cells replaced: {cell_count} kinds, {cell_instances} placed")
    for name, kind in sorted(replaced.items()):
        if kind == "partition":
            print(f"gds: partition replaced: {name}, {instance_counts[name]} placed, from {partition_gds[name]}")
    for name in sorted(merger.empty):
        where = f"{instance_counts[name]} placed" if name in instance_counts else "inside partitions"
        print(f"gds: left empty: {name}, {where}")
    print(f"gds: pin shapes copied to metal: {pin_copies}")
    print(f"gds: cells in file: {sum(1 for _ in layout.each_cell())}")
    ordered = sorted(layers_written, key=lambda info: (info.layer, info.datatype))
    print("gds: layers written: " + " ".join(f"{info.layer}/{info.datatype}" + (f" ({info.name})" if info.name else "")
                                             for info in ordered))
    print(f"gds: wrote {arguments.out}, {os.path.getsize(arguments.out) / 1e6:.1f} MB "
          f"in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
