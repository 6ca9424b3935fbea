#!/usr/bin/env python3
"""Pins of a layout against a reference layout: the same signal pins, each on the same die edge and
in the same order along it, whatever the coordinates (the compact derivative against the metal
revision)."""

import argparse
import sys

import pin_order


def edges(path):
    """Signal pin names by side, in order along each side, and the layout's die area."""
    layout, pins = pin_order.read_layout(path)
    signal = {name: pin for name, pin in pins.items() if not pin.supply}
    if not signal:
        raise pin_order.LayoutError(f"{path}: no signal pins")
    off_edge = sorted(name for name, pin in signal.items() if pin.side is None)
    if off_edge:
        raise pin_order.LayoutError(f"{path}: pins on no die edge or on two: {', '.join(off_edge[:10])}")
    order = {side: [] for side in pin_order.SIDES}
    for side, _, pin in pin_order.pin_order(signal):
        order[side].append(pin.name)
    return order, layout.die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF whose pins are checked")
    parser.add_argument("--reference", required=True, help="DEF whose edges and order the pins keep")
    args = parser.parse_args()

    try:
        order, die = edges(args.layout)
        reference, _ = edges(args.reference)
    except pin_order.LayoutError as error:
        print(f"FAIL pin edges: {error}")
        sys.exit(1)

    faults = []
    side_of = {name: side for side, names in order.items() for name in names}
    wanted_side = {name: side for side, names in reference.items() for name in names}
    missing = sorted(set(wanted_side) - set(side_of))
    extra = sorted(set(side_of) - set(wanted_side))
    if missing:
        faults.append(f"{len(missing)} reference pins missing: {', '.join(missing[:5])}")
    if extra:
        faults.append(f"{len(extra)} pins not in the reference: {', '.join(extra[:5])}")
    moved = sorted(name for name in side_of if name in wanted_side and side_of[name] != wanted_side[name])
    for name in moved[:5]:
        faults.append(f"{name} is on the {side_of[name]} edge, the reference has it on the {wanted_side[name]}")
    for side in pin_order.SIDES:
        names = [name for name in order[side] if wanted_side.get(name) == side]
        wanted = [name for name in reference[side] if side_of.get(name) == side]
        for index, (name, other) in enumerate(zip(names, wanted), 1):
            if name != other:
                faults.append(f"{side} edge, place {index}: {name}, the reference has {other}")
                break
    counts = ", ".join(f"{side} {len(order[side])}" for side in pin_order.SIDES)
    if faults:
        print(f"FAIL pin edges against {args.reference}: " + "; ".join(faults))
        sys.exit(1)
    print(f"PASS pin edges: {sum(len(names) for names in order.values())} pins on the reference's edges in its "
          f"order ({counts}); die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")


if __name__ == "__main__":
    main()
