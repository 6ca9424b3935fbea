#!/usr/bin/env python3
"""Copy a GDS with one standard-cell instance of its top cell moved."""

import argparse
import sys

import klayout.db as db

# The DEF reader keeps each instance's name as this GDS property.
NAME_PROPERTY = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    chosen = parser.add_mutually_exclusive_group()
    chosen.add_argument("--master", default="sky130_fd_sc_hd__sdfxtp_1", help="move the first instance of this cell")
    chosen.add_argument("--instance", help="move the instance of this name")
    parser.add_argument("--dx", type=float, default=4.6, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    target = None
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        if args.instance is not None:
            if name == args.instance:
                target = instance
                break
        elif instance.cell.name == args.master:
            target = instance
            break
    if target is None:
        print(f"no instance {args.instance or 'of ' + args.master} in {top.name}")
        return 1
    if not target.cell.name.startswith("sky130_fd_sc_"):
        print(f"{target.property(NAME_PROPERTY)} is a {target.cell.name}, not a standard cell")
        return 1

    before = target.dcplx_trans
    target.transform(db.DTrans(args.dx, args.dy))
    print(f"moved {target.property(NAME_PROPERTY)} ({target.cell.name}) from {before.disp} to {target.dcplx_trans.disp} um")

    layout.write(args.copy)
    return 0


if __name__ == "__main__":
    sys.exit(main())
