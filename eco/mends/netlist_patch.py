#!/usr/bin/env python3
"""Netlist patch of a functional ECO.

Compares the start database's netlist with the clean synthesis of the patched RTL, both flat and written by
OpenROAD, and writes the cells and connections that carry the new and changed registers' fan-in cones into
the start database. Nets are compared by bit-parallel random simulation from the registers, ports and macro
outputs, which are matched by name. A net of the patched netlist whose values equal those of a start net is
taken from the start database, and every other gate of a cone is copied. Reset pins are compared too, and a
reset tree whose every pin changes alike gets a new driver at its root, so that the tree stays as built.
Registers that the patched synthesis merged into an equal one are named with their partner and keep their
place. The result is proved afterwards by equivalence of the final netlist with the patched synthesis.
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


def compared_pins(library, master):
    pins = data_pins(library, master)
    if 'RESET_B' in library[master]['inputs']:
        pins.append('RESET_B')
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help="start database's netlist (OpenROAD write_verilog)")
    parser.add_argument('--patched', required=True, help='clean synthesis of the patched RTL, flattened by OpenROAD')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--exhaustive', type=int, default=20, help='largest cone support compared exhaustively')
    parser.add_argument('--prefix', required=True, help='name prefix of new cells and nets')
    parser.add_argument('--merged', help='JSON map of start registers that the patched synthesis merged into another')
    arguments = parser.parse_args()

    global LIBRARY
    LIBRARY = read_liberty(arguments.liberty)
    start = Netlist(arguments.start, LIBRARY)
    patched = Netlist(arguments.patched, LIBRARY)

    # Registers
    start_registers = start.registers()
    patched_registers = patched.registers()
    merged = {}
    if arguments.merged:
        merged = json.load(open(arguments.merged))['registers']
    for name, partner in sorted(merged.items()):
        if name not in start_registers or name in patched_registers or partner not in patched_registers:
            sys.exit(f'netlist patch: merged register {name} is not a start register that the patched netlist '
                     f'lacks, or its partner {partner} is not a patched register')
        start.alias[name] = partner
    missing = sorted(start_registers - patched_registers - set(merged))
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
    compared_pins_all = []
    proved = 0
    sampled = 0
    compared = [(name, name) for name in sorted(patched_registers & start_registers)]
    compared += sorted(merged.items())
    for name, partner in compared:
        patched_master, patched_pins = patched.instances[partner]
        start_master, start_pins = start.instances[name]
        for pin in compared_pins(LIBRARY, patched_master):
            if pin not in start_pins:
                sys.exit(f'netlist patch: {name} has no pin {pin} in the start')
            compared_pins_all.append((name, pin, partner))
            same, exact = same_function(start, start_pins[pin], patched, patched_pins[pin], arguments.exhaustive)
            if not same:
                changed_registers.append((name, pin, partner))
            elif exact:
                proved += 1
            else:
                sampled += 1

    buffers = {master for master, cell in LIBRARY.items()
               if set(cell['outputs'].values()) == {'A'} and not cell['sequential']}

    # Reset trees
    # A changed reset pin is served at the root of its tree: the first net above it through buffers. Every
    # changed pin below that root must take the same new function. Pins of the tree that keep their function
    # move to the old driver, which stays for them.
    def root_of(net):
        while net in start.driver and start.instances[start.driver[net][0]][0] in buffers:
            net = start.instances[start.driver[net][0]][1]['A']
        return net

    def tree_pins(root):
        pins = []
        work = [root]
        while work:
            net = work.pop()
            for load, load_pin in start.loads.get(net, []):
                master = start.instances[load][0]
                if master in buffers:
                    work.append(start.instances[load][1][[p for p in start.instances[load][1] if p in LIBRARY[master]['outputs']][0]])
                elif not master.startswith('sg13g2_antenna'):
                    pins.append((load, load_pin))
        return pins

    roots = {}
    for name, pin, partner in changed_registers:
        if pin == 'RESET_B':
            roots.setdefault(root_of(start.instances[name][1][pin]), []).append((name, pin, partner))
    redrives = []
    served = set()
    changed_here = {(name, pin): partner for name, pin, partner in changed_registers}
    for root, entries in sorted(roots.items()):
        first_name, first_pin, first_partner = entries[0]
        target = patched.instances[first_partner][1][first_pin]
        keep = []
        for load, load_pin in tree_pins(root):
            if (load, load_pin) not in changed_here:
                if not start.is_state(load):
                    sys.exit(f'netlist patch: reset tree {root} also serves the gate {load}')
                keep.append([load, load_pin])
                continue
            partner = changed_here[(load, load_pin)]
            if patched.value(patched.instances[partner][1][load_pin]) != patched.value(target):
                sys.exit(f'netlist patch: pins of reset tree {root} take different new functions')
            served.add((load, load_pin))
        redrives.append((root, target, keep))
    for name, pin, partner in changed_registers:
        if pin == 'RESET_B' and (name, pin) not in served:
            sys.exit(f'netlist patch: changed reset pin {name}/{pin} is not served at a tree root')

    def redriven_names(entries):
        return {root for root, _, _ in entries}

    # Named points
    # A net that both netlists name alike and that computes a new function is driven anew where that alone
    # makes registers equal and leaves none unequal that was equal, so that a changed enable or select is mended
    # once and not in every register that it reaches. Each step is judged on the shared random values.
    keep_pins = {(load, load_pin) for _, _, keep in redrives for load, load_pin in keep}
    pin_nets = {(name, pin): start.instances[name][1][pin] for name, pin, _ in compared_pins_all}
    patched_pin_value = {(name, pin): patched.value(patched.instances[partner][1][pin])
                         for name, pin, partner in compared_pins_all}
    gate_loads = {}
    for net, loads in start.loads.items():
        gate_loads[net] = [(load, load_pin) for load, load_pin in loads]

    def fanout(net):
        nets = set()
        pins = set()
        work = [net]
        while work:
            current = work.pop()
            if current in nets:
                continue
            nets.add(current)
            for load, load_pin in gate_loads.get(current, []):
                if start.is_state(load):
                    pins.add((load, load_pin))
                    continue
                master, load_pins = start.instances[load]
                for output_pin in LIBRARY[master]['outputs']:
                    if output_pin in load_pins:
                        work.append(load_pins[output_pin])
        return nets, pins

    def start_value(net, values):
        return start.evaluate(net, values, boundary_value, MASK)

    values = {}
    for root, target, _ in redrives:
        root_nets, _ = fanout(root)
        values = {net: value for net, value in values.items() if net not in root_nets}
        values[root] = patched.value(target)
    unequal = {key for key in pin_nets if key not in keep_pins and key not in served
               and start_value(pin_nets[key], values) != patched_pin_value[key]}

    def level_of(net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if start.leaf(current) is not None or current not in start.driver:
                memo[current] = 0
                stack.pop()
                continue
            name, pin = start.driver[current]
            inputs = [start.instances[name][1][p] for p in compiled(start.instances[name][0], pin)[0]]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = 1 + max((memo[n] for n in inputs), default=0)
            stack.pop()
        return memo[net]

    cone = set()
    work = [pin_nets[key] for key in unequal]
    while work:
        net = work.pop()
        if net in cone or start.leaf(net) is not None or net not in start.driver:
            continue
        cone.add(net)
        name, pin = start.driver[net]
        work.extend(start.instances[name][1][p] for p in compiled(start.instances[name][0], pin)[0])
    generated = re.compile(r'(^|/)(_\d+_|net\d+|place\d+|wire\d+|rebuffer\d+|split\d+|clone\d+|hold\d+|max_length\d+|'
                           r'clknet_\S+|eco_\S+|rtree\S+)$')
    levels = {}
    candidates = sorted((net for net in cone if net in patched.driver and not generated.search(net)
                         and not patched.is_state(patched.driver[net][0]) and net not in patched.ports),
                        key=lambda net: (level_of(net, levels), net))
    named = []
    for net in candidates:
        new_value = patched.value(net)
        if start_value(net, values) == new_value:
            continue
        nets, pins = fanout(net)
        trial = {n: v for n, v in values.items() if n not in nets}
        trial[net] = new_value
        pins = [key for key in pins if key in pin_nets and key not in keep_pins and key not in served]
        mended = [key for key in pins if key in unequal and start_value(pin_nets[key], trial) == patched_pin_value[key]]
        broken = [key for key in pins if key not in unequal and start_value(pin_nets[key], trial) != patched_pin_value[key]]
        if mended and not broken:
            values = trial
            unequal -= set(mended)
            named.append(net)
            redrives.append((net, net, []))
            print(f'  named point {net} driven anew: {len(mended)} register inputs equal')

    # Matched points
    # A start net in the cone of a register input that is still unequal is driven anew by the patched net of
    # the same module nearest to it in value, where that alone mends registers and breaks none, nearest the
    # inputs first. This finds an enable or select that the patch changed under another name.
    def patched_cone(nets):
        found = set()
        work = list(nets)
        while work:
            net = work.pop()
            if net in found or patched.leaf(net) is not None or net not in patched.driver:
                continue
            found.add(net)
            name, pin = patched.driver[net]
            work.extend(patched.instances[name][1][p] for p in compiled(patched.instances[name][0], pin)[0])
        return found

    def start_cone(nets):
        found = set()
        work = list(nets)
        while work:
            net = work.pop()
            if net in found or start.leaf(net) is not None or net not in start.driver:
                continue
            found.add(net)
            name, pin = start.driver[net]
            work.extend(start.instances[name][1][p] for p in compiled(start.instances[name][0], pin)[0])
        return found

    partners = {(name, pin): partner for name, pin, partner in compared_pins_all}
    for round_number in range(4):
        if not unequal:
            break
        start_nets = sorted(start_cone(pin_nets[key] for key in unequal) - redriven_names(redrives),
                            key=lambda net: (level_of(net, levels), net))
        patched_nets = sorted(patched_cone(patched.instances[partners[key]][1][key[1]] for key in unequal))
        patched_values = [(net, patched.value(net)) for net in patched_nets]
        limit = PATTERN_BITS // 8
        accepted = 0
        for net in start_nets:
            if not unequal:
                break
            value = start_value(net, values)
            module = net.split('/')[0] if '/' in net else ''
            nearest = sorted((distance, other) for other, other_value in patched_values
                             if (other.split('/')[0] if '/' in other else '') == module
                             for distance in [(value ^ other_value).bit_count()] if 0 < distance <= limit)[:4]
            if not nearest:
                continue
            nets, pins = fanout(net)
            pins = [key for key in pins if key in pin_nets and key not in keep_pins and key not in served]
            if not any(key in unequal for key in pins):
                continue
            for distance, other in nearest:
                trial = {n: v for n, v in values.items() if n not in nets}
                trial[net] = patched.value(other)
                mended = [key for key in pins if key in unequal and start_value(pin_nets[key], trial) == patched_pin_value[key]]
                broken = [key for key in pins if key not in unequal and start_value(pin_nets[key], trial) != patched_pin_value[key]]
                if mended and not broken:
                    values = trial
                    unequal -= set(mended)
                    redrives.append((net, other, []))
                    accepted += 1
                    print(f'  matched point {net} driven anew as {other} ({distance} values apart): {len(mended)} register inputs equal')
                    break
        if not accepted:
            break
    changed_registers = [entry for entry in changed_registers
                         if (entry[0], entry[1]) in served or (entry[0], entry[1]) in unequal]

    # Start nets by their values after the new drivers, each traced back through buffers to its first driver.
    # A net that takes a new driver offers its old function on the old driver's new net.
    redriven_roots = {root for root, _, _ in redrives}
    downstream = set()
    for root in redriven_roots:
        downstream |= fanout(root)[0]
    by_value = {}
    for net in start.driver:
        if net in downstream:
            continue
        name, _ = start.driver[net]
        if start.is_state(name) and not start.instances[name][0].startswith('RM_'):
            if start.library[start.instances[name][0]]['outputs'].get('GCLK'):
                continue
        value = start_value(net, values)
        if value in (0, MASK):
            continue
        root = net
        while root in start.driver and start.instances[start.driver[root][0]][0] in buffers:
            root = start.instances[start.driver[root][0]][1]['A']
        by_value.setdefault(value, set()).add(root)
    for root in redriven_roots:
        by_value.setdefault(start.value(root), set()).add(('old', root))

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
        for candidate in sorted(by_value.get(patched.value(net), []), key=str):
            if isinstance(candidate, tuple):
                if same_function(start, candidate[1], patched, net, arguments.exhaustive)[0]:
                    reference = {'old': candidate[1]}
                    copied[net] = reference
                    return reference
                continue
            if candidate in redriven_roots:
                continue
            if same_function(start, candidate, patched, net, arguments.exhaustive)[0]:
                reference = {'net': candidate}
                copied[net] = reference
                return reference
        name, pin = patched.driver[net]
        master, pins = patched.instances[name]
        counter[0] += 1
        output = f'{arguments.prefix}_net_{counter[0]}'
        reference = {'new': output}
        copied[net] = reference
        cell = {'name': f'{arguments.prefix}_cell_{counter[0]}', 'master': master, 'source': name,
                'output': [pin, output], 'inputs': {}}
        cells.append(cell)
        for input_pin in LIBRARY[master]['inputs']:
            cell['inputs'][input_pin] = net_reference(pins[input_pin])
        return reference

    connections = []
    for name, pin, partner in changed_registers:
        if (name, pin) not in served:
            connections.append({'inst': name, 'pin': pin, 'net': net_reference(patched.instances[partner][1][pin])})
    roots_driven = [{'root': root, 'net': net_reference(target), 'keep': keep} for root, target, keep in redrives]
    for entry in roots_driven:
        if 'new' not in entry['net']:
            sys.exit(f'netlist patch: the new function of {entry["root"]} is not a copied gate: {entry["net"]}')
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
             'connections': connections, 'cells': cells, 'redrives': roots_driven}
    with open(arguments.output, 'w') as handle:
        json.dump(patch, handle, indent=1)
    print(f'netlist patch: {proved} register inputs equal on every input value, {sampled} equal on '
          f'{PATTERN_BITS} random values')
    print(f'netlist patch: {len(new_registers)} new registers, {len(changed_registers)} changed register pins, '
          f'{len(cells)} cells copied, {sum(1 for r in copied.values() if "net" in r)} nets taken from the start, '
          f'{len(roots_driven)} nets driven anew')
    for name, pin, partner in changed_registers:
        print(f'  changed {name}/{pin}' + (f' (as {partner})' if partner != name else ''))
    for entry in roots_driven:
        print(f'  root {entry["root"]} driven by {entry["net"]}, old driver kept for {entry["keep"]}')
    for entry in registers:
        print(f'  new {entry["name"]}')


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    main()
