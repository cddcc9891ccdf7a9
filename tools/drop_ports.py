#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : a flat netlist's copy without some output ports
# ============================================================================
"""Writes a copy of a flat structural netlist without the named output ports.

Each port becomes a wire of the same name and width, so every cell that
drove or read it keeps its connection. The cells that drove only the port
are left without a load, as the reference of the equivalence check leaves
the port out too.
"""

import argparse
import re
import sys


def drop_ports(text, ports):
    names = "|".join(re.escape(port) for port in ports)
    header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit("drop_ports: no module header")
    if header.search(text, match.end()):
        raise SystemExit("drop_ports: more than one module")
    listed = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in listed]
    if missing:
        raise SystemExit(f"drop_ports: no port {', '.join(missing)}")
    kept = [name for name in listed if name not in ports]
    text = text[: match.start(2)] + ", ".join(kept) + text[match.end(2):]

    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)({names})(\s*;)", re.M)
    text, declared = declaration.subn(r"\1wire\2\3\4", text)
    if declared != len(ports):
        raise SystemExit(f"drop_ports: {declared} of {len(ports)} outputs declared")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(drop_ports(text, arguments.ports))


if __name__ == "__main__":
    sys.exit(main())
