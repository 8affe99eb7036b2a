"""GDS of a routed level: its DEF with the layouts of its cells, macros and partitions.

    python3 flow/gds_merge.py --def L.def --top NAME --lyt T.lyt --lef F.lef .. --gds C.gds .. \
        [--allow-empty REGEX] -o L.gds
"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The layer map comes from the kit's technology. The reader takes LEF
    # paths as relative to the DEF's folder, so its own list is replaced by
    # the given files, made absolute. A macro that no LEF holds would be
    # placed as an empty dummy, mirrored about the wrong height.
    for path in args.lef + args.gds + [args.def_file, args.lyt]:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: cannot read {path}")
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_obstructions = False
    options.lefdef_config.produce_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Cells keep only their names from the LEFs and take their layouts from
    # the GDS files. Via cells of the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    stream_options = db.LoadLayoutOptions()
    stream_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, stream_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds_merge: {cell.name} has no layout and stays empty")
            else:
                print(f"gds_merge: {cell.name} has no layout in the GDS files")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"gds_merge: {cell.name} is not placed under {args.top}")
            errors += 1
    if errors:
        sys.exit(f"gds_merge: {errors} faults, {args.output} not written")

    merged.write(args.output)
    print(f"gds_merge: {args.output} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
