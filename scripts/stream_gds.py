#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts placed as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the platform's layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout and stay empty")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The technology's LEF paths are relative to its own folder, so every LEF is given by its full path
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.dbu = tech.dbu
    options.lefdef_config.produce_placement_blockages = False

    layout = db.Layout()
    layout.dbu = tech.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: the DEF has no cell {args.top}")

    # EMPTY THE LEF VIEWS
    # Vias that the DEF defines keep their shapes; every other child is a LEF view, cleared so that the cells'
    # own layouts fill it
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            masters.add(cell.name)

    # CELL LAYOUTS
    for path in args.gds:
        layout.read(path)

    # ONLY THE TOP'S TREE
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != args.top)
    missing = [name for name in empty if name not in args.black_box]
    if missing:
        sys.exit(f"stream_gds: no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    orphans = [cell.name for cell in result.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"stream_gds: cells outside the top: {', '.join(orphans[:10])}")

    # The format is named, since make writes to a temporary name first
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    result.write(args.output, save)
    placed = sum(1 for _ in top.each_inst())
    print(f"stream_gds: {args.output}, {placed} instances, {len(masters)} masters, black boxes: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
