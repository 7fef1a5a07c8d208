#!/usr/bin/env python3
"""Broken copies of the views, on which the read-back must fail."""

import argparse
import re
import sys
from pathlib import Path


def move_pin(source, pin, distance, output):
    """Moves every shape of one LEF pin by distance along the edge that it sits on."""
    lines = Path(source).read_text().splitlines()
    inside = False
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            # A pin is narrow along its edge and deeper into the block.
            if x1 - x0 < y1 - y0:
                x0, x1 = x0 + distance, x1 + distance
            else:
                y0, y1 = y0 + distance, y1 + distance
            lines[number] = f"        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"
            moved += 1
    if not moved:
        print(f"{source}: no shapes of pin {pin}")
        return 1
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"{output}: {moved} shapes of {pin} moved by {distance} um")
    return 0


def stretch_arc(source, pin, timing_type, delta, output):
    """Adds delta to every value of the timing groups of the given type at one pin."""
    text = Path(source).read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        print(f"{source}: no pin {pin}")
        return 1
    following = text.find("pin(", start + 1)
    following = len(text) if following < 0 else following
    body = text[start:following]
    groups = body.split("timing()")
    changed = 0
    for index, group in enumerate(groups):
        if f"timing_type : {timing_type};" in group:
            groups[index] = re.sub(
                r"values\(([^)]*)\)",
                lambda match: "values(" + re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                                                 lambda number: f"{float(number.group(0)) + delta:g}",
                                                 match.group(1)) + ")",
                group)
            changed += 1
    if not changed:
        print(f"{source}: pin {pin} has no {timing_type} arc")
        return 1
    Path(output).write_text(text[:start] + "timing()".join(groups) + text[following:])
    print(f"{output}: {changed} {timing_type} groups of {pin} longer by {delta}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("source")
    lef.add_argument("pin")
    lef.add_argument("distance", type=float)
    lef.add_argument("output")
    lib = commands.add_parser("lib")
    lib.add_argument("source")
    lib.add_argument("pin")
    lib.add_argument("timing_type")
    lib.add_argument("delta", type=float)
    lib.add_argument("output")
    args = parser.parse_args()
    if args.command == "lef":
        return move_pin(args.source, args.pin, args.distance, args.output)
    return stretch_arc(args.source, args.pin, args.timing_type, args.delta, args.output)


if __name__ == "__main__":
    sys.exit(main())
