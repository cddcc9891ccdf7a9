#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : ECO'd top with added and removed cells marked
# ============================================================================

import argparse
import re
import struct
import zlib

COLOURS = {
    'background': (16, 16, 16),
    'die':        (200, 200, 200),
    'cell':       (70, 70, 70),
    'pie_tile':   (120, 40, 60),
    'sram':       (150, 200, 120),
    'added':      (255, 60, 40),
    'removed':    (60, 160, 255),
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as text:
            for line in text:
                found = re.match(r'\s*MACRO\s+(\S+)', line)
                if found:
                    master = found.group(1)
                    continue
                found = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if found and master:
                    sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    cells = {}
    for found in re.finditer(r'^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', section, re.M):
        name, master, x, y, orient = found.groups()
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    return die, cells


def write_png(path, pixels, width, height):
    rows = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help='final DEF of the ECO')
    parser.add_argument('--base', required=True, help='final DEF of the base')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--added', required=True)
    parser.add_argument('--removed', required=True)
    parser.add_argument('--pixel', type=float, default=0.5, help='um per pixel')
    parser.add_argument('--window', help='x0,y0,x1,y1 in um; the whole die if left out')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    _, base_cells = read_def(args.base)
    added = set(open(args.added).read().split())
    removed = set(open(args.removed).read().split())
    if args.window:
        die = [float(v) for v in args.window.split(',')]

    width = int((die[2] - die[0]) / args.pixel) + 1
    height = int((die[3] - die[1]) / args.pixel) + 1
    pixels = bytearray(COLOURS['background'] * (width * height))

    def fill(x0, y0, x1, y1, colour, least=1):
        px0 = int((x0 - die[0]) / args.pixel)
        px1 = max(int((x1 - die[0]) / args.pixel), px0 + least - 1)
        py0 = int((die[3] - y1) / args.pixel)
        py1 = max(int((die[3] - y0) / args.pixel), py0 + least - 1)
        for py in range(max(py0, 0), min(py1, height - 1) + 1):
            for px in range(max(px0, 0), min(px1, width - 1) + 1):
                at = (py * width + px) * 3
                pixels[at:at + 3] = bytes(colour)

    def outline(x0, y0, x1, y1, colour):
        fill(x0, y0, x1, y0 + args.pixel, colour)
        fill(x0, y1 - args.pixel, x1, y1, colour)
        fill(x0, y0, x0 + args.pixel, y1, colour)
        fill(x1 - args.pixel, y0, x1, y1, colour)

    def size(master, orient):
        w, h = sizes.get(master, (0.0, 0.0))
        return (h, w) if orient in ('E', 'W', 'FE', 'FW') else (w, h)

    outline(*die, COLOURS['die'])
    for name, (master, x, y, orient) in cells.items():
        if re.match(r'(FILLER|DECAP|TAP)', master) or name in added:
            continue
        w, h = size(master, orient)
        if master == 'pie_tile':
            fill(x, y, x + w, y + h, COLOURS['pie_tile'])
        elif master.startswith('fakeram'):
            fill(x, y, x + w, y + h, COLOURS['sram'])
        else:
            fill(x, y, x + w, y + h, COLOURS['cell'])

    # Marks are drawn at least three pixels wide, so that a single cell shows
    for name in removed:
        master, x, y, orient = base_cells[name]
        w, h = size(master, orient)
        fill(x, y, x + w, y + h, COLOURS['removed'], least=3)
    for name in added:
        master, x, y, orient = cells[name]
        w, h = size(master, orient)
        fill(x, y, x + w, y + h, COLOURS['added'], least=3)

    write_png(args.out, pixels, width, height)
    print(f'eco_picture: {len(added)} added and {len(removed)} removed cells marked, {width} x {height} pixels')


if __name__ == '__main__':
    main()
