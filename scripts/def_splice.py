#!/usr/bin/env python3
"""Put the wiring of some nets from one DEF into another DEF of the same design."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f'def_splice: {message}')


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf'^{name} \d+ ;', line)), None)
    if start is None:
        return None, None
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f'END {name}')), None)
    if end is None:
        fail(f'section {name} has no end')
    return start, end


def entries(lines, start, end):
    """Each entry's name with its first and last line, in order."""
    found = []
    current = None
    for i in range(start + 1, end):
        match = re.match(r'^\s*- (\S+)', lines[i])
        if match:
            if current is not None:
                fail(f'entry {current[0]} does not end before line {i + 1}')
            current = [match.group(1), i]
        elif current is None and lines[i].strip():
            fail(f'unparsed line {i + 1}: {lines[i].strip()}')
        if current is not None and lines[i].rstrip().endswith(';'):
            found.append((current[0], current[1], i))
            current = None
    if current is not None:
        fail(f'entry {current[0]} has no end')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base', help='DEF that takes the wiring')
    parser.add_argument('routed', help='DEF that holds the wiring')
    parser.add_argument('--nets', required=True, help='file of the net names, one a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    base = open(args.base).read().split('\n')
    routed = open(args.routed).read().split('\n')
    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    if not wanted:
        fail(f'{args.nets} names no net')

    def key(name):
        return name.replace('\\', '')

    start, end = section(routed, 'NETS')
    if start is None:
        fail(f'{args.routed} has no NETS section')
    routed_nets = {key(name): routed[first:last + 1] for name, first, last in entries(routed, start, end)}
    start, end = section(base, 'NETS')
    if start is None:
        fail(f'{args.base} has no NETS section')
    base_nets = entries(base, start, end)
    names = {key(name) for name, _, _ in base_nets}
    for name in wanted:
        if key(name) not in names or key(name) not in routed_nets:
            fail(f'net {name} is missing from one of the layouts')
        if not any('ROUTED' in line for line in routed_nets[key(name)]):
            fail(f'net {name} has no wiring in {args.routed}')

    # Vias that the new wiring uses and the base lacks
    vias = set()
    for name in wanted:
        for line in routed_nets[key(name)]:
            vias.update(re.findall(r'\)\s+(\w+)(?=\s|$)', line))
    via_start, via_end = section(base, 'VIAS')
    base_vias = set()
    if via_start is not None:
        base_vias = {name for name, _, _ in entries(base, via_start, via_end)}
    routed_start, routed_end = section(routed, 'VIAS')
    routed_vias = {}
    if routed_start is not None:
        routed_vias = {name: routed[first:last + 1] for name, first, last in entries(routed, routed_start, routed_end)}
    added_vias = sorted(v for v in vias if v in routed_vias and v not in base_vias)

    spliced = 0
    out = []
    replace = {key(name) for name in wanted}
    by_first = {first: (name, last) for name, first, last in base_nets}
    i = 0
    while i < len(base):
        if via_start is not None and i == via_start and added_vias:
            count = int(re.match(r'^VIAS (\d+) ;', base[i]).group(1))
            out.append(f'VIAS {count + len(added_vias)} ;')
            i += 1
            continue
        if via_end is not None and i == via_end and added_vias:
            for via in added_vias:
                out.extend(routed_vias[via])
        if i in by_first and key(by_first[i][0]) in replace:
            out.extend(routed_nets[key(by_first[i][0])])
            spliced += 1
            i = by_first[i][1] + 1
            continue
        out.append(base[i])
        i += 1
    if added_vias and via_start is None:
        fail('the new wiring uses vias that the base has no VIAS section for')
    if spliced != len(wanted):
        fail(f'{spliced} of {len(wanted)} nets spliced')
    open(args.out, 'w').write('\n'.join(out))
    print(f'def_splice: {spliced} nets and {len(added_vias)} vias from {args.routed} into {args.out}')


if __name__ == '__main__':
    main()
