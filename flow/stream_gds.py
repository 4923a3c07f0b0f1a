# txsched GDS merge

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of standard cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths
    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF read from elsewhere then loses its vias with only a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"Error: the DEF holds no cell {args.top}")
    print(f"Read {args.def_file}: {layout.cells()} cells")

    # Empty every cell but the top and the vias, then fill them from the GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"Merged {path}")

    # Keep the top's tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.match(cell.name):
                print(f"Empty cell {cell.name}: allowed, no layout ships with it")
            else:
                print(f"Error: cell {cell.name} has no layout")
                errors += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"Error: cell {cell.name} is placed nowhere")
            errors += 1

    merged.write(args.out_file)
    print(f"Wrote {args.out_file}: {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
