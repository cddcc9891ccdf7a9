#!/usr/bin/env python3
# ============================================================================
# def_fault.py : one planted fault in a routed DEF
# ============================================================================
"""Plants one fault in a DEF, in place, and prints what it changed.

  def_fault.py move DEF INSTANCE        shift the instance one site right
  def_fault.py swap DEF INST_A INST_B PIN
                                        exchange the nets on PIN of two
                                        instances

Exits with 1 when the DEF does not hold what the fault needs.
"""
import re
import sys


def fail(message):
    print(f"def_fault: {message}")
    sys.exit(1)


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def move(lines, instance):
    start, end = section(lines, "COMPONENTS")
    site = 54
    pattern = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ .*\+ PLACED \( )(\d+) (\d+)( \).*)$")
    for i in range(start, end):
        match = pattern.match(lines[i])
        if match:
            x = int(match.group(2))
            lines[i] = f"{match.group(1)}{x + site} {match.group(3)}{match.group(4)}\n"
            print(f"moved {instance} from x {x} to {x + site}")
            return
    fail(f"no placed instance {instance}")


def swap(lines, first, second, pin):
    start, end = section(lines, "NETS")
    tokens = {name: f"( {name} {pin} )" for name in (first, second)}
    found = {}
    for i in range(start, end):
        for name, token in tokens.items():
            if token in lines[i]:
                if name in found:
                    fail(f"{token} is on more than one line")
                found[name] = i
    if len(found) != 2:
        fail(f"pin {pin} of {first} and {second} not both on nets")
    a, b = found[first], found[second]
    lines[a] = lines[a].replace(tokens[first], "\0")
    lines[b] = lines[b].replace(tokens[second], tokens[first])
    lines[a] = lines[a].replace("\0", tokens[second])
    print(f"exchanged the nets on {pin} of {first} and {second}")


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("move", "swap"):
        fail(__doc__.strip())
    path = sys.argv[2]
    with open(path) as handle:
        lines = handle.readlines()
    before = "".join(lines)

    if sys.argv[1] == "move" and len(sys.argv) == 4:
        move(lines, sys.argv[3])
    elif sys.argv[1] == "swap" and len(sys.argv) == 6:
        swap(lines, sys.argv[3], sys.argv[4], sys.argv[5])
    else:
        fail(__doc__.strip())

    if "".join(lines) == before:
        fail("the DEF is unchanged")
    with open(path, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
