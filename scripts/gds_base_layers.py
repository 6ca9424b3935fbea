#!/usr/bin/env python3
"""Compare two layouts on every GDS layer below mcon with a hierarchical XOR."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Layers that a metal revision must leave as they are
BASE_LAYERS = (
    ("wells", "64/* 84/23 122/16 44/5 44/16", "nwell, dnwell, pwell and pwelliso are the first masks"),
    ("diffusion", "65/*", "diff and tap are drawn under the gates"),
    ("poly", "66/*", "poly and licon1 are below li1"),
    ("li1", "67/4 67/5 67/10 67/13 67/14 67/15 67/16 67/20 67/23 67/25", "li1 is the last layer under mcon"),
    ("implants", "93/44 94/20 95/20 78/44 125/20 125/44 18/20 11/44 80/20 75/20 74/21 86/20 79/20 92/44",
     "implants and threshold adjusts go in before any contact"),
    ("devices", "82/5 82/20 82/44 82/59 82/64", "bipolar and capacitor markers are front-end device ids"),
    ("markers", "81/* 83/44 90/4 90/20", "area ids, cell text and overlap markers belong to the cells"),
    ("outlines", "235/* 236/0", "cell and die outlines only change with placement"),
    ("mask edits", "22/20 22/21 22/22 22/23 22/24 23/0 23/28 33/24 33/42 33/43 33/44 28/0 28/28",
     "fom and poly mask adds and drops of the SRAM bit cells are front-end"),
    ("placement", "15/0", "placement blockages of the DEF, which the kit's map has no layer for"),
)

# Layers that the metal revision may change
METAL_LAYERS = (
    ("mcon", "67/41 67/44 67/48 67/60", "mcon is the first layer of a metal revision"),
    ("metals", "68/* 69/* 70/* 71/* 72/*", "met1 to met5 and via to via4 with their pins, labels and fill"),
    ("capacitors", "89/44 97/44", "capm and capm2 sit between the top metals"),
    ("redistribution", "74/5 74/13 74/14 74/15 74/16 74/20 74/88 74/89 74/90 74/91 74/92 74/93 "
     "89/32 89/33 89/34 89/35 89/36 89/37 89/38 89/39", "rdl lies over met5"),
    ("pads", "76/* 61/20 85/44 77/20 127/21 127/22", "pad openings, nitride, polyimide and bumps are the last masks"),
    ("inductor", "82/24 82/25 82/26 82/27 82/28", "inductors are drawn in the top metals"),
)

DEFAULT_LYP = "sky130A/libs.tech/klayout/tech/sky130A.lyp"


def parse_table(table):
    entries = []
    for group, spec, _reason in table:
        for item in spec.split():
            layer, datatype = item.split("/")
            entries.append((int(layer), None if datatype == "*" else int(datatype), group))
    return entries


def classify(layer, datatype, entries):
    for entry_layer, entry_datatype, group in entries:
        if entry_layer == layer and entry_datatype in (None, datatype):
            return group
    return None


def kit_names(lyp):
    # Names are only for the report. Without the kit's layer properties the group name is printed.
    names = {}
    try:
        root = ElementTree.parse(lyp).getroot()
    except (OSError, ElementTree.ParseError):
        return names
    for properties in root.iter("properties"):
        name = properties.findtext("name") or ""
        source = (properties.findtext("source") or "").split("@")[0]
        if "/" in source:
            layer, datatype = source.split("/", 1)
            if layer.isdigit() and datatype.isdigit():
                names[(int(layer), int(datatype))] = name.split(" - ")[0]
    return names


def read_layout(path, top_name):
    if not Path(path).is_file():
        raise ValueError(f"{path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells, pick one with --top")
        top = tops[0]
    return layout, top


def layer_keys(layout, top):
    keys = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def compare_layer(key, layouts, store):
    regions = []
    texts = []
    for layout, top in layouts:
        index = layout.layer(db.LayerInfo(*key))
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        texts.append(db.Texts(top.begin_shapes_rec(index), store))

    difference = regions[0] ^ regions[1]
    result = {
        "shapes": [region.count() for region in regions],
        "xor_count": difference.count(),
        "xor_area": difference.area(),
        "xor_box": difference.bbox(),
        "texts": [text.count() for text in texts],
        "text_differ": 0,
    }

    # Texts are compared as small squares that carry their string, so a moved or renamed
    # label counts as well as a missing one.
    if any(result["texts"]):
        same = db.PropertyConstraint.SamePropertiesConstraint
        squares = [text.polygons(1, "text") for text in texts]
        result["text_differ"] = squares[0].not_(squares[1], same).count() + squares[1].not_(squares[0], same).count()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--top", help="top cell of both layouts, else each one's only top cell")
    parser.add_argument("--report", help="also write the lines to this file")
    parser.add_argument("--lyp", help="the kit's layer properties, for the layer names")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    report = None
    start = time.monotonic()

    def say(line):
        print(line, flush=True)
        if report:
            report.write(line + "\n")

    try:
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            report = open(args.report, "w")
        passed, summary = compare(args, say)
    except Exception as error:
        passed, summary = False, f"{type(error).__name__}: {error}"
    say(f"{'PASS' if passed else 'FAIL'} base layers: {summary} ({time.monotonic() - start:.0f} s)")
    if report:
        report.close()
    return 0 if passed else 1


def compare(args, say):
    base_entries = parse_table(BASE_LAYERS)
    metal_entries = parse_table(METAL_LAYERS)
    lyp = args.lyp or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), DEFAULT_LYP)
    names = kit_names(lyp)

    layouts = [read_layout(path, args.top) for path in (args.gds_a, args.gds_b)]
    (layout_a, top_a), (layout_b, top_b) = layouts
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise ValueError(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")
    say(f"top cells {top_a.name} and {top_b.name}, database unit {layout_a.dbu} um")

    keys_a = layer_keys(layout_a, top_a)
    keys_b = layer_keys(layout_b, top_b)

    # Sort the layers
    base, metal, unknown = [], [], []
    for key in sorted(keys_a | keys_b):
        if classify(*key, base_entries):
            base.append(key)
        elif classify(*key, metal_entries):
            metal.append(key)
        else:
            unknown.append(key)

    def label(key):
        group = classify(*key, base_entries) or classify(*key, metal_entries) or "unknown"
        return f"{names.get(key, group)} {key[0]}/{key[1]}"

    # Compare the base layers
    store = db.DeepShapeStore()
    store.threads = args.threads
    square_um = layout_a.dbu * layout_a.dbu
    differ = []
    for key in base:
        result = compare_layer(key, layouts, store)
        shapes_a, shapes_b = result["shapes"]
        texts_a, texts_b = result["texts"]
        alike = result["xor_count"] == 0 and result["text_differ"] == 0
        parts = []
        if shapes_a or shapes_b or not (texts_a or texts_b):
            parts.append(f"shapes {shapes_a} and {shapes_b}, xor {result['xor_count']} shapes "
                         f"{result['xor_area'] * square_um:.3f} um2")
        if result["xor_count"]:
            parts.append(f"within {result['xor_box'].to_dtype(layout_a.dbu)}")
        if texts_a or texts_b:
            parts.append(f"texts {texts_a} and {texts_b}, {result['text_differ']} differ")
        say(f"{'PASS' if alike else 'FAIL'} {label(key)}: {', '.join(parts)}")
        if not alike:
            differ.append(label(key))

    if metal:
        say(f"SKIP metal layers: {', '.join(label(key) for key in metal)}")
    for key in unknown:
        where = "both" if key in keys_a and key in keys_b else Path(args.gds_a if key in keys_a else args.gds_b).name
        say(f"FAIL unknown layer {key[0]}/{key[1]} ({names.get(key, 'not in the kit')}, in {where}): "
            "neither compared nor skipped")

    # Verdict
    problems = []
    if not base:
        problems.append("no layer compared")
    if differ:
        problems.append(f"{len(differ)} of {len(base)} layers differ: {', '.join(differ)}")
    if unknown:
        problems.append(f"unknown layers {' '.join(f'{layer}/{datatype}' for layer, datatype in unknown)}")
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(base)} of {len(base)} alike, {len(metal)} metal layers not compared"


if __name__ == "__main__":
    sys.exit(main())
