#!/usr/bin/env python3
"""Plan a functional ECO: the cells of a patched netlist that a routed netlist lacks."""

import argparse
import json
import math
import random
import re
import sys
from collections import defaultdict

# Netlists

INSTANCE = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', re.M)
REGISTER_SUFFIX = re.compile(r'\$_\w+$')
MACRO = re.compile(r'^sky130_sram_')
PHYSICAL = re.compile(r'^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)')


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index('module'):]
        self.inputs = []
        self.outputs = []
        for direction, high, low, name in PORT.findall(body):
            bits = [clean(name)] if high == '' else [f'{clean(name)}[{i}]' for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == 'input' else self.outputs).extend(bits)
        self.cells = {}
        for master, name, pins in INSTANCE.findall(body):
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith('{'):
                    bits = [clean(b) for b in net.strip('{}').split(',')]
                    for i, bit in enumerate(reversed(bits)):
                        connections[f'{pin}[{i}]'] = bit
                elif net.strip():
                    connections[pin] = clean(net)
            self.cells[clean(name)] = (master, connections)
        if not self.cells:
            sys.exit(f'eco_patch: no cells read from {path}')
        self.loads = defaultdict(list)
        self.driver = {}
        return

    def index(self, library):
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if library.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def registers(self, library):
        found = {}
        for name, (master, pins) in self.cells.items():
            if library.kind(master) == 'flop':
                found[REGISTER_SUFFIX.sub('', name)] = name
        return found


# Cell functions from Liberty

class Library:
    def __init__(self, path):
        text = open(path).read()
        self.functions = {}
        self.pins = {}
        self.kinds = {}
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = self._block(text, match.end() - 1)
            outputs = {}
            inputs = []
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = self._block(body, pin.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'(?<![_\w])function\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == 'output':
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == 'input':
                    inputs.append(pin.group(1))
            self.pins[name] = (inputs, outputs)
            if re.search(r'\n\s*ff\s*\(', body):
                self.kinds[name] = 'flop'
            elif re.search(r'clock_gating_integrated_cell', body):
                self.kinds[name] = 'gate'
            elif re.search(r'\n\s*latch\s*\(', body):
                self.kinds[name] = 'latch'
            elif outputs and all(f is not None for f in outputs.values()):
                self.kinds[name] = 'logic'
                self.functions[name] = {pin: self._compile(f) for pin, f in outputs.items()}
            else:
                self.kinds[name] = 'physical'

    @staticmethod
    def _block(text, start):
        depth = 0
        for i in range(start, len(text)):
            if text[i] == '{':
                depth += 1
            elif text[i] == '}':
                depth -= 1
                if depth == 0:
                    return text[start:i + 1]
        raise ValueError('unbalanced Liberty block')

    @staticmethod
    def _compile(function):
        expression = function.replace('+', '|').replace('*', '&')
        expression = re.sub(r'!\s*(\w+)', r'(M ^ \1)', expression)
        expression = re.sub(r'!\s*\(', '(M ^ ', expression)
        names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)) - {'M'})
        for name in names:
            expression = re.sub(rf'\b{name}\b', f'v["{name}"]', expression)
        expression = re.sub(r'(?<![\w"])1(?![\w"])', 'M', expression)
        expression = re.sub(r'(?<![\w"])0(?![\w"])', '0', expression)
        return eval(f'lambda v, M: {expression}')

    def kind(self, master):
        if master in self.kinds:
            return self.kinds[master]
        if MACRO.search(master):
            return 'macro'
        if PHYSICAL.search(master):
            return 'physical'
        sys.exit(f'eco_patch: {master} is not in the library')

    def outputs(self, master):
        return self.pins[master][1] if master in self.pins else {}

    def is_output(self, master, pin):
        if self.kind(master) == 'macro':
            return pin.startswith('dout')
        return pin in self.outputs(master)


# Signatures

class Simulation:
    """Bit-parallel values of every net, from shared random sources."""

    def __init__(self, netlist, library, sources, width, clock_ports):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.value = {}
        self.clock_nets = set()
        for port in netlist.inputs:
            self.value[port] = sources(('port', port))
        for name, (master, pins) in netlist.cells.items():
            kind = library.kind(master)
            if kind == 'flop':
                for pin in library.outputs(master):
                    if pin in pins:
                        self.value[pins[pin]] = sources(('register', REGISTER_SUFFIX.sub('', name), pin))
            elif kind in ('gate', 'latch', 'macro'):
                for pin, net in pins.items():
                    if library.is_output(master, pin):
                        self.value[net] = sources(('cell', name, pin))
        self.value['1\'b0'] = 0
        self.value['1\'b1'] = self.mask
        self.value['1\'h0'] = 0
        self.value['1\'h1'] = self.mask
        self._evaluate()
        self._clocks(clock_ports)

    def _evaluate(self):
        netlist, library = self.netlist, self.library
        logic = [name for name, (master, _) in netlist.cells.items() if library.kind(master) == 'logic']
        waiting = {}
        users = defaultdict(list)
        ready = []
        for name in logic:
            master, pins = netlist.cells[name]
            inputs = [pins[p] for p in library.pins[master][0] if p in pins]
            missing = {net for net in inputs if net not in self.value}
            waiting[name] = len(missing)
            for net in missing:
                users[net].append(name)
            if not missing:
                ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = netlist.cells[name]
            values = {p: self.value.get(pins.get(p), 0) for p in library.pins[master][0]}
            for pin, function in library.functions[master].items():
                if pin in pins:
                    net = pins[pin]
                    self.value[net] = function(values, self.mask) & self.mask
                    for user in users.pop(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            sys.exit(f'eco_patch: {len(stuck)} cells are not reached from any source, {stuck[:5]}')

    def _clocks(self, ports):
        front = [p for p in ports if p in self.value]
        while front:
            net = front.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for name, pin in self.netlist.loads.get(net, []):
                master, pins = self.netlist.cells[name]
                if pin in ('CLK', 'GATE_N') or self.library.kind(master) in ('logic', 'gate'):
                    if pin == 'CLK' and self.library.kind(master) == 'flop':
                        continue
                    for out in self.library.outputs(master):
                        if out in pins:
                            front.append(pins[out])


def sources_for(seed, width, biased=False):
    # Biased sources make wide decodes and other rare terms common, so that a signature
    # match has to hold for them too.
    cache = {}

    def source(key):
        if key not in cache:
            generator = random.Random(f'{seed}/{key}')
            bits = generator.getrandbits(width)
            if biased:
                for _ in range(3):
                    if generator.random() < 0.5:
                        bits &= generator.getrandbits(width)
                    else:
                        bits |= generator.getrandbits(width)
            cache[key] = bits
        return cache[key]
    return source


# Placement of the start

def read_def(path):
    text = open(path).read()
    start = text.index('\nCOMPONENTS')
    end = text.index('END COMPONENTS')
    places = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             text[start:end]):
        places[clean(match.group(1).replace('\\', ''))] = (int(match.group(3)), int(match.group(4)))
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    return places, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='netlist of the routed start')
    parser.add_argument('patched', help='netlist of the patched RTL')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed start')
    parser.add_argument('--lib', required=True)
    parser.add_argument('--clock', action='append', default=[], help='clock input ports')
    parser.add_argument('--skip-port', action='append', default=[], help='outputs that scan rewires')
    parser.add_argument('--width', type=int, default=65536)
    parser.add_argument('--min-activity', type=int, default=64)
    parser.add_argument('--core-chain', type=int, default=1000, help='flops in a core chain at least')
    parser.add_argument('--chain-add', type=int, default=6, help='new registers in one chain at most')
    parser.add_argument('--leaf-sinks', type=int, default=1, help='new registers on one clock leaf at most')
    parser.add_argument('--seed', default='eco')
    parser.add_argument('--scan-cell', default='sky130_fd_sc_hd__sdfxtp_1')
    parser.add_argument('--json', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--cells', help='list of the new cells, one a line')
    args = parser.parse_args()

    library = Library(args.lib)
    start = Netlist(args.start)
    patched = Netlist(args.patched)
    start.index(library)
    patched.index(library)
    start_registers = start.registers(library)
    patched_registers = patched.registers(library)
    places, units = read_def(args.def_file)

    # Signatures from the same sources, a second seed to confirm the change
    runs = []
    for seed, biased in ((args.seed, False), (args.seed + '/confirm', False), (args.seed + '/biased', True)):
        source = sources_for(seed, args.width, biased)
        runs.append((Simulation(start, library, source, args.width, args.clock),
                     Simulation(patched, library, source, args.width, args.clock)))
    old, new = runs[0]

    # End points: registers whose next state changed, new registers, outputs
    def d_net(netlist, cell):
        return netlist.cells[cell][1].get('D')

    missing = sorted(set(start_registers) - set(patched_registers))
    changed, added = [], []
    for register, cell in sorted(patched_registers.items()):
        if register not in start_registers:
            added.append(register)
            continue
        for sim_old, sim_new in runs:
            a = sim_old.value.get(d_net(start, start_registers[register]))
            b = sim_new.value.get(d_net(patched, cell))
            if a is None or b is None:
                sys.exit(f'eco_patch: no value at the D input of {register}')
            if a != b:
                changed.append(register)
                break
    for port in start.outputs:
        if any(re.fullmatch(pattern, port) for pattern in args.skip_port):
            continue
        for sim_old, sim_new in runs:
            if sim_old.value.get(port) != sim_new.value.get(port):
                sys.exit(f'eco_patch: output {port} changes without a register; not handled')
    print(f'eco_patch: {len(added)} new registers, {len(changed)} changed, {len(missing)} removed')
    for register in changed:
        print(f'  changed {register}')

    # Nets of the start by signature, without clocks
    by_signature = defaultdict(list)
    for net, value in old.value.items():
        if net in old.clock_nets or net.startswith("1'"):
            continue
        by_signature[value].append(net)

    # A net whose fan-in holds a rare term (one that random values, biased or not, almost
    # never set) may match a start net that lacks that term, as a commit load that no frame
    # start enables would. Such nets are never tapped, so the patch builds them anew.
    def rare(net):
        for sim_old, sim_new in runs:
            value = sim_new.value.get(net)
            if value is None:
                return False
            ones = bin(value).count('1')
            if min(ones, args.width - ones) >= args.min_activity:
                return False
        return True

    tainted = {}

    def has_rare_term(net):
        if net in tainted:
            return tainted[net]
        tainted[net] = False
        result = rare(net)
        driver = patched.driver.get(net)
        if not result and driver is not None:
            master, pins = patched.cells[driver[0]]
            if library.kind(master) == 'logic':
                result = any(has_rare_term(pins[p]) for p in library.pins[master][0] if p in pins)
        tainted[net] = result
        return result

    def start_match(net):
        value = new.value.get(net)
        if value is None or net in new.clock_nets:
            return []
        if has_rare_term(net):
            return []
        return [m for m in by_signature.get(value, [])
                if all(sim_old.value[m] == sim_new.value[net] for sim_old, sim_new in runs[1:])]

    # Patch cells: the patched fan-in of each end point back to nets that the start has
    patch_cells = set()
    taps = {}
    ends = [('D', patched_registers[r]) for r in changed + added]
    front = []
    for _, cell in ends:
        master, pins = patched.cells[cell]
        for pin, net in pins.items():
            if pin not in library.outputs(master) and pin not in ('CLK',):
                front.append(net)
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        matches = start_match(net)
        if matches:
            taps[net] = matches
            continue
        driver = patched.driver.get(net)
        if driver is None:
            if net in patched.inputs:
                taps[net] = [net]
                continue
            sys.exit(f'eco_patch: net {net} of the patch has no driver')
        cell, _ = driver
        master, pins = patched.cells[cell]
        kind = library.kind(master)
        if kind == 'flop':
            register = REGISTER_SUFFIX.sub('', cell)
            if register in start_registers:
                sys.exit(f'eco_patch: register {register} has no signature match')
            continue
        if kind != 'logic':
            sys.exit(f'eco_patch: the patch reaches {kind} cell {cell}')
        patch_cells.add(cell)
        for pin in library.pins[master][0]:
            if pin in pins:
                front.append(pins[pin])

    # Cut: each changed register's D input leaves its old driver
    cut = {}
    for register in changed:
        cut[start_registers[register]] = d_net(patched, patched_registers[register])

    # Start cells left without loads once the cut is made
    loads = {net: list(users) for net, users in start.loads.items()}
    for cell in cut:
        net = d_net(start, cell)
        loads[net] = [(c, p) for c, p in loads[net] if c != cell]
    used_taps = set()
    for net, matches in taps.items():
        used_taps.update(matches)
    removed = []
    front = [d_net(start, cell) for cell in cut]
    while front:
        net = front.pop()
        if loads.get(net) or net in used_taps or net in start.outputs:
            continue
        driver = start.driver.get(net)
        if not driver:
            continue
        cell, _ = driver
        master, pins = start.cells[cell]
        if library.kind(master) != 'logic' or cell in removed:
            continue
        if any(loads.get(pins[p]) or pins[p] in used_taps for p in library.outputs(master) if p in pins):
            continue
        removed.append(cell)
        for pin in library.pins[master][0]:
            if pin in pins:
                loads[pins[pin]] = [(c, p) for c, p in loads[pins[pin]] if c != cell]
                front.append(pins[pin])

    # Places: each new cell near the start pins it meets, each tap the copy nearest to them
    def place_of(cell):
        return places.get(cell)

    def net_places(net):
        driver = start.driver.get(net)
        if driver and place_of(driver[0]):
            return [place_of(driver[0])]
        return [place_of(cell) for cell, _ in start.loads.get(net, []) if place_of(cell)]

    new_cells = sorted(patch_cells) + [patched_registers[r] for r in added]
    neighbours = defaultdict(set)
    cell_nets = {}
    for cell in new_cells:
        master, pins = patched.cells[cell]
        cell_nets[cell] = {pin: net for pin, net in pins.items() if pin != 'CLK'}
    net_cells = defaultdict(set)
    for cell, pins in cell_nets.items():
        for net in pins.values():
            net_cells[net].add(cell)
    for register in changed:
        net_cells[d_net(patched, patched_registers[register])].add(('start', start_registers[register]))

    chosen = {net: matches[0] for net, matches in taps.items()}
    for net, matches in taps.items():
        roots = [m for m in matches if start.driver.get(m) and 'buf' not in start.cells[start.driver[m][0]][0]]
        if roots:
            chosen[net] = roots[0]

    def anchors():
        # A cell goes to the middle of the start pins that it meets; one that meets only new
        # cells goes to the middle of those.
        location = {}
        for _ in range(30):
            for cell in new_cells:
                fixed, moving = [], []
                for net in cell_nets[cell].values():
                    if net in chosen:
                        fixed.extend(net_places(chosen[net]))
                    for other in sorted(net_cells[net], key=str):
                        if isinstance(other, tuple):
                            fixed.append(place_of(other[1]))
                        elif other != cell and other in location:
                            moving.append(location[other])
                points = [p for p in fixed if p] or moving
                if points:
                    location[cell] = (sum(p[0] for p in points) / len(points),
                                      sum(p[1] for p in points) / len(points))
        return location

    # Each tap is the copy of its net nearest to the unit that reads it: the start cells of the
    # patch cell's own module, or of the module around a new one.
    def home(cell):
        path = cell.split('.')[:-1]
        while path:
            prefix = '.'.join(path) + '.'
            points = [place for name, place in places.items() if name.startswith(prefix)]
            if points:
                return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            path.pop()
        return None

    homes = {cell: home(cell) for cell in new_cells}
    for net, matches in taps.items():
        users = [homes[c] for c in sorted(net_cells[net], key=str) if not isinstance(c, tuple) and homes.get(c)]
        if not users or len(matches) == 1:
            continue
        centre = (sum(p[0] for p in users) / len(users), sum(p[1] for p in users) / len(users))

        def distance(candidate):
            points = net_places(candidate)
            if not points:
                return math.inf
            return min(math.hypot(p[0] - centre[0], p[1] - centre[1]) for p in points)
        chosen[net] = min(matches, key=distance)
    location = anchors()
    unplaced = [c for c in new_cells if c not in location]
    if unplaced:
        sys.exit(f'eco_patch: no place found for {unplaced[:5]}')

    # Clock leaves: the leaf of the same patched clock whose buffer is nearest to the new
    # register, one new register on a leaf at most. Leaves of a synchronizer are left alone,
    # since their stages must keep their own timing.
    clock_of = {}
    added_sinks = defaultdict(int)
    leaves_of = defaultdict(set)
    synchronizer_leaves = set()
    for register, cell in start_registers.items():
        leaf = start.cells[cell][1].get('CLK')
        if register in patched_registers:
            leaves_of[patched.cells[patched_registers[register]][1]['CLK']].add(leaf)
        if re.search(r'_sync\.', register):
            synchronizer_leaves.add(leaf)
    for register in sorted(added, key=lambda r: location[patched_registers[r]]):
        cell = patched_registers[register]
        clock = patched.cells[cell][1]['CLK']
        leaves = [leaf for leaf in sorted(leaves_of[clock]) if leaf not in synchronizer_leaves
                  and added_sinks[leaf] < args.leaf_sinks and start.driver.get(leaf)
                  and places.get(start.driver[leaf][0])]
        if not leaves:
            sys.exit(f'eco_patch: no clock leaf is free for {register}')
        here = location[cell]
        leaf = min(leaves, key=lambda n: math.hypot(places[start.driver[n][0]][0] - here[0],
                                                    places[start.driver[n][0]][1] - here[1]))
        clock_of[cell] = leaf
        added_sinks[leaf] += 1
        # The register goes beside its leaf's buffer, which keeps the clock wire short.
        location[cell] = places[start.driver[leaf][0]]

    # Scan: each new register follows the nearest flop of a core chain that drives the next scan
    # input directly. A chain takes a few new registers at most, so the patch spreads over the
    # chains that pass near it and their lengths stay close.
    flops = {c for c, (m, p) in start.cells.items() if library.kind(m) == 'flop' and 'SCD' in p}
    def scan_successors(net, depth=0):
        found = []
        for c, p in start.loads.get(net, []):
            master = start.cells[c][0]
            if p == 'SCD' and c in flops:
                found.append((c, depth == 0))
            elif depth < 4 and re.search(r'__(buf|clkbuf|dlygate|dlymetal)', master) and p == 'A':
                found.extend(scan_successors(start.cells[c][1].get('X'), depth + 1))
        return found

    next_flop = {}
    direct = set()
    for cell in flops:
        following = scan_successors(start.cells[cell][1].get('Q'))
        if len(following) == 1:
            next_flop[cell] = following[0][0]
            if following[0][1]:
                direct.add(cell)
    heads = sorted(set(next_flop) - set(next_flop.values()))
    chain_of = {}
    for head in heads:
        cell, members = head, []
        while cell is not None and cell not in chain_of:
            chain_of[cell] = head
            members.append(cell)
            cell = next_flop.get(cell)
    lengths = defaultdict(int)
    for cell, head in chain_of.items():
        lengths[head] += 1
    chains = []
    joined = defaultdict(int)
    reach = 0.0
    for register in sorted(added, key=lambda r: location[patched_registers[r]]):
        cell = patched_registers[register]
        here = location[cell]
        pick = [h for h in heads if lengths[h] >= args.core_chain and joined[h] < args.chain_add]
        after = min((c for c in sorted(direct) if chain_of.get(c) in pick and c not in cut),
                    key=lambda c: math.hypot(places[c][0] - here[0], places[c][1] - here[1]))
        chains.append({'after': after, 'before': next_flop[after], 'cells': [cell],
                       'enable': start.cells[after][1]['SCE']})
        lengths[chain_of[after]] += 1
        joined[chain_of[after]] += 1
        reach = max(reach, math.hypot(places[after][0] - here[0], places[after][1] - here[1]) / units)
        # The new register now follows after, so a later one may follow it in turn.
        next_flop[cell] = next_flop[after]
        next_flop[after] = cell
        direct.discard(after)
        chain_of[cell] = chain_of[after]
        places[cell] = here
    core = sorted((lengths[h] for h in heads if lengths[h] >= args.core_chain), reverse=True)
    print(f'eco_patch: core chain lengths {" ".join(map(str, core))}, scan links up to {reach:.0f} um')

    # Names in the layout
    def new_net(net):
        return 'eco_' + re.sub(r'[^\w]', '_', net)

    def layout_net(net):
        if net in chosen:
            return chosen[net]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            sys.exit('eco_patch: a constant feeds the patch; not handled')
        return new_net(net)

    edits = {'cells': [], 'cut': [], 'removed': removed, 'chains': chains, 'taps': {}}
    for cell in new_cells:
        master, pins = patched.cells[cell]
        register = library.kind(master) == 'flop'
        if register:
            master = args.scan_cell
        # A register keeps the patched name, with its brackets escaped as the layout has them.
        name = cell.replace('[', '\\[').replace(']', '\\]') if register else 'eco_' + re.sub(r'[^\w]', '_', cell)
        connections = {}
        for pin, net in pins.items():
            if pin == 'CLK':
                connections[pin] = clock_of[cell]
            else:
                connections[pin] = layout_net(net)
        edits['cells'].append({'name': name, 'patched': cell, 'master': master, 'pins': connections,
                               'x': round(location[cell][0]), 'y': round(location[cell][1])})
    for cell, net in cut.items():
        edits['cut'].append({'cell': cell, 'pin': 'D', 'old': d_net(start, cell), 'net': layout_net(net)})
    edits['taps'] = {net: chosen[net] for net in sorted(taps)}
    names = {c['patched']: c['name'] for c in edits['cells']}
    for chain in chains:
        chain['cells'] = [names[c] for c in chain['cells']]
    summary = {'added_registers': len(added), 'changed_registers': changed, 'new_cells': len(new_cells),
               'logic_cells': len(patch_cells), 'removed_cells': len(removed), 'taps': len(taps),
               'patched_cells': len(patched.cells), 'start_logic_cells': sum(
                   1 for m, _ in start.cells.values() if library.kind(m) in ('logic', 'flop'))}
    edits['summary'] = summary
    print('eco_patch: ' + ', '.join(f'{k} {v if not isinstance(v, list) else len(v)}' for k, v in summary.items()))
    json.dump(edits, open(args.json, 'w'), indent=1)
    if args.cells:
        with open(args.cells, 'w') as out:
            out.write(''.join(c['name'] + '\n' for c in edits['cells']))

    # The layout script reads these lists
    with open(args.tcl, 'w') as out:
        out.write('# Written by scripts/eco_patch.py from the start and patched netlists\n')
        out.write('set eco_cells {\n')
        for c in edits['cells']:
            pins = ' '.join(f'{p} {{{n}}}' for p, n in sorted(c['pins'].items()))
            out.write(f"  {{{{{c['name']}}} {c['master']} {c['x'] / units:.3f} {c['y'] / units:.3f} {{{pins}}}}}\n")
        out.write('}\nset eco_cut {\n')
        for c in edits['cut']:
            out.write(f"  {{{{{c['cell']}}} {c['pin']} {{{c['net']}}}}}\n")
        out.write('}\nset eco_removed {\n')
        for c in removed:
            out.write(f'  {{{c}}}\n')
        out.write('}\nset eco_chains {\n')
        for chain in chains:
            cells = ' '.join(f'{{{c}}}' for c in chain['cells'])
            out.write(f"  {{{{{chain['after']}}} {{{chain['before']}}} {{{chain['enable']}}} {{{cells}}}}}\n")
        out.write('}\n')


if __name__ == '__main__':
    main()
