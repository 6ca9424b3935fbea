#!/usr/bin/env python3
"""Outline of romansh_vse from a netlist's standard-cell area after scan replacement."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

from check_layout import TURNED, read_settings, row_plan

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_LIB = KIT / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LEF = KIT / "sky130_sram_macros" / "lef" / "sky130_sram_2kbyte_1rw1r_32x512_8.lef"


def cell_areas(path):
    areas = {}
    name = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            name = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
        if found and name and name not in areas:
            areas[name] = float(found.group(1))
    return areas


def netlist_masters(path):
    masters = Counter()
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(")
    for line in Path(path).read_text().splitlines():
        found = pattern.match(line)
        if found:
            masters[found.group(1)] += 1
    return masters


def macro_size(path):
    found = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", Path(path).read_text())
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--settings", action="append",
                        help="layout settings, the common ones first; default flow/settings.tcl")
    parser.add_argument("--lib", default=str(CELL_LIB))
    parser.add_argument("--sram-lef", default=str(SRAM_LEF))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    areas = cell_areas(args.lib)
    masters = netlist_masters(args.netlist)
    if not masters:
        sys.exit(f"error: no cell instance found in {args.netlist}")

    # Scan replacement gives each flop the scan twin of the same drive
    cell_area = 0.0
    scan_area = 0.0
    cells = 0
    flops = 0
    for master, count in masters.items():
        if master.startswith(settings["sram_master"]):
            continue
        if master not in areas:
            sys.exit(f"error: {master} is not in {args.lib}")
        area = areas[master]
        cell_area += count * area
        found = re.match(r"(.*__)(e?df\w+)$", master)
        if found:
            twin = found.group(1) + "s" + found.group(2)
            if twin not in areas:
                sys.exit(f"error: {master} has no scan twin in {args.lib}")
            area = areas[twin]
            flops += count
        scan_area += count * area
        cells += count

    sram_width, sram_height = macro_size(args.sram_lef)
    base = float(settings["utilization_base"])
    strip = float(settings["tie_strip"])
    halo = float(settings["macro_halo"])
    spaces, orients = row_plan(settings, "north_row")
    core_width = sum(spaces) + sum(sram_height if orient in TURNED else sram_width for orient in orients)
    turned = sum(orient in TURNED for row in ("north_row", "south_row") for orient in row_plan(settings, row)[1])
    # A turned macro takes its width, halo and strip, to the depth that it reaches into the band.
    intrusion = turned * (sram_height + strip + halo) * (sram_width - sram_height + halo)

    def outline(area):
        band = (area / base + intrusion) / core_width
        height = 2 * (sram_height + strip) + band
        return band, height

    band, height = outline(scan_area)
    committed = float(settings["cell_area"])
    committed_band, committed_height = outline(committed)
    placeable = committed_band * core_width - intrusion

    print(f"netlist: {cells} cells, {flops} flops, {cell_area:.0f} um2, {scan_area:.0f} um2 after scan")
    print(f"this netlist as the base: cell_area {scan_area:.0f}, band {band:.1f} um, "
          f"core {core_width:.1f} x {height:.1f} um")
    print(f"committed cell_area {committed:.0f}: band {committed_band:.1f} um, "
          f"core {core_width:.1f} x {committed_height:.1f} um, "
          f"this netlist at {100 * scan_area / placeable:.1f} % of its placeable area")


if __name__ == "__main__":
    main()
