#!/usr/bin/env python3
# Functional patch between a routed layout and a resynthesized netlist

import argparse
import gzip
import hashlib
import itertools
import json
import re
import sys

import numpy as np

WORDS = 512
EXHAUSTIVE_LIMIT = 22


# Read cell functions and pin directions
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = cell_body(text, match.end())
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{', body):
                pin_body = cell_body(body, pin.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', cell_body(body, bus.end()))
                pins.setdefault(bus.group(1), (direction.group(1) if direction else 'input', None))
            sequential = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', body)) or 'clock_gating_integrated_cell' in body
            sequential = sequential or any(direction == 'output' and function is None
                                           for direction, function in pins.values())
            cells[name] = {'pins': pins, 'sequential': sequential}
    missing = wanted - set(cells)
    if missing:
        sys.exit('find_patch: no Liberty for ' + ', '.join(sorted(missing)))
    return cells


def cell_body(text, start):
    depth = 1
    position = start
    while depth:
        open_at = text.find('{', position)
        close_at = text.find('}', position)
        if open_at != -1 and open_at < close_at:
            depth += 1
            position = open_at + 1
        else:
            depth -= 1
            position = close_at + 1
    return text[start:position - 1]


# Turn a Liberty function into Python over bit vectors
def compile_function(function):
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)'", r'(~\1)', expression)
    expression = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r'v["\1"]', expression)
    expression = re.sub(r'(v\["[A-Za-z0-9_]+"\])\s+(v\[)', r'\1 & \2', expression)
    return eval('lambda v: ' + expression)


def pin_direction(library, master, pin):
    pins = library[master]['pins']
    if pin in pins:
        return pins[pin][0]
    return pins.get(pin.split('[')[0], ('input', None))[0]


class Netlist:
    def __init__(self):
        self.cells = {}
        self.places = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = {}
        self.layers = {}
        self.raw = {}

    def index(self, library):
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = pin_direction(library, master, pin)
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ('', port)
        for port in self.outputs:
            self.loads.setdefault(port, []).append(('', port))


def read_verilog(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    for kind, width, names in re.findall(r'\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                bits = [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (netlist.inputs if kind == 'input' else netlist.outputs).extend(bits)
    assigns = re.findall(r'\bassign\s+([^=]+?)\s*=\s*([^;]+);', text)
    if assigns:
        sys.exit(f'find_patch: {path} has assign statements, which this reader does not take')
    instance = re.compile(r'\n\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$.\[\]]+)\s*\((.*?)\);', re.S)
    for master, name, body in instance.findall(text):
        if master in ('module', 'input', 'output', 'wire'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body):
            if net.startswith('{'):
                bits = [bit.strip() for bit in net.strip('{} ').split(',')]
                for position, bit in enumerate(bits):
                    pins[f'{pin}[{len(bits) - 1 - position}]'] = unescape(bit)
            elif net:
                pins[pin] = unescape(net)
        netlist.cells[unescape(name)] = (master, pins)
    return netlist


def unescape(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('\\', '')


def read_def(path):
    netlist = Netlist()
    section = None
    statement = ''
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('COMPONENTS '):
                section = 'components'
                continue
            if stripped.startswith('PINS '):
                section = 'pins'
                continue
            if stripped.startswith('NETS '):
                section = 'nets'
                continue
            if stripped.startswith('END '):
                section = None
                statement = ''
                continue
            if section is None:
                continue
            statement += ' ' + stripped
            if not stripped.endswith(';'):
                continue
            text, statement = statement.strip(), ''
            if section == 'components':
                fields = text.split()
                name, master = unescape(fields[1]), fields[2]
                netlist.raw[name] = fields[1]
                place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', text)
                netlist.cells[name] = (master, {})
                if place:
                    netlist.places[name] = (int(place.group(1)), int(place.group(2)), place.group(3))
            elif section == 'pins':
                fields = text.split()
                direction = re.search(r'\+ DIRECTION (\w+)', text).group(1)
                if '+ USE POWER' in text or '+ USE GROUND' in text:
                    continue
                (netlist.inputs if direction == 'INPUT' else netlist.outputs).append(unescape(fields[1]))
            elif section == 'nets':
                head = text.split('+', 1)[0]
                fields = head.split()
                net = unescape(fields[1])
                netlist.raw[net] = fields[1]
                netlist.layers[net] = set(re.findall(r'\b(M\d)\b', text))
                for owner, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
                    if owner == 'PIN':
                        continue
                    owner = unescape(owner)
                    if owner in netlist.cells:
                        netlist.cells[owner][1][pin] = net
    return netlist


# Apply an edit list, and give the spare flip-flops the names of the registers that they hold
def apply_edits(netlist, path, spares):
    with open(path) as handle:
        for line in handle:
            fields = line.replace('{', ' ').replace('}', ' ').split()
            if not fields or fields[0].startswith('#'):
                continue
            name = unescape(fields[1])
            if name not in netlist.cells:
                sys.exit(f'find_patch: edit names a missing cell {name}')
            if fields[0] == 'eco_disconnect':
                netlist.cells[name][1].pop(fields[2], None)
            elif fields[0] == 'eco_connect':
                netlist.cells[name][1][fields[2]] = unescape(fields[3])
            else:
                sys.exit(f'find_patch: unknown edit {fields[0]}')
    name_spares(netlist, spares)


# Give the spare flip-flops the names of the registers that they hold
def name_spares(netlist, spares):
    with open(spares) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith('#') or len(fields) < 3 or not fields[1].startswith('DFF'):
                continue
            netlist.cells[fields[0]] = netlist.cells.pop(fields[2])


# Simulate a netlist over bit vectors
class Simulator:
    def __init__(self, netlist, library, words):
        self.netlist = netlist
        self.library = library
        self.words = words
        self.functions = {}
        for master in {master for master, _ in netlist.cells.values()}:
            cell = library[master]
            if cell['sequential']:
                continue
            for pin, (direction, function) in cell['pins'].items():
                if direction == 'output' and function:
                    self.functions[(master, pin)] = compile_function(function)
        self.values = {}

    def leaf(self, net):
        name, pin = self.netlist.driver.get(net, (None, None))
        if name is None:
            return ('undriven', net)
        if name == '':
            return ('port', pin)
        master = self.netlist.cells[name][0]
        if (master, pin) in self.functions:
            return None
        if master.startswith('TIELO'):
            return ('const', 0)
        if master.startswith('TIEHI'):
            return ('const', 1)
        return ('cell', name, pin)

    def inputs_of(self, net):
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[name]
        return [pins[input_pin] for input_pin, (direction, _) in self.library[master]['pins'].items()
                if direction == 'input' and input_pin in pins and input_pin in self.functions_inputs(master, pin)]

    def functions_inputs(self, master, pin):
        function = self.library[master]['pins'][pin][1]
        return sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function)))

    def value(self, net, leaf_values):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.values[current] = leaf_value(key, leaf_values, self.words)
                stack.pop()
                continue
            missing = [source for source in self.inputs_of(current) if source not in self.values]
            if missing:
                stack.extend(missing)
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            arguments = {input_pin: self.values[pins[input_pin]] for input_pin in self.functions_inputs(master, pin)}
            result = self.functions[(master, pin)](arguments)
            if not isinstance(result, np.ndarray):
                result = leaf_value(('const', int(result) & 1), leaf_values, self.words)
            self.values[current] = result
            stack.pop()
        return self.values[net]


# Leaves that a net depends on, or None past the limit
def support(simulator, net, memo, limit):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = simulator.leaf(current)
        if key is not None:
            memo[current] = frozenset() if key[0] == 'const' else frozenset([key])
            stack.pop()
            continue
        sources = simulator.inputs_of(current)
        missing = [source for source in sources if source not in memo]
        if missing:
            stack.extend(missing)
            continue
        result = frozenset()
        for source in sources:
            if memo[source] is None:
                result = None
                break
            result = result | memo[source]
            if len(result) > limit:
                result = None
                break
        memo[current] = result
        stack.pop()
    return memo[net]


# Every assignment of a few leaves, one bit each
def exhaustive_values(keys):
    count = len(keys)
    bits = 1 << count
    words = max(1, bits // 64)
    index = np.arange(words * 64, dtype=np.uint64) % np.uint64(bits)
    values = {}
    for position, key in enumerate(sorted(keys, key=repr)):
        column = ((index >> np.uint64(position)) & np.uint64(1)).astype(np.uint8)
        values[key] = np.packbits(column.reshape(-1, 8)[:, ::-1], axis=1).reshape(-1).view(np.uint64)
    return values, words


def leaf_value(key, leaf_values, words):
    if key[0] == 'const':
        return np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF) if key[1] else np.uint64(0), dtype=np.uint64)
    if key not in leaf_values:
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], 'little')
        generator = np.random.default_rng(seed)
        leaf_values[key] = generator.integers(0, 2**64, size=words, dtype=np.uint64)
    return leaf_values[key]


# Points that the layout and the new netlist must agree on
def compare_points(netlist, library):
    points = []
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if not cell['sequential']:
            continue
        for pin, (direction, _) in cell['pins'].items():
            if direction == 'input' and pin in pins and pin not in ('CLK', 'SE', 'SI'):
                points.append((name, pin))
    for port in netlist.outputs:
        points.append(('', port))
    return points


def point_net(netlist, point):
    name, pin = point
    if name == '':
        return pin
    return netlist.cells[name][1].get(pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True, help='routed DEF of the release')
    parser.add_argument('--netlist', required=True, help='resynthesized netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--ignore-port', nargs='*', default=[])
    parser.add_argument('--edits', help='check an edit list instead: apply it and compare')
    parser.add_argument('--spares', help='report of the spares taken, which names the new registers; without --edits, those of the layout')
    parser.add_argument('--layers', nargs='+', default=['M1', 'M2', 'M3', 'M4', 'M5'])
    parser.add_argument('--out', required=True, help='stem of the patch netlist and its description')
    arguments = parser.parse_args()

    print('find_patch: reading the layout', flush=True)
    old = read_def(arguments.layout)
    print(f'find_patch: {len(old.cells)} components', flush=True)
    new = read_verilog(arguments.netlist)
    print(f'find_patch: {len(new.cells)} cells in the new netlist', flush=True)
    for name in [name for name, (_, pins) in old.cells.items() if not pins]:
        del old.cells[name]
    if arguments.edits:
        apply_edits(old, arguments.edits, arguments.spares)
    elif arguments.spares:
        name_spares(old, arguments.spares)
    masters = {master for master, _ in old.cells.values()} | {master for master, _ in new.cells.values()}
    library = read_liberty(arguments.liberty, masters)
    old.index(library)
    new.index(library)

    # Simulate both with the same random leaves
    leaf_values = {}
    old_simulator = Simulator(old, library, WORDS)
    new_simulator = Simulator(new, library, WORDS)
    changed = []
    added = []
    for point in compare_points(new, library):
        if point[0] == '' and any(re.fullmatch(pattern.replace('*', '.*').replace('[', r'\[').replace(']', r'\]'), point[1])
                                  for pattern in arguments.ignore_port):
            continue
        new_net = point_net(new, point)
        if point[0] and point[0] not in old.cells:
            added.append(point)
            continue
        old_net = point_net(old, point)
        if old_net is None:
            changed.append(point)
            continue
        if not np.array_equal(new_simulator.value(new_net, leaf_values), old_simulator.value(old_net, leaf_values)):
            changed.append(point)
    print(f'find_patch: {len(changed)} changed points, {len(added)} inputs of new registers', flush=True)
    if arguments.edits:
        for point in changed + added:
            print('find_patch: still differs', '/'.join(point))
        if changed or added:
            sys.exit(f'find_patch: the edited layout differs from the new netlist at {len(changed) + len(added)} points')
        print('find_patch: the edited layout agrees with the new netlist at every point on random patterns')
        return
    for point in changed:
        print('find_patch: changed', '/'.join(point))
    for point in added:
        print('find_patch: added', '/'.join(point))

    # Signatures of every layout net that may take more loads
    # An input port meets its buffer before any logic, so the patch reads the buffer's output instead.
    allowed = set(arguments.layers)
    candidates = [net for net in old.driver
                  if old.layers.get(net, set()) <= allowed and not net.startswith(('core_clk', 'reg_clk'))
                  and old.driver[net][0] != '']
    candidates.sort(key=lambda net: (len(old.loads.get(net, [])), net))
    matrix = np.stack([old_simulator.value(net, leaf_values) for net in candidates])
    by_signature = {}
    for row, net in enumerate(candidates):
        by_signature.setdefault(matrix[row].tobytes(), net)
    new_registers = sorted({name for name, _ in added})
    register_outputs = {}
    for name in new_registers:
        for pin, (direction, _) in library[new.cells[name][0]]['pins'].items():
            if direction == 'output' and pin in new.cells[name][1]:
                register_outputs[new.cells[name][1][pin]] = (name, pin)

    patch = Patch()

    # Mend a changed register by the difference of its functions where a few nets give it
    # The difference is taken over every assignment of the leaves that both functions read, so that a match
    # is exact and not a coincidence of random patterns.
    old_support = {}
    new_support = {}
    remaining = []
    for point in changed:
        old_net = point_net(old, point)
        new_net = point_net(new, point)
        leaves_new = support(new_simulator, new_net, new_support, EXHAUSTIVE_LIMIT)
        leaves_old = support(old_simulator, old_net, old_support, EXHAUSTIVE_LIMIT)
        if leaves_new is None or leaves_old is None or len(leaves_new | leaves_old) > EXHAUSTIVE_LIMIT:
            print(f'find_patch: {"/".join(point)} reads over {EXHAUSTIVE_LIMIT} leaves; its cone is copied')
            remaining.append(point)
            continue
        leaves = leaves_new | leaves_old
        exact_values, words = exhaustive_values(leaves)
        exact_old = Simulator(old, library, words)
        exact_new = Simulator(new, library, words)
        difference = exact_new.value(new_net, exact_values) ^ exact_old.value(old_net, exact_values)
        local = [net for net in candidates
                 if support(old_simulator, net, old_support, EXHAUSTIVE_LIMIT) is not None
                 and old_support[net] <= leaves and old_support[net]]
        local_matrix = np.stack([exact_old.value(net, exact_values) for net in local]) if local else np.zeros((0, words), np.uint64)
        local_registers = {net: owner for net, owner in register_outputs.items()
                           if ('cell',) + owner in leaves}
        terms = difference_terms(difference, local_matrix, local, local_registers, exact_new, exact_values)
        if terms is None:
            print(f'find_patch: {"/".join(point)} has no difference of up to three nets; its cone is copied')
            remaining.append(point)
            continue
        names = [patch.input(source) for source in terms]
        product = ' & '.join(names)
        patch.output(point, f'{patch.input(("net", old_net))} ^ ({product})')
        print(f'find_patch: {"/".join(point)} = its layout function xor {" & ".join(map(describe, terms))}, '
              f'exact over {len(leaves)} leaves')

    # Copy the other cones, cut at nets that the layout already has
    targets = {point_net(new, point): point for point in remaining + added}
    stack = list(targets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in register_outputs:
            patch.alias(net, ('register',) + register_outputs[net])
            continue
        signature = new_simulator.value(net, leaf_values)
        if net not in targets:
            match = by_signature.get(signature.tobytes())
            if match is not None:
                patch.alias(net, ('net', match))
                continue
            match = by_signature.get((~signature).tobytes())
            if match is not None:
                patch.alias(net, ('inverse', match))
                continue
        if new_simulator.leaf(net) is not None:
            sys.exit(f'find_patch: {net} is a leaf that the layout lacks within the allowed layers')
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        sources = {input_pin: pins[input_pin] for input_pin in new_simulator.functions_inputs(master, pin)}
        patch.cone_gate(net, library[master]['pins'][pin][1], sources)
        stack.extend(sources.values())
    for net, point in targets.items():
        patch.output(point, patch.cone_name(net))
    print(f'find_patch: {len(patch.gates)} gates copied from the new netlist, {len(patch.inputs)} inputs, '
          f'{len(patch.outputs)} outputs', flush=True)
    patch.write(arguments.out, new, new_registers)


def describe(source):
    kind = source[0]
    if kind == 'register':
        return f'Q of new register {source[1]}'
    return ('not ' if kind == 'inverse' else '') + source[1]


# Find up to three nets whose AND is the difference
def difference_terms(difference, matrix, candidates, register_outputs, simulator, leaf_values):
    if not difference.any():
        return None
    pool = []
    for net, (name, pin) in register_outputs.items():
        value = simulator.value(net, leaf_values)
        for source, signature in ((('register', name, pin), value), (('register_inverse', name, pin), ~value)):
            if np.all((signature & difference) == difference):
                pool.append((source, signature))
    covering = np.all((matrix & difference) == difference, axis=1)
    for row in np.flatnonzero(covering):
        pool.append((('net', candidates[row]), matrix[row]))
    covering = np.all((matrix & difference) == 0, axis=1)
    for row in np.flatnonzero(covering):
        pool.append((('inverse', candidates[row]), ~matrix[row]))
    ones = lambda signature: int(np.unpackbits(signature.view(np.uint8)).sum())
    registers = [entry for entry in pool if entry[0][0].startswith('register')]
    nets = sorted((entry for entry in pool if not entry[0][0].startswith('register')), key=lambda entry: ones(entry[1]))
    pool = registers + nets[:400]
    best = None
    for count in (1, 2, 3):
        for combination in itertools.combinations(range(min(len(pool), 60 if count == 3 else 400)), count):
            product = pool[combination[0]][1]
            for index in combination[1:]:
                product = product & pool[index][1]
            if np.array_equal(product, difference):
                best = [pool[index][0] for index in combination]
                break
        if best:
            break
    return best


class Patch:
    def __init__(self):
        self.inputs = {}
        self.aliases = {}
        self.gates = []
        self.outputs = {}
        self.names = {}

    def input(self, source):
        key = tuple(source)
        if key[0] == 'inverse':
            base = self.input(('net', key[1]))
            name = f'{base}_inverse'
            if name not in self.names.values():
                self.gates.append((name, f'~{base}'))
                self.names[key] = name
            return name
        if key[0] == 'register_inverse':
            base = self.input(('register', key[1], key[2]))
            name = f'{base}_inverse'
            if key not in self.names:
                self.gates.append((name, f'~{base}'))
                self.names[key] = name
            return name
        if key not in self.inputs:
            self.inputs[key] = f'in{len(self.inputs)}'
        return self.inputs[key]

    def alias(self, net, source):
        self.aliases[net] = self.input(source)

    def cone_name(self, net):
        return self.aliases.get(net, 'cone_' + re.sub(r'\W', '_', net))

    def cone_gate(self, net, function, sources):
        expression = function
        for input_pin, source in sources.items():
            expression = re.sub(rf'\b{input_pin}\b', '@' + source + '@', expression)
        self.gates.append((net, expression))

    def output(self, point, expression):
        self.outputs[f'out{len(self.outputs)}'] = (point, expression)

    def write(self, path, new, new_registers):
        lines = ['module eco_patch (']
        ports = [f'  input {name}' for name in self.inputs.values()]
        ports += [f'  output {name}' for name in self.outputs]
        lines.append(',\n'.join(ports))
        lines.append(');')
        body = []
        for net, expression in self.gates:
            name = net if not net.startswith('_') and '@' not in expression and net in self.names.values() else None
            if name is None:
                name = self.cone_name(net)
                expression = re.sub(r'@([^@]+)@', lambda found: self.cone_name(found.group(1)), expression)
            expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
            body.append(f'  wire {name};')
            body.append(f'  assign {name} = {expression};')
        lines += body
        for name, (point, expression) in self.outputs.items():
            expression = re.sub(r'@([^@]+)@', lambda found: self.cone_name(found.group(1)), expression)
            lines.append(f'  assign {name} = {expression};')
        lines.append('endmodule')
        with open(path + '.v', 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        description = {
            'inputs': {name: list(source) for source, name in self.inputs.items()},
            'outputs': {name: list(point) for name, (point, _) in self.outputs.items()},
            'registers': {name: new.cells[name][0] for name in new_registers},
        }
        with open(path + '.json', 'w') as handle:
            json.dump(description, handle, indent=1, sort_keys=True)


if __name__ == '__main__':
    main()
