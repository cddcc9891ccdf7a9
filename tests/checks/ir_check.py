# ============================================================================
# ir_check.py : static IR drop of the top against its share
# ============================================================================

import argparse
import re
import sys

POWER = re.compile(r"^power (\w+)\s+([0-9.]+) mW$")
BUMPS = re.compile(r"^(VDD|VSS): (\d+) bumps$")
DROP = re.compile(r"^(VDD|VSS): worst drop (\w+)\s+([0-9.]+) mV\s+([0-9.]+)% at \(([0-9.]+), ([0-9.]+)\)$")
HEADER = re.compile(r"^stage \w+, supply ([0-9.]+) V, bumps ([0-9.]+) um per rail, ([0-9.]+) um pads$")

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--limit", type=float, default=2.5, help="drop per rail, percent of the supply")
parser.add_argument("--srams", type=int, default=8)
parser.add_argument("--sram-mw", type=float, default=8.0)
arguments = parser.parse_args()

try:
    lines = open(arguments.report).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL  report  {error}")

powers = {}
bumps = {}
drops = {}
header = None
for line in lines:
    if match := HEADER.match(line):
        header = match.groups()
    elif match := POWER.match(line):
        powers[match.group(1)] = float(match.group(2))
    elif match := BUMPS.match(line):
        bumps[match.group(1)] = int(match.group(2))
    elif match := DROP.match(line):
        drops[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)),
                                                   match.group(5), match.group(6))
    elif line.startswith("spine cells placed") or not line.strip():
        continue
    else:
        sys.exit(f"FAIL  report  unparsed line: {line}")

results = []


def item(name, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {text}")


item("header", header is not None, f"supply {header[0]} V, bumps every {header[1]} um, {header[2]} um pads"
     if header else "no stage line")
sram = powers.get("sram")
expected = arguments.srams * arguments.sram_mw
item("power.sram", sram is not None and abs(sram - expected) < 0.01,
     f"{sram} mW, expected {arguments.srams} x {arguments.sram_mw} mW" if sram is not None else "no SRAM power")
for rail in ("VDD", "VSS"):
    count = bumps.get(rail, 0)
    item(f"bumps.{rail}", count > 0, f"{count} bump feed points")
    drop = drops.get((rail, "all"))
    if drop is None:
        item(f"drop.{rail}", False, "no worst drop")
        continue
    millivolts, percent, x, y = drop
    item(f"drop.{rail}", percent <= arguments.limit,
         f"{percent:.2f}%  {millivolts:.2f} mV at ({x}, {y}), limit {arguments.limit:.1f}%")

print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)
