#!/usr/bin/env python3
"""Timing model of the block with the constraints' derates applied to its delay arcs."""

import argparse
import re
import sys
from pathlib import Path

# The layout tool's timing model carries the derates in its setup and hold
# arcs, but leaves them out of its clock-to-output and combinational arcs,
# which then read 5% fast late and 5% slow early against the flat block. The
# delay tables of those arcs are scaled here: a group with an sdf_cond holds
# the early times, the other the late ones.
DELAY_ARCS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
DELAY_TABLES = re.compile(r"(cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{\s*values\s*)\(([^)]*)\)")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def derates(sdc):
    found = {}
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
        if match:
            if match.group(1) in found:
                raise ValueError(f"{sdc}: two global {match.group(1)} derates")
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        raise ValueError(f"{sdc}: no global early and late derates")
    return found


def groups(text):
    """Spans of every timing() group, by its braces."""
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        depth = 0
        for at in range(match.end() - 1, len(text)):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), at + 1
                    break
        else:
            raise ValueError(f"timing group at offset {match.start()} never closes")


def scale(group, factor):
    def table(match):
        values = NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.3f}", match.group(2))
        return f"{match.group(1)}({values})"
    return DELAY_TABLES.subn(table, group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw_lib")
    parser.add_argument("sdc")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        factors = derates(args.sdc)
        text = Path(args.raw_lib).read_text()
        pieces = []
        last = 0
        counts = {"early": 0, "late": 0}
        for start, end in groups(text):
            group = text[start:end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if kind and kind.group(1) in DELAY_ARCS:
                side = "early" if "sdf_cond" in group else "late"
                group, tables = scale(group, factors[side])
                if tables == 0:
                    raise ValueError(f"a {kind.group(1)} group at offset {start} has no delay table")
                counts[side] += 1
            pieces.append(text[last:start])
            pieces.append(group)
            last = end
        pieces.append(text[last:])
    except (OSError, ValueError) as error:
        print(error)
        return 1
    if not counts["early"] or counts["early"] != counts["late"]:
        print(f"{args.raw_lib}: {counts['early']} early and {counts['late']} late delay groups, expected pairs")
        return 1
    Path(args.output).write_text("".join(pieces))
    print(f"{args.output}: {counts['late']} delay arcs scaled by {factors['late']:g} late "
          f"and {factors['early']:g} early")
    return 0


if __name__ == "__main__":
    sys.exit(main())
