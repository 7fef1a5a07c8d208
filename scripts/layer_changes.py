"""Layers whose signal wiring differs between two DEFs of one die.

For every net, the wires and vias of each layer are compared as sets of
segments, so that a net whose statement was only written again in another
order counts as unchanged. Prints each layer that changed with the number
of nets that changed on it, and the nets whose connections changed.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def cut_layer(via):
    """The kit's vias are named by the metals they join: VIA12 is on V1."""
    match = re.match(r"VIA(\d)(\d)", via, re.I)
    return f"V{match.group(1)}" if match else via


def nets(path):
    """Net name -> (connections, {layer: set of wiring items})."""
    text = Path(path).read_text()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    found = {}
    for statement in text[start:end].split(";")[:-1]:
        statement = statement.strip()
        if not statement.startswith("-"):
            statement = statement[statement.find("-"):] if "-" in statement else ""
            if not statement:
                continue
        head, _, wiring = statement.partition("+ ROUTED")
        name = head.split()[1]
        connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])))
        layers = defaultdict(set)
        for piece in re.split(r"\bNEW\b", wiring) if wiring else []:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            points = []
            last = None
            for x, y in POINT.findall(piece):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            vias = re.findall(r"\)\s+([A-Za-z]\w*)", piece)
            rects = re.findall(r"RECT\s*\(([^)]*)\)", piece)
            for a, b in zip(points, points[1:]):
                layers[layer].add(("wire", min(a, b), max(a, b)))
            for rect in rects:
                layers[layer].add(("rect", points[0] if points else None, rect.strip()))
            for via in vias:
                if via in ("RECT", "MASK", "VIRTUAL"):
                    continue
                layers[cut_layer(via)].add(("via", via, points[-1] if points else None))
        found[name] = (connections, dict(layers))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--held", default="", help="comma-separated layers that must not change")
    arguments = parser.parse_args()
    before = nets(arguments.before)
    after = nets(arguments.after)

    changed = Counter()
    rewired = []
    for name in sorted(set(before) | set(after)):
        old_connections, old_layers = before.get(name, ((), {}))
        new_connections, new_layers = after.get(name, ((), {}))
        if old_connections != new_connections:
            rewired.append(name)
        for layer in set(old_layers) | set(new_layers):
            if old_layers.get(layer, set()) != new_layers.get(layer, set()):
                changed[layer] += 1
    print(f"nets: {len(before)} before, {len(after)} after, {len(rewired)} with other connections")
    for layer in sorted(changed, key=lambda name: (re.sub(r"\d", "", name), int(re.sub(r"\D", "", name) or 0))):
        print(f"layer {layer}: {changed[layer]} nets changed")
    if not changed:
        print("no layer changed")
    held = [layer for layer in arguments.held.split(",") if layer]
    broken = [layer for layer in held if changed[layer]]
    if broken:
        print(f"FAIL held layers changed: {' '.join(broken)}")
        return 1
    if held:
        print(f"held layers unchanged: {' '.join(held)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
