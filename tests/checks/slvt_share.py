# ============================================================================
# slvt_share.py : SLVT share of the standard cells of both levels
# ============================================================================

import argparse
import re
import sys

# Fill, tap and decap cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(L|SL|R)$")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|SL|R))\s+\S+\s*\(")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def count(path):
    """Logic cells and SLVT cells of a netlist, and the tile instances."""
    cells = slvt = 0
    tiles = 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            name = match.group(1)
            if name == "pie_tile":
                tiles += 1
            elif name == "fakeram_256x128":
                continue
            elif not CELL.match(line):
                sys.exit(f"FAIL  unparsed instance of {name} in {path}: {line.strip()}")
            elif not PHYSICAL.match(name):
                cells += 1
                slvt += name.endswith("_SL")
    if cells == 0:
        sys.exit(f"FAIL  no standard cell in {path}")
    return cells, slvt, tiles


parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--limit", type=float, default=32.0)
arguments = parser.parse_args()

tile_cells, tile_slvt, _ = count(arguments.tile)
top_cells, top_slvt, tiles = count(arguments.top)
if tiles != 8:
    sys.exit(f"FAIL  the top holds {tiles} instances of pie_tile, not 8")

cells = tiles * tile_cells + top_cells
slvt = tiles * tile_slvt + top_slvt
share = 100.0 * slvt / cells
passed = share <= arguments.limit
print(f"{'PASS' if passed else 'FAIL'}  slvt.flat  {share:6.2f} %  {slvt} of {cells} cells, limit {arguments.limit:.1f}, "
      f"tile {100.0 * tile_slvt / tile_cells:.2f} %, top {100.0 * top_slvt / top_cells:.2f} %")
print(f"{int(passed)} passed, {int(not passed)} failed")
sys.exit(0 if passed else 1)
