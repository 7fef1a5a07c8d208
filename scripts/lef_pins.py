#!/usr/bin/env python3
"""Compare the pins of two abstracts (LEF), shape by shape.

Each pin's shapes are its layers and rectangles as the LEF gives them. The
comparison passes only when both abstracts have the same pins with the
same shapes; it prints the count of pins and shapes and every difference.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pins_of(path):
    text = Path(path).read_text()
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = sorted(shapes)
    if not pins:
        raise SystemExit(f"lef_pins: no pins in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--ports", action="append", metavar="PATTERN",
                        help="compare only the pins whose names match this pattern (repeatable)")
    args = parser.parse_args()
    reference = pins_of(args.reference)
    candidate = pins_of(args.candidate)
    if args.ports:
        def chosen(pins):
            return {name: shapes for name, shapes in pins.items()
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.ports)}
        reference = chosen(reference)
        candidate = chosen(candidate)
        if not reference:
            raise SystemExit(f"lef_pins: no pin of {args.reference} matches {' '.join(args.ports)}")
    differences = 0
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            print(f"DIFF {name}: missing from {args.candidate}")
        elif name not in reference:
            print(f"DIFF {name}: not in {args.reference}")
        elif reference[name] != candidate[name]:
            print(f"DIFF {name}: {reference[name][:2]} against {candidate[name][:2]}")
        else:
            continue
        differences += 1
    shapes = sum(len(shapes) for shapes in reference.values())
    print(f"pins: {len(reference)} in {args.reference}, {len(candidate)} in {args.candidate}, "
          f"{shapes} shapes in the first")
    if differences:
        print(f"FAIL lef pins: {differences} pins differ")
        return 1
    print("PASS lef pins: every pin has the same shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
