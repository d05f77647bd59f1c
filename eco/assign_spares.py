#!/usr/bin/env python3
# Take each gate and flip-flop of a mapped patch from the nearest free spare of its kind

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from find_patch import read_def, read_liberty  # noqa: E402

SPARE_NAME = re.compile(r'spare_(\d+)_')


def read_mapped(path):
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
    if re.search(r'\bassign\b', text):
        sys.exit('assign_spares: the mapped patch has assign statements')
    gates = {}
    for master, name, body in re.findall(r'\n\s*([A-Za-z0-9_]+)\s+(\S+)\s*\((.*?)\);', text, flags=re.S):
        if master in ('module', 'input', 'output', 'wire'):
            continue
        gates[name] = (master, dict(re.findall(r'\.(\w+)\s*\(\s*([^()\s]+)\s*\)', body)))
    return gates


NET_PREFIX = 'eco_'


def new_net_name(text):
    return NET_PREFIX + re.sub(r'[^A-Za-z0-9]+', '_', text).strip('_')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True)
    parser.add_argument('--patch', required=True, help='stem of the patch description')
    parser.add_argument('--mapped', required=True, help='patch mapped onto the spare gates')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--flip-flop', default='DFFHQNx1_ASAP7_75t_L')
    parser.add_argument('--layers', nargs='+', default=['M1', 'M2', 'M3', 'M4'],
                        help='take only spares whose tie nets are routed on these layers')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--net-prefix', default='eco_', help='prefix of the new nets, other than that of an earlier change')
    parser.add_argument('--avoid', nargs='*', default=[], help='spares whose pins the router cannot reach')
    parser.add_argument('--change', default='register map revision 2 on the release 1.1 layout')
    arguments = parser.parse_args()
    global NET_PREFIX
    NET_PREFIX = arguments.net_prefix

    with open(arguments.patch + '.json') as handle:
        patch = json.load(handle)
    gates = read_mapped(arguments.mapped)
    layout = read_def(arguments.layout)
    for name in [name for name, (_, pins) in layout.cells.items() if not pins and not name.startswith('spare_')]:
        del layout.cells[name]
    masters = {master for master, _ in layout.cells.values()} | {master for master, _ in gates.values()}
    masters.add(arguments.flip_flop)
    library = read_liberty(arguments.liberty, masters)
    layout.index(library)

    def place(name):
        x, y, _ = layout.places[name]
        return x / 1000.0, y / 1000.0

    # Free spares by kind: a spare whose outputs drive nothing
    free = {}
    for name, (master, pins) in layout.cells.items():
        if not name.startswith('spare_') or master.startswith('TIE'):
            continue
        outputs = [pin for pin, (direction, _) in library[master]['pins'].items() if direction == 'output']
        if any(pin in pins and layout.loads.get(pins[pin]) for pin in outputs):
            continue
        ties = [net for pin, net in pins.items() if pin != 'CLK']
        if any(not layout.layers.get(net, set()) <= set(arguments.layers) for net in ties):
            continue
        if name in arguments.avoid:
            print(f'assign_spares: {name} left out')
            continue
        free.setdefault(master, []).append(name)
    total_free = {master: len(names) for master, names in free.items()}

    # Nodes of the patch and what fixes their places
    nodes = {name: master for name, (master, _) in gates.items()}
    registers = {name: arguments.flip_flop for name in patch['registers']}
    nodes.update(registers)
    anchors = {name: [] for name in nodes}
    links = {name: set() for name in nodes}
    drivers = {}
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            if library[master]['pins'][pin][0] == 'output':
                drivers[net] = name
    register_of_output = {}
    for port, point in patch['outputs'].items():
        if point[0] in registers:
            register_of_output[port] = point[0]

    def net_anchor(net_name):
        driver = layout.driver.get(net_name)
        if driver and driver[0] in layout.places:
            return place(driver[0])
        loads = [load for load in layout.loads.get(net_name, []) if load[0] in layout.places]
        if loads:
            return place(loads[0][0])
        return None

    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            if net in patch['inputs']:
                source = patch['inputs'][net]
                if source[0] == 'register':
                    links[name].add(source[1])
                    links[source[1]].add(name)
                else:
                    anchor = net_anchor(source[1])
                    if anchor:
                        anchors[name].append(anchor)
            elif net in patch['outputs']:
                point = patch['outputs'][net]
                if point[0] in registers:
                    links[name].add(point[0])
                    links[point[0]].add(name)
                else:
                    anchors[name].append(place(point[0]))
            elif net in drivers and drivers[net] != name:
                links[name].add(drivers[net])
                links[drivers[net]].add(name)
    every_anchor = [anchor for values in anchors.values() for anchor in values]
    centre = (sum(x for x, _ in every_anchor) / len(every_anchor), sum(y for _, y in every_anchor) / len(every_anchor))
    position = {}
    for name in nodes:
        values = anchors[name] or [centre]
        position[name] = (sum(x for x, _ in values) / len(values), sum(y for _, y in values) / len(values))

    # Pull each node to the mean of what it connects to
    for _ in range(20):
        for name in nodes:
            values = list(anchors[name]) + [position[other] for other in sorted(links[name])]
            if values:
                position[name] = (sum(x for x, _ in values) / len(values), sum(y for _, y in values) / len(values))

    # Take the nearest free spare, flip-flops first, then the scarcest kinds
    order = sorted(nodes, key=lambda name: (nodes[name] != arguments.flip_flop, total_free.get(nodes[name], 0), name))
    chosen = {}
    for name in order:
        master = nodes[name]
        if not free.get(master):
            sys.exit(f'assign_spares: no free spare {master} is left for {name}')
        x, y = position[name]
        best = min(free[master], key=lambda spare: ((place(spare)[0] - x) ** 2 + (place(spare)[1] - y) ** 2, spare))
        free[master].remove(best)
        chosen[name] = best

    # Write the edits
    raw = lambda name: '{' + layout.raw.get(name, name) + '}'
    lines = [f'# Edits of {arguments.change}, written by eco/assign_spares.py']
    net_names = {}

    def net_of(net):
        if net in patch['inputs']:
            source = patch['inputs'][net]
            if source[0] == 'register':
                return new_net_name(source[1] + '_' + source[2])
            return layout.raw.get(source[1], source[1])
        if net in patch['outputs']:
            point = patch['outputs'][net]
            return new_net_name(point[0] + '_' + point[1])
        return net_names.setdefault(net, new_net_name(f'patch_{len(net_names)}'))

    for name, (master, pins) in sorted(gates.items()):
        spare = chosen[name]
        for pin, net in sorted(pins.items()):
            if library[master]['pins'][pin][0] != 'output':
                lines.append(f'eco_disconnect {raw(spare)} {pin}')
            lines.append(f'eco_connect {raw(spare)} {pin} {{{net_of(net)}}}')
    for name in sorted(registers):
        spare = chosen[name]
        port = next(port for port, point in patch['outputs'].items() if point[0] == name)
        lines.append(f'eco_disconnect {raw(spare)} D')
        lines.append(f'eco_connect {raw(spare)} D {{{net_of(port)}}}')
        lines.append(f'eco_connect {raw(spare)} QN {{{new_net_name(name + "_QN")}}}')
    for port, point in sorted(patch['outputs'].items()):
        if point[0] in registers:
            continue
        lines.append(f'eco_disconnect {raw(point[0])} {point[1]}')
        lines.append(f'eco_connect {raw(point[0])} {point[1]} {{{net_of(port)}}}')
    with open(arguments.edits, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # Name the registers that each node feeds within the patch
    readers = {}
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            if library[master]['pins'][pin][0] != 'output':
                readers.setdefault(net, []).append(name)
    feeds = {}

    def fed_by(name):
        if name in feeds:
            return feeds[name]
        feeds[name] = set()
        if name in registers:
            result = {name}
        else:
            result = set()
            master, pins = gates[name]
            for pin, net in pins.items():
                if library[master]['pins'][pin][0] != 'output':
                    continue
                if net in patch['outputs']:
                    result.add(patch['outputs'][net][0])
                for reader in readers.get(net, []):
                    result |= fed_by(reader)
        feeds[name] = result
        return result

    # Report the spares taken and left
    used = {}
    for name, spare in chosen.items():
        used.setdefault(nodes[name], []).append(spare)
    with open(arguments.report, 'w') as handle:
        handle.write(f'# Spares taken by {arguments.change.split(" on ")[0]}: node, kind, spare, cluster, x, y, distance to its target '
                     'in um, registers it feeds\n')
        for name in sorted(chosen, key=lambda name: chosen[name]):
            spare = chosen[name]
            x, y = place(spare)
            distance = ((x - position[name][0]) ** 2 + (y - position[name][1]) ** 2) ** 0.5
            cluster = SPARE_NAME.match(spare).group(1)
            targets = ','.join(sorted(fed_by(name)))
            handle.write(f'{name} {nodes[name]} {spare} {cluster} {x:.3f} {y:.3f} {distance:.1f} {targets}\n')
        handle.write('# Kind, used, left\n')
        for master in sorted(total_free):
            handle.write(f'{master} {len(used.get(master, []))} {total_free[master] - len(used.get(master, []))}\n')
    clusters = sorted({SPARE_NAME.match(spare).group(1) for spare in chosen.values()}, key=int)
    print(f'assign_spares: {len(chosen)} spares taken ({len(registers)} flip-flops) from clusters {" ".join(clusters)}')
    for master in sorted(used):
        print(f'assign_spares: {master} {len(used[master])} used, {total_free[master] - len(used[master])} left')
    print(f'assign_spares: {len(lines) - 1} edits written to {arguments.edits}')


if __name__ == '__main__':
    main()
