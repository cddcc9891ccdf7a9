#!/usr/bin/env python3
# ============================================================================
# handoff_pins.py : tile pin order against abstract, layouts and top
# ============================================================================
import argparse
import re
import sys

import klayout.db as db

EDGES = ("south", "east", "north", "west")
PROBE = 0.001


def parse_pin_order(path):
    """{pin: (edge, layer, offset)} and the faults of its lines."""
    pins, faults = {}, []
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0] != "pin,edge,layer,offset_um":
        faults.append(f"line 1: header {lines[0] if lines else 'missing'!r}")
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"([A-Za-z_][\w\[\]]*),(south|east|north|west),(M\d),(\d+\.\d{3})", line)
        if not match:
            faults.append(f"line {number}: {line!r}")
        elif match[1] in pins:
            faults.append(f"line {number}: {match[1]} listed twice")
        else:
            pins[match[1]] = (match[2], match[3], float(match[4]))
    return pins, faults


def parse_lef(path, macro):
    """Size of the macro and {pin: (layer, (x0, y0, x1, y1))} of its signal pins, one shape each."""
    text = re.sub(r"#.*", "", open(path).read())
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise ValueError(f"no MACRO {macro} in {path}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body[1], re.M)
    if not size:
        raise ValueError(f"no SIZE of {macro} in {path}")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body[1], re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin)
        count = len(re.findall(r"\bRECT\b", pin))
        if len(shapes) != 1 or count != 1:
            raise ValueError(f"pin {name} of {macro} has {count} shapes, not one")
        layer, *box = shapes[0]
        pins[name] = (layer, tuple(float(value) for value in box))
    return (float(size[1]), float(size[2])), pins


def edge_of(box, width, height):
    """Edge, and offset of the centre along it, of a pin shape that touches the outline."""
    x0, y0, x1, y1 = box
    for edge, touches, offset in (("south", y0 == 0, (x0 + x1) / 2), ("east", abs(x1 - width) < 1e-6, (y0 + y1) / 2),
                                  ("north", abs(y1 - height) < 1e-6, (x0 + x1) / 2), ("west", x0 == 0, (y0 + y1) / 2)):
        if touches:
            return edge, round(offset, 4)
    return None, None


def layer_numbers(lyt):
    """{layer: (drawing, label)} as GDS LayerInfo, from the platform's layer map."""
    text = open(lyt).read()
    found = {}
    for name, kind, layer, datatype in re.findall(r"'(M\d)(\.LABEL|\.PIN)? : (\d+)/(\d+)'", text):
        found.setdefault(name, {})[kind or "drawing"] = db.LayerInfo(int(layer), int(datatype))
    return found


def read_layout(path, infos):
    options = db.LoadLayoutOptions()
    mapping = db.LayerMap()
    for index, info in enumerate(infos):
        mapping.map(info, index)
    options.set_layer_map(mapping, False)
    layout = db.Layout()
    layout.read(path, options)
    return layout


def probe(edge, offset, size, depth):
    """A thin box inside the outline at the pin's centre, in microns of the tile."""
    width, height = size
    return {"south": db.DBox(offset - PROBE, PROBE, offset + PROBE, depth),
            "north": db.DBox(offset - PROBE, height - depth, offset + PROBE, height - PROBE),
            "west": db.DBox(PROBE, offset - PROBE, depth, offset + PROBE),
            "east": db.DBox(width - depth, offset - PROBE, width - PROBE, offset + PROBE)}[edge]


def main():
    parser = argparse.ArgumentParser()
    for name in ("pins", "lef", "tile-gds", "top-gds", "connections", "lyt"):
        parser.add_argument(f"--{name}", required=True)
    args = parser.parse_args()
    results = []

    def item(name, passed, detail):
        results.append((name, passed))
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")

    # Lines of the file
    order, faults = parse_pin_order(args.pins)
    item("pins.lines", not faults and bool(order),
         f"{len(order)} pins" + (f", {len(faults)} bad: " + "; ".join(faults[:3]) if faults else ""))

    # The routed abstract
    size, lef = parse_lef(args.lef, "pie_tile")
    faults = []
    for name, (layer, box) in sorted(lef.items()):
        edge, offset = edge_of(box, *size)
        if name not in order:
            faults.append(f"{name} not listed")
        elif edge is None:
            faults.append(f"{name} touches no edge in the LEF")
        elif order[name][:2] != (edge, layer) or abs(order[name][2] - offset) >= 0.0005:
            faults.append(f"{name} {','.join(map(str, order[name]))} against {edge},{layer},{offset:.3f} in the LEF")
    faults += [f"{name} not in the LEF" for name in sorted(set(order) - set(lef))]
    item("pins.lef", not faults,
         f"{len(lef)} LEF pins" + (f", {len(faults)} differ: " + "; ".join(faults[:3]) if faults else ""))

    # Labels of the tile's layout
    layers = layer_numbers(args.lyt)
    used = sorted({layer for _, layer, _ in order.values()})
    missing = [layer for layer in used if not {"drawing", ".LABEL"} <= set(layers.get(layer, {}))]
    if missing:
        raise ValueError(f"no GDS layer for {', '.join(missing)} in {args.lyt}")
    tile = read_layout(args.tile_gds, [layers[layer][".LABEL"] for layer in used])
    cell = tile.cell("pie_tile")
    if cell is None:
        raise ValueError(f"no cell pie_tile in {args.tile_gds}")
    labels = {}
    for layer in used:
        for shape in cell.shapes(tile.layer(layers[layer][".LABEL"])).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.text_dpos))
    faults = []
    for name, (edge, layer, offset) in sorted(order.items()):
        spot = probe(edge, offset, size, 0.5).enlarged(0.01, 0.01)
        if not any(seen == layer and spot.contains(point) for seen, point in labels.get(name, [])):
            faults.append(f"{name} has no {layer} label at {edge} {offset:.3f}")
    item("pins.tile_gds", not faults,
         f"{len(order)} pins labelled" if not faults else f"{len(faults)} unlabelled: " + "; ".join(faults[:3]))

    # The eight tiles of the top: north row upright, south row mirrored, each
    # row numbered west to east
    top = read_layout(args.top_gds, [layers[layer][kind] for layer in used for kind in ("drawing", ".LABEL")])
    chip = top.top_cell()
    merged = top.cell("pie_tile")
    if merged is None:
        raise ValueError(f"no cell pie_tile in {args.top_gds}")
    merged_labels = sum(1 for layer in used for shape in merged.shapes(top.layer(layers[layer][".LABEL"])).each()
                        if shape.is_text())
    tiles = {}
    for inst in chip.each_inst():
        if inst.cell.name == "pie_tile":
            name = dict(top.properties(inst.prop_id)).get(1) if inst.prop_id else None
            tiles[name] = inst.dcplx_trans
    expected = [f"u_tile_{number}" for number in range(8)]
    faults = []
    if sorted(tiles, key=str) != expected:
        faults.append(f"instances {sorted(map(str, tiles))}")
    else:
        for number, name in enumerate(expected):
            trans = tiles[name]
            mirrored = number >= 4
            if trans.is_mirror() != mirrored or trans.angle != 0:
                faults.append(f"{name} {trans}")
        north = [tiles[name].disp for name in expected[:4]]
        south = [tiles[name].disp for name in expected[4:]]
        if len({point.y for point in north}) != 1 or len({point.y for point in south}) != 1 or south[0].y >= north[0].y:
            faults.append("rows out of line")
        if any(row[column].x >= row[column + 1].x for row in (north, south) for column in range(3)):
            faults.append("columns out of order")
    tile_labels = sum(len(found) for found in labels.values())
    if merged_labels != tile_labels:
        faults.append(f"the top's pie_tile holds {merged_labels} pin labels, the tile's layout {tile_labels}")
    item("pins.top.tiles", not faults, f"u_tile_0-3 upright, u_tile_4-7 mirrored, the tile's {merged_labels} labels merged"
         if not faults else "; ".join(faults[:4]))
    if faults:
        return finish(results)

    # Every wired tile pin meets a wire of the top at its listed place
    state = {}
    for line in open(args.connections).read().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ("wired", "open"):
            raise ValueError(f"unparsed line in {args.connections}: {line!r}")
        state[(fields[0], fields[1])] = fields[2]
    wires = {}
    for layer in used:
        shapes = chip.begin_shapes_rec(top.layer(layers[layer]["drawing"]))
        shapes.unselect_cells(cell_index_of(top, "pie_tile"))
        wires[layer] = db.Region(shapes)
    probes = {layer: db.Region() for layer in used}
    for layer in used:
        probes[layer].merged_semantics = False
    where = {}
    for name in expected:
        for pin, (edge, layer, offset) in order.items():
            box = probe(edge, offset, size, 0.5).transformed(tiles[name]).to_itype(top.dbu)
            probes[layer].insert(box)
            where[(layer, box.left, box.bottom)] = (name, pin)
    met = set()
    for layer in used:
        for polygon in probes[layer].interacting(wires[layer]).each():
            box = polygon.bbox()
            met.add(where[(layer, box.left, box.bottom)])
    faults = []
    wired = 0
    for key in sorted(state):
        if key[1] not in order:
            faults.append(f"{key[0]}/{key[1]} not listed")
        elif state[key] == "wired":
            wired += 1
            if key not in met:
                faults.append(f"{key[0]}/{key[1]} meets no {order[key[1]][1]} wire at {order[key[1]][0]} {order[key[1]][2]:.3f}")
    if len(state) != 8 * len(order):
        faults.append(f"{len(state)} tile pins in the netlist, not {8 * len(order)}")
    item("pins.top.wires", not faults,
         f"{wired} wired tile pins met" if not faults else f"{len(faults)} faults: " + "; ".join(faults[:3]))
    return finish(results)


def cell_index_of(layout, name):
    cell = layout.cell(name)
    if cell is None:
        raise ValueError(f"no cell {name} in the top layout")
    return [cell.cell_index()]


def finish(results):
    return 0 if results and all(passed for _, passed in results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"FAIL  pins                   {error}")
        sys.exit(1)
