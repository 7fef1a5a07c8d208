#!/usr/bin/env python3
"""Abstract LEF of the block with its obstructions cut to the die outline, an L or a rectangle."""

import argparse
import sys
from pathlib import Path


def read_outline(path):
    facts = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words:
            facts[words[0]] = words[1:]
    units = float(facts["units"][0])
    values = [int(value) / units for value in facts["die"]]
    points = list(zip(values[0::2], values[1::2]))
    if len(points) > 2 and points[-1] == points[0]:
        # The database closes a rectangle's ring with its first point again
        points = points[:-1]
    if len(points) == 2:
        # A rectangle given by two corners, as in a DEF's DIEAREA
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points, facts["top_layer"][0]


def rectangles(points):
    """Slabs of a rectilinear polygon, as (x0, y0, x1, y1), by the even-odd rule."""
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    upright = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0] and a[1] != b[1]]
    levels = sorted({y for _, y0, y1 in upright for y in (y0, y1)})
    boxes = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in upright if y0 < middle < y1)
        for x0, x1 in zip(crossings[0::2], crossings[1::2]):
            boxes.append((x0, low, x1, high))
    return boxes


def area(points):
    return abs(sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))) / 2


def inside(boxes, x0, y0, x1, y1):
    """Whether the rectangle lies within the union of the slabs, which do not overlap."""
    covered = sum(max(0.0, min(x1, bx1) - max(x0, bx0)) * max(0.0, min(y1, by1) - max(y0, by0))
                  for bx0, by0, bx1, by1 in boxes)
    return abs(covered - (x1 - x0) * (y1 - y0)) < 1e-9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw_lef")
    parser.add_argument("outline")
    parser.add_argument("output")
    args = parser.parse_args()

    points, top_layer = read_outline(args.outline)
    boxes = rectangles(points)
    if abs(sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) - area(points)) > 1e-6:
        print(f"the die polygon {points} does not split into rectangles")
        return 1
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    bounding = (min(xs), min(ys), max(xs), max(ys))

    lines = Path(args.raw_lef).read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        print(f"{args.raw_lef}: no OBS")
        return 1
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == "END")

    # OBSTRUCTIONS
    # Each layer up to the top routing layer is closed over the die, and an
    # L's notch and the layers above are left to the top. The tool closes
    # the whole bounding box, which is checked here before it is cut. A
    # rectangle is its own bounding box.
    layers = []
    layer = None
    for line in lines[start + 1:end]:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.append(layer)
        elif words[:1] == ["RECT"]:
            rect = tuple(float(value) for value in words[1:5])
            if any(abs(a - b) > 1e-6 for a, b in zip(rect, bounding)):
                print(f"{args.raw_lef}: obstruction {rect} on {layer} is not the bounding box {bounding}")
                return 1
        elif words:
            print(f"{args.raw_lef}: cannot read obstruction line '{line.strip()}'")
            return 1
    if top_layer not in layers:
        print(f"{args.raw_lef}: no obstruction on the top routing layer {top_layer}")
        return 1
    kept = layers[:layers.index(top_layer) + 1]
    obstruction = ["  OBS"]
    for layer in kept:
        obstruction.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in boxes:
            obstruction.append(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
    obstruction.append("  END")

    # Every pin shape must lie on the die.
    pin = None
    outside = []
    for line in lines[:start]:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["RECT"] and pin is not None:
            rect = tuple(float(value) for value in words[1:5])
            if not inside(boxes, *rect):
                outside.append(f"{pin} {rect}")
    if outside:
        for entry in outside[:20]:
            print(f"pin shape off the outline: {entry}")
        return 1

    text = "\n".join(lines[:start] + obstruction + lines[end + 1:]) + "\n"
    Path(args.output).write_text(text)
    print(f"{args.output}: outline {len(points)} corners in {len(boxes)} rectangle{'s' if len(boxes) != 1 else ''}, "
          f"obstructions on {' '.join(kept)}, left open {' '.join(layers[len(kept):]) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
