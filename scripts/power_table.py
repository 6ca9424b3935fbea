#!/usr/bin/env python3
"""Power of a routed revision by unit and by kind, from sign-off's per-instance power table.

Usage: power_table.py INSTANCES.tsv [--sram-assumed-mw 5] [--top N] [--rst]

The table has one row per leaf instance with its internal, switching and leakage power in
watts. Each instance gets a kind and a unit:

- kind: SRAM (the line-memory macros), clock network (clock gates and the tree's buffers and
  inverters), sequential (flops and latches), physical (fill, decap, tap and antenna diodes)
  and combinational (the rest, repair and port buffers included);
- unit: the first one or two levels of the instance's hierarchical name. A buffer of the clock
  tree carries the name of the gated clock net that it drives, so it is charged to the unit of
  that clock gate; the root tree is 'clock root'. Repair, hold and port buffers that the layout
  added at the top carry no unit and are shown as 'top level', with the fill and taps.

The SRAMs' Liberty power is in the table; the specification's assumed power of each macro is
added to the SRAM kind as a separate row, as sign-off adds it to power_mw.

Fails on a missing or empty table, a row that does not parse, or a total of zero.
"""

import argparse
import re
import sys
from collections import defaultdict

UNITS = [
    ("u_left_view.u_window", "left warp window"),
    ("u_right_view.u_window", "right warp window"),
    ("u_left_view.u_memory", "left line memory"),
    ("u_right_view.u_memory", "right line memory"),
    ("u_left_view", "left view, other"),
    ("u_right_view", "right view, other"),
    ("u_align", "alignment delay"),
    ("u_fill", "hole filler"),
    ("u_blend", "blender"),
    ("u_output", "output"),
    ("u_regs", "registers"),
    ("u_crossing", "register crossing"),
    ("u_step", "step control"),
    ("u_left_skid", "input skids"),
    ("u_right_skid", "input skids"),
    ("u_rst", "reset synchronizers"),
    ("spare", "spare cells"),
]

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")
CLOCK_CELL = re.compile(r"__(s?dlclkp|clkbuf|clkinv|clkdlybuf)")
SEQUENTIAL = re.compile(r"__(s?df|s?edf|dlx|dlrt|dlrb|dfr|dfb|sdfb)")


def unit_of(name):
    flat = name.replace(".", "_")
    if name.startswith("clk_root") or re.match(r"clkbuf_\d+_\d+__f_clk_root|clkbuf_leaf_\d+_clk_root|clkbuf_\d+_clk$", name):
        return "clock root"
    for prefix, unit in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "[") or name == prefix:
            return unit
    if name.startswith("clkbuf_"):
        for prefix, unit in UNITS:
            if "_" + prefix.replace(".", "_") + "_" in "_" + flat + "_":
                return unit
        return "clock root"
    for prefix, unit in UNITS:
        if name.startswith(prefix.replace(".", "_") + "_"):
            return unit
    return "top level"


def kind_of(name, cell):
    if cell.startswith("sky130_sram"):
        return "SRAM"
    if PHYSICAL.search(cell):
        return "physical"
    if CLOCK_CELL.search(cell) and (name.startswith("clk") or "gate" in name or "dlclkp" in cell):
        return "clock network"
    if SEQUENTIAL.search(cell):
        return "sequential"
    return "combinational"


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("table")
    ap.add_argument("--sram-assumed-mw", type=float, default=5.0)
    ap.add_argument("--top", type=int, default=12)
    ap.add_argument("--rst", action="store_true", help="print reStructuredText tables")
    args = ap.parse_args()

    by_unit = defaultdict(lambda: defaultdict(float))
    by_kind = defaultdict(float)
    count = defaultdict(int)
    rows = []
    srams = 0
    try:
        with open(args.table) as f:
            header = f.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
                sys.exit(f"power_table: unexpected header in {args.table}: {header}")
            for number, line in enumerate(f, start=2):
                parts = line.rstrip("\n").split("\t")
                if len(parts) != len(header):
                    sys.exit(f"power_table: line {number} has {len(parts)} fields, not {len(header)}")
                name, cell = parts[0], parts[1]
                try:
                    total = float(parts[-1]) * 1e3
                except ValueError:
                    sys.exit(f"power_table: line {number}: no number in {parts[-1]!r}")
                kind = kind_of(name, cell)
                unit = unit_of(name)
                if kind == "SRAM":
                    srams += 1
                by_unit[unit][kind] += total
                by_kind[kind] += total
                count[unit] += 1
                rows.append((total, name, cell, unit, kind))
    except OSError as e:
        sys.exit(f"power_table: {e}")
    if not rows:
        sys.exit(f"power_table: {args.table} has no instances")
    assumed = srams * args.sram_assumed_mw
    total = sum(by_kind.values()) + assumed
    if total <= 0:
        sys.exit("power_table: total power is zero")

    kinds = ["clock network", "sequential", "combinational", "SRAM", "physical"]
    units = sorted(by_unit, key=lambda u: -sum(by_unit[u].values()))

    def table(title, head, body):
        widths = [max(len(str(r[i])) for r in [head] + body) for i in range(len(head))]
        rule = "  ".join("=" * w for w in widths)
        print(title)
        print()
        print(rule)
        print("  ".join(str(h).ljust(w) for h, w in zip(head, widths)))
        print(rule)
        for r in body:
            print("  ".join(str(c).ljust(w) for c, w in zip(r, widths)))
        print(rule)
        print()

    body = []
    for u in units:
        body.append([u, count[u]] + [f"{by_unit[u][k]:.2f}" for k in kinds] + [f"{sum(by_unit[u].values()):.2f}"])
    table("Power by unit (mW; SRAM is the macros' Liberty power)", ["unit", "instances"] + kinds + ["total"], body)

    body = [[k, f"{by_kind[k]:.2f}"] for k in kinds]
    body.append([f"SRAM, assumed ({srams} x {args.sram_assumed_mw:g} mW)", f"{assumed:.2f}"])
    body.append(["total", f"{total:.2f}"])
    body.append(["logic (total less SRAM and assumed)", f"{total - by_kind['SRAM'] - assumed:.2f}"])
    table("Power by kind (mW)", ["kind", "mW"], body)

    rows.sort(reverse=True)
    body = [[n, c.replace("sky130_fd_sc_hd__", ""), u, k, f"{t * 1e3:.1f}"] for t, n, c, u, k in rows[: args.top]]
    table(f"Largest {args.top} instances (uW)", ["instance", "cell", "unit", "kind", "uW"], body)


if __name__ == "__main__":
    main()
