#!/usr/bin/env python3
"""Four-state run from an unknown start: no control output is unknown after both resets."""

import argparse
import json
import sys
from pathlib import Path

import simulation

BENCH = Path("tests/reset/reset_x_tb.sv")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="a gate netlist of romansh_vse")
    source.add_argument("--rtl", metavar="ROOT", help="the RTL of design.json, read below ROOT")
    parser.add_argument("--simulator", required=True, help="the four-state simulator's command")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/own/reset_x")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    what = args.netlist or f"RTL under {args.rtl}"
    try:
        clocks = json.loads(Path(args.design).read_text())["clocks"]
        period = next(clock["period_ns"] for clock in clocks if clock["port"] == "clk")
        if args.netlist:
            design = [Path(args.netlist)]
        else:
            design = [Path(args.rtl) / name for name in json.loads(Path(args.design).read_text())["files"]]
        options, models = simulation.cell_models()
        files = models + [simulation.SRAM_MODEL] + design + [BENCH]
        lines = simulation.run(args.simulator, "reset_x_tb", files, options, [f"+period_ns={period}"], args.out,
                               "RESET", args.timeout)
    except (OSError, ValueError, KeyError, StopIteration, simulation.SimulationError) as error:
        print(f"FAIL reset x: {what}: {error}")
        sys.exit(1)

    faults = [line[5:] for line in lines if line.startswith("FAIL")]
    summary = next((line for line in lines if line.startswith("checked ")), "")
    for line in faults[:10]:
        print(f"FAIL {line}")
    if faults or "RESET PASS" not in lines or not summary:
        print(f"FAIL reset x: {what}: {len(faults)} faults, {summary or 'no summary line'}")
        sys.exit(1)
    print(f"PASS reset x: {what}: {summary}")


if __name__ == "__main__":
    main()
