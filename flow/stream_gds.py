#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream_gds.py   GDS stream from the DEF and cell layouts
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import os
import re
import sys

import klayout.db as kdb


def fail(message):
    sys.exit(f"stream_gds: {message}")


def lef_via_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*VIA\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


# Words that can follow a point in a DEF route, other than a via name
ROUTE_WORDS = {"(", "NEW", ";", "+", "RECT", "VIRTUAL", "MASK"}


def read_def(path, lef_vias):
    """Components, pins and via placements of a DEF, counted from its text."""
    components = 0
    masters = collections.Counter()
    pins = set()
    vias = collections.Counter()
    via_names = set(lef_vias)
    section = None
    previous = []
    previous_flags = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and words[-1] == ";":
                section = words[0]
                previous = []
                previous_flags = []
                continue
            if section == "VIAS" and words[0] == "-":
                via_names.add(words[1])
            elif section == "COMPONENTS" and words[0] == "-":
                components += 1
                masters[words[2]] += 1
            elif section == "PINS" and words[0] == "-":
                pins.add(words[1])
            elif section in ("NETS", "SPECIALNETS"):
                # A via follows a point, as in '( x y ) VIA12', '( x y ) MASK 1 VIA12'
                # or '( x y ) VIA12 DO 2 BY 1 STEP ...', or another via at the
                # same point, as in '( x y ) VIA23 VIA12' (a stack that the
                # router ends on, written so by OpenDB)
                tokens = previous + words
                flags = previous_flags + [False] * len(words)
                for index in range(len(previous), len(tokens)):
                    after_point = index >= 1 and tokens[index - 1] == ")"
                    after_mask = index >= 3 and tokens[index - 2] == "MASK" and tokens[index - 3] == ")"
                    after_via = index >= 1 and flags[index - 1]
                    if not after_point and not after_mask and not after_via:
                        continue
                    name = tokens[index]
                    if name in ROUTE_WORDS or name.startswith("("):
                        continue
                    if name not in via_names:
                        if after_via and not after_point and not after_mask:
                            continue
                        fail(f"{path} places via {name}, which no LEF given and no DEF VIAS entry defines")
                    flags[index] = True
                    count = 1
                    if index + 4 < len(tokens) and tokens[index + 1] == "DO" and tokens[index + 3] == "BY":
                        count = int(tokens[index + 2]) * int(tokens[index + 4])
                    vias[name] += count
                previous = tokens[-3:]
                previous_flags = flags[-3:]
    return components, masters, pins, vias


def check_stream(path, top_name, layout, masters, components, pins, def_vias):
    """Cells, vias and labels of the written GDS against the DEF."""
    written = kdb.Layout()
    written.read(path)
    if not written.has_cell(top_name):
        fail(f"{path} has no top cell {top_name}")
    top = written.cell(top_name)

    # Via and label layers by their names in the layer map
    via_layers = set()
    label_layers = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if re.fullmatch(r"V[1-9]", info.name or ""):
            via_layers.add((info.layer, info.datatype))
        elif re.fullmatch(r"M[1-9]\.LABEL", info.name or ""):
            label_layers.add((info.layer, info.datatype))
    if not via_layers or not label_layers:
        fail("the layer map gives no via or no label layer")

    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()

    # Every via of the DEF is placed, and each via cell holds cuts
    cuts = 0
    for name, count in sorted(def_vias.items()):
        cell_name = f"VIA_{name}"
        if placed[cell_name] != count:
            fail(f"via {name}: {placed[cell_name]} placed in the GDS, {count} in the DEF")
        cell = written.cell(cell_name)
        cell_cuts = sum(cell.shapes(index).size() for index in written.layer_indexes()
                        if (written.get_info(index).layer, written.get_info(index).datatype) in via_layers)
        if cell_cuts == 0:
            fail(f"via {name} has no cut shapes")
        cuts += cell_cuts * count

    # Every component is an instance of its master
    instances = sum(placed[name] for name in masters)
    if instances != components:
        fail(f"{instances} cell instances in the GDS, {components} components in the DEF")

    # Every port has its label
    labels = set()
    for index in written.layer_indexes():
        if (written.get_info(index).layer, written.get_info(index).datatype) in label_layers:
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                labels.add(shape.text_string)
    unlabelled = sorted(pins - labels)
    if unlabelled:
        fail(f"{len(unlabelled)} ports without a label, first {unlabelled[0]}")

    return [
        f"{written.cells()} cells, {instances} cell instances of {len(masters)} masters",
        f"{sum(def_vias.values())} vias of {len(def_vias)} kinds, {cuts} cuts",
        f"{len(pins)} ports labelled",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that may stay empty cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"input {path} is missing or empty")
    if os.path.exists(args.out):
        os.remove(args.out)

    # ------------------------------------------------------------------------
    # DEF with the platform's layer map
    # ------------------------------------------------------------------------

    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The .lyt names its LEF relative to the DEF's folder, and a LEF not found
    # there only warns, losing every via it defines. Absolute paths are given
    # instead, and the vias are counted below.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Placement blockages and regions have no layer in the kit's map, so
    # KLayout would give them a free GDS number
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        fail(f"{args.def_file} has no design {args.top}")

    lef_vias = lef_via_names(args.lef)
    components, masters, pins, def_vias = read_def(args.def_file, lef_vias)
    if components == 0 or not def_vias:
        fail(f"{args.def_file} has {components} components and {sum(def_vias.values())} vias")

    # ------------------------------------------------------------------------
    # Cell layouts in place of the LEF views
    # ------------------------------------------------------------------------

    for name in masters:
        if not layout.has_cell(name):
            fail(f"master {name} of the DEF is not a cell after reading it")
        layout.cell(name).clear()

    for path in args.gds:
        print(f"stream_gds: reading {path}")
        layout.read(path)

    output = kdb.Layout()
    output.dbu = layout.dbu
    top = output.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # ------------------------------------------------------------------------
    # Empty cells
    # ------------------------------------------------------------------------

    # The platform has no layout for its fake SRAMs. Each stays an empty cell
    # of its name, which sign-off reads as a black box; any other empty cell
    # is an error.
    errors = 0
    for name in sorted(masters):
        cell = output.cell(name)
        if cell is None:
            fail(f"master {name} is not in the streamed layout")
        if not cell.is_empty():
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.black_box):
            print(f"stream_gds: {name} has no layout in the platform, kept as an empty cell "
                  f"({masters[name]} instances)")
        else:
            print(f"stream_gds: ERROR {name} has no layout ({masters[name]} instances)")
            errors += 1
    if errors:
        fail(f"{errors} cells have no layout")

    for cell in output.each_cell():
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            fail(f"orphan cell {cell.name}")

    # The stream is written under a temporary name, and takes its own name
    # only once the checks below pass on the file as written
    partial = args.out + ".part"
    save = technology.save_layout_options
    save.format = "GDS2"
    output.write(partial, save)
    try:
        summary = check_stream(partial, args.top, layout, masters, components, pins, def_vias)
    except BaseException:
        os.remove(partial)
        raise
    os.replace(partial, args.out)

    print(f"stream_gds: {args.out}, {os.path.getsize(args.out)} bytes")
    for line in summary:
        print(f"stream_gds: {line}")


if __name__ == "__main__":
    main()
