#!/usr/bin/env python3
# ============================================================================
# release_pins.py : abstract pins held to the released ones
# ============================================================================
import argparse
import re
import sys


def parse_lef(path, macro):
    """Size of the macro and {pin: (direction, shapes)} of its signal pins."""
    text = re.sub(r"#.*", "", open(path).read())
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise ValueError(f"no MACRO {macro} in {path}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body[1], re.M)
    if not size:
        raise ValueError(f"no SIZE of {macro} in {path}")
    pins = {}
    blocks = re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body[1], re.M | re.S)
    starts = re.findall(r"^  PIN \S+\s*$", body[1], re.M)
    if len(blocks) != len(starts):
        raise ValueError(f"{len(starts)} pins of {macro} start and {len(blocks)} end as they should")
    for name, pin in blocks:
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin)
        shapes = []
        layer = None
        for statement in re.findall(r"(LAYER\s+\S+|RECT\s+[-\d.\s]+)\s*;", pin):
            words = statement.split()
            if words[0] == "LAYER":
                layer = words[1]
            elif layer is None or len(words) != 5:
                raise ValueError(f"pin {name} of {macro}: cannot read '{statement}'")
            else:
                shapes.append(f"{layer}:" + ":".join(f"{float(value):.3f}" for value in words[1:]))
        if not direction or not shapes:
            raise ValueError(f"pin {name} of {macro} has no direction or no shape")
        pins[name] = (direction[1], " ".join(sorted(shapes)))
    return f"{float(size[1]):.3f}x{float(size[2]):.3f}", pins


def write_reference(path, macro, size, pins, source):
    with open(path, "w") as stream:
        stream.write(f"# {macro} pins of {source}, written by tests/checks/release_pins.py --write\n")
        stream.write(f"size,{size}\n")
        for name in sorted(pins):
            stream.write(f"{name},{pins[name][0]},{pins[name][1]}\n")


def read_reference(path):
    size, pins = None, {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split(",")
        if fields[0] == "size" and len(fields) == 2:
            size = fields[1]
        elif len(fields) == 3 and fields[0] not in pins:
            pins[fields[0]] = (fields[1], fields[2])
        else:
            raise ValueError(f"{path} line {number}: cannot read '{line}'")
    if size is None or not pins:
        raise ValueError(f"{path} has no size or no pins")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--write", metavar="SOURCE", help="write the reference from the LEF instead")
    args = parser.parse_args()

    try:
        size, pins = parse_lef(args.lef, args.macro)
        if args.write:
            write_reference(args.reference, args.macro, size, pins, args.write)
            print(f"wrote {len(pins)} pins of {args.macro} to {args.reference}")
            return 0
        released_size, released = read_reference(args.reference)
    except (OSError, ValueError) as error:
        print(f"FAIL  pins.{args.macro}  {error}")
        return 1

    faults = []
    if size != released_size:
        faults.append(f"size {size}, released {released_size}")
    for name in sorted(set(released) - set(pins)):
        faults.append(f"{name} missing")
    for name in sorted(set(pins) - set(released)):
        faults.append(f"{name} not released")
    for name in sorted(set(pins) & set(released)):
        if pins[name] != released[name]:
            faults.append(f"{name} {' '.join(pins[name])}, released {' '.join(released[name])}")

    if faults:
        print(f"FAIL  pins.{args.macro}  {len(faults)} differences: " + "; ".join(faults[:4]))
        return 1
    print(f"PASS  pins.{args.macro}  {len(pins)} signal pins and the size {size} as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
