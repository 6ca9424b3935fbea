#!/usr/bin/env python3
"""Hand-off views against the routed layout: abstract, timing models and the models' constraints."""

import argparse
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

import check_layout
from pin_order import LayoutError, read_layout

TIMER_TIMEOUT = 300
SHOWN = 6
# Nanometre grid of the shapes
GRID = 1000

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_disable_timing", "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load",
    "set_max_transition", "set_max_capacitance", "set_max_fanout",
}


class ViewError(Exception):
    pass


def shown(faults):
    more = f"; and {len(faults) - SHOWN} more" if len(faults) > SHOWN else ""
    return "; ".join(faults[:SHOWN]) + more


def natural(names):
    return sorted(names, key=check_layout.natural_key)


def grid(values):
    return tuple(round(float(value) * GRID) for value in values)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"{path} cannot be read ({error})") from None


class Abstract:
    """One MACRO of a LEF: size, origin, pins with their shapes, obstructions by layer."""

    def __init__(self, path, top):
        self.path = Path(path)
        self.size = self.origin = None
        self.pins = {}
        self.obstructions = {}
        macro = pin = layer = None
        section = "file"
        found = False
        for number, raw in enumerate(read_text(path).splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()

            def unparsed():
                return ViewError(f"{self.path.name} line {number}: unparsed '{line}'")

            if section == "file":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and line.endswith(";"):
                    continue
                if line == "UNITS":
                    section = "units"
                elif words[0] == "MACRO" and len(words) == 2:
                    macro, section = words[1], "macro"
                    found |= macro == top
                elif line == "END LIBRARY":
                    section = "end"
                else:
                    raise unparsed()
            elif section == "units":
                if line == "END UNITS":
                    section = "file"
                elif not re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                    raise unparsed()
            elif section == "macro":
                mine = macro == top
                if line == f"END {macro}":
                    section = "file"
                elif words[0] == "SIZE":
                    size = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line)
                    if not size:
                        raise unparsed()
                    if mine:
                        self.size = grid(size.groups())
                elif words[0] == "ORIGIN":
                    origin = re.fullmatch(r"ORIGIN (\S+) (\S+) ;", line)
                    if not origin:
                        raise unparsed()
                    if mine:
                        self.origin = grid(origin.groups())
                elif words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY") and line.endswith(";"):
                    pass
                elif words[0] == "PIN" and len(words) == 2:
                    pin, section = words[1], "pin"
                    if mine:
                        self.pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
                elif line == "OBS":
                    section = "obs"
                else:
                    raise unparsed()
            elif section == "pin":
                entry = self.pins.get(pin) if macro == top else None
                if line == f"END {pin}":
                    section = "macro"
                elif line == "PORT":
                    section, layer = "port", None
                elif words[0] in ("DIRECTION", "USE") and len(words) == 3 and words[2] == ";":
                    if entry is not None:
                        entry[words[0].lower()] = words[1]
                elif (words[0].startswith("ANTENNA") or words[0] == "SHAPE") and line.endswith(";"):
                    pass
                else:
                    raise unparsed()
            elif section in ("port", "obs"):
                if line == "END":
                    section = "pin" if section == "port" else "macro"
                elif words[0] == "LAYER" and len(words) >= 3 and words[-1] == ";":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer is not None:
                    try:
                        box = grid(words[1:5])
                    except ValueError:
                        raise unparsed() from None
                    box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                    if macro != top:
                        continue
                    if section == "port":
                        self.pins[pin]["shapes"].add((layer,) + box)
                    else:
                        self.obstructions.setdefault(layer, []).append(box)
                else:
                    raise unparsed()
            else:
                raise unparsed()
        if not found:
            raise ViewError(f"{self.path.name} has no MACRO {top}")
        if section != "end":
            raise ViewError(f"{self.path.name} ends inside {section} {macro or ''} without END LIBRARY")
        if self.size is None:
            raise ViewError(f"{self.path.name}: MACRO {top} has no SIZE")


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = [argument.strip().strip('"') for argument in arguments.split(",")] if arguments.strip() else []
        self.name = self.arguments[0] if self.arguments else ""
        self.line = line
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_STATEMENT = re.compile(r"""\s*(?:
      (?P<close>\})
    | (?P<group>\w+)\s*\((?P<group_arguments>[^()]*)\)\s*\{
    | (?P<complex>\w+)\s*\((?P<complex_arguments>[^()]*)\)\s*;
    | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"{}]*?)\s*;
    )""", re.X)


def parse_liberty(text, name):
    """The group tree of a Liberty file; any statement that is not a group, an attribute or a
    closing brace stops the parse."""
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group().count("\n"), text, flags=re.S)
    text = text.replace("\\\n", "\n")
    root = Group("file", "", 0)
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        found = LIBERTY_STATEMENT.match(text, position)
        line = text.count("\n", 0, position) + 1
        if not found:
            raise ViewError(f"{name} line {line}: unparsed '{text[position:position + 40].splitlines()[0]}'")
        position = found.end()
        if found.group("close"):
            if len(stack) == 1:
                raise ViewError(f"{name} line {line}: a brace closes no group")
            stack.pop()
        elif found.group("group"):
            group = Group(found.group("group"), found.group("group_arguments"), line)
            stack[-1].children.append(group)
            stack.append(group)
        elif found.group("simple"):
            stack[-1].attributes[found.group("simple")] = found.group("value").strip('"')
    if len(stack) != 1:
        raise ViewError(f"{name}: group {stack[-1].kind} ({stack[-1].name}) of line {stack[-1].line} is never closed")
    libraries = root.groups("library")
    if len(libraries) != 1 or len(root.children) != 1:
        raise ViewError(f"{name} holds {len(libraries)} library groups and {len(root.children)} groups in all, not one")
    return libraries[0]


class Model:
    """The cell of a Liberty timing model: its pins by bit with their directions, supply pins,
    clock pins and the kinds of its timing arcs."""

    def __init__(self, path, top):
        self.path = Path(path)
        library = parse_liberty(read_text(path), self.path.name)
        bus_types = {}
        for kind in library.groups("type"):
            try:
                bus_types[kind.name] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
            except (KeyError, ValueError):
                raise ViewError(f"{self.path.name} line {kind.line}: type {kind.name} has no bit range") from None
        cells = [cell for cell in library.groups("cell") if cell.name == top]
        if len(cells) != 1:
            raise ViewError(f"{self.path.name} has {len(cells)} cells named {top}")
        cell = cells[0]
        self.pins = {}
        self.buses = set()
        self.supplies = {group.name for group in cell.groups("pg_pin")}
        self.clocks = set()
        self.arcs = {}
        related = []

        def read_pin(group, names, direction):
            direction = group.attributes.get("direction", direction)
            if direction not in ("input", "output", "inout", "internal"):
                raise ViewError(f"{self.path.name} line {group.line}: pin {group.name} has direction {direction}")
            for name in names:
                self.pins[name] = direction
                if group.attributes.get("clock") == "true":
                    self.clocks.add(name)
            for timing in group.groups("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                self.arcs[kind] = self.arcs.get(kind, 0) + 1
                for pin in timing.attributes.get("related_pin", "").split():
                    related.append((timing.line, pin))

        for group in cell.children:
            if group.kind == "pin":
                read_pin(group, group.arguments, None)
            elif group.kind == "bus":
                bus_type = group.attributes.get("bus_type")
                if bus_type not in bus_types:
                    raise ViewError(f"{self.path.name} line {group.line}: bus {group.name} has no type that the file gives")
                low, high = sorted(bus_types[bus_type])
                self.buses.add(group.name)
                read_pin(group, [f"{group.name}[{bit}]" for bit in range(low, high + 1)], None)
                for member in group.groups("pin"):
                    if not all(name in self.pins for name in member.arguments):
                        raise ViewError(f"{self.path.name} line {member.line}: {member.name} is no bit of bus {group.name}")
                    read_pin(member, member.arguments, group.attributes.get("direction"))
        unknown = [f"{pin} (line {line})" for line, pin in related if pin not in self.pins and pin not in self.buses]
        if unknown:
            raise ViewError(f"{self.path.name}: arcs are related to pins that the cell lacks: {shown(unknown)}")


def compare_pins(expected, found, what):
    """Differences of two {pin: direction} maps, named by pin."""
    faults = []
    for name in natural(expected.keys() | found.keys()):
        if name not in found:
            faults.append(f"{name} missing")
        elif name not in expected:
            faults.append(f"{name} not in the {what}")
        elif expected[name].lower() != found[name].lower():
            faults.append(f"{name} is {found[name].lower()}, {expected[name].lower()} in the {what}")
    return faults


class Checker:
    def __init__(self, top):
        self.top = top
        self.results = []

    def report(self, name, passed, detail):
        self.results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def abstract(self, def_path, lef_path):
        """Size and pins of the abstract against the routed layout, and the pins' clearance."""
        problem = None
        try:
            layout, layout_pins = read_layout(def_path)
        except LayoutError as error:
            problem = f"the layout can't be read: {error}"
        try:
            abstract = Abstract(lef_path, self.top)
        except ViewError as error:
            abstract, problem = None, str(error)
        if problem:
            for name in ("lef size", "lef pins"):
                self.report(name, False, problem)
        else:
            die = grid(layout.die)
            size = (die[2] - die[0], die[3] - die[1])
            faults = []
            if abstract.size != size:
                faults.append(f"SIZE {abstract.size[0] / GRID:g} BY {abstract.size[1] / GRID:g}, "
                              f"die {size[0] / GRID:g} by {size[1] / GRID:g} um")
            if die[:2] != (0, 0) or abstract.origin not in (None, (0, 0)):
                faults.append(f"die from {die[0] / GRID:g} {die[1] / GRID:g} with ORIGIN {abstract.origin}, both 0 0 wanted")
            self.report("lef size", not faults,
                        shown(faults) if faults else f"{size[0] / GRID:g} by {size[1] / GRID:g} um, as the die")

            directions = {}
            for tokens in layout.sections["PINS"]:
                directions[tokens[1]] = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
            expected = {name: directions[name] or "none" for name in layout_pins}
            faults = compare_pins(expected, {name: pin["direction"] or "none" for name, pin in abstract.pins.items()},
                                  "layout")
            for name in natural(layout_pins.keys() & abstract.pins.keys()):
                pin, entry = layout_pins[name], abstract.pins[name]
                shapes = {(layer,) + grid(box) for layer, *box in pin.shapes}
                if pin.use != entry["use"]:
                    faults.append(f"{name} has USE {entry['use']}, {pin.use} in the layout")
                if {shape[0] for shape in shapes} != {shape[0] for shape in entry["shapes"]}:
                    faults.append(f"{name} is on {'/'.join(sorted({shape[0] for shape in entry['shapes']}))}, "
                                  f"{'/'.join(sorted({shape[0] for shape in shapes}))} in the layout")
                elif shapes != entry["shapes"]:
                    faults.append(f"{name} has {len(entry['shapes'])} shapes that differ from its "
                                  f"{len(shapes)} in the layout")
            supplies = sum(1 for pin in layout_pins.values() if pin.supply)
            self.report("lef pins", not faults,
                        shown(faults) if faults else
                        f"{len(abstract.pins)} pins ({supplies} supplies) with the layout's directions, layers and shapes")
        if abstract is None:
            self.report("lef obstructions", False, problem)
            return None

        faults = []
        count = 0
        for name, entry in abstract.pins.items():
            for layer, *box in entry["shapes"]:
                count += 1
                for other in abstract.obstructions.get(layer, []):
                    if other[0] <= box[2] and other[2] >= box[0] and other[1] <= box[3] and other[3] >= box[1]:
                        faults.append(f"{name} on {layer} is covered at "
                                      f"({' '.join(f'{value / GRID:g}' for value in other)})")
                        break
        self.report("lef obstructions", not faults and count > 0,
                    shown(faults) if faults else
                    f"{count} pin shapes clear of the obstructions on "
                    f"{' '.join(natural(abstract.obstructions))}" if count else "the abstract has no pin shapes")
        return abstract

    def reference(self, path, abstract):
        """The abstract against that of the revision it replaces: size and pins must be equal,
        and each layer whose obstructions differ is named with its change of area."""
        try:
            other = Abstract(path, self.top)
        except ViewError as error:
            self.report("lef reference", False, str(error))
            return
        if abstract is None:
            self.report("lef reference", False, "the abstract can't be read")
            return
        faults = []
        if (abstract.size, abstract.origin) != (other.size, other.origin):
            faults.append(f"SIZE {abstract.size[0] / GRID:g} BY {abstract.size[1] / GRID:g}, "
                          f"{other.size[0] / GRID:g} BY {other.size[1] / GRID:g} in {Path(path).name}")
        faults.extend(compare_pins({name: pin["direction"] or "none" for name, pin in other.pins.items()},
                                   {name: pin["direction"] or "none" for name, pin in abstract.pins.items()},
                                   Path(path).name))
        for name in natural(abstract.pins.keys() & other.pins.keys()):
            if abstract.pins[name] != other.pins[name]:
                faults.append(f"{name} differs from {Path(path).name} in use or shapes")
        changed = []
        for layer in natural(abstract.obstructions.keys() | other.obstructions.keys()):
            mine, theirs = abstract.obstructions.get(layer, []), other.obstructions.get(layer, [])
            if sorted(mine) != sorted(theirs):
                area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in mine)
                area -= sum((box[2] - box[0]) * (box[3] - box[1]) for box in theirs)
                changed.append(f"{layer} ({len(mine)} rectangles against {len(theirs)}, "
                               f"{area / GRID / GRID:+.1f} um2 covered)")
        detail = (f"size and {len(abstract.pins)} pins equal to {Path(path).name}; "
                  + (f"obstructions differ on {', '.join(changed)}, where the routed wires differ"
                     if changed else "obstructions equal"))
        self.report("lef reference", not faults, shown(faults) if faults else detail)

    def model(self, path, abstract):
        """Pins, supplies and arcs of a timing model against the abstract."""
        label = f"liberty {Path(path).name}"
        try:
            model = Model(path, self.top)
        except ViewError as error:
            self.report(label, False, str(error))
            return None
        if abstract is None:
            self.report(label, False, "no abstract to compare it with")
            return model
        signal = {name: pin["direction"] or "none" for name, pin in abstract.pins.items()
                  if pin["use"] not in ("POWER", "GROUND")}
        supplies = {name for name, pin in abstract.pins.items() if pin["use"] in ("POWER", "GROUND")}
        faults = compare_pins(signal, model.pins, "abstract")
        if model.supplies != supplies:
            faults.append(f"supply pins {' '.join(sorted(model.supplies)) or 'none'}, "
                          f"{' '.join(sorted(supplies))} in the abstract")
        checks = {kind: count for kind, count in model.arcs.items() if kind.startswith(("setup", "hold"))}
        outputs = sum(count for kind, count in model.arcs.items() if kind in ("rising_edge", "falling_edge"))
        if not model.clocks:
            faults.append("no clock pin")
        if not any(kind.startswith("setup") for kind in checks) or not any(kind.startswith("hold") for kind in checks):
            faults.append("no setup or no hold check at a port")
        if not outputs:
            faults.append("no arc from a clock to an output")
        self.report(label, not faults,
                    shown(faults) if faults else
                    f"{len(model.pins)} pins as in the abstract, clocks {' '.join(natural(model.clocks))}, "
                    f"{sum(checks.values())} setup and hold checks, {outputs} clock-to-output arcs")
        return model

    def timer(self, path, model, command):
        """The model as a timer reads it: no error or warning, and the file's own pins."""
        label = f"timer {Path(path).name} ({shlex.split(command)[0]})"
        if model is None:
            return self.report(label, False, "the file did not parse, so what the timer reads can't be compared")
        with tempfile.TemporaryDirectory() as work:
            script = Path(work) / "read_model.tcl"
            script.write_text(
                f"read_liberty {{{Path(path).resolve()}}}\n"
                f"set cells [get_lib_cells -quiet */{self.top}]\n"
                "puts \"view-check: cells [llength $cells]\"\n"
                "foreach pin [get_lib_pins -of_objects $cells] {\n"
                "  puts \"view-check: pin [get_name $pin] [get_property $pin direction]\"\n"
                "}\n"
                "puts \"view-check: done\"\n")
            try:
                run = subprocess.run(shlex.split(command) + [str(script)], cwd=work, capture_output=True,
                                     text=True, timeout=TIMER_TIMEOUT)
            except subprocess.TimeoutExpired:
                return self.report(label, False, f"no answer in {TIMER_TIMEOUT} s")
            except OSError as error:
                return self.report(label, False, f"the timer can't be started: {error}")
        output = run.stdout + run.stderr
        faults = [line.strip() for line in output.splitlines() if re.search(r"\[(ERROR|WARNING)|^Error", line)]
        if run.returncode != 0:
            faults.append(f"exit code {run.returncode}")
        if "view-check: done" not in output or "view-check: cells 1" not in output:
            faults.append(f"the cell {self.top} was not read")
        read = {}
        for found in re.finditer(r"^view-check: pin (\S+) (\S+)$", output, re.M):
            if found.group(1) not in model.buses:
                read[found.group(1)] = found.group(2)
        faults.extend(compare_pins(model.pins, read, "file") if not faults else [])
        self.report(label, not faults,
                    shown(faults) if faults else f"cell {self.top} read with its {len(read)} pins, no error or warning")

    def model_constraints(self, path):
        """The constraints of the models set no driving cell on a clock port."""
        label = f"model constraints {Path(path).name}"
        try:
            text = read_text(path)
        except ViewError as error:
            return self.report(label, False, str(error))
        clocks = set()
        driven = {}
        faults = []
        command, first = "", 0
        for number, line in enumerate(text.splitlines(), 1):
            if not command:
                first = number
            command += line.rstrip("\\") + " "
            if line.endswith("\\"):
                continue
            command, words = "", command.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in SDC_COMMANDS:
                faults.append(f"line {first}: unparsed command '{words[0]}'")
                continue
            ports = re.search(r"\[get_ports (\{[^}]*\}|[^\s\]]+)\]$", " ".join(words))
            names = ports.group(1).strip("{}").split() if ports else []
            if words[0] == "create_clock":
                clocks.update(names)
            elif words[0] == "set_driving_cell":
                for name in names:
                    driven[name] = first
        if not clocks:
            faults.append("no create_clock on a port")
        faults.extend(f"set_driving_cell on clock port {name} (line {driven[name]})"
                      for name in natural(clocks & driven.keys()))
        self.report(label, not faults,
                    shown(faults) if faults else
                    f"{len(driven)} driving cells, none on the clock ports {' '.join(natural(clocks))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="abstract")
    parser.add_argument("--liberty", action="append", default=[], help="timing model, one for each corner and mode")
    parser.add_argument("--model-sdc", action="append", default=[], help="constraints that the models were written from")
    parser.add_argument("--timer", action="append", default=[], help="timer command that takes a Tcl script last")
    parser.add_argument("--top", default="romansh_vse")
    parser.add_argument("--reference-lef", help="abstract of the revision that this one replaces")
    args = parser.parse_args()

    checker = Checker(args.top)
    abstract = checker.abstract(args.layout, args.lef)
    if args.reference_lef:
        checker.reference(args.reference_lef, abstract)
    if not args.liberty:
        checker.report("liberty", False, "no timing model given")
    for path in args.liberty:
        model = checker.model(path, abstract)
        if not args.timer:
            checker.report(f"timer {Path(path).name}", False, "no timer given")
        for command in args.timer:
            checker.timer(path, model, command)
    for path in args.model_sdc:
        checker.model_constraints(path)
    failed = checker.results.count(False)
    print(f"{len(checker.results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
