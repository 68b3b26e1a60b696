#!/usr/bin/env python3
"""Size of a functional change between two netlists of one design, and of a patch of the routed one.

Netlists are simulated from the same values at their registers, ports and macro outputs, with a share of the
values steered towards the changed instruction. A cell whose output carries values that no net of the other
netlist carries counts as added or removed. For the patch, every register input, clock-gate enable, macro input
and output port whose values differ is a changed point; the new netlist's logic behind each is copied into the
routed one, except where a routed net carries the same values, and cells left without loads are removed. The
patched netlist is then simulated again from other values against the new one. Simulation proves nothing: a
change that the values never reach is missed.
"""

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

# LIBERTY


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = re.compile(r'[{}]').search(text, index)
                depth += 1 if brace.group() == '{' else -1
                index = brace.end()
            body = text[start:index]
            cell = {'inputs': [], 'outputs': {}, 'kind': 'logic'}
            if re.search(r'\bff\s*\(', body):
                cell['kind'] = 'flop'
            if 'clock_gating_integrated_cell' in body:
                cell['kind'] = 'gate'
            elif re.search(r'\blatch\s*\(', body):
                cell['kind'] = 'latch'
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body.split('pin (')[0])
                if not direction:
                    continue
                if direction.group(1) == 'input':
                    cell['inputs'].append(pin.group(1))
                elif direction.group(1) == 'output':
                    cell['outputs'][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python expression over integer bit vectors."""
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r"(\w+)'", r'(~\1)', expression)
    expression = re.sub(r'\b([A-Z]\w*)\b', lambda match: f'values["{match.group(1)}"]'
                        if match.group(1) in inputs else match.group(1), expression)
    expression = re.sub(r'(?<![\w"])1(?![\w"])', 'mask', expression)
    expression = re.sub(r'(?<![\w"])0(?![\w"])', '0', expression)
    return compile(f'({expression}) & mask', text, 'eval')


# NETLIST

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(3)
    ports = {}
    for match in re.finditer(r'\b(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);', body):
        names = [name.strip() for name in match.group(5).split(',')]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = match.group(1)
            else:
                ports[name] = match.group(1)
    assigns = []
    for match in re.finditer(r'\bassign\s+(\S+)\s*=\s*(\S+)\s*;', body):
        assigns.append((match.group(1), match.group(2)))
    instances = {}
    pattern = re.compile(r'(\S+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((\s*\..*?)\)\s*;', re.S)
    for match in pattern.finditer(body):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ('input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', match.group(3)):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith('{'):
                bits = [unescape(bit) for bit in value.strip('{}').split(',')]
                for index, bit in enumerate(bits):
                    pins[f'{pin.group(1)}[{len(bits) - 1 - index}]'] = bit
            else:
                pins[pin.group(1)] = unescape(value)
        instances[unescape(name)] = (cell, pins)
    return ports, assigns, instances


ESCAPED = set()


def unescape(name):
    name = name.strip()
    if name.startswith('\\'):
        ESCAPED.add(name[1:])
        return name[1:]
    return name


def database_name(name):
    """The database escapes brackets in names that the netlist wrote as escaped identifiers."""
    if name in ESCAPED:
        return name.replace('[', '\\[').replace(']', '\\]')
    return name


def tcl_word(text):
    return '{' + text + '}'


def register_name(instance):
    """Registers keep their RTL names; synthesis adds a suffix after '$'."""
    return instance.split('$')[0]


class Design:
    def __init__(self, path, library, macros):
        self.ports, assigns, self.instances = read_netlist(path)
        self.library = library
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for target, source in assigns:
            self.alias[unescape(target)] = unescape(source)
        for name, (cell, pins) in self.instances.items():
            info = self.cell_info(cell)
            for pin, net in pins.items():
                if info and pin in info['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell_info(self, cell):
        if cell in self.library:
            return self.library[cell]
        return self.macros.get(cell)

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 10:
            name = self.alias[name]
            seen += 1
        return name


def block_pins(specs):
    """Pin directions of hardened blocks from the port lists of their netlists."""
    blocks = {}
    for spec in specs:
        name, path = spec.split('=', 1)
        text = open(path).read()
        header = re.search(r'\bmodule\s+' + re.escape(name) + r'\b(.*?)\bendmodule', text, re.S).group(1)
        entry = {'inputs': [], 'outputs': {}, 'kind': 'macro'}
        declarations = r'\b(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([\w\s,]+?)\s*(?=[;)]|,\s*(?:input|output)\b)'
        for match in re.finditer(declarations, header):
            for port in [item.strip() for item in match.group(5).split(',') if item.strip()]:
                bits = [port]
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f'{port}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
                for bit in bits:
                    if match.group(1) == 'input':
                        entry['inputs'].append(bit)
                    else:
                        entry['outputs'][bit] = None
        blocks[name] = entry
    return blocks


# SIMULATION

class Simulator:
    def __init__(self, design, width):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        self.compiled = {}
        self.leaves = {}     # key -> net
        self.points = {}     # key -> (instance, pin, net)
        self.find_leaves_and_points()

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            info = self.design.library[cell]
            self.compiled[key] = compile_function(info['outputs'][pin], info['inputs'])
        return self.compiled[key]

    def find_leaves_and_points(self):
        design = self.design
        for port, direction in design.ports.items():
            if direction == 'input':
                self.leaves[f'port:{port}'] = port
        for name, (cell, pins) in design.instances.items():
            info = design.cell_info(cell)
            if info is None:
                if any(not pin.startswith(('VDD', 'VSS')) for pin in pins):
                    raise SystemExit(f'eco_size: no view of cell {cell} ({name})')
                continue
            kind = info['kind']
            if kind == 'flop':
                for pin, net in pins.items():
                    if pin in info['outputs']:
                        self.leaves[f'reg:{register_name(name)}/{pin}'] = net
                    elif pin == 'D':
                        self.points[f'reg:{register_name(name)}'] = (name, pin, net)
            elif kind == 'gate':
                for pin, net in pins.items():
                    if pin in ('ENA', 'SE'):
                        self.points[f'gate:{name}/{pin}'] = (name, pin, net)
                    elif pin in info['outputs']:
                        self.leaves[f'clock:{name}/{pin}'] = net
            elif kind == 'macro':
                for pin, net in pins.items():
                    if pin in info['outputs']:
                        self.leaves[f'pin:{name}/{pin}'] = net
                    else:
                        self.points[f'pin:{name}/{pin}'] = (name, pin, net)
            elif kind == 'latch':
                raise SystemExit(f'eco_size: latch {name} is not handled')
        for port, direction in design.ports.items():
            if direction == 'output':
                self.points[f'port:{port}'] = (None, port, design.net(port))

    def run(self, leaf_values):
        design = self.design
        values = {"1'b0": 0, "1'b1": self.mask, "1'h0": 0, "1'h1": self.mask}
        for key, net in self.leaves.items():
            values[net] = leaf_values.get(key, 0) & self.mask
        pending = {}
        ready = []
        for name, (cell, pins) in design.instances.items():
            info = design.cell_info(cell)
            if info is None or info['kind'] != 'logic' or not info['outputs']:
                continue
            inputs = [pins[pin] for pin in info['inputs'] if pin in pins]
            count = sum(1 for net in set(inputs) if net not in values and net in design.driver)
            pending[name] = count
            if count == 0:
                ready.append(name)
        waiting = defaultdict(list)
        for name in pending:
            cell, pins = design.instances[name]
            for net in set(pins[pin] for pin in design.library[cell]['inputs'] if pin in pins):
                if net not in values and net in design.driver:
                    waiting[net].append(name)
        while ready:
            name = ready.pop()
            cell, pins = design.instances[name]
            info = design.library[cell]
            inputs = {pin: values.get(pins.get(pin), 0) for pin in info['inputs']}
            for pin, function in info['outputs'].items():
                if pin not in pins or function is None:
                    continue
                value = eval(self.function(cell, pin), {}, {'values': inputs, 'mask': self.mask})
                net = pins[pin]
                values[net] = value
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise SystemExit(f'eco_size: {len(stuck)} cells never evaluated (a loop?), e.g. {stuck[:3]}')
        for alias in design.alias:
            values.setdefault(alias, values.get(design.net(alias), 0))
        return values


def stimulus(keys, width, seed, bias):
    """Random values at every leaf; where bias names a register field, a share of the columns take a pattern."""
    generator = random.Random(seed)
    values = {key: generator.getrandbits(width) for key in sorted(keys)}
    for rule in bias:
        share, fields = rule
        columns = 0
        for column in range(width):
            if generator.random() < share:
                columns |= 1 << column
        for pattern, bits in fields:
            pattern_re = re.compile(pattern)
            chosen = {}
            for key in values:
                match = pattern_re.fullmatch(key)
                if match:
                    chosen[key] = int(match.group('bit')) if isinstance(bits, dict) else 0
            for key, bit in chosen.items():
                if isinstance(bits, dict) and bit not in bits:
                    continue
                if isinstance(bits, float):
                    # each bit of each column takes Q = 0 with this probability
                    zero = 0
                    for column in range(width):
                        if columns >> column & 1 and generator.random() < bits:
                            zero |= 1 << column
                    values[key] |= zero
                    continue
                value = bits[bit] if isinstance(bits, dict) else bits
                forced = columns if value == 1 else 0
                values[key] = (values[key] & ~columns) | forced
    return values


# PATCH

def queue_bias(entries, state):
    """Columns in which every queue entry holds a masked reduction into v0, at either width, with a short vl
    and a legal vtype, and the dispatcher waits in its first state. Values are given for Q and flops hold QN."""
    def bits_of(fixed):
        bits = {}
        for low, width, value in fixed:
            for offset in range(width):
                bits[low + offset] = 1 - ((value >> offset) & 1)
        return bits
    common = [(0, 7, 0b1010111), (7, 5, 0), (25, 1, 0), (32, 2, 0), (36, 1, 0), (39, 1, 0), (46, 7, 0)]
    single = bits_of(common + [(12, 3, 0b010), (29, 3, 0b000)])
    widening = bits_of(common + [(12, 3, 0b000), (27, 5, 0b11000)])
    entry = 'reg:' + re.escape(entries) + r'\[\d+\]\.entry\[(?P<bit>\d+)\]/QN'
    idle = 'reg:' + re.escape(state) + r'\[(?P<bit>\d+)\]/QN'
    quiet = 'reg:' + re.escape(state.rsplit('.', 1)[0]) + r'\.(?!u_queue\.|u_config\.).*/QN'
    return [(0.1, [(entry, single), (idle, {0: 1, 1: 1, 2: 1})]),
            (0.1, [(entry, widening), (idle, {0: 1, 1: 1, 2: 1})]),
            (0.25, [(entry, single), (quiet, 0.9)]),
            (0.25, [(entry, widening), (quiet, 0.9)])]


def popcount(value):
    return bin(value).count('1')


class Patch:
    def __init__(self, old, new, old_values, new_values, old_sim, new_sim, width, prefix):
        self.old, self.new = old, new
        self.old_values, self.new_values = old_values, new_values
        self.old_sim, self.new_sim = old_sim, new_sim
        self.mask = (1 << width) - 1
        self.limit = max(8, width // 64)
        self.prefix = prefix
        self.memo = {}
        self.instances = []   # (name, cell, {pin: net})
        self.nets = []
        self.inverters = {}
        self.copied = {}
        self.index = {}
        new_leaf_nets = {net: key for key, net in new_sim.leaves.items()}
        self.new_leaf = new_leaf_nets
        for net, value in old_values.items():
            if net.startswith("1'") or not self.useful(value):
                continue
            if net not in old.driver and net not in old_sim.leaves.values():
                continue
            driver = old.driver.get(net)
            if driver and old.cell_info(old.instances[driver[0]][0])['kind'] == 'gate':
                continue
            self.index.setdefault(value, net)

    def useful(self, value):
        ones = popcount(value)
        return self.limit <= ones <= (self.mask.bit_length() - self.limit)

    def name(self, kind):
        count = len(self.instances) + len(self.nets)
        return f'{self.prefix}_{kind}_{count}'

    def copy(self, instance):
        """The new netlist's cell as a new cell of the routed design; returns its output nets by pin."""
        if instance in self.copied:
            return self.copied[instance]
        cell, pins = self.new.instances[instance]
        info = self.new.library[cell]
        if info['kind'] != 'logic':
            raise SystemExit(f'eco_size: cannot copy {cell} {instance}')
        outputs = {}
        for pin in info['outputs']:
            if pin in pins:
                outputs[pin] = self.name('net')
                self.nets.append(outputs[pin])
        self.copied[instance] = outputs
        connections = dict(outputs)
        for pin in info['inputs']:
            if pin in pins:
                connections[pin] = self.resolve(pins[pin])
        self.instances.append((self.name('cell'), cell, connections))
        return outputs

    def resolve(self, net):
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'"):
            return net
        value = self.new_values.get(net)
        if net in self.new_leaf:
            key = self.new_leaf[net]
            if key not in self.old_sim.leaves:
                raise SystemExit(f'eco_size: {key} of the new netlist has no counterpart')
            result = self.old_sim.leaves[key]
        elif value is not None and value in self.index:
            result = self.index[value]
        elif value is not None and (value ^ self.mask) in self.index:
            source = self.index[value ^ self.mask]
            if source not in self.inverters:
                output = self.name('net')
                self.nets.append(output)
                self.instances.append((self.name('inv'), 'INVx1_ASAP7_75t_R', {'A': source, 'Y': output}))
                self.inverters[source] = output
            result = self.inverters[source]
        elif net in self.new.driver:
            instance, output_pin = self.new.driver[net]
            result = self.copy(instance)[output_pin]
        else:
            raise SystemExit(f'eco_size: net {net} of the new netlist has no driver')
        self.memo[net] = result
        return result


def functional_difference(first, first_values, second_values, mask):
    """Cells of the first netlist with an output whose values, or their complement, no net of the second has."""
    known = set()
    for value in second_values.values():
        known.add(value)
        known.add(value ^ mask)
    count = 0
    for name, (cell, pins) in first.instances.items():
        info = first.cell_info(cell)
        if not info or info['kind'] != 'logic' or not info['outputs']:
            continue
        outputs = [pins[pin] for pin in info['outputs'] if pin in pins]
        if any(first_values.get(net) not in known for net in outputs):
            count += 1
    return count


def logic_cells(design):
    return sum(1 for cell, pins in design.instances.values()
               if (design.cell_info(cell) or {}).get('kind') in ('logic', 'flop', 'gate'))


def simulate_pair(old, new, width, seed, holds, args):
    old_sim = Simulator(old, width)
    new_sim = Simulator(new, width)
    missing = sorted(key for key in set(new_sim.leaves) - set(old_sim.leaves) if not key.startswith('clock:'))
    missing += sorted(key for key in set(old_sim.leaves) - set(new_sim.leaves) if key.startswith('reg:'))
    if missing:
        raise SystemExit(f'eco_size: {len(missing)} registers or inputs of one netlist missing in the other netlist, '
                         f'e.g. {missing[:3]}')
    values = stimulus(set(old_sim.leaves) | set(new_sim.leaves), width, seed, queue_bias(args.queue, args.state))
    for port, level in holds.items():
        values[f'port:{port}'] = (1 << width) - 1 if level == '1' else 0
    return old_sim, new_sim, old_sim.run(values), new_sim.run(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--synthesis', required=True, help='netlist of the first synthesis')
    parser.add_argument('--routed', required=True, help='routed netlist of the first release')
    parser.add_argument('--new', required=True, help='netlist of the new synthesis')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--block', action='append', default=[], help='NAME=netlist of a hardened block')
    parser.add_argument('--hold', action='append', default=[], help='PORT=0|1 held in functional mode')
    parser.add_argument('--queue', default='u_dispatch.u_queue.g_entry')
    parser.add_argument('--state', default='u_dispatch.state')
    parser.add_argument('--width', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    libraries = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not libraries:
        raise SystemExit('eco_size: no Liberty file found')
    library = read_liberty(libraries)
    blocks = block_pins(args.block)
    holds = dict(item.split('=') for item in args.hold)
    new = Design(args.new, library, blocks)
    mask = (1 << args.width) - 1
    lines = []

    # SYNTHESIS AGAINST SYNTHESIS
    first = Design(args.synthesis, library, blocks)
    first_sim, new_sim, first_values, new_values = simulate_pair(first, new, args.width, args.seed, holds, args)
    added = functional_difference(new, new_values, first_values, mask)
    removed = functional_difference(first, first_values, new_values, mask)
    lines.append(f'synthesis cells {logic_cells(first)} -> {logic_cells(new)}')
    lines.append(f'synthesis cells_added {added} cells_removed {removed}')
    del first, first_sim, first_values

    # TRIAL PATCH OF THE ROUTED NETLIST
    old = Design(args.routed, library, blocks)
    old_sim, new_sim, old_values, new_values = simulate_pair(old, new, args.width, args.seed, holds, args)
    unmatched = sorted(set(new_sim.points) - set(old_sim.points))
    if unmatched:
        raise SystemExit(f'eco_size: {len(unmatched)} points of the new netlist missing in the routed one, e.g. {unmatched[:3]}')
    changed = [key for key, (instance, pin, net) in sorted(new_sim.points.items())
               if new_values.get(net, 0) != old_values.get(old_sim.points[key][2], 0)]
    patch = Patch(old, new, old_values, new_values, old_sim, new_sim, args.width, args.prefix)
    rewires = []
    for key in changed:
        target = patch.resolve(new_sim.points[key][2])
        old_instance, old_pin, old_net = old_sim.points[key]
        if old_instance is None:
            raise SystemExit(f'eco_size: output port {old_pin} changed; ports are not patched')
        rewires.append((key, old_instance, old_pin, old_net, target))
    swept = sweep(old, rewires, patch)
    check = verify(old, new, library, blocks, rewires, patch, swept, args, holds)
    lines.append(f'patch points {len(new_sim.points)} changed {len(changed)}')
    lines.append(f'patch cells_added {len(patch.instances)} cells_removed {len(swept)}')
    lines.append(f'patch check from other values: {check}')
    lines.extend(f'changed {key}' for key in changed)

    with open(args.report, 'w') as report:
        report.write('\n'.join(lines) + '\n')
    print('\n'.join(line for line in lines if not line.startswith('changed ')))


def sweep(old, rewires, patch):
    """Cells of the routed design whose outputs no longer reach anything once the points are rewired."""
    loads = {net: len(items) for net, items in old.loads.items()}
    used = set()
    for name, cell, pins in patch.instances:
        for pin, net in pins.items():
            used.add(net)
    for key, instance, pin, old_net, target in rewires:
        loads[old_net] -= 1
    ports = set(old.ports)
    removed = []
    queue = [old_net for key, instance, pin, old_net, target in rewires]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in ports or net in used or net not in old.driver:
            continue
        instance, pin = old.driver[net]
        cell, pins = old.instances[instance]
        info = old.cell_info(cell)
        if info['kind'] != 'logic' or instance in removed:
            continue
        outputs = [pins[output] for output in info['outputs'] if output in pins]
        if any(loads.get(output, 0) > 0 or output in ports or output in used for output in outputs):
            continue
        removed.append(instance)
        for input_pin in info['inputs']:
            if input_pin in pins:
                loads[pins[input_pin]] = loads.get(pins[input_pin], 0) - 1
                queue.append(pins[input_pin])
    return removed


def verify(old, new, library, blocks, rewires, patch, removed, args, holds):
    """The patched netlist against the new one from other random values, at every point."""
    patched = Design.__new__(Design)
    patched.ports = old.ports
    patched.library = library
    patched.macros = blocks
    patched.alias = old.alias
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in old.instances.items() if name not in removed}
    for key, instance, pin, old_net, target in rewires:
        patched.instances[instance][1][pin] = target
    for name, cell, pins in patch.instances:
        patched.instances[name] = (cell, dict(pins))
    patched.driver = {}
    patched.loads = defaultdict(list)
    for name, (cell, pins) in patched.instances.items():
        info = patched.cell_info(cell)
        for pin, net in pins.items():
            if info and pin in info['outputs']:
                patched.driver[net] = (name, pin)
            else:
                patched.loads[net].append((name, pin))
    width = max(1024, args.width // 4)
    patched_sim = Simulator(patched, width)
    new_sim = Simulator(new, width)
    keys = set(patched_sim.leaves) | set(new_sim.leaves)
    values = stimulus(keys, width, args.seed + 1, queue_bias(args.queue, args.state))
    for port, level in holds.items():
        values[f'port:{port}'] = (1 << width) - 1 if level == '1' else 0
    patched_values = patched_sim.run(values)
    new_values = new_sim.run(values)
    differ = [key for key, (instance, pin, net) in new_sim.points.items()
              if new_values.get(net, 0) != patched_values.get(patched_sim.points[key][2], 0)]
    return 'equal' if not differ else f'differs at {len(differ)} points, e.g. {differ[:3]}'


if __name__ == '__main__':
    main()
