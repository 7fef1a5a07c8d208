#!/usr/bin/env python3
"""Choose the delay cells that bring each forwarded clock to the registers' mean."""
import argparse
import json
import re
import sys
from pathlib import Path


def read_table(path):
    text = Path(path).read_text()
    header = dict(re.findall(r"^(mode|corner) (\S+)$", text, re.M))
    if set(header) != {"mode", "corner"}:
        raise SystemExit(f"forwarded_align: {path} has no mode or corner line")
    differences = {}
    for port, late in re.findall(r"^difference +(\S+) +rise +\S+ +(\S+)$", text, re.M):
        try:
            differences[port] = float(late)
        except ValueError:
            raise SystemExit(f"forwarded_align: {path}: {port} reads {late!r}, not a number")
    if not differences:
        raise SystemExit(f"forwarded_align: {path} has no rising difference")
    return header["mode"], header["corner"], differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ps either side of the mean")
    parser.add_argument("--nominal", type=float, nargs=2, metavar=("SS", "FF"), required=True,
                        help="one delay cell's delay in ps at SS and FF, until a round has measured it")
    parser.add_argument("--state", required=True, help="this alignment's earlier rounds (JSON)")
    parser.add_argument("--port", dest="ports", action="append", required=True)
    parser.add_argument("--max-cells", type=int, default=8)
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    # MEASURED DIFFERENCES
    measured = {}
    for path in args.tables:
        mode, corner, differences = read_table(path)
        for port in args.ports:
            if port not in differences:
                raise SystemExit(f"forwarded_align: {path} lacks {port}")
            measured.setdefault(port, {})[f"{mode} {corner}"] = differences[port]
    corners = sorted({key.split()[1] for values in measured.values() for key in values})
    modes = sorted({key.split()[0] for values in measured.values() for key in values})
    if corners != ["FF", "SS"] or len(modes) < 2:
        raise SystemExit(f"forwarded_align: tables cover modes {modes} and corners {corners}, "
                         "not both rate modes at SS and FF")

    state_path = Path(args.state)
    state = json.loads(state_path.read_text()) if state_path.exists() else {"rounds": []}
    previous = state["rounds"][-1] if state["rounds"] else None

    # CELLS OF THIS ROUND
    # A cell's delay at each corner is taken from the last round's change
    # where that round added cells to the port, else from the nominal values.
    chosen = {}
    for port in args.ports:
        values = measured[port]
        worst = max(abs(value) for value in values.values())
        print(f"{port}: " + ", ".join(f"{key} {value:+.1f} ps" for key, value in sorted(values.items())),
              file=sys.stderr)
        if worst <= args.tolerance:
            continue
        late = [key for key, value in values.items() if value > args.tolerance]
        if late:
            raise SystemExit(f"forwarded_align: {port} is later than the mean by more than "
                             f"{args.tolerance} ps at {', '.join(late)}; cells cannot be taken off")
        delay = {"SS": args.nominal[0], "FF": args.nominal[1]}
        if previous and previous["cells"].get(port):
            count = previous["cells"][port]
            for corner in delay:
                steps = [(values[key] - previous["measured"][port][key]) / count
                         for key in values if key.endswith(corner)]
                delay[corner] = sum(steps) / len(steps)
            if min(delay.values()) <= 0:
                raise SystemExit(f"forwarded_align: {port} did not move with its last {count} cells")
        best = min(range(1, args.max_cells + 1),
                   key=lambda cells: max(abs(value + cells * delay[key.split()[1]])
                                         for key, value in values.items()))
        chosen[port] = best
        print(f"{port}: {best} cells at {delay['SS']:.1f} / {delay['FF']:.1f} ps (SS / FF)", file=sys.stderr)

    state["rounds"].append({"measured": measured, "cells": chosen})
    state_path.write_text(json.dumps(state, indent=1) + "\n")
    print(" ".join(f"{port} {cells}" for port, cells in chosen.items()))


if __name__ == "__main__":
    main()
