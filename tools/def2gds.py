# ============================================================================
# def2gds.py : routed DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells.")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, then the cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS file of cell layouts")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    return parser.parse_args()


def main():
    args = arguments()

    # The technology's layer map, with the LEF files named in full. The
    # technology's own LEF paths count from the DEF's folder, and a DEF read
    # without them loses its vias with no more than a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = args.lef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: {args.def_file} holds no cell {args.top}")

    # Cells that the GDS files draw
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())

    # The abstracts of those cells are emptied and filled from their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in drawn:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only the design's tree goes out, with every cell an instance
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    faults = 0
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            print(f"def2gds: cell {cell.name} has no layout")
            faults += 1
        elif cell.name not in drawn and not cell.name.startswith("VIA"):
            print(f"def2gds: cell {cell.name} comes from no GDS file")
            faults += 1
    if faults:
        sys.exit(f"def2gds: {faults} cells without a layout")

    merged.write(args.gds_file)
    placed = sum(1 for _ in merged.top_cell().each_inst())
    print(f"def2gds: {args.gds_file} with {merged.cells()} cells, {placed} instances in {args.top}")


if __name__ == "__main__":
    main()
