#!/usr/bin/env python3
"""Functional netlist difference of an ECO

    eco_diff.py diff OLD.v NEW.v LIBERTY... [--set=SOURCE=0|1] [--enumerate=SOURCE,...]
    eco_diff.py points OLD.v NEW.v INSTANCE/PIN LIBERTY... [settings]
"""
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 32768
ALL = (1 << WIDTH) - 1
LOWER = (1 << (WIDTH // 2)) - 1
sys.setrecursionlimit(50000)


def read_liberty(paths):
    """Output functions of each cell, pin directions, and the cells that hold state."""
    functions = defaultdict(dict)
    directions = defaultdict(dict)
    stateful = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r'\s*(ff|latch|ff_bank|memory|statetable|clock_gating_integrated_cell)\s*[\(:]', line):
                stateful.add(cell)
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                directions[cell][pin] = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                functions[cell][pin] = match.group(1)
    compiled = {}
    for cell, pins in functions.items():
        for pin, text in pins.items():
            if re.search(r'\bI?QN?\b|int_', text):
                stateful.add(cell)
                continue
            expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
            names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
            compiled[(cell, pin)] = (names, compile(expression, f'{cell}/{pin}', 'eval'))
    return compiled, directions, stateful


def statements(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    for statement in body.split(';'):
        statement = ' '.join(statement.split())
        if statement:
            yield statement


def net_name(token):
    token = token.strip()
    if token.startswith('\\'):
        token = token[1:]
    return token.replace(' [', '[').replace(' ', '')


def read_netlist(path, directions):
    """Cells with their pins' nets, input and output ports, and aliases."""
    cells = {}
    inputs = []
    outputs = []
    aliases = {}
    for statement in statements(path):
        keyword = statement.split()[0]
        if keyword in ('input', 'output', 'wire', 'inout'):
            match = re.match(r'\w+\s*(\[(\d+):(\d+)\])?\s*(.*)', statement)
            names = [net_name(name) for name in re.findall(r'\\\S+|[\w$\[\]\.]+', match.group(4))]
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                names = [f'{name}[{bit}]' for name in names for bit in range(min(high, low), max(high, low) + 1)]
            if keyword in ('input', 'inout'):
                inputs += names
            if keyword == 'output':
                outputs += names
            continue
        if keyword == 'assign':
            match = re.match(r'assign (.+?) = (.+)', statement)
            if not match:
                raise SystemExit(f'eco_diff: unread statement: {statement[:120]}')
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r'(\w+) (\\\S+|\S+) \((.*)\)$', statement)
        if not match:
            raise SystemExit(f'eco_diff: unread statement: {statement[:120]}')
        master, instance, body = match.groups()
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', body):
            pins[pin] = net_name(net) if net else ''
        cells[net_name(instance)] = (master, pins)
    return cells, inputs, outputs, aliases


SETTINGS = []


def source_value(key):
    """The same value for a source of either netlist: random, or in the lower half of the states set
    or one bit of an enumeration, so that a change must also hold on the random upper half."""
    digest = hashlib.shake_256(key.encode()).digest(WIDTH // 8)
    value = int.from_bytes(digest, 'little')
    for pattern, setting in SETTINGS:
        if key == pattern or fnmatch.fnmatchcase(key, pattern):
            if isinstance(setting, int):
                setting = LOWER if setting else 0
            else:
                setting = setting(key)
            return (value & ~LOWER & ALL) | (setting & LOWER)
    return value


def enumeration(names):
    """Values that walk the named sources through every combination, repeated over the width."""
    names = sorted(names)
    values = {}
    for position, name in enumerate(names):
        period = 1 << (position + 1)
        pattern = sum(1 << bit for bit in range(period) if bit & (1 << position))
        value = 0
        for start in range(0, WIDTH // 2, period):
            value |= pattern << start
        values[name] = value & ALL
    return lambda key: values[key]


class Netlist:
    def __init__(self, path, compiled, directions, stateful):
        self.cells, self.inputs, self.outputs, self.aliases = read_netlist(path, directions)
        self.compiled = compiled
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.endpoints = {}
        for port in self.inputs:
            self.sources[port] = f'port:{port}'
        for instance, (master, pins) in self.cells.items():
            held = master in stateful or not any((master, pin) in compiled for pin in pins)
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin, 'input')
                if not net:
                    continue
                if direction == 'output':
                    if held or (master, pin) not in compiled:
                        self.sources[net] = f'{instance}/{pin}'
                    else:
                        self.driver[net] = (instance, pin)
                elif direction == 'input':
                    self.loads[net].append((instance, pin))
                    if held:
                        self.endpoints[f'{instance}/{pin}'] = net
        for port in self.outputs:
            self.endpoints[f'port:{port}'] = port
        self.values = {}

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def value(self, net, override=None):
        net = self.resolve(net)
        if override is not None and net in override:
            return override[net]
        cache = self.values if override is None else override.setdefault('__cache__', {})
        if net in cache:
            return cache[net]
        if net in ("1'b0", "1'h0", ''):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = ALL
        elif net in self.sources:
            result = source_value(self.sources[net])
        elif net in self.driver:
            instance, pin = self.driver[net]
            master, pins = self.cells[instance]
            names, code = self.compiled[(master, pin)]
            scope = {name: self.value(pins.get(name, ''), override) for name in names}
            result = eval(code, {}, scope) & ALL
        else:
            result = 0
        cache[net] = result
        return result

    def cone(self, net):
        """Nets in the combinational fan-in of a net, nearest first."""
        order = []
        seen = set()
        queue = [self.resolve(net)]
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            order.append(net)
            if net in self.driver:
                instance, pin = self.driver[net]
                for input_pin, input_net in self.cells[instance][1].items():
                    if input_pin != pin and input_net:
                        queue.append(self.resolve(input_net))
        return order

    def fanout(self, net):
        """Nets that a net reaches through logic alone."""
        reached = set()
        queue = [self.resolve(net)]
        while queue:
            net = queue.pop()
            if net in reached:
                continue
            reached.add(net)
            for instance, pin in self.loads.get(net, []):
                master, pins = self.cells[instance]
                for output_pin, output_net in pins.items():
                    if (master, output_pin) in self.compiled and output_net and self.driver.get(output_net, (None,))[0] == instance:
                        queue.append(output_net)
        return reached


def difference(old, new):
    shared = sorted(set(old.endpoints) & set(new.endpoints))
    changed = []
    for key in shared:
        if key.endswith(('/SCD', '/SCE', '/CLK', '/GATE', '/SCE_N')):
            continue
        old_value = old.value(old.endpoints[key])
        new_value = new.value(new.endpoints[key])
        if old_value != new_value:
            changed.append((key, bin(old_value ^ new_value).count('1')))
    return shared, changed


def points(old, new, endpoint):
    """Steps that make the endpoint of OLD equal to NEW's. Each step replaces one net of OLD's cone,
    at the loads inside that cone, by an existing net or a two-input gate of it and an existing net,
    fixes some differing states and breaks none. Steps are taken greedily, most states first."""
    target = new.value(new.endpoints[endpoint])
    end_net = old.endpoints[endpoint]
    cone = old.cone(end_net)

    # Name NEW's sub-functions of this endpoint by the old nets that equal them, or their complement
    by_value = {}
    for net in list(old.sources) + list(old.driver):
        by_value.setdefault(old.value(net), net)
    helpers = {}
    for net in new.cone(new.endpoints[endpoint]):
        value = new.value(net)
        for polarity, wanted in (('', value), ('~', ALL ^ value)):
            if wanted in by_value and by_value[wanted] not in helpers:
                helpers[f'{polarity}{by_value[wanted]}'] = wanted

    steps = []
    override = {}
    while True:
        current_end = old.value(end_net, dict(override))
        wrong = current_end ^ target
        if not wrong:
            return steps, True
        best = None
        for net in cone[:300]:
            if net in override:
                continue
            current = old.value(net, dict(override))
            loops = old.fanout(net)
            for name, value in helpers.items():
                if name.lstrip('~') in loops:
                    continue
                for gate, result in (('net', value), ('or', current | value), ('and', current & value),
                                     ('and_not', current & ~value & ALL), ('or_not', (current | ~value) & ALL)):
                    if result == current:
                        continue
                    trial = dict(override)
                    trial[net] = result
                    after = old.value(end_net, trial) ^ target
                    if after & ~wrong:
                        continue
                    fixed = bin(wrong & ~after).count('1')
                    if fixed and (best is None or fixed > best[0]):
                        best = (fixed, net, gate, name, result)
        if best is None:
            return steps, False
        fixed, net, gate, name, result = best
        override[net] = result
        steps.append((net, gate, name, fixed))


def main():
    arguments = sys.argv[1:]
    settings = [argument for argument in arguments if argument.startswith(('--set=', '--enumerate='))]
    arguments = [argument for argument in arguments if argument not in settings]
    mode = arguments[0]
    if mode == 'diff':
        old_path, new_path, libraries = arguments[1], arguments[2], arguments[3:]
    else:
        old_path, new_path, endpoint, libraries = arguments[1], arguments[2], arguments[3], arguments[4:]
    compiled, directions, stateful = read_liberty(libraries)
    old = Netlist(old_path, compiled, directions, stateful)
    new = Netlist(new_path, compiled, directions, stateful)

    # Hold sources at a value, or walk a few through every combination, so that decoded cases occur
    for setting in settings:
        kind, text = setting[2:].split('=', 1)
        if kind == 'set':
            pattern, value = text.rsplit('=', 1)
            SETTINGS.append((pattern, int(value)))
        else:
            keys = set(old.sources.values()) | set(new.sources.values())
            patterns = text.split(',')
            names = [key for key in keys if any(fnmatch.fnmatchcase(key, pattern) for pattern in patterns)]
            if not names or 1 << len(names) > WIDTH // 2:
                raise SystemExit(f'eco_diff: {text} matches {len(names)} sources')
            walk = enumeration(names)
            SETTINGS.extend((name, walk) for name in names)
    if mode == 'diff':
        shared, changed = difference(old, new)
        only = sorted(set(k for k in old.endpoints if '/' in k) ^ set(k for k in new.endpoints if '/' in k))
        only = [key for key in only if not key.endswith(('/SCD', '/SCE')) and not key.startswith(('spare_',))]
        print(f'Netlist difference: {len(shared)} endpoints compared on {WIDTH} random states, {len(changed)} differ')
        for key, count in changed:
            print(f'  differs {key} in {count} of {WIDTH} states')
        for key in only[:50]:
            print(f'  in one netlist only: {key}')
        sys.exit(0)
    steps, complete = points(old, new, endpoint)
    for net, gate, name, fixed in steps:
        print(f'{endpoint}: replace {net} by {gate} {name} (fixes {fixed} states)')
    print(f'{endpoint}: {"equal" if complete else "NOT equal"} after {len(steps)} steps')
    sys.exit(0 if complete else 1)


if __name__ == '__main__':
    main()
