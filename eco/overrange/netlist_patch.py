#!/usr/bin/env python3
"""Netlist patch of a functional ECO.

Compares the start database's netlist with the clean synthesis of the patched RTL, both flat and written by
OpenROAD, and writes the cells and connections that carry the new and changed registers' fan-in cones into
the start database. Nets are compared by bit-parallel random simulation from the registers, ports and macro
outputs, which are matched by name. A net of the patched netlist whose values equal those of a start net is
taken from the start database, and every other gate of a cone is copied. The result is proved afterwards by
equivalence of the final netlist with the patched synthesis.
"""

import argparse
import hashlib
import json
import re
import sys

PATTERN_BITS = 8192
MASK = (1 << PATTERN_BITS) - 1


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for chunk in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = re.match(r'\s*"?(\w+)', chunk).group(1)
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', chunk))
            outputs = {}
            inputs = []
            for pin, body in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', chunk, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)', body)
                if not direction:
                    continue
                if direction.group(1) == 'output':
                    function = re.search(r'function\s*:\s*"([^"]*)"', body)
                    outputs[pin] = function.group(1) if function else None
                elif direction.group(1) == 'input':
                    inputs.append(pin)
            for bus_pin in re.findall(r'\bbus\s*\(\s*"?(\w+)"?\s*\)', chunk):
                inputs.append(bus_pin)
            cells[name] = {'sequential': sequential, 'outputs': outputs, 'inputs': inputs}
    return cells


def compile_function(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    pins = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    code = compile(expression, '<liberty>', 'eval')
    return pins, code


# NETLIST
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(';') + 1:]
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    instances = {}
    for master, name, connections in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
        if master in ('input', 'output', 'wire', 'assign', 'module'):
            continue
        pins = {}
        for pin, bus, net in re.findall(r'\.(\w+)\(\s*(?:\{([^}]*)\}|(\\\S+|[^\s(){}]+))?\s*\)', connections):
            if bus:
                bits = [bit.strip().lstrip('\\') for bit in bus.split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = bit
            elif net:
                pins[pin] = net.lstrip('\\')
        instances[name.lstrip('\\')] = (master, pins)
    if re.search(r'^\s*assign\b', body, re.M):
        sys.exit(f'netlist patch: {path} has assign statements, which this reader does not take')
    return ports, instances


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None and not master.startswith('RM_'):
                sys.exit(f'netlist patch: no Liberty cell {master} for {name}')
            for pin, net in pins.items():
                if cell is not None and pin in cell['outputs'] or master.startswith('RM_') and pin.startswith('A_DOUT'):
                    if net in self.driver:
                        sys.exit(f'netlist patch: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.supports = {}
        self.alias = {}

    def is_state(self, name):
        master = self.instances[name][0]
        return master.startswith('RM_') or self.library[master]['sequential']

    def registers(self):
        return {name for name, (master, _) in self.instances.items()
                if not master.startswith('RM_') and self.library[master]['sequential']}

    def leaf(self, net):
        # The key of a net that starts a cone: a register or macro output, or a port.
        if net not in self.driver:
            return f'port:{net}'
        name, pin = self.driver[net]
        if self.is_state(name):
            return f'state:{self.alias.get(name, name)}/{pin}'
        return None

    def evaluate(self, net, values, leaf_value, mask):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                values[current] = leaf_value(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            used, code = compiled(master, pin)
            for p in used:
                if p not in pins:
                    sys.exit(f'netlist patch: {name} has no net on input {p}')
            missing = [pins[p] for p in used if pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = eval(code, {'MASK': mask}, {p: values[pins[p]] for p in used}) & mask
            stack.pop()
        return values[net]

    def value(self, net):
        return self.evaluate(net, self.values, boundary_value, MASK)

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.supports[current] = frozenset([key])
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            used, _ = compiled(master, pin)
            missing = [pins[p] for p in used if pins[p] not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[pins[p]] for p in used))
            stack.pop()
        return self.supports[net]


COMPILED = {}


def compiled(master, pin):
    key = (master, pin)
    if key not in COMPILED:
        function = LIBRARY[master]['outputs'][pin]
        if function is None:
            sys.exit(f'netlist patch: {master}/{pin} has no function')
        if function in ('0', '1'):
            COMPILED[key] = ([], compile('0' if function == '0' else 'MASK', '<tie>', 'eval'))
        else:
            COMPILED[key] = compile_function(function)
    return COMPILED[key]


def boundary_value(key):
    # One third of the patterns are even, one third mostly zeros and one third mostly ones, so that wide
    # compares and decodes are reached.
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    counter = 0
    while len(words) < 3:
        block = b''
        while len(block) < PATTERN_BITS // 8:
            block += hashlib.sha256(seed + counter.to_bytes(4, 'little')).digest()
            counter += 1
        words.append(int.from_bytes(block[:PATTERN_BITS // 8], 'little'))
    third = PATTERN_BITS // 3
    even = words[0] & ((1 << third) - 1)
    sparse = (words[0] & words[1] & words[2]) & (((1 << third) - 1) << third)
    dense = (words[0] | words[1] | words[2]) & (MASK ^ ((1 << (2 * third)) - 1))
    return even | sparse | dense


def exhaustive_inputs(keys):
    count = len(keys)
    width = 1 << count
    patterns = {}
    for index, key in enumerate(sorted(keys)):
        half = 1 << index
        pattern = ((1 << half) - 1) << half
        length = 2 * half
        while length < width:
            pattern |= pattern << length
            length *= 2
        patterns[key] = pattern
    return patterns, (1 << width) - 1


def same_function(start, start_net, patched, patched_net, exhaustive_limit):
    # Exhaustive over the union of both supports where it is small, and the shared random patterns otherwise.
    keys = start.support(start_net) | patched.support(patched_net)
    if len(keys) <= exhaustive_limit:
        patterns, mask = exhaustive_inputs(keys)
        return start.evaluate(start_net, {}, patterns.__getitem__, mask) == \
            patched.evaluate(patched_net, {}, patterns.__getitem__, mask), True
    return start.value(start_net) == patched.value(patched_net), False


# PATCH
def data_pins(library, master):
    # The functional data of a register: the scan flop's D without SCD and SCE, a latch's D, a gate's enable.
    if master.startswith('sg13g2_sdf'):
        return ['D']
    return [pin for pin in library[master]['inputs'] if pin not in ('CLK', 'RESET_B', 'SET_B', 'GATE_N', 'SCE', 'SCD')]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help="start database's netlist (OpenROAD write_verilog)")
    parser.add_argument('--patched', required=True, help='clean synthesis of the patched RTL, flattened by OpenROAD')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--exhaustive', type=int, default=20, help='largest cone support compared exhaustively')
    arguments = parser.parse_args()

    global LIBRARY
    LIBRARY = read_liberty(arguments.liberty)
    start = Netlist(arguments.start, LIBRARY)
    patched = Netlist(arguments.patched, LIBRARY)

    # Registers
    start_registers = start.registers()
    patched_registers = patched.registers()
    missing = sorted(start_registers - patched_registers)
    if missing:
        sys.exit(f'netlist patch: {len(missing)} registers of the start are not in the patched netlist, e.g. {missing[0]}')
    # A register that the start's synthesis merged into an equal one is taken as that one: same data, clock
    # and reset. The match is repeated until no more are found, since merged registers can feed each other.
    start_by_data = {}
    for name in start_registers:
        master, pins = start.instances[name]
        pin = data_pins(LIBRARY, master)[0]
        start_by_data.setdefault(start.value(pins[pin]), []).append(name)
    unmatched = sorted(patched_registers - start_registers)
    while True:
        patched.values = {}
        found = 0
        for name in unmatched:
            master, pins = patched.instances[name]
            pin = data_pins(LIBRARY, master)[0]
            for other in sorted(start_by_data.get(patched.value(pins[pin]), [])):
                other_pins = patched.instances[other][1]
                if all(pins.get(p) == other_pins.get(p) for p in ('CLK', 'RESET_B')):
                    patched.alias[name] = other
                    found += 1
                    break
        unmatched = [name for name in unmatched if name not in patched.alias]
        if not found:
            break
    patched.values = {}
    for name, other in sorted(patched.alias.items()):
        print(f'  merged {name} is {other}')
    # Registers that reach no output, macro or start register were swept by the flow in the start too, so
    # they stay out.
    live = set()
    work = [net for net, direction in patched.ports.items() if direction == 'output']
    for name, (master, pins) in patched.instances.items():
        if master.startswith('RM_') or name in start_registers or name in patched.alias:
            work.extend(net for pin, net in pins.items() if net not in patched.driver or patched.driver[net][0] != name)
    while work:
        net = work.pop()
        if net in live or net not in patched.driver:
            continue
        live.add(net)
        name, _ = patched.driver[net]
        master, pins = patched.instances[name]
        if master.startswith('RM_') or name in start_registers or name in patched.alias:
            continue
        work.extend(n for pin, n in pins.items() if n not in patched.driver or patched.driver[n][0] != name)
    dead = {name for name in unmatched
            if not any(net in live for pin, net in patched.instances[name][1].items()
                       if net in patched.driver and patched.driver[net][0] == name)}
    for name in sorted(dead):
        print(f'  unloaded {name}')
    new_registers = [name for name in unmatched if name not in dead]
    changed_registers = []
    proved = 0
    sampled = 0
    for name in sorted(patched_registers & start_registers):
        patched_master, patched_pins = patched.instances[name]
        start_master, start_pins = start.instances[name]
        for pin in data_pins(LIBRARY, patched_master):
            if pin not in start_pins:
                sys.exit(f'netlist patch: {name} has no pin {pin} in the start')
            same, exact = same_function(start, start_pins[pin], patched, patched_pins[pin], arguments.exhaustive)
            if not same:
                changed_registers.append((name, pin))
            elif exact:
                proved += 1
            else:
                sampled += 1

    # Start nets by their values, each traced back through buffers to its first driver
    buffers = {master for master, cell in LIBRARY.items()
               if set(cell['outputs'].values()) == {'A'} and not cell['sequential']}
    by_value = {}
    for net in start.driver:
        name, _ = start.driver[net]
        if start.is_state(name) and not start.instances[name][0].startswith('RM_'):
            if start.library[start.instances[name][0]]['outputs'].get('GCLK'):
                continue
        value = start.value(net)
        if value in (0, MASK):
            continue
        root = net
        while root in start.driver and start.instances[start.driver[root][0]][0] in buffers:
            root = start.instances[start.driver[root][0]][1]['A']
        by_value.setdefault(value, set()).add(root)

    # Cones
    cells = []
    copied = {}
    new_names = set(new_registers)
    counter = [0]

    def net_reference(net):
        if net in copied:
            return copied[net]
        if net in patched.driver:
            name, pin = patched.driver[net]
            if name in new_names:
                reference = {'new': f'{name}/{pin}'}
                copied[net] = reference
                return reference
            if patched.is_state(name):
                reference = {'pin': [name, pin]}
                copied[net] = reference
                return reference
        elif net in patched.ports:
            reference = {'port': net}
            copied[net] = reference
            return reference
        for candidate in sorted(by_value.get(patched.value(net), [])):
            if same_function(start, candidate, patched, net, arguments.exhaustive)[0]:
                reference = {'net': candidate}
                copied[net] = reference
                return reference
        name, pin = patched.driver[net]
        master, pins = patched.instances[name]
        counter[0] += 1
        output = f'eco_overrange_net_{counter[0]}'
        reference = {'new': output}
        copied[net] = reference
        cell = {'name': f'eco_overrange_cell_{counter[0]}', 'master': master, 'source': name,
                'output': [pin, output], 'inputs': {}}
        cells.append(cell)
        for input_pin in LIBRARY[master]['inputs']:
            cell['inputs'][input_pin] = net_reference(pins[input_pin])
        return reference

    connections = []
    for name, pin in changed_registers:
        connections.append({'inst': name, 'pin': pin, 'net': net_reference(patched.instances[name][1][pin])})
    registers = []
    for name in new_registers:
        master, pins = patched.instances[name]
        module = name.rsplit('/', 1)[0] + '/'
        output_pin = [pin for pin in pins if pin in LIBRARY[master]['outputs']][0]
        entry = {'name': name, 'master': master, 'output': [output_pin, pins[output_pin]], 'inputs': {},
                 'clock': None, 'reset': None}
        for pin in LIBRARY[master]['inputs']:
            net = pins[pin]
            if pin == 'CLK':
                siblings = sorted(load for load, load_pin in patched.loads.get(net, [])
                                  if load_pin == 'CLK' and load in start_registers)
                entry['clock'] = {'port': net} if net in patched.ports else {'siblings': siblings}
                if not net in patched.ports and not siblings:
                    sys.exit(f'netlist patch: the clock of {name} reaches no start register')
            elif pin == 'RESET_B':
                siblings = sorted(load for load, load_pin in patched.loads.get(net, [])
                                  if load_pin == 'RESET_B' and load in start_registers and load.startswith(module))
                if not siblings:
                    sys.exit(f'netlist patch: the reset of {name} reaches no start register of its module')
                entry['reset'] = {'net': net, 'siblings': siblings}
            else:
                entry['inputs'][pin] = net_reference(net)
        registers.append(entry)

    patch = {'new_registers': registers, 'changed_registers': [list(item) for item in changed_registers],
             'connections': connections, 'cells': cells}
    with open(arguments.output, 'w') as handle:
        json.dump(patch, handle, indent=1)
    print(f'netlist patch: {proved} register inputs equal on every input value, {sampled} equal on '
          f'{PATTERN_BITS} random values')
    print(f'netlist patch: {len(new_registers)} new registers, {len(changed_registers)} changed register pins, '
          f'{len(cells)} cells copied, {sum(1 for r in copied.values() if "net" in r)} nets taken from the start')
    for name, pin in changed_registers:
        print(f'  changed {name}/{pin}')
    for entry in registers:
        print(f'  new {entry["name"]}')


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    main()
