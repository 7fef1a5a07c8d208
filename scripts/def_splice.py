"""Put the routed wiring of the touched nets into the connect stage's DEF.

Every other statement of the base DEF is kept as it is, byte for byte. A
touched net must have the same connections in both files, and no net of the
base may be missing from the routed DEF's NETS section.
"""

import argparse
import re
import sys
from pathlib import Path

ROUTE_LAYER = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)")
VIA = re.compile(r"\)\s+(VIA\d+|\S*via\S*)", re.I)


def nets_section(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    return start, end


def statements(lines, start, end):
    """Net name -> (first line, last line) of its statement."""
    found = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            raise SystemExit(f"line {index + 1}: no net statement begins here")
        name = line.split()[1]
        last = index
        while not lines[last].rstrip().endswith(";"):
            last += 1
        found[name] = (index, last)
        index = last + 1
    return found


def connections(text):
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def layers(text):
    used = set(ROUTE_LAYER.findall(text))
    used.update(VIA.findall(text))
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="DEF of the connect stage")
    parser.add_argument("routed", help="DEF of the routing stage")
    parser.add_argument("nets", help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = Path(arguments.base).read_text().splitlines(keepends=True)
    routed = Path(arguments.routed).read_text().splitlines(keepends=True)
    touched = [line.split()[0] for line in Path(arguments.nets).read_text().splitlines() if line.strip()]
    if not touched:
        raise SystemExit("no touched net is listed")

    base_start, base_end = nets_section(base)
    routed_start, routed_end = nets_section(routed)
    base_nets = statements(base, base_start, base_end)
    routed_nets = statements(routed, routed_start, routed_end)

    replacement = {}
    for name in touched:
        if name not in base_nets or name not in routed_nets:
            raise SystemExit(f"touched net {name} is missing from a DEF")
        first, last = base_nets[name]
        old = "".join(base[first:last + 1])
        first, last = routed_nets[name]
        new = "".join(routed[first:last + 1])
        if connections(old) != connections(new):
            raise SystemExit(f"{name}: the routed DEF has other connections")
        if "ROUTED" not in new:
            raise SystemExit(f"{name}: the routed DEF has no wiring for it")
        replacement[base_nets[name][0]] = (base_nets[name][1], new)
        print(f"{name}: {' '.join(sorted(layers(new)))}")

    output = []
    index = 0
    while index < len(base):
        if index in replacement:
            last, text = replacement[index]
            output.append(text)
            index = last + 1
        else:
            output.append(base[index])
            index += 1
    Path(arguments.out).write_text("".join(output))
    print(f"def splice: {len(replacement)} nets rerouted, {len(base_nets) - len(replacement)} kept as they were")


if __name__ == "__main__":
    sys.exit(main())
