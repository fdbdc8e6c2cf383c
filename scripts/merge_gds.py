#!/usr/bin/env python3
import argparse
import os
import sys
from fnmatch import fnmatchcase

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="patterns of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # the .lyt's own LEF paths count from the DEF's folder, so the LEFs are given in full
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    # cells come in empty and take their drawn layout below
    config.macro_resolution_mode = 2
    via_prefix = config.via_cellname_prefix
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # the layouts are kept, or their cells go with them
    sources = []
    library = {}
    for path in args.gds:
        sources.append(db.Layout())
        sources[-1].read(path)
        for cell in sources[-1].each_cell():
            library.setdefault(cell.name, cell)

    filled = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or (via_prefix and cell.name.startswith(via_prefix)):
            continue
        if not cell.is_empty():
            continue
        source = library.get(cell.name)
        if source is not None:
            cell.copy_tree(source)
            filled += 1
        elif any(fnmatchcase(cell.name, pattern) for pattern in args.allow_empty):
            empty.append(cell.name)
        else:
            missing.append(cell.name)

    print(f"merge: {filled} cells from their layouts, {len(empty)} left empty ({' '.join(sorted(empty))})")
    if missing:
        print(f"merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.output, save)
    print(f"merge: wrote {args.output}, top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
