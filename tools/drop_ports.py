#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : a flat netlist's copy without some output ports
# ============================================================================
"""Writes a copy of a flat structural netlist without the named output ports.

Cells that drove only those ports are left open, as the reference of the
equivalence check leaves the ports out too.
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
    kept = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in kept]
    if missing:
        raise SystemExit(f"drop_ports: no port {', '.join(missing)}")
    kept = [name for name in kept if name not in ports]
    text = text[: match.start(2)] + ", ".join(kept) + text[match.end(2):]

    declaration = re.compile(rf"^\s*output\s+(\[[^\]]*\]\s*)?({names})\s*;\s*\n", re.M)
    text, declared = declaration.subn("", text)
    if declared != len(ports):
        raise SystemExit(f"drop_ports: {declared} of {len(ports)} outputs declared")

    connection = re.compile(rf"(\.\w+\s*\()\s*\\?({names})(\s*\[\d+\])?\s*(\))")
    text = connection.sub(r"\1\4", text)
    assignment = re.compile(rf"^\s*assign\s+\\?({names})(\s*\[\d+\])?\s*=.*?;\s*\n", re.M)
    text = assignment.sub("", text)

    leftover = re.compile(rf"\b({names})\b")
    for number, line in enumerate(text.splitlines(), 1):
        if leftover.search(line) and not line.lstrip().startswith(("//", "/*")):
            raise SystemExit(f"drop_ports: line {number} still names a port: {line.strip()}")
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
