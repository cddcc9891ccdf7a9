#!/usr/bin/env python3
# ============================================================================
# cone_patch.py : changed register cones as a patch of the routed top
# ============================================================================

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r'((?:\\\S+\s|[^;\\])*);')
PIN_BODY = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s|[^()\\])*)\s*\)')
SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL)')
WIDTH = 1 << 16


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


# ----------------------------------------------------------------------------
# Cell functions from the Liberty views
# ----------------------------------------------------------------------------
# Each output pin's function becomes a Python expression over bit vectors
# of WIDTH random patterns.
def read_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as text:
            cell = pin = None
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if found and cell and pin:
                    expression = found.group(1).strip()
                    if expression == '1':
                        expression = '-1'
                    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
                    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
                    functions[cell][pin] = expression
    return functions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, functions):
        self.cells = {}
        self.inputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as file:
            text = re.sub(r'/\*.*?\*/|//[^\n]*', ' ', file.read(), flags=re.S)
        for statement in STATEMENT.findall(text):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ('input', 'output'):
                bus = re.match(r'(input|output)\s+\[(\d+):(\d+)\]\s+(.+)$', statement, re.S)
                names = (bus.group(4) if bus else words[1]).split(',')
                for name in names:
                    name = clean(name)
                    if bus:
                        high, low = int(bus.group(2)), int(bus.group(3))
                        bits = [f'{name}[{i}]' for i in range(min(low, high), max(low, high) + 1)]
                    else:
                        bits = [name]
                    if words[0] == 'input':
                        self.inputs.update(bits)
                continue
            if words[0] in ('wire', 'module', 'endmodule', 'assign'):
                if words[0] == 'assign':
                    sys.exit(f'cone_patch: assign statement in {path}')
                continue
            head = re.match(r'(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$', statement, re.S)
            if not head:
                continue
            pins = {}
            for pin, value in PIN_BODY.findall(head.group(3)):
                value = value.strip()
                if value.startswith('{'):
                    bits = [clean(b) for b in value.strip('{} \n').split(',')]
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
                elif value:
                    pins[pin] = clean(value)
            self.cells[clean(head.group(2))] = (head.group(1), pins)
        for name, (master, pins) in self.cells.items():
            outputs = self.output_pins(master, functions)
            for pin, net in pins.items():
                if pin.split('[')[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_pins(self, master, functions):
        if master in functions:
            return set(functions[master])
        if master.startswith('ICG'):
            return {'GCLK'}
        return self.macro_outputs.get(master, set())

    macro_outputs = {}

    def driver_net(self, inst, pin):
        return self.cells[inst][1][pin]

    def is_leaf(self, name, functions):
        master = self.cells[name][0]
        return master not in functions or bool(SEQUENTIAL.match(master))


# Bit vectors of every net from the same random values at the leaves:
# registers, macros and ports by name, so both netlists see the same
# patterns at the same state bits
def simulate(netlist, functions, seed):
    values = {}
    mask = (1 << WIDTH) - 1

    def leaf_value(key):
        return random.Random(f'{seed}:{key}').getrandbits(WIDTH)

    for net in netlist.inputs:
        values[net] = leaf_value(f'port:{net}')
    compiled = {}
    for net, (inst, pin) in netlist.driver.items():
        if netlist.is_leaf(inst, functions):
            values[net] = leaf_value(f'{inst}/{pin}')

    order = []
    pending = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_leaf(name, functions):
            continue
        pending[name] = sum(1 for p, n in pins.items() if p not in functions[master] and n not in values)
    ready = [name for name, count in pending.items() if count == 0]
    fanout = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if name in pending:
            for p, n in pins.items():
                if p not in functions[master] and n not in values:
                    fanout[n].append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.cells[name]
        v = {p: values.get(n, 0) for p, n in pins.items()}
        for pin, expression in functions[master].items():
            if pin not in pins:
                continue
            if expression not in compiled:
                compiled[expression] = eval(f'lambda v, mask: ({expression}) & mask')
            net = pins[pin]
            values[net] = compiled[expression](v, mask)
            for load in fanout.get(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        order.append(name)
    if len(order) != len(pending):
        sys.exit(f'cone_patch: {len(pending) - len(order)} gates on a loop or an undriven net')
    return values


# Registers, macro pins and ports that a net depends on, named as the
# simulation names its leaves
def supports(netlist, functions):
    memo = {}

    def inputs_of(net):
        inst, pin = netlist.driver[net]
        master = netlist.cells[inst][0]
        return [n for p, n in netlist.cells[inst][1].items() if p not in functions[master]]

    def support(net):
        stack = [(net, False)]
        while stack:
            top, expanded = stack.pop()
            if top in memo:
                continue
            if top in netlist.inputs:
                memo[top] = frozenset([f'port:{top}'])
            elif top not in netlist.driver:
                memo[top] = frozenset()
            elif netlist.is_leaf(netlist.driver[top][0], functions):
                memo[top] = frozenset(['%s/%s' % netlist.driver[top]])
            elif expanded:
                memo[top] = frozenset().union(*(memo[n] for n in inputs_of(top)))
            else:
                stack.append((top, True))
                stack += [(n, False) for n in inputs_of(top) if n not in memo]
        return memo[net]

    return support


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='netlist of the routed released top')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--lib', action='append', default=[], help='Liberty view with cell functions')
    parser.add_argument('--macro', action='append', default=[], help='CELL:OUT1,OUT2 of a macro')
    parser.add_argument('--seed', default='oolong-pie')
    parser.add_argument('--out', required=True, help='patch script for the layout')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    functions = read_functions(args.lib)
    for item in args.macro:
        name, pins = item.split(':')
        Netlist.macro_outputs[name] = set(pins.split(','))
    base = Netlist(args.base, functions)
    new = Netlist(args.new, functions)
    base_values = simulate(base, functions, args.seed)
    new_values = simulate(new, functions, args.seed)

    # Registers whose next state is new or has changed
    def registers(netlist):
        return {n for n in netlist.cells if SEQUENTIAL.match(netlist.cells[n][0])}

    base_registers = registers(base)
    new_registers = registers(new)
    missing = sorted(new_registers - base_registers)
    added = [n for n in missing if n not in base.cells]
    lost = sorted(n for n in base_registers - new_registers if n in new.cells)
    if lost:
        sys.exit(f'cone_patch: registers lost: {lost[:5]}')
    # A register's next state has changed where its patterns differ, or
    # where it reads other registers and ports than before
    base_support = supports(base, functions)
    new_support = supports(new, functions)
    changed = []
    for name in sorted(base_registers & new_registers):
        for pin, net in new.cells[name][1].items():
            if pin in ('D', 'ENA', 'SE') and pin in base.cells[name][1]:
                old = base.cells[name][1][pin]
                if base_values.get(old) != new_values.get(net) or base_support(old) != new_support(net):
                    changed.append((name, pin))

    # A copied cone stops at any net of the routed top that carries the same
    # patterns, taking the one nearest its driver
    # A constant is copied with its tie cell, and a gate output is taken
    # before a buffer's, to keep new loads off hold and repair buffers
    constants = (0, (1 << WIDTH) - 1)
    base_by_value = {}
    for buffers in (False, True):
        for net, (inst, pin) in base.driver.items():
            master = base.cells[inst][0]
            if bool(re.match(r'(BUF|HB)', master)) != buffers or base_values[net] in constants:
                continue
            base_by_value.setdefault(base_values[net], (inst, pin))
    for net in sorted(base.inputs):
        base_by_value.setdefault(base_values[net], ('port', net))

    # Random patterns rarely reach a decode of many bits, so a net is taken
    # only where it also reads the same registers and ports
    copy_cells = set(added)
    reused = {}
    work = [new.cells[name][1][pin] for name, pin in changed]
    for name in added:
        work += [net for p, net in new.cells[name][1].items() if p == 'D']
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        match = base_by_value.get(new_values[net])
        if match is not None and match[0] != 'port':
            if base_support(base.driver_net(*match)) != new_support(net):
                match = None
        if match is not None:
            reused[net] = match
            continue
        if net in new.inputs:
            sys.exit(f'cone_patch: port {net} not in the routed top')
        inst, pin = new.driver[net]
        if new.is_leaf(inst, functions) and inst not in added:
            sys.exit(f'cone_patch: {inst}/{pin} has no match in the routed top')
        if inst in copy_cells:
            continue
        copy_cells.add(inst)
        master = new.cells[inst][0]
        work += [n for p, n in new.cells[inst][1].items() if p not in functions.get(master, {})]

    def reference(net):
        if net in reused:
            inst, pin = reused[net]
            return f'port {{{pin}}}' if inst == 'port' else f'pin {{{inst}}} {pin}'
        return f'new {{eco_{net}}}'

    lines = []
    for inst in sorted(copy_cells):
        name = inst if inst in added else f'eco_{inst}'
        lines.append(f'eco_cell {{{name}}} {new.cells[inst][0]}')
    for inst in sorted(copy_cells):
        name = inst if inst in added else f'eco_{inst}'
        master = new.cells[inst][0]
        for pin, net in sorted(new.cells[inst][1].items()):
            if inst in added and pin == 'CLK':
                continue
            if pin in functions.get(master, {}) and not new.loads.get(net):
                continue
            lines.append(f'eco_connect {{{name}}} {pin} {reference(net)}')
    for name in added:
        for pin, net in sorted(new.cells[name][1].items()):
            if pin in functions.get(new.cells[name][0], {}):
                for load, load_pin in new.loads.get(net, []):
                    if load not in copy_cells:
                        lines.append(f'eco_output {{{name}}} {pin} {{{load}}} {load_pin}')
    for name, pin in changed:
        lines.append(f'eco_reconnect {{{name}}} {pin} {reference(new.cells[name][1][pin])}')
    for inst in added:
        lines.append(f'eco_register {{{inst}}}')

    with open(args.out, 'w') as out:
        out.write('# Generated by eco/cone_patch.py from the routed and the patched netlists\n')
        out.write('\n'.join(lines) + '\n')

    masters = defaultdict(int)
    for inst in copy_cells:
        masters[new.cells[inst][0]] += 1
    with open(args.report, 'w') as out:
        out.write(f'registers added  {len(added)}\n')
        out.write(f'pins changed     {len(changed)}\n')
        out.write(f'cells copied     {len(copy_cells)}\n')
        out.write(f'nets reused      {len(reused)}\n')
        for name, pin in changed:
            out.write(f'changed  {name}/{pin}\n')
        for master, count in sorted(masters.items()):
            out.write(f'master   {master:32s} {count}\n')
    print(open(args.report).read())


if __name__ == '__main__':
    main()
