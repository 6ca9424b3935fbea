#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import json
import sys
from pathlib import Path

import scan_chains
import simulation

BENCH = Path("tests/scan/scan_shift_tb.sv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--simulator", required=True, help="the simulator's command")
    parser.add_argument("--out", default="build/own/scan")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    # Chain lengths from the netlist
    try:
        netlist = scan_chains.Netlist(args.netlist, "romansh_vse")
    except (OSError, ValueError) as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(1)
    scan_flops = netlist.scan_flop_count()
    faults = []
    chains = []
    for index in range(args.chains):
        chain, inverted, fault = scan_chains.trace(netlist, f"scan_in[{index}]", f"scan_out[{index}]", scan_flops)
        if fault:
            faults.append(f"trace of chain {index} {fault}")
        chains.append({"index": index, "length": len(chain), "inverted": inverted, "fault": fault})
        print(f"chain {index}: {len(chain):5d} flops traced{', ' + fault if fault else ''}")
    traced = sum(chain["length"] for chain in chains)
    if traced != scan_flops and not faults:
        faults.append(f"the chains hold {traced} of the netlist's {scan_flops} scan flops")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.json").write_text(json.dumps({"netlist": args.netlist, "chains": chains}, indent=1) + "\n")

    # A broken chain is still shifted with the length traced up to the break, so that the
    # bench shows the break on its own.
    plusargs = []
    for chain in chains:
        plusargs += [f"+length_{chain['index']}={max(chain['length'], 1)}",
                     f"+inverted_{chain['index']}={int(chain['inverted'])}"]
    options, models = simulation.cell_models()
    files = models + [simulation.SRAM_MODEL, Path(args.netlist), BENCH]
    try:
        lines = simulation.run(args.simulator, "scan_shift_tb", files, options, plusargs, out, "SCAN",
                               args.timeout)
    except simulation.SimulationError as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(1)

    results = [line for line in lines if line.startswith(("PASS chain", "FAIL"))]
    for line in results:
        print(line)
    passed = {line.split()[2].rstrip(":") for line in results if line.startswith("PASS chain")}
    faults += [line[5:] for line in results if line.startswith("FAIL")]
    missing = [str(index) for index in range(args.chains) if str(index) not in passed]
    if missing and not faults:
        faults.append(f"no result for chains {', '.join(missing)}")
    if faults or "SCAN PASS" not in lines:
        print(f"FAIL scan shift: {'; '.join(faults) or 'the bench did not pass'}")
        sys.exit(1)
    print(f"PASS scan shift: {args.chains} chains, {traced} flops, each pattern out after exactly its chain's length")


if __name__ == "__main__":
    main()
