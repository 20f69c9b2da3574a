#!/usr/bin/env python3
# ============================================================================
# cones.py : registers whose cones changed, and the cones to copy
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r'^sg13g2_buf_\d+$')
DRIVE = re.compile(r'_\d+$')
AUTO_NAME = re.compile(r'(^|\.)_\d+_$')
REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($')
CONNECTION = re.compile(r'^\s*\.(\w+)\((.*)\),?$')


# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------

def read_liberty(paths):
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    pin = None
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', text)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
                    continue
                if cell and re.match(r'(ff|latch)\s*\(', text):
                    sequential.add(cell)
    return directions, sequential


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
        match = re.match(r'^(\S+)\s*(\[\d+\])?$', name)
        if match:
            return match.group(1) + (match.group(2) or '')
    return re.sub(r'\s+', '', name)


class Netlist:

    def __init__(self, path):
        self.cells = {}
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.read(path)

    def read(self, path):
        lines = open(path).read().split('\n')
        index = 0
        while index < len(lines):
            line = lines[index]
            text = line.strip()
            index += 1
            match = re.match(r'^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+);$', text)
            if match:
                kind = match.group(1)
                for name in match.group(5).split(','):
                    name = plain(name)
                    if match.group(2):
                        self.widths[name] = (int(match.group(3)), int(match.group(4)))
                    if kind == 'input':
                        self.inputs.add(name)
                    elif kind == 'output':
                        self.outputs.add(name)
                continue
            match = re.match(r'^assign\s+(.+?)\s*=\s*(.+);$', text)
            if match:
                left = self.expand(match.group(1))
                right = self.expand(match.group(2))
                if len(left) != len(right):
                    raise SystemExit(f'cones: unequal assign in {path}: {text}')
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire'):
                master = match.group(1)
                name = plain(match.group(2))
                pins = {}
                while index < len(lines) and lines[index].strip() != ');':
                    body = lines[index].strip()
                    connection = CONNECTION.match(body)
                    if not connection:
                        raise SystemExit(f'cones: unread line {index + 1} of {path}: {body}')
                    pins[connection.group(1)] = self.expand(connection.group(2))
                    index += 1
                index += 1
                self.cells[name] = (master, pins)

    def expand(self, text):
        text = text.strip()
        if text.startswith('{'):
            bits = []
            for part in split_concatenation(text[1:-1]):
                bits.extend(self.expand(part))
            return bits
        match = re.match(r"^(\d+)'([hbd])([0-9a-fA-FxXzZ]+)$", text)
        if match:
            width = int(match.group(1))
            value = int(match.group(3), {'h': 16, 'b': 2, 'd': 10}[match.group(2)])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        name = plain(text)
        if name in self.widths and '[' not in name[len(name.rstrip(']')) - 1:]:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return [name]

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def split_concatenation(text):
    parts = []
    depth = 0
    current = ''
    for char in text:
        if char == ',' and depth == 0:
            parts.append(current)
            current = ''
            continue
        depth += char == '{'
        depth -= char == '}'
        current += char
    if current.strip():
        parts.append(current)
    return parts


# ----------------------------------------------------------------------------
# Cone hashes
# ----------------------------------------------------------------------------

def register_key(name):
    return REGISTER_SUFFIX.sub('', name)


def symmetric_inputs(master, pins):
    groups = defaultdict(list)
    for pin in pins:
        groups[re.sub(r'\d+$', '', pin) if re.match(r'^[A-D]\d$', pin) else pin].append(pin)
    return groups


class Cones:

    def __init__(self, netlist, directions, sequential):
        self.netlist = netlist
        self.directions = directions
        self.sequential = sequential
        self.driver = {}
        self.memo = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in directions:
                raise SystemExit(f'cones: no Liberty view of {master} ({name})')
            for pin, bits in pins.items():
                direction = self.direction(master, pin)
                if direction == 'output':
                    for bit, net in enumerate(bits):
                        self.driver[netlist.resolve(net)] = (name, pin, bit)

    def direction(self, master, pin):
        table = self.directions[master]
        if pin in table:
            return table[pin]
        raise SystemExit(f'cones: pin {pin} of {master} has no direction in Liberty')

    def is_leaf(self, name):
        master = self.netlist.cells[name][0]
        if master in self.sequential or not master.startswith('sg13g2_') or master.startswith('sg13g2_IOPad'):
            return True
        if master.startswith('sg13g2_slgcp') or master.startswith('sg13g2_lgcp'):
            return True
        return not AUTO_NAME.search(name)

    def inputs(self, master, pins):
        return sorted(pin for pin in pins if self.direction(master, pin) != 'output')

    def net_hash(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'b"):
            value = 'const:' + net[3:]
        elif net not in self.driver:
            if net.split('[')[0] not in self.netlist.inputs:
                raise SystemExit(f'cones: net {net} has no driver and is no input')
            value = 'port:' + net
        else:
            name, pin, bit = self.driver[net]
            master, pins = self.netlist.cells[name]
            if self.is_leaf(name):
                value = f'leaf:{register_key(name)}/{pin}/{bit}'
            elif BUFFER.match(master):
                value = self.net_hash(pins['A'][0])
            else:
                self.memo[net] = 'loop:' + net
                groups = symmetric_inputs(master, self.inputs(master, pins))
                terms = []
                for group in sorted(groups):
                    terms.append(sorted(self.net_hash(pins[member][0]) for member in groups[group]))
                function = DRIVE.sub('', master)
                value = 'gate:' + hashlib.sha1(repr((function, pin, terms)).encode()).hexdigest()
        self.memo[net] = value
        return value

    def leaf_inputs(self, name):
        master, pins = self.netlist.cells[name]
        result = {}
        for pin in self.inputs(master, pins):
            result[pin] = [self.net_hash(net) for net in pins[pin]]
        return result

    def cone(self, nets):
        cells = []
        seen = set()
        stack = [self.netlist.resolve(net) for net in nets]
        while stack:
            net = stack.pop()
            if net not in self.driver:
                continue
            name = self.driver[net][0]
            if name in seen or self.is_leaf(name):
                continue
            seen.add(name)
            cells.append(name)
            master, pins = self.netlist.cells[name]
            for pin in self.inputs(master, pins):
                stack.extend(self.netlist.resolve(bit) for bit in pins[pin])
        return sorted(cells)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='cones of the registers that an equivalence run found changed')
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('points', help='one changed register input a line: INSTANCE PIN')
    parser.add_argument('report')
    parser.add_argument('patch')
    parser.add_argument('--liberty', nargs='+', required=True)
    arguments = parser.parse_args()

    directions, sequential = read_liberty(arguments.liberty)
    old = Cones(Netlist(arguments.old), directions, sequential)
    new = Cones(Netlist(arguments.new), directions, sequential)

    old_leaves = {register_key(name): name for name in old.netlist.cells if old.is_leaf(name)}
    new_leaves = {register_key(name): name for name in new.netlist.cells if new.is_leaf(name)}
    added = sorted(key for key in new_leaves if key not in old_leaves)
    removed = sorted(key for key in old_leaves if key not in new_leaves)
    if removed:
        raise SystemExit(f'cones: registers or named cells removed by the patch: {" ".join(removed)}')

    # Changed inputs of registers that both netlists hold
    changed = []
    for line in open(arguments.points):
        if not line.strip():
            continue
        instance, pin = line.split()
        key = register_key(instance)
        if key in added:
            continue
        if key not in old_leaves or key not in new_leaves:
            raise SystemExit(f'cones: changed point {instance} is in neither netlist')
        changed.append((key, pin))
    if not changed and not added:
        raise SystemExit('cones: the patch changes no register')

    roots = []
    sinks = []
    for key, pin in changed:
        name = new_leaves[key]
        master, connections = new.netlist.cells[name]
        if master not in sequential:
            raise SystemExit(f'cones: {pin} of {name} ({master}) changed; only register inputs are patched')
        roots.extend(connections[pin])
        sinks.append({'instance': old_leaves[key], 'pin': pin, 'net': net_reference(new, connections[pin][0])})

    # Added registers take clock and reset from a 1.1 register that
    # synthesis clocks and resets from the same nets
    flops = []
    for key in added:
        name = new_leaves[key]
        master, connections = new.netlist.cells[name]
        if master not in sequential:
            raise SystemExit(f'cones: added cell {name} ({master}) is no register')
        clock_reset = {pin: new.leaf_inputs(name)[pin] for pin in ('CLK', 'RESET_B') if pin in connections}
        references = []
        for other in old_leaves.values():
            if old.netlist.cells[other][0] not in sequential:
                continue
            inputs = old.leaf_inputs(other)
            if all(inputs.get(pin) == value for pin, value in clock_reset.items()):
                references.append(other)
        if not references:
            raise SystemExit(f'cones: no 1.1 register shares the clock and reset of {name}')
        pins = {}
        for pin, bits in connections.items():
            if pin in clock_reset:
                continue
            if new.direction(master, pin) != 'output':
                roots.extend(bits)
            pins[pin] = net_reference(new, bits[0])
        flops.append({'name': name, 'master': master, 'pins': pins, 'references': sorted(references)})

    cone = new.cone(roots)
    cells = []
    for name in cone:
        master, connections = new.netlist.cells[name]
        cells.append({'name': name, 'master': master,
                      'pins': {pin: net_reference(new, bits[0]) for pin, bits in connections.items()}})

    # Leaves that the cones read keep their 1.1 names
    for item in cells + flops + sinks:
        references = item['pins'].values() if 'pins' in item and isinstance(item['pins'], dict) else [item['net']]
        for reference in references:
            if reference['kind'] != 'leaf':
                continue
            key = register_key(reference['instance'])
            if key in old_leaves:
                reference['instance'] = old_leaves[key]
            elif key not in new_leaves:
                raise SystemExit(f'cones: {reference["instance"]} is read by the cone and is missing')

    patch = {'changed': [{'register': old_leaves[key], 'pin': pin} for key, pin in changed],
             'added': flops, 'cells': cells, 'sinks': sinks}
    with open(arguments.patch, 'w') as stream:
        json.dump(patch, stream, indent=1, sort_keys=True)
    write_tcl(patch, re.sub(r'\.json$', '', arguments.patch) + '.tcl')

    masters = defaultdict(int)
    for item in cells:
        masters[item['master']] += 1
    leaves = set()
    for item in cells + flops:
        for reference in item['pins'].values():
            if reference['kind'] == 'leaf':
                leaves.add(reference['instance'])
    with open(arguments.report, 'w') as stream:
        stream.write(f'register inputs changed        {len(changed)}\n')
        stream.write(f'registers added                {len(flops)}\n')
        stream.write(f'cone cells to copy             {len(cells)}\n')
        stream.write(f'1.1 cells that the cones read  {len(leaves)}\n')
        stream.write('\nchanged register inputs\n')
        for key, pin in changed:
            stream.write(f'  {old_leaves[key]} {pin}\n')
        stream.write('\nadded registers\n')
        for item in flops:
            stream.write(f'  {item["name"]} {item["master"]}\n')
        stream.write('\ncone cells by master\n')
        for master in sorted(masters):
            stream.write(f'  {master:24s} {masters[master]}\n')
    print(open(arguments.report).read())


def tcl_reference(reference):
    if reference['kind'] == 'new':
        return '{new {%s}}' % reference['net']
    if reference['kind'] == 'leaf':
        return '{leaf {%s} %s}' % (reference['instance'], reference['pin'])
    if reference['kind'] == 'const':
        return '{const %d}' % reference['value']
    return '{port {%s}}' % reference['port']


def tcl_pins(pins):
    return ' '.join('%s %s' % (pin, tcl_reference(pins[pin])) for pin in sorted(pins))


def write_tcl(patch, path):
    with open(path, 'w') as stream:
        stream.write('# Generated by eco/cones.py from the two netlists; not edited by hand\n\n')
        stream.write('set eco_cells {\n')
        for cell in patch['cells']:
            stream.write('  {{%s} %s {%s}}\n' % (cell['name'], cell['master'], tcl_pins(cell['pins'])))
        stream.write('}\n\nset eco_registers {\n')
        for flop in patch['added']:
            references = ' '.join('{%s}' % name for name in flop['references'])
            stream.write('  {{%s} %s {%s} {%s}}\n' % (flop['name'], flop['master'], tcl_pins(flop['pins']), references))
        stream.write('}\n\nset eco_sinks {\n')
        for sink in patch['sinks']:
            stream.write('  {{%s} %s %s}\n' % (sink['instance'], sink['pin'], tcl_reference(sink['net'])))
        stream.write('}\n')


def net_reference(cones, net):
    net = cones.netlist.resolve(net)
    if net.startswith("1'b"):
        return {'kind': 'const', 'value': int(net[3:])}
    if net not in cones.driver:
        return {'kind': 'port', 'port': net}
    name, pin, bit = cones.driver[net]
    if cones.is_leaf(name):
        return {'kind': 'leaf', 'instance': name, 'pin': pin, 'bit': bit}
    return {'kind': 'new', 'net': net}


if __name__ == '__main__':
    sys.exit(main())
