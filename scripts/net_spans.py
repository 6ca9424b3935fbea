#!/usr/bin/env python3
"""Spans of the SRAM input nets and of the clock-gate enables in a placed or routed DEF."""

import argparse
import re
import statistics
import sys

import check_layout


def span(layout, library, checker, pins):
    xs = []
    ys = []
    for inst, pin in pins:
        if inst in checker.macros:
            master, place = layout.components[inst]
            x, y = check_layout.placed_pin(place, library.size[master], SRAM_PINS[pin])
        elif inst == "PIN":
            place = layout.pins.get(pin, (None, None, None))[2]
            if place is None:
                continue
            x, y = place
        else:
            master, place = layout.components[inst]
            if place is None:
                continue
            x1, y1, x2, y2 = checker.box(inst)
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
        xs.append(x)
        ys.append(y)
    return (max(xs) - min(xs)) + (max(ys) - min(ys)) if xs else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--settings", action="append",
                        help="layout settings, the common ones first; default flow/settings.tcl")
    args = parser.parse_args()

    settings = check_layout.read_settings(args.settings)
    library = check_layout.Library([check_layout.TECH_LEF, check_layout.CELL_LEF, check_layout.SRAM_LEF])
    layout = check_layout.Layout(args.layout)
    checker = check_layout.Checker(layout, library, settings)
    global SRAM_PINS
    SRAM_PINS = check_layout.sram_pins(check_layout.SRAM_LEF, settings["sram_master"])
    if "NETS" not in layout.sections or len(checker.macros) != 2 * checker.banks():
        print(f"FAIL net spans: {args.layout} has no nets or not {2 * checker.banks()} SRAMs")
        sys.exit(1)

    # Half perimeter of each net's pin box, SRAM pins and cell pins at their cell's centre
    classes = {"SRAM port-0 inputs": [], "clock-gate enables": []}
    for net, pins in layout.nets.items():
        sram_inputs = [(inst, pin) for inst, pin in pins if inst in checker.macros
                       and re.match(r"(din0|wmask0|addr0)\[|(csb0|web0)$", pin)]
        gates = [(inst, pin) for inst, pin in pins if pin == "GATE"
                 and re.search(r"__s?dlclkp", layout.components[inst][0])]
        if sram_inputs:
            classes["SRAM port-0 inputs"].append((span(layout, library, checker, pins), net))
        if gates:
            classes["clock-gate enables"].append((span(layout, library, checker, pins), net))
    for name, found in classes.items():
        if not found:
            print(f"FAIL net spans: no {name} in {args.layout}")
            sys.exit(1)
        lengths = sorted(length for length, _ in found)
        longest = max(found)
        print(f"{name}: {len(found)} nets, span mean {statistics.mean(lengths):.0f} um, "
              f"90th percentile {lengths[int(0.9 * (len(lengths) - 1))]:.0f} um, "
              f"longest {longest[0]:.0f} um ({longest[1]})")


if __name__ == "__main__":
    main()
