# ============================================================================
# power_split.py : power of a sign-off run by function, unit and cause
# ============================================================================

import argparse
import collections
import gzip
import json
import os
import re
import sys

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "pad_power_mw", "workload_ns", "workload_energy_nj"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL\w*)_ASAP7_75t_(L|SL|R)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clk_trunk|eco_clock)")
FLAT_NAME = re.compile(r"^_\d+_$|^[A-Za-z_]+\d+$|^eco__\d+_$")

# Repair cells by the prefix that the layout's repair steps give them
REPAIR = [
    ("hold",            re.compile(r"^hold\d+$")),
    ("timing, rebuffer", re.compile(r"^(rebuffer|split)\d+$")),
    ("timing, remap",   re.compile(r"^remap\d+$")),
    ("slew and length", re.compile(r"^(load_slew|max_length|max_cap|wire)\d+$")),
    ("port buffers",    re.compile(r"^(input|output)\d+$")),
]

FUNCTIONS = ["clock tree", "clock gates", "flops", "logic", "repair", "tie", "fill and taps", "macros"]

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S))")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_report(run):
    with open(need(os.path.join(run, "report.json"))) as source:
        report = json.load(source)
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") not in ("pass", "fail"):
        fail(f"{run}/report.json has no finished power check")
    figures = {}
    for name in FIGURES:
        figure = power.get("figures", {}).get(name)
        if figure is None or not isinstance(figure.get("value"), (int, float)):
            fail(f"{run}/report.json has no figure {name}")
        figures[name] = figure["value"]
    return report, power, figures


def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    rows = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            rows.append((fields[0], fields[1], *watts))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def library_paths(run):
    path = need(os.path.join(run, "power", "power.tcl"))
    with open(path) as source:
        for line in source:
            if line.startswith("set ::so::libs [list "):
                paths = re.findall(r'"([^"]+)"', line)
                if paths:
                    return [need(library) for library in paths]
    fail(f"{path} names no Liberty file")


def read_liberty(paths):
    """Direction and clock flag of each pin and bus, by cell."""
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|clock)\s*:\s*"?(\w+)"?\s*;')
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        with opener(path, "rt") as source:
            for line in source:
                opened = line.count("{")
                match = group.match(line)
                if match:
                    stack.append(match.groups())
                    opened -= 1
                cell = next((name for kind, name in stack if kind == "cell"), None)
                pin = next((name for kind, name in stack if kind in ("pin", "bus")), None)
                if match and match.group(1) == "cell":
                    cells[cell] = {}
                elif cell is not None and pin is not None:
                    entry = cells[cell].setdefault(pin, {"direction": None, "clock": False})
                    found = attribute.match(line)
                    if found and found.group(1) == "direction" and entry["direction"] is None:
                        entry["direction"] = found.group(2)
                    elif found and found.group(1) == "clock":
                        entry["clock"] = found.group(2) == "true"
                stack += [("group", None)] * opened
                del stack[len(stack) - min(len(stack), line.count("}")):]
    return cells


def tokens(text, path):
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"{path}:{line}: unparsed text")
            return
        line += text.count("\n", position, match.end())
        position = match.end()
        escaped, name, number, mark = match.groups()
        if escaped:
            yield "name", escaped[1:], line
        elif name:
            yield "name", name, line
        elif number:
            yield "number", number, line
        else:
            yield "mark", mark, line


def read_netlist(run):
    """Instances of the routed netlist, with the nets on each pin."""
    path = need(os.path.join(run, "layout", "final.v"))
    with open(path) as source:
        text = source.read()
    stream = tokens(text, path)
    instances = {}

    def take():
        item = next(stream, None)
        if item is None:
            fail(f"{path}: ends inside a statement")
        return item

    def expect(mark):
        kind, value, line = take()
        if kind != "mark" or value != mark:
            fail(f"{path}:{line}: expected '{mark}', found '{value}'")

    def net():
        kind, value, line = take()
        if kind == "name":
            follow = take()
            if follow[0] == "mark" and follow[1] == "[":
                index = take()
                expect("]")
                return [f"{value}[{index[1]}]"], take()
            return [value], follow
        if kind == "number":
            return [], take()
        if kind == "mark" and value == "{":
            nets = []
            while True:
                part, follow = net()
                nets += part
                if follow[1] == "}":
                    return nets, take()
                if follow[1] != ",":
                    fail(f"{path}:{follow[2]}: unparsed concatenation")
        if kind == "mark" and value == ")":
            return [], (kind, value, line)
        fail(f"{path}:{line}: unparsed connection '{value}'")

    for kind, value, line in stream:
        if kind != "name":
            fail(f"{path}:{line}: unparsed text '{value}'")
        if value == "endmodule":
            continue
        if value in ("module", "input", "output", "inout", "wire"):
            while take()[1] != ";":
                pass
            continue
        if value == "assign":
            fail(f"{path}:{line}: assign statements are not read")
        cell = value
        kind, name, line = take()
        if kind != "name":
            fail(f"{path}:{line}: unparsed instance of {cell}")
        expect("(")
        pins = {}
        item = take()
        while item[1] != ")":
            if item[1] != ".":
                fail(f"{path}:{item[2]}: unparsed pin list of {name}")
            pin = take()[1]
            expect("(")
            nets, follow = net()
            if follow[1] != ")":
                fail(f"{path}:{follow[2]}: unparsed pin {pin} of {name}")
            pins[pin] = nets
            item = take()
            if item[1] == ",":
                item = take()
        expect(";")
        instances[name] = (cell, pins)
    return instances


def read_activity(run):
    path = need(os.path.join(run, "activity", "activity.tcl"))
    rates = {}
    trailer = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if trailer == 0:
                match = ACTIVITY.match(text)
                if match:
                    try:
                        rates[re.sub(r"\\(.)", r"\1", match.group(1))] = (
                            float(match.group(2)), float(match.group(3)))
                    except ValueError:
                        fail(f"{path}:{number}: unparsed line: {text}")
                    continue
            if trailer < len(ACTIVITY_TRAILER) and text == ACTIVITY_TRAILER[trailer]:
                trailer += 1
                continue
            fail(f"{path}:{number}: unparsed line: {text}")
    if trailer != len(ACTIVITY_TRAILER) or not rates:
        fail(f"{path} is cut short")
    return rates


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def repair_cause(name):
    for cause, pattern in REPAIR:
        if pattern.match(name):
            return cause
    return None


def unit_of(name):
    if "." not in name:
        return None
    first = re.sub(r"(\[\d+\])+$", "", name.split(".")[0])
    return re.sub(r"(_\d+)+$", "", first)


def trace_clocks(instances, liberty):
    """Clock-tree cells with the root of their tree, and the root of each clocked pin."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if liberty[cell][pin]["direction"] == "output":
                for net in nets:
                    drivers[net] = (name, pin)

    tree = {}
    roots = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if not liberty[cell][pin]["clock"] or not nets:
                continue
            path = []
            net = nets[0]
            while len(path) < 1000:
                driver = drivers.get(net)
                if driver is None:
                    root = ("port", net)
                    break
                driver_cell = instances[driver[0]][0]
                if GATE.match(driver_cell):
                    root = ("gate", driver[0])
                    break
                inputs = [entry for entry, data in liberty[driver_cell].items()
                          if data["direction"] == "input" and instances[driver[0]][1].get(entry)]
                if not BUFFER.match(driver_cell) or len(inputs) != 1:
                    root = ("logic", driver[0])
                    break
                path.append(driver[0])
                net = instances[driver[0]][1][inputs[0]][0]
            else:
                fail(f"the clock path of {name}.{pin} does not end")
            roots[(name, pin)] = root
            for buffer in path:
                tree[buffer] = root
    return tree, roots


def attribute_units(instances, liberty, named, skip):
    """Unit of each flat cell, by its loads first and then by its drivers."""
    loads = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            direction = liberty[cell][pin]["direction"]
            for net in nets:
                if direction == "output":
                    driven[name].append(net)
                elif not liberty[cell][pin]["clock"]:
                    loads[net].append(name)

    units = dict(named)
    inputs = collections.defaultdict(list)
    for name, nets in driven.items():
        for net in nets:
            for load in loads[net]:
                inputs[load].append(name)

    for direction in ("loads", "drivers"):
        waiting = [name for name in instances if name not in units and name not in skip]
        while waiting:
            found = {}
            for name in waiting:
                if direction == "loads":
                    neighbours = [load for net in driven[name] for load in loads[net]]
                else:
                    neighbours = inputs[name]
                votes = collections.Counter(units[other] for other in neighbours if other in units)
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            units.update(found)
            waiting = [name for name in waiting if name not in found]
    return units


# ----------------------------------------------------------------------------
# Printing
# ----------------------------------------------------------------------------
def table(title, header, rows):
    print()
    print(title)
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    for number, row in enumerate(text):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        print("  " + "  ".join(cells))
        if number == 0:
            print("  " + "  ".join("-" * width for width in widths))


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("run", help="folder of a sign-off run with the power check")
parser.add_argument("--gates", type=int, default=10, help="clock gates listed by power")
arguments = parser.parse_args()
run = arguments.run

report, power, figures = read_report(run)
rows = read_instances(run)
liberty = read_liberty(library_paths(run))
instances = read_netlist(run)
activity = read_activity(run)

for name, (cell, pins) in instances.items():
    if cell not in liberty:
        fail(f"cell {cell} of {name} is in no Liberty file of the run")
    for pin in pins:
        if pin not in liberty[cell] or liberty[cell][pin]["direction"] is None:
            fail(f"pin {pin} of {cell} has no direction in Liberty")

tree, roots = trace_clocks(instances, liberty)

# Function of each instance
function = {}
cause = {}
for name, cell, *_ in rows:
    if PHYSICAL.match(cell):
        function[name] = "fill and taps"
        continue
    if name not in instances:
        fail(f"instance {name} of the power table is not in the routed netlist")
    if not STANDARD_CELL.search(cell):
        function[name] = "macros"
    elif GATE.match(cell):
        function[name] = "clock gates"
    elif FLOP.match(cell):
        function[name] = "flops"
    elif name in tree or CLOCK_NAME.match(name):
        function[name] = "clock tree"
    elif TIE.match(cell):
        function[name] = "tie"
    elif repair_cause(name):
        function[name] = "repair"
        cause[name] = repair_cause(name)
    else:
        function[name] = "logic"

# Units: hierarchical names first, then flat cells through the netlist
named = {}
for name, cell, *_ in rows:
    if function[name] == "macros":
        named[name] = unit_of(name + ".")
    elif unit_of(name):
        named[name] = unit_of(name)
    elif function[name] in ("flops", "clock gates") and not FLAT_NAME.match(name):
        named[name] = "(own registers)"
for name in tree:
    named[name] = "(clock root)"
skip = {name for name, cell, *_ in rows if function[name] == "fill and taps"}
units = attribute_units(instances, liberty, named, skip)
for name, root in tree.items():
    if root[0] == "gate":
        units[name] = units.get(root[1], "(none)")

by_name = {row[0]: row for row in rows}
table_total = sum(row[5] for row in rows)
macro_rows = sum(row[5] for row in rows if function[row[0]] == "macros")
own_report = (figures["power_mw"] - figures["macro_power_mw"]) * 1e-3
own_table = table_total - macro_rows
window = figures["workload_ns"]

print(f"power_split: {report.get('name')} ({report.get('top')}), verdict {report.get('verdict')}")
print(f"run folder {os.path.abspath(run)}")
for item in power.get("items", []):
    print(f"  power:{item['name']}  {item['status']}  {item['text']}")
for note in power.get("notes", []):
    print(f"  note: {note}")

# Figures of the power check
table("Power figures of the run (report.json)",
      ["figure", "mW", "% of total"],
      [[name[:-3] if name.endswith("_mw") else name,
        f"{figures[name]:.3f}", share(figures[name], figures["power_mw"]) if name.endswith("_mw") else ""]
       for name in FIGURES]
      + [["own logic (power less macro)", f"{own_report * 1e3:.3f}", share(own_report * 1e3, figures["power_mw"])]])

# Table against report
table("Instance table against the report",
      ["item", "mW"],
      [["sum of power/instances.tsv", mw(table_total)],
       ["  of which macros in the table", mw(macro_rows)],
       ["  of which own logic", mw(own_table)],
       ["report power", f"{figures['power_mw']:.3f}"],
       ["not in the table (macro_mw, hardened blocks' own runs)", mw(figures["power_mw"] * 1e-3 - table_total)]])

# By function
totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name, cell, internal, switching, leakage, total in rows:
    entry = totals[function[name]]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
    entry[4] += total
table("By cell function (instance table; shares of the own logic)",
      ["function", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "% own"],
      [[key, totals[key][0], mw(totals[key][1]), mw(totals[key][2]), mw(totals[key][3]), mw(totals[key][4]),
        share(totals[key][4], own_table) if key != "macros" else ""]
       for key in FUNCTIONS if key in totals])

# Functions against the report's groups
groups = [("clock", ["clock tree", "clock gates"]), ("sequential", ["flops"]),
          ("combinational", ["logic", "repair", "tie"])]
table("Functions against the report's power groups",
      ["group", "report mW", "functions", "table mW"],
      [[group, f"{figures[group + '_power_mw']:.3f}", " + ".join(keys),
        mw(sum(totals[key][4] for key in keys if key in totals))] for group, keys in groups])

# Repair by cause
causes = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
for name, repair in cause.items():
    row = by_name[name]
    causes[repair][0] += 1
    causes[repair][1] += row[5]
    causes[repair][2][re.sub(r"_ASAP7_75t_\w+$", "", row[1])] += 1
table("Repair cells by cause (instance name prefix)",
      ["cause", "cells", "mW", "% own", "commonest cells"],
      [[key, causes[key][0], mw(causes[key][1]), share(causes[key][1], own_table),
        ", ".join(f"{cell} {count}" for cell, count in causes[key][2].most_common(3))]
       for key, _ in REPAIR if key in causes])

# Repair by what it drives
outputs = collections.defaultdict(list)
net_loads = collections.defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, nets in pins.items():
        if liberty[cell][pin]["direction"] == "output":
            outputs[name] += nets
        else:
            for net in nets:
                net_loads[net].append(name)
driving = collections.defaultdict(lambda: [0, 0.0, 0])
for name, repair in cause.items():
    loads = [load for net in outputs[name] for load in net_loads[net]]
    if any(function.get(load) == "macros" for load in loads):
        target = "a macro pin"
    elif any(cause.get(load) == repair for load in loads):
        target = "another cell of its cause"
    elif loads:
        target = "logic, flops or gates"
    else:
        target = "a port or nothing"
    entry = driving[(repair, target)]
    entry[0] += 1
    entry[1] += by_name[name][5]
    entry[2] += len(loads) == 1
table("Repair cells by what they drive",
      ["cause", "drives", "cells", "mW", "one load"],
      [[repair, target, value[0], mw(value[1]), value[2]]
       for (repair, target), value in sorted(driving.items(), key=lambda item: -item[1][1])])

# Clock tree
clock_rows = [by_name[name] for name in by_name if function[name] == "clock tree"]
kinds = collections.defaultdict(lambda: [0, 0.0])
for row in clock_rows:
    root = tree.get(row[0])
    kind = "root tree" if root is None or root[0] != "gate" else "behind gates"
    key = (kind, re.sub(r"_ASAP7_75t_\w+$", "", row[1]))
    kinds[key][0] += 1
    kinds[key][1] += row[5]
table("Clock-tree buffers by tree and cell",
      ["tree", "cell", "cells", "mW"],
      [[kind, cell, value[0], mw(value[1])] for (kind, cell), value in sorted(kinds.items())]
      + [["all", "", len(clock_rows), mw(sum(row[5] for row in clock_rows))]])
outside = [row[0] for row in clock_rows if row[0] not in tree]
if outside:
    print(f"  note: {len(outside)} cells are named as clock cells but drive no clock pin ({', '.join(outside[:3])})")
other_roots = collections.Counter(root for root in roots.values() if root[0] == "logic")
for root, count in other_roots.items():
    print(f"  note: {count} clock pins are reached through logic cell {root[1]}")

# Clock gating
flops = [name for name in by_name if function[name] == "flops"]
behind = {}
for (name, pin), root in roots.items():
    if function.get(name) == "flops":
        behind[name] = root
gated = [name for name in flops if behind.get(name, ("none",))[0] == "gate"]
gates = [name for name in by_name if function[name] == "clock gates"]
flops_of = collections.Counter(behind[name][1] for name in gated)
tree_of = collections.defaultdict(float)
for name, root in tree.items():
    if root[0] == "gate":
        tree_of[root[1]] += by_name[name][5] if name in by_name else 0.0
flop_power_of = collections.defaultdict(float)
for name in gated:
    flop_power_of[behind[name][1]] += by_name[name][5]

enables = {}
missing = []
for gate in gates:
    clock = activity.get(f"{gate}.CLK")
    gated_clock = activity.get(f"{gate}.GCLK")
    if clock is None or gated_clock is None or clock[0] <= 0:
        missing.append(gate)
    else:
        enables[gate] = gated_clock[0] / clock[0]
if missing:
    fail(f"{len(missing)} clock gates have no CLK or GCLK activity, such as {missing[0]}")

print()
print(f"Clock gating: {len(gated)} of {len(flops)} flops ({share(len(gated), len(flops))} %) are behind "
      f"{len(gates)} clock gates; {len(flops) - len(gated)} take the root clock")
mean = sum(enables[gate] * flops_of[gate] for gate in gates) / max(1, sum(flops_of.values()))
print(f"  enable activity (GCLK toggle rate over CLK), weighted by flops: {100 * mean:.1f} %")

bins = collections.defaultdict(lambda: [0, 0])
for gate in gates:
    low = min(9, int(enables[gate] * 10))
    bins[low][0] += 1
    bins[low][1] += flops_of[gate]
table("Clock gates by enable activity on the window",
      ["enabled cycles", "gates", "flops behind"],
      [[f"{10 * low}-{10 * low + 10} %", bins[low][0], bins[low][1]] for low in sorted(bins)])

by_unit_gating = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
for name in flops:
    entry = by_unit_gating[units.get(name, "(none)")]
    entry[0] += 1
    entry[1] += name in gated
for gate in gates:
    entry = by_unit_gating[units.get(gate, "(none)")]
    entry[2] += 1
    entry[3] += enables[gate] * flops_of[gate]
    entry[4] += flops_of[gate]
table("Clock gating by unit",
      ["unit", "flops", "gated", "% gated", "gates", "mean enable %"],
      [[unit, value[0], value[1], share(value[1], value[0]), value[2],
        f"{100 * value[3] / value[4]:.1f}" if value[4] else "-"]
       for unit, value in sorted(by_unit_gating.items(), key=lambda item: -item[1][0])])

ranked = sorted(gates, key=lambda gate: -(by_name[gate][5] + tree_of[gate] + flop_power_of[gate]))
table(f"Clock gates by power of gate, tree behind it and its flops (first {arguments.gates})",
      ["gate", "flops", "enable %", "gate mW", "tree mW", "flops mW"],
      [[gate, flops_of[gate], f"{100 * enables[gate]:.1f}", mw(by_name[gate][5]), mw(tree_of[gate]),
        mw(flop_power_of[gate])] for gate in ranked[:arguments.gates]])

clock_nets = collections.Counter(root[1] for root in roots.values() if root[0] == "port")
for net, count in clock_nets.items():
    rate = activity.get(net)
    if rate is None:
        fail(f"the clock port {net} has no activity")
    print(f"  clock port {net}: {count} clock pins at the end of its root tree, "
          f"{rate[0] * 1e-6:.1f} toggles per us, period {2e9 / rate[0]:.3f} ns" if rate[0] else
          f"  clock port {net}: {count} clock pins, no toggle on the window")

# Flops: clock against data activity
main_clock = activity[clock_nets.most_common(1)[0][0]][0] if clock_nets else 0.0
if main_clock <= 0:
    fail("the main clock has no toggle on the window")
flop_units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
for name in flops:
    clock = activity.get(f"{name}.CLK")
    data = activity.get(f"{name}.D")
    if clock is None or data is None:
        fail(f"flop {name} has no CLK or D activity")
    scan = activity.get(f"{name}.SI", (0.0, 0.0))
    entry = flop_units[units.get(name, "(none)")]
    entry[0] += 1
    entry[1] += by_name[name][5]
    entry[2] += by_name[name][2]
    entry[3] += clock[0] / main_clock
    entry[4] += data[0] / main_clock
    entry[5] += scan[0] / main_clock
table("Flops by unit: toggles of CLK, D and SI as % of the main clock's",
      ["unit", "flops", "mW", "internal mW", "CLK %", "D %", "SI %"],
      [[unit, value[0], mw(value[1]), mw(value[2])] + [f"{100 * value[column] / value[0]:.1f}" for column in (3, 4, 5)]
       for unit, value in sorted(flop_units.items(), key=lambda item: -item[1][1])])

# By unit
unit_totals = collections.defaultdict(lambda: collections.defaultdict(float))
unit_cells = collections.Counter()
for name, cell, internal, switching, leakage, total in rows:
    if function[name] == "fill and taps":
        continue
    unit = units.get(name, "(none)")
    unit_totals[unit][function[name]] += total
    unit_totals[unit]["all"] += total
    unit_cells[unit] += 1
columns = [key for key in ["flops", "clock gates", "clock tree", "logic", "repair", "tie", "macros"]
           if any(key in value for value in unit_totals.values())]
table("By unit (hierarchy prefix; flat cells take the unit of their loads, clock-tree cells that of their gate)",
      ["unit", "cells"] + [f"{key} mW" for key in columns] + ["total mW", "% own"],
      [[unit, unit_cells[unit]] + [mw(value.get(key, 0.0)) for key in columns] + [mw(value["all"]),
       share(value["all"] - value.get("macros", 0.0), own_table)]
       for unit, value in sorted(unit_totals.items(), key=lambda item: -item[1]["all"])])

print()
print(f"window {window:.3f} ns; own logic {own_report * 1e3:.3f} mW; table {table_total * 1e3:.3f} mW")
