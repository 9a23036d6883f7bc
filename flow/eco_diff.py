#!/usr/bin/env python3
"""Netlist difference of an ECO.

Compares two flat gate-level netlists of the same design register by register. Each register,
macro pin and output port is given the set of registers and input ports that reach it through
logic alone; the report lists every endpoint whose set differs, and the cell counts by kind.

    eco_diff.py OLD.v NEW.v LIBERTY... > diff.txt

Exits 1 on an unread statement or a register found in only one netlist, else 0.
"""
import re
import signal
import sys
from collections import Counter, defaultdict


def read_liberty(paths):
    """Pin directions of each cell, and the cells that hold state."""
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    directions[cell][pin] = match.group(1)
                    continue
                if re.match(r'\s*(ff|latch|ff_bank|memory)\s*\(', line):
                    sequential.add(cell)
    return directions, sequential


def statements(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    for statement in body.split(';'):
        statement = ' '.join(statement.split())
        if statement:
            yield statement


def name(token):
    token = token.strip()
    if token.startswith('\\'):
        token = token[1:]
    return token.replace(' [', '[').replace(' ', '')


def read_netlist(path, directions, sequential):
    """Drivers and loads of each net, the registers, and the inputs."""
    driver = {}
    loads = defaultdict(list)
    cells = {}
    inputs = set()
    aliases = {}
    unread = []
    for statement in statements(path):
        keyword = statement.split()[0]
        if keyword in ('input', 'output', 'wire', 'inout'):
            match = re.match(r'(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)', statement)
            if keyword == 'input':
                for port in match.group(5).split(','):
                    port = name(port)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f'{port}[{bit}]')
                    else:
                        inputs.add(port)
            continue
        if keyword == 'assign':
            match = re.match(r'assign (.+?) = (.+)', statement)
            if not match:
                unread.append(statement)
                continue
            aliases[name(match.group(1))] = name(match.group(2))
            continue
        match = re.match(r'(\S+) (\\\S+ |\S+ ?)\((.*)\)$', statement)
        if not match or match.group(1) not in directions:
            unread.append(statement)
            continue
        kind, instance, pins = match.group(1), name(match.group(2)), match.group(3)
        cells[instance] = kind
        for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', pins):
            net = name(net)
            if not net:
                continue
            if directions[kind].get(pin) == 'output':
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    if unread:
        for statement in unread[:10]:
            print(f'UNREAD: {statement[:160]}')
        sys.exit(f'eco_diff: {len(unread)} statements of {path} not read')
    return driver, loads, cells, inputs, aliases


def cones(path, directions, sequential):
    driver, loads, cells, inputs, aliases = read_netlist(path, directions, sequential)
    memo = {}

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def sources(net):
        net = resolve(net)
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        if net in inputs or net not in driver:
            result = frozenset([net]) if net in inputs else frozenset()
        else:
            instance, _ = driver[net]
            kind = cells[instance]
            if kind in sequential or kind.startswith('RM_') or kind.startswith('sg13g2_IOPad'):
                result = frozenset([instance])
            else:
                result = frozenset()
                for load_net in cell_inputs[instance]:
                    result |= sources(load_net)
        memo[net] = result
        return result

    cell_inputs = defaultdict(list)
    for net, pins in loads.items():
        for instance, pin in pins:
            cell_inputs[instance].append(net)
    sys.setrecursionlimit(1000000)
    endpoints = {}
    for instance, kind in cells.items():
        if kind in sequential or kind.startswith('RM_'):
            reach = frozenset()
            for net in cell_inputs[instance]:
                reach |= sources(net)
            endpoints[instance] = reach
    return endpoints, Counter(cells.values())


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    old_path, new_path, *libraries = sys.argv[1:]
    directions, sequential = read_liberty(libraries)
    old, old_counts = cones(old_path, directions, sequential)
    new, new_counts = cones(new_path, directions, sequential)
    status = 0
    only = sorted(set(old) ^ set(new))
    for instance in only:
        print(f'ONLY IN {"OLD" if instance in old else "NEW"}: {instance}')
        status = 1
    changed = [instance for instance in sorted(set(old) & set(new)) if old[instance] != new[instance]]
    print(f'Netlist difference: {len(old)} registers and macros compared, {len(changed)} with another fan-in')

    # Group the changed registers by what their fan-in gains and loses
    groups = defaultdict(list)
    for instance in changed:
        gained = tuple(sorted(new[instance] - old[instance]))
        lost = tuple(sorted(old[instance] - new[instance]))
        groups[(gained, lost)].append(instance)
    for (gained, lost), members in sorted(groups.items(), key=lambda item: -len(item[1])):
        print(f'Netlist difference: {len(members)} registers gain {len(gained)} sources and lose {len(lost)}')
        for source in gained:
            print(f'    gains {source}')
        for source in lost:
            print(f'    loses {source}')
        for instance in members:
            print(f'  changed {instance}')
    print(f'Netlist difference: {sum(old_counts.values())} cells before, {sum(new_counts.values())} after')
    for kind in sorted(set(old_counts) | set(new_counts)):
        if old_counts[kind] != new_counts[kind]:
            print(f'  {kind}: {old_counts[kind]} -> {new_counts[kind]}')
    sys.exit(status)


if __name__ == '__main__':
    main()
