#!/usr/bin/env python3
"""Plan a metal-only ECO: the patch's logic on the spare cells of a routed layout."""

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as finder  # noqa: E402

SPARE = re.compile(r'^spare_(\d+)_(\d+)_(\d+)_(\w+)$')
HELD_LAYERS = ('via3', 'met4', 'via4', 'met5')


def fail(message):
    sys.exit(f'metal_patch: {message}')


# Routes of the start

def read_routes(path):
    """Layers and vias that each regular net's wiring uses."""
    layers = defaultdict(set)
    inside = False
    name = None
    for line in open(path):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        match = re.match(r'\s*- (\S+)', line)
        if match:
            name = finder.clean(match.group(1).replace('\\', ''))
        if name is None:
            continue
        for layer in re.findall(r'\b(met\d)\b', line):
            layers[name].add(layer)
        for lower, upper in re.findall(r'\bM(\d)M(\d)\w*', line):
            layers[name].add('via' if lower == '1' else f'via{lower}')
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='netlist of the routed start')
    parser.add_argument('patched', help='netlist of the patched RTL')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed start')
    parser.add_argument('--lib', required=True)
    parser.add_argument('--plan', required=True, help='the patch logic in the spare cells\' kinds (TOML)')
    parser.add_argument('--clock', action='append', default=[], help='clock input ports')
    parser.add_argument('--skip-port', action='append', default=[], help='outputs that scan rewires')
    parser.add_argument('--width', type=int, default=65536)
    parser.add_argument('--core-chain', type=int, default=1000, help='flops in a core chain at least')
    parser.add_argument('--shut', help='spare pins that the router found no way into, one a line')
    parser.add_argument('--seed', default='eco')
    parser.add_argument('--json', required=True)
    parser.add_argument('--tcl', required=True)
    args = parser.parse_args()

    library = finder.Library(args.lib)
    start = finder.Netlist(args.start)
    patched = finder.Netlist(args.patched)
    start.index(library)
    patched.index(library)
    start_registers = start.registers(library)
    patched_registers = patched.registers(library)
    places, units = finder.read_def(args.def_file)
    routes = read_routes(args.def_file)
    plan = tomllib.load(open(args.plan, 'rb'))
    mask_all = (1 << args.width) - 1

    runs = []
    for seed, biased in ((args.seed, False), (args.seed + '/confirm', False), (args.seed + '/biased', True)):
        source = finder.sources_for(seed, args.width, biased)
        runs.append((finder.Simulation(start, library, source, args.width, args.clock),
                     finder.Simulation(patched, library, source, args.width, args.clock), source))

    # End points of the change, found as the ECO finder finds them
    def d_net(netlist, cell):
        return netlist.cells[cell][1].get('D')

    spares = {name for name in start.cells if SPARE.match(finder.REGISTER_SUFFIX.sub('', name))}
    missing = sorted(set(start_registers) - set(patched_registers) - {finder.REGISTER_SUFFIX.sub('', s) for s in spares})
    if missing:
        fail(f'registers of the start are gone from the patched netlist: {missing[:5]}')
    changed, added = [], []
    for register, cell in sorted(patched_registers.items()):
        if register not in start_registers:
            added.append(register)
            continue
        for sim_old, sim_new, _ in runs:
            if sim_old.value.get(d_net(start, start_registers[register])) != sim_new.value.get(d_net(patched, cell)):
                changed.append(register)
                break
    for port in start.outputs:
        if any(re.fullmatch(pattern, port) for pattern in args.skip_port):
            continue
        for sim_old, sim_new, _ in runs:
            if sim_old.value.get(port) != sim_new.value.get(port):
                fail(f'output {port} changes without a register; not handled')
    print(f'metal_patch: {len(added)} new registers, {len(changed)} changed: {" ".join(added + changed)}')

    register = plan['register']
    ends = {g['drives'][4:] for g in plan['gate'] if g.get('drives', '').startswith('end:')}
    if sorted(ends) != sorted(changed) or [register['name']] != added:
        fail(f'the plan drives {sorted(ends)} and adds {register["name"]}, the netlists change {changed} '
             f'and add {added}')

    # Signals: each is a start net whose values equal the plan's expression in every run
    def environment(sim_old, source, values):
        def reg(name):
            return source(('register', name, 'Q'))

        def port(name):
            return sim_old.value[name]

        def invert(value):
            return mask_all ^ value

        def equals(bus, width, value):
            result = mask_all
            for bit in range(width):
                word = reg(f'{bus}[{bit}]')
                result &= word if (value >> bit) & 1 else invert(word)
            return result
        names = {'R': reg, 'P': port, 'N': invert, 'EQ': equals}
        names.update(values)
        return names

    signal_values = []
    for sim_old, _, source in runs:
        values = {}
        for name, expression in plan['signals'].items():
            values[name] = eval(expression, {'__builtins__': {}}, environment(sim_old, source, values)) & mask_all
        signal_values.append(values)

    by_value = defaultdict(list)
    for net, value in runs[0][0].value.items():
        if net in runs[0][0].clock_nets or net.startswith("1'"):
            continue
        by_value[value].append(net)
    candidates = {}
    for name in plan['signals']:
        matches = [net for net in by_value.get(signal_values[0][name], [])
                   if all(run[0].value.get(net) == values[name] for run, values in zip(runs[1:], signal_values[1:]))]
        if not matches:
            fail(f'no start net carries the signal {name}')
        candidates[name] = matches

    # The plan against the patched netlist, in every run
    gates = {g['name']: g for g in plan['gate']}
    order = []
    placed = set()
    while len(order) < len(gates):
        progress = False
        for name, gate in gates.items():
            if name in placed:
                continue
            inputs = [v for v in gate['inputs'].values() if v in gates]
            if all(i in placed for i in inputs):
                order.append(name)
                placed.add(name)
                progress = True
        if not progress:
            fail('the plan\'s gates form a loop')

    def value_of(term, run_index, outputs):
        sim_old, _, source = runs[run_index]
        if term == '0':
            return 0
        if term in gates:
            return outputs[term]
        if term.startswith('old:'):
            return sim_old.value[d_net(start, start_registers[term[4:]])]
        if term == 'reg:' + register['name']:
            return source(('register', register['name'], 'Q'))
        if term in plan['signals']:
            return signal_values[run_index][term]
        fail(f'unknown term {term}')

    for run_index, (_, sim_new, _) in enumerate(runs):
        outputs = {}
        for name in order:
            gate = gates[name]
            master = 'sky130_fd_sc_hd__' + gate['kind']
            values = {pin: value_of(term, run_index, outputs) for pin, term in gate['inputs'].items()}
            (pin, function), = library.functions[master].items()
            outputs[name] = function(values, mask_all) & mask_all
        for name in order:
            drives = gates[name].get('drives', '')
            if drives.startswith('end:'):
                target = d_net(patched, patched_registers[drives[4:]])
            elif drives == 'reg:' + register['name']:
                target = d_net(patched, patched_registers[register['name']])
            else:
                continue
            if outputs[name] != sim_new.value[target]:
                fail(f'gate {name} differs from the patched netlist at {drives} in run {run_index}')
    print(f'metal_patch: the plan\'s {len(gates)} gates equal the patched netlist at every end point in '
          f'{len(runs)} runs of {args.width} values')

    # Spare outputs that the router found no way into, from earlier tries of the patch stage
    shut = set()
    if args.shut:
        for line in open(args.shut):
            if line.strip():
                shut.add(line.strip())

    # Spare cells of the start, by kind
    free = defaultdict(list)
    for name in start.cells:
        match = SPARE.match(name)
        if match:
            free[match.group(4)].append(name)

    def place(cell):
        if cell not in places:
            fail(f'{cell} has no place in the start DEF')
        return places[cell]

    def net_points(net):
        points = []
        driver = start.driver.get(net)
        if driver:
            points.append(place(driver[0]))
        points.extend(place(cell) for cell, _ in start.loads.get(net, []) if cell in places)
        return points

    def held(net):
        return sorted(routes.get(net, set()) & set(HELD_LAYERS))

    # Nodes of the patch: the plan's gates, the scan multiplexer and the register
    nodes = dict(gates)
    scan_mux = 'scan_mux'
    nodes[scan_mux] = {'name': scan_mux, 'kind': register['scan_mux'], 'inputs': {'A0': register['d']},
                       'weight': register.get('weight', 1)}
    nodes['register'] = {'name': 'register', 'kind': register['kind'], 'inputs': {'D': scan_mux},
                         'weight': register.get('weight', 1)}
    nodes[scan_mux]['inputs'].update({'A1': 'scan', 'S': 'scan'})
    users = defaultdict(set)
    for name, node in nodes.items():
        for term in node['inputs'].values():
            users[term].add(name)
    users['reg:' + register['name']].add('register')

    def fixed_points(name):
        points = []
        node = nodes[name]
        for term in node['inputs'].values():
            if term.startswith('old:'):
                points.append(place(start_registers[term[4:]]))
        drives = node.get('drives', '')
        if drives.startswith('end:'):
            points.append(place(start_registers[drives[4:]]))
        return points

    def neighbours(name):
        node = nodes[name]
        result = [t for t in node['inputs'].values() if t in nodes]
        result += ['register' for t in node['inputs'].values() if t == 'reg:' + register['name']]
        result += sorted(users[name])
        if name == 'register':
            result += sorted(users['reg:' + register['name']] - {'register'})
        return result

    # The free cells that may take each node. A spare input is wired to its set's tie, so the
    # router already has a way into it. An output has never been wired, and fixed metal of the
    # held nets may shut it in; such outputs are passed over.
    def pool_of(name):
        kind = nodes[name]['kind']
        output = next(iter(library.outputs('sky130_fd_sc_hd__' + kind)))
        pool = [c for c in free[kind] if f'{c}/{output}' not in shut]
        if not pool:
            fail(f'no free spare {kind} for {name}')
        return pool
    pools = {name: pool_of(name) for name in nodes}
    if shut:
        print(f'metal_patch: {len(shut)} spare outputs passed over: {" ".join(sorted(shut))}')

    # Placement cost: the squared length of every new connection, so that a cell sits between
    # the pins it joins and a chain of repeaters spreads evenly along its run, and a hundred
    # times the square of any length over the plan's longest run. A tap counts to the nearest
    # pin of its net.
    run = plan.get('max_run_um', 0) * units

    def squared(a, b):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        excess = max(0, length - run) if run else 0
        return length ** 2 + 100 * excess ** 2

    # A gate's weight multiplies the cost of its connections to the start and to gates of at
    # least its weight, which keeps a late path short while repeaters spread along their run.
    def weight(name):
        return nodes[name].get('weight', 1)

    def term_cost(position, term, cells, chosen, own):
        if term in ('0', 'scan'):
            return 0
        if term in nodes:
            if term not in cells:
                return 0
            return min(own, weight(term)) * squared(position, place(cells[term]))
        if term == 'reg:' + register['name']:
            if 'register' not in cells:
                return 0
            return min(own, weight('register')) * squared(position, place(cells['register']))
        if term.startswith('old:'):
            return own * squared(position, place(start_registers[term[4:]]))
        if term not in chosen:
            return 0
        return own * min(squared(position, p) for p in net_points(chosen[term]))

    def node_cost(name, position, cells, chosen):
        node = nodes[name]
        total = sum(term_cost(position, term, cells, chosen, weight(name)) for term in node['inputs'].values())
        drives = node.get('drives', '')
        if drives.startswith('end:'):
            total += weight(name) * squared(position, place(start_registers[drives[4:]]))
        loads = set(users[name])
        if name == 'register':
            loads |= users['reg:' + register['name']] - {'register'}
        for user in sorted(loads):
            if user in cells:
                total += min(weight(name), weight(user)) * squared(position, place(cells[user]))
        return total

    def choose_taps(cells):
        chosen = {}
        for signal, matches in candidates.items():
            readers = [place(cells[n]) for n in users[signal] if n in cells]
            if not readers:
                continue

            def cost(net):
                points = net_points(net)
                spread = sum(min(squared(r, p) for p in points) for r in readers)
                return (len(held(net)) > 0, net in start.inputs or net in start.outputs, spread)
            chosen[signal] = min(matches, key=cost)
        return chosen

    # Chains of buffers and inverters, each with one input and one load
    def repeater_chains(group):
        single = [n for n in group if nodes[n]['kind'] in ('buf_2', 'inv_2') and len(users[n]) == 1]
        chains = []
        for name in single:
            source = nodes[name]['inputs']['A']
            if source in single:
                continue
            chain = [name]
            while True:
                following = sorted(users[chain[-1]])
                if len(following) == 1 and following[0] in single:
                    chain.append(following[0])
                else:
                    break
            chains.append(chain)
        return chains

    # Groups by weight, heaviest first: each group starts at the weighted middle of its fixed
    # pins and of the nodes already placed, on the nearest free cell, and then moves to the
    # cheapest free cell until none gains. A tap with several copies counts little until its
    # copy is chosen.
    cells = {}
    taken = set()
    for level in sorted({weight(n) for n in nodes}, reverse=True):
        group = [n for n in nodes if weight(n) == level]
        anchor = {n: place(c) for n, c in cells.items()}
        for _ in range(100):
            for name in group:
                points = [(p, weight(name)) for p in fixed_points(name)]
                for term in nodes[name]['inputs'].values():
                    if term in candidates:
                        copies = [p for net in candidates[term] for p in net_points(net)]
                        share = 1.0 if len(candidates[term]) == 1 else 0.01
                        points += [(p, share * weight(name) / len(copies)) for p in copies]
                for other in neighbours(name):
                    if other in anchor and other != name:
                        points.append((anchor[other], min(weight(name), weight(other))))
                total = sum(w for _, w in points)
                if total:
                    anchor[name] = (sum(p[0] * w for p, w in points) / total,
                                    sum(p[1] * w for p, w in points) / total)
        for name in group:
            if name not in anchor:
                fail(f'no place found for {name}')
            here = anchor[name]
            cell = min((c for c in pools[name] if c not in taken), key=lambda c: squared(place(c), here), default=None)
            if cell is None:
                fail(f'no free spare {nodes[name]["kind"]} for {name}')
            cells[name] = cell
            taken.add(cell)
        for _ in range(50):
            chosen = choose_taps(cells)
            moved = False
            for name in group:
                current = cells[name]
                best, best_cost = current, node_cost(name, place(current), cells, chosen)
                for cell in pools[name]:
                    if cell in taken and cell != current:
                        continue
                    cost = node_cost(name, place(cell), cells, chosen)
                    if cost < best_cost:
                        best, best_cost = cell, cost
                if best != current:
                    taken.discard(current)
                    taken.add(best)
                    cells[name] = best
                    moved = True
            # Swaps of two nodes of one kind
            for first in group:
                for second in group:
                    if first >= second or nodes[first]['kind'] != nodes[second]['kind']:
                        continue
                    if cells[second] not in pools[first] or cells[first] not in pools[second]:
                        continue
                    before = (node_cost(first, place(cells[first]), cells, chosen)
                              + node_cost(second, place(cells[second]), cells, chosen))
                    swapped = dict(cells)
                    swapped[first], swapped[second] = cells[second], cells[first]
                    after = (node_cost(first, place(swapped[first]), swapped, chosen)
                             + node_cost(second, place(swapped[second]), swapped, chosen))
                    if after < before:
                        cells = swapped
                        moved = True
            # Repeater chains, placed again as a whole: the cheapest cells in order along the
            # run between their fixed ends
            for chain in repeater_chains(group):
                head = nodes[chain[0]]['inputs']['A']
                start_point = place(cells[head]) if head in cells else (
                    place(cells['register']) if head == 'reg:' + register['name'] else None)
                tail = sorted(users[chain[-1]])
                if start_point is None or len(tail) != 1 or tail[0] not in cells:
                    continue
                end_point = place(cells[tail[0]])
                for name in chain:
                    taken.discard(cells[name])
                best = {None: (0, [])}
                previous = {None: start_point}
                for name in chain:
                    options = {}
                    for cell in pools[name]:
                        if cell in taken:
                            continue
                        for key, (cost, path) in best.items():
                            if cell in path:
                                continue
                            total = cost + squared(previous[key], place(cell))
                            if cell not in options or total < options[cell][0]:
                                options[cell] = (total, path + [cell])
                    best = options
                    previous = {cell: place(cell) for cell in options}
                if not best:
                    fail(f'no free cells for the repeater chain {chain}')
                _, path = min(((cost + squared(previous[c], end_point), path) for c, (cost, path) in best.items()))
                for name, cell in zip(chain, path):
                    if cells[name] != cell:
                        moved = True
                    cells[name] = cell
                    taken.add(cell)
            if not moved:
                break
    chosen = choose_taps(cells)
    for name, cell in cells.items():
        nodes[name]['cell'] = cell

    # The register's clock: the nearest leaf of its clock whose buffer has room, never the
    # leaf of a synchronizer
    leaves_of = defaultdict(set)
    synchronizer_leaves = set()
    leaf_sinks = defaultdict(int)
    for name, cell in start_registers.items():
        leaf = start.cells[cell][1].get('CLK')
        leaf_sinks[leaf] += 1
        if name in patched_registers:
            leaves_of[patched.cells[patched_registers[name]][1]['CLK']].add(leaf)
        if re.search(r'_sync\.', name):
            synchronizer_leaves.add(leaf)
    clock = patched.cells[patched_registers[register['name']]][1]['CLK']
    leaves = [leaf for leaf in sorted(leaves_of[clock]) if leaf not in synchronizer_leaves
              and start.driver.get(leaf) and start.driver[leaf][0] in places]
    if not leaves:
        fail(f'no clock leaf of {clock} is known')
    most = max(leaf_sinks[leaf] for leaf in leaves)
    roomy = [leaf for leaf in leaves if leaf_sinks[leaf] < most]
    flop = nodes['register']['cell']
    here = place(flop)
    leaf = min(roomy, key=lambda n: math.hypot(place(start.driver[n][0])[0] - here[0],
                                               place(start.driver[n][0])[1] - here[1]))
    leaf_distance = math.hypot(place(start.driver[leaf][0])[0] - here[0],
                               place(start.driver[leaf][0])[1] - here[1]) / units
    print(f'metal_patch: {flop} joins clock leaf {leaf} ({leaf_sinks[leaf]} sinks, most {most}), '
          f'its buffer {start.driver[leaf][0]} {leaf_distance:.1f} um away')

    # Scan: the register follows the nearest flop of a core chain whose output drives the
    # next scan input directly
    scan_flops = {c for c, (m, p) in start.cells.items() if library.kind(m) == 'flop' and 'SCD' in p}

    def scan_successors(net, depth=0):
        found = []
        for c, p in start.loads.get(net, []):
            if p == 'SCD' and c in scan_flops:
                found.append((c, depth == 0))
            elif depth < 4 and p == 'A' and re.search(r'__(buf|clkbuf|dlygate|dlymetal)', start.cells[c][0]):
                found.extend(scan_successors(start.cells[c][1].get('X'), depth + 1))
        return found

    next_flop = {}
    direct = set()
    for cell in scan_flops:
        following = scan_successors(start.cells[cell][1].get('Q'))
        if len(following) == 1:
            next_flop[cell] = following[0][0]
            if following[0][1]:
                direct.add(cell)
    heads = sorted(set(next_flop) - set(next_flop.values()))
    chain_of = {}
    lengths = defaultdict(int)
    for head in heads:
        cell = head
        while cell is not None and cell not in chain_of:
            chain_of[cell] = head
            lengths[head] += 1
            cell = next_flop.get(cell)
    core = {h for h in heads if lengths[h] >= args.core_chain}
    cut_cells = {start_registers[r] for r in changed}
    options = [c for c in sorted(direct) if chain_of.get(c) in core and c not in cut_cells]
    after = min(options, key=lambda c: math.hypot(place(c)[0] - here[0], place(c)[1] - here[1]))
    before = next_flop[after]
    chain_distance = math.hypot(place(after)[0] - here[0], place(after)[1] - here[1]) / units
    chain_lengths = sorted((lengths[h] + (1 if h == chain_of[after] else 0) for h in core), reverse=True)
    print(f'metal_patch: the register joins the chain after {after}, {chain_distance:.1f} um away; '
          f'core chain lengths {" ".join(map(str, chain_lengths))}')

    # Connections of the layout
    def layout_net(term, cell):
        if term in gates or term == scan_mux:
            return f'metal_{term}'
        if term.startswith('old:'):
            return d_net(start, start_registers[term[4:]])
        if term == 'reg:' + register['name']:
            return 'metal_' + re.sub(r'\W', '_', register['name'])
        return chosen[term]

    connections = []
    for name in order + [scan_mux]:
        node = nodes[name]
        cell = node['cell']
        for pin, term in sorted(node['inputs'].items()):
            if term in ('0', 'scan'):
                continue
            connections.append((cell, pin, layout_net(term, cell)))
        output = next(iter(library.functions['sky130_fd_sc_hd__' + node['kind']]))
        connections.append((cell, output, layout_net(name, cell)))
        drives = node.get('drives', '')
        if drives.startswith('end:'):
            connections.append((start_registers[drives[4:]], 'D', layout_net(name, cell)))
    mux = nodes[scan_mux]['cell']
    q_net = layout_net('reg:' + register['name'], flop)
    connections.append((mux, 'A1', start.cells[after][1]['Q']))
    connections.append((mux, 'S', start.cells[after][1]['SCE']))
    connections.append((flop, 'D', layout_net(scan_mux, mux)))
    connections.append((flop, 'CLK', leaf))
    connections.append((flop, 'Q', q_net))
    connections.append((before, 'SCD', q_net))

    # Report
    def distance_to(cell, nets):
        farthest = 0.0
        for net in nets:
            points = net_points(net)
            if points:
                nearest = min(math.hypot(p[0] - place(cell)[0], p[1] - place(cell)[1]) for p in points)
                farthest = max(farthest, nearest / units)
        return farthest
    used = []
    for name in order + [scan_mux, 'register']:
        node = nodes[name]
        nets = [chosen[t] for t in node['inputs'].values() if t in chosen]
        used.append({'node': name, 'cell': node['cell'], 'kind': node['kind'],
                     'x': place(node['cell'])[0] / units, 'y': place(node['cell'])[1] / units,
                     'tap_um': round(distance_to(node['cell'], nets), 1)})
        print(f"  {name:16s} {node['cell']:28s} at ({used[-1]['x']:.1f}, {used[-1]['y']:.1f}) um, "
              f"farthest tap {used[-1]['tap_um']:.1f} um from its nearest pin")
    for signal, net in sorted(chosen.items()):
        note = f", on {' '.join(held(net))}" if held(net) else ''
        print(f'  tap {signal:18s} {net} ({len(candidates[signal])} copies){note}')
    summary = {'added_registers': added, 'changed_registers': changed, 'cells': used,
               'taps': chosen, 'clock_leaf': leaf, 'leaf_sinks': leaf_sinks[leaf], 'leaf_distance_um': round(leaf_distance, 1),
               'chain_after': after, 'chain_before': before, 'chain_distance_um': round(chain_distance, 1),
               'chain_lengths': chain_lengths, 'connections': connections,
               'taps_on_held_layers': {s: held(n) for s, n in chosen.items() if held(n)}}
    json.dump(summary, open(args.json, 'w'), indent=1)

    with open(args.tcl, 'w') as out:
        out.write('# Written by scripts/metal_patch.py from the start and patched netlists and the plan\n')
        out.write('set metal_connections {\n')
        for cell, pin, net in connections:
            out.write(f'  {{{{{cell}}} {pin} {{{net}}}}}\n')
        out.write('}\n')
        out.write('set metal_cells {\n')
        for entry in used:
            out.write(f"  {{{entry['cell']}}}\n")
        out.write('}\n')


if __name__ == '__main__':
    main()
