#!/usr/bin/env python3
"""Scan chains of a stitched gate netlist, traced from each scan_in port to its scan_out port."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"__se?df\w*$")
# Single-input cells that a chain may pass through, with their input and output pins
REPEATERS = {
    re.compile(r"__(clk)?buf_\d+$"): ("A", "X", False),
    re.compile(r"__(clk)?dly\w+$"): ("A", "X", False),
    re.compile(r"__(clk)?inv_\d+$"): ("A", "Y", True),
    re.compile(r"^assign$"): ("A", "X", False),
}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
# A plain flop with a mux2 in front of its D input, the scan data on A1, counts as a scan flop
# (the metal revision's spare flop).
SCAN_MUX = re.compile(r"__mux2_\d+$")
PLAIN_FLOP = re.compile(r"__dfxtp_\d+$")


class Netlist:
    """Cells and port nets of one flat module."""

    def __init__(self, path, top):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
        if module is None:
            raise ValueError(f"no module {top} in {path}")
        body = module.group(1)
        self.cells = {}
        self.loads = defaultdict(list)
        unparsed = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("(") or re.match(r"(input|output|inout|wire|reg|supply[01])\b",
                                                                       statement):
                continue
            # A plain assignment joins two nets like a buffer.
            alias = re.match(rf"assign\s+({NAME}(?:\s*\[\d+\])?)\s*=\s*({NAME}(?:\s*\[\d+\])?|\d+'[bh][01xz]+)$",
                             statement)
            if alias:
                name = f"assign {len(self.cells)}"
                self.cells[name] = ("assign", {"A": normal(alias.group(2)), "X": normal(alias.group(1))})
                self.loads[normal(alias.group(2))].append((name, "A"))
                continue
            found = re.match(rf"(\w+)\s+(?:#\s*\(.*?\)\s*)?({NAME})\s*\((.*)\)$", statement, re.S)
            if found is None:
                unparsed.append(statement.splitlines()[0][:80])
                continue
            master, name, pins = found.groups()
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)", pins):
                connections[pin.group(1)] = normal(pin.group(2))
            self.cells[normal(name)] = (master, connections)
            for pin, net in connections.items():
                self.loads[net].append((normal(name), pin))
        if unparsed:
            raise ValueError(f"{len(unparsed)} statements not understood, the first: {unparsed[0]}")
        if not self.cells:
            raise ValueError(f"no cell in module {top}")

    def scan_flop_count(self):
        """Scan flops, and plain flops behind a scan mux whose select is a scan enable net."""
        enables = {pins.get("SCE") for master, pins in self.cells.values() if SCAN_FLOP.search(master)}
        count = sum(1 for master, _ in self.cells.values() if SCAN_FLOP.search(master))
        for master, pins in self.cells.values():
            if SCAN_MUX.search(master) and pins.get("S") in enables:
                others = [(c, p) for c, p in self.loads.get(pins.get("X"), []) if self.cells[c][1] is not pins]
                if len(others) == 1 and others[0][1] == "D" and PLAIN_FLOP.search(self.cells[others[0][0]][0]):
                    count += 1
        return count

    def repeater(self, name):
        master = self.cells[name][0]
        for pattern, pins in REPEATERS.items():
            if pattern.search(master):
                return pins
        return None

    def scan_loads(self, net, inverted=False, depth=0):
        """SCD pins and nets reached from a net through buffers and inverters."""
        found = [("net", net, inverted)]
        for cell, pin in self.loads.get(net, []):
            master = self.cells[cell][0]
            if pin == "SCD" and SCAN_FLOP.search(master):
                found.append(("flop", cell, inverted))
                continue
            if pin == "A1" and SCAN_MUX.search(master):
                output = self.cells[cell][1].get("X")
                others = [(c, p) for c, p in self.loads.get(output, []) if c != cell]
                fronted = [c for c, p in others if p == "D" and PLAIN_FLOP.search(self.cells[c][0])]
                if len(fronted) == 1 and len(others) == 1:
                    found.append(("flop", fronted[0], inverted))
                    continue
            repeater = self.repeater(cell)
            if repeater and pin == repeater[0] and depth < 20:
                output = self.cells[cell][1].get(repeater[1])
                if output:
                    found.extend(self.scan_loads(output, inverted ^ repeater[2], depth + 1))
        return found


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def trace(netlist, scan_in, scan_out, limit):
    """Flops of one chain in shift order, the chain's inversion, and a fault or None."""
    chain = []
    inverted = False
    net = scan_in
    while len(chain) <= limit:
        reached = netlist.scan_loads(net, inverted)
        flops = [(cell, flip) for kind, cell, flip in reached if kind == "flop"]
        ends = [flip for kind, cell, flip in reached if kind == "net" and cell == scan_out]
        if ends and not flops:
            return chain, ends[0], None
        if len(flops) != 1 or ends:
            what = "splits" if flops else "stops"
            return chain, inverted, f"{what} after {len(chain)} flops (net {net})"
        cell, inverted = flops[0]
        if cell in chain:
            return chain, inverted, f"loops back to {cell}"
        chain.append(cell)
        net = netlist.cells[cell][1].get("Q")
        if net is None:
            return chain, inverted, f"{cell} has no Q connection"
    return chain, inverted, f"runs past {limit} flops"


def cut_link(path, copy, cell, output):
    """Copy of a netlist in which one scan flop takes its scan data from its own Q."""
    text = Path(path).read_text()
    found = re.search(rf"\s\\?{re.escape(cell)}\s*\(", text)
    if found is None:
        sys.exit(f"error: {cell} not found in {path}")
    end = text.index(";", found.start())
    net = output if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", output) else "\\" + output + " "
    statement, count = re.subn(r"\.SCD\s*\((?:\\\S+\s*|[^()\\])*?\)", lambda _: f".SCD({net})",
                               text[found.start():end])
    if count != 1:
        sys.exit(f"error: {cell} has no single SCD pin")
    Path(copy).parent.mkdir(parents=True, exist_ok=True)
    Path(copy).write_text(text[:found.start()] + statement + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="write a copy of the netlist with the middle link of CHAIN cut")
    parser.add_argument("--copy", help="where --cut writes its copy")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, "romansh_vse")
    except (OSError, ValueError) as error:
        sys.exit(f"error: {error}")
    limit = netlist.scan_flop_count()

    if args.cut is not None:
        chain, _, fault = trace(netlist, f"scan_in[{args.cut}]", f"scan_out[{args.cut}]", limit)
        if fault or len(chain) < 3 or not args.copy:
            sys.exit(f"error: chain {args.cut} can't be cut: {fault or 'too short or no --copy'}")
        cell = chain[len(chain) // 2]
        cut_link(args.netlist, args.copy, cell, netlist.cells[cell][1]["Q"])
        print(f"cut chain {args.cut} at flop {len(chain) // 2 + 1} of {len(chain)} ({cell}) in {args.copy}")
        return

    faults = 0
    for index in range(args.chains):
        chain, inverted, fault = trace(netlist, f"scan_in[{index}]", f"scan_out[{index}]", limit)
        faults += fault is not None
        print(f"chain {index}: {len(chain):5d} flops{' inverted' if inverted else ''}{', ' + fault if fault else ''}")
    print(f"{limit} scan flops in the netlist")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
