#!/usr/bin/env python3
"""Bad input of the pin-edges check: a copy of a DEF with the places of two signal pins swapped,
so that their order along the edge is reversed and nothing else changes."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    places = {}
    for name in (args.first, args.second):
        pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \+ NET [^\n]*\n(?:\s+\+ (?!FIXED|PLACED)[^\n]*\n)*)"
                             r"(\s+\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \w+ ;)", re.M)
        found = list(pattern.finditer(text))
        if len(found) != 1:
            sys.exit(f"swap_pins: pin {name} is found {len(found)} times in {args.layout}")
        places[name] = found[0]
    first, second = places[args.first], places[args.second]
    if first.group(2) == second.group(2):
        sys.exit(f"swap_pins: {args.first} and {args.second} have the same place")
    spans = sorted([(first.start(2), first.end(2), second.group(2)), (second.start(2), second.end(2), first.group(2))])
    swapped = text[:spans[0][0]] + spans[0][2] + text[spans[0][1]:spans[1][0]] + spans[1][2] + text[spans[1][1]:]
    Path(args.out).write_text(swapped)
    print(f"swap_pins: {args.first} and {args.second} swapped in {args.out}")


if __name__ == "__main__":
    main()
