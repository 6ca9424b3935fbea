#!/usr/bin/env python3
"""Placed romansh_vse against the floorplan and scan targets of the layout settings."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
TECH_LEF = KIT / "sky130_fd_sc_hd" / "techlef" / "sky130_fd_sc_hd__nom.tlef"
CELL_LEF = KIT / "sky130_fd_sc_hd" / "lef" / "sky130_fd_sc_hd.lef"
SRAM_LEF = KIT / "sky130_sram_macros" / "lef" / "sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Placement repair adds buffers and larger drivers on top of the netlist's cells:
# 17,400 um2 on the first placement of the base netlist, 2.8 points at its own
# outline. Taps are left out of the figure; the tree and timing repair come later.
REPAIR_ALLOWANCE = 0.03

# Channel widths may differ from the settings by the rounding to sites.
WIDTH_TOLERANCE = 0.5

# Cells that may stand in a channel: taps, fill, the SRAM pins' tie cells, and the
# diodes, buffers and inverters of repair
CHANNEL_CELLS = re.compile(
    r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode|conb|buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)")
# and the line memories' capture registers beside a turned macro's read data pins
CAPTURE = re.compile(r"\.u_memory\.capture\\?\[")

CHECKS = ("outline", "utilization", "keepouts", "pins", "macros", "captures", "chains", "layers", "supplies")


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def tcl_settings(path, inherited=None):
    """The plain `set` lines of a settings file; a revision's file reads the common one's first."""
    settings = dict(inherited or {})
    text = Path(path).read_text()
    for found in re.finditer(r"^set\s+(\w+)\s+(\[list [^]]*\]|\{[^}]*\}|\S+)", text, re.M):
        value = found.group(2)
        if value.startswith("[list"):
            value = [settings.get(word[1:], word) if word.startswith("$") else word
                     for word in value[len("[list"):-1].split()]
        elif value.startswith("{"):
            value = value[1:-1].split()
        settings[found.group(1)] = value
    return settings


def read_settings(paths):
    """The common settings, then each revision's file over them (default flow/settings.tcl)."""
    settings = {}
    for path in paths or ["flow/settings.tcl"]:
        settings = tcl_settings(path, settings)
    return settings


# DEF names of the orientations that the layout settings give in OpenDB's names
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
TURNED = ("W", "E", "FW", "FE")


def row_plan(settings, key):
    """The spaces and DEF orientations of one SRAM row, west to east."""
    items = settings[key]
    spaces = [float(value) for value in items[0::2]]
    orients = [DEF_ORIENT[value] for value in items[1::2]]
    return spaces, orients


def sram_pins(path, master):
    """Centre of each pin's first shape in the macro's own frame."""
    text = open(path).read()
    body = re.search(rf"^MACRO\s+{re.escape(master)}(.*?)^END\s+{re.escape(master)}", text, re.M | re.S).group(1)
    found = {}
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        if rect:
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            found[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return found


def placed_pin(place, size, local):
    """A macro pin's place for the DEF orientations that the floorplan uses."""
    x0, y0, orient = place
    width, height = size
    x, y = local
    moved = {"N": (x, y), "FN": (width - x, y), "FS": (x, height - y), "S": (width - x, height - y),
             "FW": (y, x), "FE": (height - y, width - x)}
    if orient not in moved:
        raise ValueError(f"orientation {orient} is not handled")
    dx, dy = moved[orient]
    return x0 + dx, y0 + dy


class Library:
    """Sizes, classes and pins of the LEF macros, and the routing layers in order."""

    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.pins = defaultdict(dict)
        self.layers = []
        self.site_height = None
        for path in paths:
            self.read(Path(path).read_text())

    def read(self, text):
        for found in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", found.group(2)):
                self.layers.append(found.group(1))
        for found in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", found.group(2))
            if size and self.site_height is None:
                self.site_height = float(size.group(2))
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = found.groups()
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            self.size[name] = (float(size.group(1)), float(size.group(2)))
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            self.kind[name] = kind.group(1) if kind else ""
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                self.pins[name][pin.group(1)] = (
                    direction.group(1) if direction else "INPUT",
                    use.group(1) if use else "SIGNAL")


class Layout:
    """The sections of a DEF that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.unit = float(units.group(1)) if units else 1000.0
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.unit for value in die.groups()) if die else None
        self.rows = [
            (int(x) / self.unit, int(y) / self.unit, int(count) * int(step) / self.unit)
            for x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                text, re.M)]
        self.sections = {}
        for found in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END\s+\1",
                                 text, re.M | re.S):
            self.sections[found.group(1)] = [
                statement.split() for statement in found.group(2).split(";") if statement.strip()]
        self.components = {}
        for tokens in self.sections.get("COMPONENTS", []):
            status = next((index for index, token in enumerate(tokens)
                           if token in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            place = None
            if status is not None:
                place = (int(tokens[status + 2]) / self.unit, int(tokens[status + 3]) / self.unit,
                         tokens[status + 5])
            self.components[tokens[1]] = (tokens[2], place)
        self.pins = {}
        for tokens in self.sections.get("PINS", []):
            layers = [tokens[index + 1] for index, token in enumerate(tokens) if token == "LAYER"]
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            status = next((index for index, token in enumerate(tokens)
                           if token in ("PLACED", "FIXED", "COVER")), None)
            centre = None
            if status is not None and "LAYER" in tokens:
                first = tokens.index("LAYER")
                x1, y1, x2, y2 = (int(tokens[first + offset]) for offset in (3, 4, 7, 8))
                centre = ((int(tokens[status + 2]) + (x1 + x2) / 2) / self.unit,
                          (int(tokens[status + 3]) + (y1 + y2) / 2) / self.unit)
            self.pins[tokens[1]] = (use, layers, centre)
        self.blockages = []
        for tokens in self.sections.get("BLOCKAGES", []):
            if tokens[1] != "PLACEMENT" or "RECT" not in tokens:
                continue
            rect = tokens.index("RECT")
            box = tuple(int(tokens[rect + offset]) / self.unit for offset in (2, 3, 6, 7))
            self.blockages.append((box, "SOFT" in tokens or "PARTIAL" in tokens))
        self.nets = {}
        for tokens in self.sections.get("NETS", []):
            self.nets[tokens[1]] = connections(tokens)
        self.supplies = {}
        for tokens in self.sections.get("SPECIALNETS", []):
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else ""
            layers = {tokens[index + 1] for index, token in enumerate(tokens) if token in ("ROUTED", "NEW")}
            self.supplies[tokens[1]] = (use, connections(tokens), layers)
        self.routed_layers = set()
        for tokens in self.sections.get("NETS", []):
            self.routed_layers |= {tokens[index + 1] for index, token in enumerate(tokens)
                                   if token in ("ROUTED", "NEW", "FIXED", "COVER")}


def connections(tokens):
    found = []
    index = 2
    while index + 3 < len(tokens) and tokens[index] == "(":
        found.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return found


class Checker:
    def __init__(self, layout, library, settings):
        self.layout = layout
        self.library = library
        self.settings = settings
        self.results = []
        self.macros = {
            name: (master, place) for name, (master, place) in layout.components.items()
            if library.kind.get(master) == "BLOCK"}

    def report(self, name, passed, detail):
        self.results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def box(self, name):
        master, place = self.layout.components[name]
        width, height = self.library.size[master]
        x, y, orient = place
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        if not self.layout.rows or self.library.site_height is None:
            return None
        return (min(row[0] for row in self.layout.rows), min(row[1] for row in self.layout.rows),
                max(row[0] + row[2] for row in self.layout.rows),
                max(row[1] for row in self.layout.rows) + self.library.site_height)

    def macro_rows(self):
        """Macros of the north and south rows, each sorted west to east."""
        core = self.core()
        rows = {"north": [], "south": []}
        if core is None:
            return rows
        middle = (core[1] + core[3]) / 2
        for name, (_, place) in self.macros.items():
            if place is not None:
                box = self.box(name)
                rows["north" if (box[1] + box[3]) / 2 > middle else "south"].append(name)
        return {side: sorted(names, key=lambda name: self.box(name)[0]) for side, names in rows.items()}

    def turned(self, name):
        return self.macros[name][1] is not None and self.macros[name][1][2] in TURNED

    def band(self):
        rows = self.macro_rows()
        north = [name for name in rows["north"] if not self.turned(name)]
        south = [name for name in rows["south"] if not self.turned(name)]
        if not north or not south:
            return None
        return max(self.box(name)[3] for name in south), min(self.box(name)[1] for name in north)

    def intrusions(self):
        """The part of the band that each turned macro takes, with its halo and strip."""
        core = self.core()
        band = self.band()
        halo = float(self.settings["macro_halo"])
        strip = float(self.settings["tie_strip"])
        found = []
        for side, names in self.macro_rows().items():
            for name in names:
                if not self.turned(name):
                    continue
                x1, y1, x2, y2 = self.box(name)
                x1 = core[0] if x1 - core[0] <= strip + halo else x1 - halo
                x2 = core[2] if core[2] - x2 <= strip + halo else x2 + halo
                if side == "north":
                    found.append((x1, y1 - halo, x2, band[1]))
                else:
                    found.append((x1, band[0], x2, y2 + halo))
        return found

    def placeable(self):
        core = self.core()
        band = self.band()
        area = (core[2] - core[0]) * (band[1] - band[0])
        return area - sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in self.intrusions())

    def channels(self):
        """The spaces of each row: between two macros from the band to the row's outer edge,
        and at a row's end along its macro."""
        core = self.core()
        found = []
        for side, names in self.macro_rows().items():
            boxes = [self.box(name) for name in names]
            edges = [core[0]] + [value for box in boxes for value in (box[0], box[2])] + [core[2]]
            for index in range(len(boxes) + 1):
                west, east = edges[2 * index], edges[2 * index + 1]
                neighbours = boxes[max(0, index - 1):index + 1]
                y1 = max(box[1] for box in neighbours)
                y2 = min(box[3] for box in neighbours)
                found.append((side, index, (west, y1, east, y2)))
        return found

    def cells(self):
        for name, (master, place) in self.layout.components.items():
            kind = self.library.kind.get(master, "")
            if kind.startswith("CORE") and place is not None:
                yield name, master, kind

    def check_outline(self):
        core = self.core()
        band = self.band()
        sram = self.library.size.get(self.settings["sram_master"])
        if core is None or band is None or sram is None:
            return self.report("outline", False, "no rows, no SRAM rows or no SRAM view")
        spaces, orients = row_plan(self.settings, "north_row")
        width = sum(spaces) + sum(sram[1] if orient in TURNED else sram[0] for orient in orients)
        turned = sum(orient in TURNED for side in ("north_row", "south_row")
                     for orient in row_plan(self.settings, side)[1])
        halo = float(self.settings["macro_halo"])
        strip = float(self.settings["tie_strip"])
        intrusion = (sram[1] + strip + halo) * (sram[0] - sram[1] + halo)
        planned = (float(self.settings["cell_area"]) / float(self.settings["utilization_base"])
                   + turned * intrusion) / width
        # The floorplan rounds the band up to the SRAM edge grid and the core to rows.
        slack = float(self.settings["sram_edge_pitch"]) + self.library.site_height
        faults = []
        core_width = core[2] - core[0]
        if abs(core_width - width) > WIDTH_TOLERANCE:
            faults.append(f"core width {core_width:.2f} um, planned {width:.2f}")
        limit = float(self.settings["core_width_max"])
        if core_width > limit:
            faults.append(f"core width {core_width:.2f} um is over {limit:.0f}")
        actual = band[1] - band[0]
        if not planned - 0.01 <= actual <= planned + slack:
            faults.append(f"band {actual:.2f} um, planned {planned:.2f} for {self.settings['cell_area']} um2 of cells")
        height = core[3] - core[1]
        self.report("outline", not faults,
                    f"core {core_width:.2f} x {height:.2f} um, band {actual:.2f} um for {planned:.2f} planned, "
                    f"width at most {limit:.0f}" if not faults else "; ".join(faults))

    def check_utilization(self):
        core = self.core()
        if core is None or not self.macros:
            return self.report("utilization", False, "no rows or no macros in the layout")
        # The placeable area is the band between the SRAM rows less what the turned macros take:
        # the channels hold repair cells only and the tie strips taps and tie cells.
        band = self.band()
        if band is None:
            return self.report("utilization", False, "no two SRAM rows in the layout")
        placeable = self.placeable()
        area = sum(self.library.size[master][0] * self.library.size[master][1]
                   for _, master, kind in self.cells() if kind not in ("CORE WELLTAP", "CORE SPACER"))
        if area == 0:
            return self.report("utilization", False, "the layout has no standard cells")
        utilization = area / placeable
        limit = float(self.settings["utilization_limit"]) + REPAIR_ALLOWANCE
        self.report("utilization", utilization <= limit,
                    f"{100 * utilization:.1f} % ({area:.0f} um2 over {placeable:.0f} um2 placeable), "
                    f"limit {100 * limit:.1f} %, base target {100 * float(self.settings['utilization_base']):.0f} %")

    def banks(self):
        """Line-memory banks of each view, from the settings."""
        return int(self.settings.get("sram_per_view", 4))

    def check_keepouts(self):
        if len(self.macros) != 2 * self.banks() or self.core() is None or self.band() is None:
            return self.report("keepouts", False, f"{len(self.macros)} macros, rows {len(self.layout.rows)}")
        faults = []
        channels = self.channels()
        for side, index, (x1, y1, x2, y2) in channels:
            spaces = row_plan(self.settings, f"{side}_row")[0]
            width = x2 - x1
            if index >= len(spaces) or abs(width - spaces[index]) > WIDTH_TOLERANCE:
                wanted = f"{spaces[index]:.0f}" if index < len(spaces) else "no space"
                faults.append(f"{side} space {index} at x {x1:.2f} is {width:.2f} um wide, not {wanted}")
            covered = any(bx1 <= x1 + 0.01 and by1 <= y1 + 0.01 and bx2 >= x2 - 0.01 and by2 >= y2 - 0.01
                          for (bx1, by1, bx2, by2), soft in self.layout.blockages)
            if not covered:
                faults.append(f"{side} space {index} at x {x1:.2f} y {y1:.2f} has no placement blockage")
        intruders = 0
        for name, master, kind in self.cells():
            if CHANNEL_CELLS.match(master) or ".u_sram." in name or CAPTURE.search(name):
                continue
            x1, y1, x2, y2 = self.box(name)
            for side, index, (cx1, cy1, cx2, cy2) in channels:
                if x1 < cx2 - 0.001 and x2 > cx1 + 0.001 and y1 < cy2 - 0.001 and y2 > cy1 + 0.001:
                    intruders += 1
                    if intruders <= 5:
                        faults.append(f"{name} ({master}) lies in {side} space {index} at x {cx1:.2f}")
        core = self.core()
        strip = float(self.settings["tie_strip"])
        for side, names in self.macro_rows().items():
            for name in names:
                x1, y1, x2, y2 = self.box(name)
                outer = core[3] - y2 if side == "north" else y1 - core[1]
                if outer < strip - 0.01:
                    faults.append(f"{name} is {outer:.2f} um from the core edge")
        self.report("keepouts", not faults,
                    f"{len(channels)} spaces, {intruders} logic cells inside" if not faults else "; ".join(faults))

    def check_pins(self):
        band = self.band()
        rows = self.macro_rows()
        banks = self.banks()
        if self.layout.die is None or band is None or len(rows["north"]) != banks or len(rows["south"]) != banks:
            return self.report("pins", False, f"no die area or no two SRAM rows of {banks}")
        die_x1, die_y1, die_x2, die_y2 = self.layout.die
        # The band meets the west edge above the south row's turned macro and the east edge
        # below the north row's.
        west_low, east_high = band
        for x1, y1, x2, y2 in self.intrusions():
            if x1 <= self.core()[0] + 0.01:
                west_low = max(west_low, y2)
            if x2 >= self.core()[2] - 0.01:
                east_high = min(east_high, y1)
        west_centre = (west_low + band[1]) / 2
        spaces = {(side, index): box for side, index, box in self.channels()}
        north_gap = spaces.get(("north", int(self.settings["north_pin_space"])))
        south_gap = spaces.get(("south", int(self.settings["south_pin_space"])))
        if north_gap is None or south_gap is None:
            return self.report("pins", False, "the pin spaces of the settings are not in the layout")
        horizontal = self.settings["pin_layer_horizontal"]
        vertical = self.settings["pin_layer_vertical"]
        groups = [
            ("pins_west_upper", "west", horizontal, lambda x, y: west_centre <= y <= band[1]),
            ("pins_west_lower", "west", horizontal, lambda x, y: west_low <= y <= west_centre),
            ("pins_east", "east", horizontal, lambda x, y: band[0] <= y <= east_high),
            ("pins_north", "north", vertical, lambda x, y: north_gap[0] <= x <= north_gap[2]),
            ("pins_south", "south", vertical, lambda x, y: south_gap[0] <= x <= south_gap[2]),
        ]
        faults = []
        counted = 0
        for name, (use, layers, place) in sorted(self.layout.pins.items()):
            if use in ("POWER", "GROUND"):
                continue
            group = next((group for group in groups
                          if any(fnmatch.fnmatchcase(name, pattern) for pattern in self.settings[group[0]])), None)
            if group is None or place is None:
                faults.append(f"{name} has no side or no place")
                continue
            x, y = place
            side = min((abs(x - die_x1), "west"), (abs(x - die_x2), "east"),
                       (abs(y - die_y1), "south"), (abs(y - die_y2), "north"))[1]
            _, wanted_side, wanted_layer, inside = group
            if side != wanted_side or not inside(x, y) or layers != [wanted_layer]:
                faults.append(f"{name} is on the {side} edge at {x:.2f} {y:.2f} on {layers}, "
                              f"wanted {wanted_side} on {wanted_layer} within its strip")
            counted += 1
        self.report("pins", not faults and counted > 0,
                    f"{counted} pins on their sides, video pins within the band's strips "
                    f"(west {west_low:.1f} to {band[1]:.1f}, east {band[0]:.1f} to {east_high:.1f} um)"
                    if not faults else "; ".join(faults[:10]))

    def check_macros(self):
        faults = []
        rows = self.macro_rows()
        for prefix_key, side in (("left_view", "north"), ("right_view", "south")):
            prefix = self.settings[prefix_key]
            orients = row_plan(self.settings, f"{side}_row")[1]
            names = [name for name in self.macros if re.match(re.escape(prefix) + r"[./]", name)]
            if len(names) != self.banks():
                faults.append(f"{len(names)} macros under {prefix}, not {self.banks()}")
                continue
            if any(self.macros[name][1] is None for name in names):
                faults.append(f"a macro under {prefix} is not placed")
                continue
            for name in names:
                place = self.macros[name][1]
                if round(place[0] * 1000) % 5 or round(place[1] * 1000) % 5:
                    faults.append(f"{name} is off the manufacturing grid")
            by_name = sorted(names, key=natural_key)
            if by_name != rows[side]:
                faults.append(f"the banks of {prefix} are not the {side} row in index order west to east")
                continue
            for name, orient in zip(by_name, orients):
                if self.macros[name][1][2] != orient:
                    faults.append(f"{name} is in {self.macros[name][1][2]}, not {orient}")
        self.report("macros", not faults and len(self.macros) == 2 * self.banks(),
                    f"{len(self.macros)} macros, left view north and right view south, banks west to east "
                    f"in the settings' orientations" if not faults else "; ".join(faults))

    def check_captures(self):
        """Every read data pin of an SRAM reaches its capture flop within the reach of the
        settings, through one buffer or inverter at most."""
        if "NETS" not in self.layout.sections or len(self.macros) != 2 * self.banks():
            return self.report("captures", False, f"the layout has no nets or not {2 * self.banks()} SRAMs")
        reach = float(self.settings["capture_reach"])
        local = sram_pins(SRAM_LEF, self.settings["sram_master"])
        net_of = {}
        for net, pins in self.layout.nets.items():
            for inst, pin in pins:
                net_of[(inst, pin)] = net
        faults = []
        worst = (0.0, "")
        count = 0
        for name, (master, place) in sorted(self.macros.items()):
            for pin, (direction, _) in self.library.pins[master].items():
                if direction != "OUTPUT" or (name, pin) not in net_of:
                    continue
                x, y = placed_pin(place, self.library.size[master], local[pin])
                flops = []
                for inst, load in self.layout.nets[net_of[(name, pin)]]:
                    if inst == "PIN" or inst == name:
                        continue
                    if re.search(r"__se?df", self.layout.components[inst][0]):
                        flops.append((inst, 0))
                    elif self.single_io(inst) and (inst, self.single_io(inst)[1]) in net_of:
                        for inner, _ in self.layout.nets[net_of[(inst, self.single_io(inst)[1])]]:
                            if inner != "PIN" and re.search(r"__se?df", self.layout.components[inner][0]):
                                flops.append((inner, 1))
                if not flops:
                    continue
                for flop, buffers in flops:
                    x1, y1, x2, y2 = self.box(flop)
                    distance = abs((x1 + x2) / 2 - x) + abs((y1 + y2) / 2 - y)
                    count += 1
                    worst = max(worst, (distance, f"{name}/{pin} to {flop}"))
                    if distance > reach:
                        faults.append(f"{flop} is {distance:.0f} um from {name}/{pin}")
        if count == 0:
            return self.report("captures", False, "no SRAM read data pin reaches a flop")
        self.report("captures", not faults,
                    f"{count} capture flops within {reach:.0f} um of their read data pins, farthest "
                    f"{worst[0]:.0f} um ({worst[1]})" if not faults
                    else f"{len(faults)} capture flops beyond {reach:.0f} um: " + "; ".join(faults[:5]))

    def driver(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if self.port_direction(pin) == "INPUT":
                    return inst, pin
                continue
            master = self.layout.components[inst][0]
            if self.library.pins[master].get(pin, ("", ""))[0] == "OUTPUT":
                return inst, pin
        return None

    def port_direction(self, name):
        for tokens in self.layout.sections.get("PINS", []):
            if tokens[1] == name and "DIRECTION" in tokens:
                return tokens[tokens.index("DIRECTION") + 1]
        return ""

    def single_io(self, inst):
        master = self.layout.components[inst][0]
        pins = self.library.pins[master]
        inputs = [pin for pin, (direction, use) in pins.items() if direction == "INPUT" and use != "POWER"
                  and use != "GROUND"]
        outputs = [pin for pin, (direction, use) in pins.items() if direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and re.search(r"__(clk)?(buf|inv)", master):
            return inputs[0], outputs[0]
        return None

    def check_chains(self):
        if "NETS" not in self.layout.sections:
            return self.report("chains", False, "the layout has no nets")
        net_of = {}
        for net, pins in self.layout.nets.items():
            for inst, pin in pins:
                net_of[(inst, pin)] = net
        flops = sorted(name for name, (master, _) in self.layout.components.items()
                       if re.search(r"__se?df", master))
        clock_cache = {}

        def clock(net, depth=0):
            if net in clock_cache:
                return clock_cache[net]
            root = None
            found = self.driver(net)
            if found and found[0] == "PIN":
                root = found[1]
            elif found and depth < 40:
                inst = found[0]
                master = self.layout.components[inst][0]
                if re.search(r"__s?dlclkp", master) and (inst, "CLK") in net_of:
                    root = clock(net_of[(inst, "CLK")], depth + 1)
                elif self.single_io(inst) and (inst, self.single_io(inst)[0]) in net_of:
                    root = clock(net_of[(inst, self.single_io(inst)[0])], depth + 1)
            clock_cache[net] = root
            return root

        def scan_loads(net, depth=0):
            loads = []
            for inst, pin in self.layout.nets.get(net, []):
                if inst == "PIN":
                    loads.append(("PIN", pin))
                elif pin == "SCD" and inst in flop_set:
                    loads.append((inst, pin))
                elif depth < 20 and self.single_io(inst) and pin == self.single_io(inst)[0]:
                    output = net_of.get((inst, self.single_io(inst)[1]))
                    if output:
                        loads.extend(scan_loads(output, depth + 1))
            return loads

        flop_set = set(flops)
        core_chains = int(self.settings["core_chains"])
        register_chains = int(self.settings["register_chains"])
        scan_in, scan_out = self.settings["scan_in"], self.settings["scan_out"]
        faults = []
        seen = defaultdict(int)
        lengths = defaultdict(list)
        for index in range(core_chains + register_chains):
            wanted = self.settings["core_clock"] if index < core_chains else self.settings["register_clock"]
            net = net_of.get(("PIN", f"{scan_in}[{index}]"))
            chain = []
            ended = False
            while net is not None and len(chain) <= len(flops):
                loads = scan_loads(net)
                flop_loads = [inst for inst, pin in loads if inst != "PIN"]
                ports = [pin for inst, pin in loads if inst == "PIN"]
                if f"{scan_out}[{index}]" in ports and not flop_loads:
                    ended = True
                    break
                if len(flop_loads) != 1:
                    faults.append(f"chain {index} splits or stops after {len(chain)} flops")
                    break
                chain.append(flop_loads[0])
                net = net_of.get((flop_loads[0], "Q"))
            if not ended:
                if not faults or not faults[-1].startswith(f"chain {index} "):
                    faults.append(f"chain {index} does not reach {scan_out}[{index}]")
                continue
            clocks = {clock(net_of.get((inst, "CLK"))) for inst in chain}
            if clocks != {wanted}:
                faults.append(f"chain {index} is clocked by {sorted(str(name) for name in clocks)}, not {wanted}")
            for inst in chain:
                seen[inst] += 1
            lengths[wanted].append(len(chain))
        missing = [name for name in flops if seen[name] == 0]
        repeated = [name for name in flops if seen[name] > 1]
        if missing:
            faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
        if repeated:
            faults.append(f"{len(repeated)} scan flops on two chains")
        for clock_name, counts in lengths.items():
            if max(counts) - min(counts) > 2:
                faults.append(f"chains on {clock_name} range from {min(counts)} to {max(counts)} flops")
        summary = ", ".join(f"{clock_name} {sorted(counts)}" for clock_name, counts in lengths.items())
        self.report("chains", not faults and len(flops) > 0,
                    f"{len(flops)} flops in chains of {summary}" if not faults else "; ".join(faults[:10]))

    def check_layers(self):
        # Signal wires and pins keep to the signal layers; the clock and the supplies may use
        # the clock layers as well.
        order = self.library.layers
        ranges = {}
        for key in ("signal_layers", "clock_layers"):
            low, high = self.settings[key].split("-")
            if low not in order or high not in order:
                return self.report("layers", False, f"unknown layers in {self.settings[key]}")
            ranges[key] = set(order[order.index(low):order.index(high) + 1])
        signal = set()
        for use, layers, _ in self.layout.pins.values():
            if use not in ("POWER", "GROUND"):
                signal |= set(layers)
        clock_nets = {net for net, pins in self.layout.nets.items()
                      if any(pin in ("CLK", "GCLK") or re.search(r"clk", net) for _, pin in pins)}
        other = set()
        for tokens in self.layout.sections.get("NETS", []):
            # A wire is a layer with two points; a layer with one point and a via name is only
            # the via down to a cell pin (li1 to met1, say).
            layers = set()
            for index, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                    end = tokens.index(")", index) if ")" in tokens[index:] else len(tokens) - 1
                    if end + 1 < len(tokens) and tokens[end + 1] == "(":
                        layers.add(tokens[index + 1])
            (other if tokens[1] in clock_nets else signal).update(layers)
        for use, _, layers in self.layout.supplies.values():
            other |= layers
        outside = sorted((signal - ranges["signal_layers"])
                         | (other - ranges["signal_layers"] - ranges["clock_layers"]))
        used = signal | other
        if not used:
            return self.report("layers", False, "the layout has no pins or wires")
        self.report("layers", not outside,
                    f"signals on {', '.join(sorted(signal))} within {self.settings['signal_layers']}, "
                    f"clock and supplies on {', '.join(sorted(other))}" if not outside
                    else f"layers outside the settings' ranges: {', '.join(outside)}")

    def check_supplies(self):
        faults = []
        pin_layer = self.settings["supply_pin_layer"]
        for net, use in ((self.settings["power_net"], "POWER"), (self.settings["ground_net"], "GROUND")):
            if net not in self.layout.supplies or self.layout.supplies[net][0] != use:
                faults.append(f"no {use} net {net}")
                continue
            pin = self.layout.pins.get(net)
            if pin is None or pin[0] != use or set(pin[1]) != {pin_layer}:
                faults.append(f"{net} has no block pins on {pin_layer} alone")
            connected = self.layout.supplies[net][1]
            wildcards = {pin for inst, pin in connected if inst == "*"}
            explicit = set(connected)
            open_pins = 0
            for name, (master, _) in self.layout.components.items():
                for pin, (_, pin_use) in self.library.pins[master].items():
                    if pin_use == use and pin not in wildcards and (name, pin) not in explicit:
                        open_pins += 1
                        if open_pins <= 3:
                            faults.append(f"{name}/{pin} is not on {net}")
            if open_pins > 3:
                faults.append(f"{open_pins} {use.lower()} pins off {net} in all")
            if not self.layout.supplies[net][2]:
                faults.append(f"{net} has no wires")
        self.report("supplies", not faults,
                    f"{self.settings['power_net']} and {self.settings['ground_net']} reach every supply pin"
                    if not faults else "; ".join(faults))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed DEF")
    parser.add_argument("--settings", action="append",
                        help="layout settings, the common ones first and a revision's after them; "
                             "default flow/settings.tcl")
    parser.add_argument("--lef", action="append", help="LEF files; default the kit's")
    parser.add_argument("--only", action="append", choices=CHECKS)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    library = Library(args.lef or [TECH_LEF, CELL_LEF, SRAM_LEF])
    layout = Layout(args.layout)
    unknown = {master for master, _ in layout.components.values() if master not in library.size}
    if unknown:
        sys.exit(f"FAIL layout: masters without a LEF view: {', '.join(sorted(unknown))}")

    checker = Checker(layout, library, settings)
    for name in args.only or CHECKS:
        getattr(checker, f"check_{name}")()
    failed = checker.results.count(False)
    print(f"{len(checker.results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
