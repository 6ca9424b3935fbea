#!/usr/bin/env python3
"""Outline of the layout and the utilization of the base and final netlists in it."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import check_layout

def scan_area(netlist, settings):
    """Cell area after scan replacement, as the outline script computes it."""
    if not Path(netlist).is_file():
        raise ValueError(f"{netlist} is missing")
    script = Path(__file__).with_name("outline.py")
    words = [word for path in settings for word in ("--settings", path)]
    finished = subprocess.run([sys.executable, str(script), netlist, *words],
                              capture_output=True, text=True, timeout=600)
    found = re.search(r"^netlist: (\d+) cells, (\d+) flops, (\d+) um2, (\d+) um2 after scan$",
                      finished.stdout, re.M)
    if finished.returncode != 0 or found is None:
        raise ValueError(f"outline.py gave no area for {netlist}: {(finished.stderr or finished.stdout).strip()}")
    return float(found.group(4)), int(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--base", required=True, help="the base revision's synthesized netlist")
    parser.add_argument("--final", help="the final revision's synthesized netlist, where it is built")
    parser.add_argument("--settings", action="append",
                        help="layout settings, the common ones first; default flow/settings.tcl")
    parser.add_argument("--name", default="final", help="the revision of --final, as the report names it")
    parser.add_argument("--base-limit", type=float, help="a utilization limit for the base netlist in place of the "
                        "settings' (a fraction)")
    parser.add_argument("--spares", action="store_true",
                        help="add the layout's spare cells (spare_*) to the final netlist's area")
    args = parser.parse_args()

    try:
        args.settings = args.settings or ["flow/settings.tcl"]
        settings = check_layout.read_settings(args.settings)
        library = check_layout.Library([check_layout.TECH_LEF, check_layout.CELL_LEF, check_layout.SRAM_LEF])
        layout = check_layout.Layout(args.layout)
        checker = check_layout.Checker(layout, library, settings)
        core = checker.core()
        sram = library.size.get(settings["sram_master"])
        if core is None or layout.die is None or sram is None or len(checker.macros) != 2 * checker.banks():
            raise ValueError(f"{args.layout} has no rows, no die area or not {2 * checker.banks()} SRAMs")
        base_area, base_cells = scan_area(args.base, args.settings)
        final = scan_area(args.final, args.settings) if args.final else None
        spares = []
        if args.spares:
            spares = [master for name, (master, _) in layout.components.items() if name.startswith("spare_")]
            if not spares or not final:
                raise ValueError(f"--spares needs the final netlist and spare cells in {args.layout}")
            missing = sorted({master for master in spares if master not in library.size})
            if missing:
                raise ValueError(f"no size for the spare cells {', '.join(missing)}")
            spare_area = sum(library.size[master][0] * library.size[master][1] for master in spares)
            final = (final[0] + spare_area, final[1] + len(spares))
            print(f"spares: {len(spares)} cells, {spare_area:.0f} um2, counted in the {args.name} netlist's area")
    except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL outline and utilization: {error}")
        sys.exit(1)

    # The placeable area is the band between the SRAM rows, less what the turned macros take.
    # The die's aspect and area are the specification's goals, which sign-off measures.
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    placeable = checker.placeable()
    results = []

    def report(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    print(f"outline: die {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"placeable {placeable:.0f} um2")

    # The limits are compared unrounded.
    limit = args.base_limit if args.base_limit is not None else float(settings["utilization_base"])
    utilization = base_area / placeable
    report("base utilization", utilization <= limit,
           f"{100 * utilization:.3f} % ({base_area:.0f} um2 of {base_cells} cells after scan over "
           f"{placeable:.0f} um2 placeable), at most {100 * limit:g} % ({limit * placeable:.0f} um2)")

    if final:
        limit = float(settings["utilization_limit"])
        utilization = final[0] / placeable
        report(f"{args.name} utilization", utilization <= limit,
               f"{100 * utilization:.3f} % ({final[0]:.0f} um2 of {final[1]} cells after scan in the same "
               f"outline), at most {100 * limit:g} % ({limit * placeable:.0f} um2), "
               f"{100 * (final[0] / base_area - 1):+.1f} % on the base")
    else:
        print("note: the final revision's netlist is not built, so its utilization is not measured")

    failed = results.count(False)
    print(f"{'FAIL' if failed else 'PASS'} outline and utilization: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
