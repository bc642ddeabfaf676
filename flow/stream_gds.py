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


def lef_macro_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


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
    # instead.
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

    # Placed masters and their instance counts
    macros = lef_macro_names(args.lef)
    masters = collections.Counter()
    for instance in layout.cell(args.top).each_inst():
        if instance.cell.name in macros:
            masters[instance.cell.name] += instance.size()
    if not masters:
        fail(f"{args.def_file} places no cell of the LEFs given")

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

    # Written under a temporary name, so that a stopped run leaves no stream
    partial = args.out + ".part"
    save = technology.save_layout_options
    save.format = "GDS2"
    output.write(partial, save)
    os.replace(partial, args.out)

    print(f"stream_gds: {args.out}, {os.path.getsize(args.out)} bytes, "
          f"{sum(masters.values())} instances of {len(masters)} masters")


if __name__ == "__main__":
    main()
