"""Stream the routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, because the technology file's own paths
    # count from the DEF's folder and a wrong one only warns.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # drop the LEF abstracts, keep the vias, and read the real cells
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    abstract_names = {cell.name for cell in layout.each_cell()}
    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            if allowed and allowed.fullmatch(cell.name):
                print(f"no layout, allowed: {cell.name}")
            else:
                empty.append(cell.name)
    if empty:
        print(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}", file=sys.stderr)
        return 1

    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.gds2_write_timestamps = False
    writer.select_cell(top.cell_index())
    layout.write(args.out, writer)
    placed = sum(1 for _ in top.each_inst())
    print(f"wrote {args.out}: top {top.name}, {placed} instances, {len(abstract_names)} cell names from the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
