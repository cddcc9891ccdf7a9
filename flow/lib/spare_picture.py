# ============================================================================
# spare_picture.py : layout picture with the spare cell groups marked
# ============================================================================
# Draws a level's GDS in grey with every spare cell of its final DEF marked
# in red, enlarged to a few pixels so that each group shows. The DEF gives
# the places (cells named spare_*), the cell LEFs their sizes.
#
#   python3 spare_picture.py --gds G --def D --lef L [--lef L ...] --out PNG
#           [--width PIXELS] [--mark UM]

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def spare_places(path):
    units = None
    places = []
    pattern = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+.*PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            found = pattern.match(line)
            if found:
                places.append((found.group(1), found.group(2), int(found.group(3)), int(found.group(4))))
    if units is None:
        sys.exit("spare_picture: no UNITS line in " + path)
    return units, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--mark", type=float, default=2.0, help="least marker side in um")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, places = spare_places(args.def_file)
    if not places:
        sys.exit("spare_picture: no spare cell in " + args.def_file)

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    marker = layout.layer(db.LayerInfo(10000, 0, "spare"))
    half = args.mark / 2
    for name, master, x, y in places:
        if master not in sizes:
            sys.exit("spare_picture: no LEF size for " + master)
        width, height = sizes[master]
        cx = x / units + width / 2
        cy = y / units + height / 2
        w = max(width / 2, half)
        h = max(height / 2, half)
        top.shapes(marker).insert(db.DBox(cx - w, cy - h, cx + w, cy + h))

    view.clear_layers()
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current().dup()
        if props.source_layer == 10000:
            props.fill_color = 0xff0000
            props.frame_color = 0xff0000
            props.dither_pattern = 0
        else:
            props.fill_color = 0xc8c8c8
            props.frame_color = 0xc8c8c8
            props.dither_pattern = 1
            props.transparent = True
        view.set_layer_properties(iterator, props)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print("spare_picture: %d spare cells marked in %s" % (len(places), args.out))


main()
