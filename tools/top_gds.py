# ============================================================================
# top_gds.py : KLayout stream of the top DEF with its cells' GDS
# ============================================================================
# $PYTHON_EXE tools/top_gds.py --def D --lyt T --lef L.. --gds G.. --out O
#
# The DEF is read with the platform's layer map, and each cell of it starts
# as an empty ghost cell. The GDS files then fill the ghosts by name, in the
# order given: a cell that an earlier file filled stays as it is, so the
# standard cells inside a block's GDS are those of the libraries. Cells that
# no file fills stay empty and are named on the way out; any other than the
# ones allowed is an error.

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="^$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # KLayout takes a relative LEF path from the DEF's folder, and a block
    # whose LEF it misses is mirrored about its origin without a word.
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"top_gds: {len(tops)} top cells in {args.def_file}")
    top = tops[0]

    # Later files skip the cells that earlier ones filled
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, merge)

    allowed = re.compile(args.empty)
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty()})
    unfilled = [name for name in empty if not allowed.search(name)]
    for name in empty:
        print(f"top_gds: {name} has no layout")
    if unfilled:
        sys.exit(f"top_gds: no layout for {', '.join(unfilled)}")

    for index in top.each_child_cell():
        layout.cell(index).ghost_cell = False

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"top_gds: {top.name} with {top.child_cells()} cells in {args.out}")


if __name__ == "__main__":
    main()
