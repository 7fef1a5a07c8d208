"""Map the cells of a metal-only ECO onto free spare cells of the base layout.

Each new cell takes the nearest free spare of its function (Manhattan
distance between cell centres) to the cells on its nets: the existing
drivers and loads, and the ECO cells already mapped. Cells with the most
existing neighbours are mapped first. A spare is free when its inputs are
on its cluster's tie net and its output is open.
"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import kit_lefs, read_def, read_lef  # noqa: E402
from spares import function_of  # noqa: E402

SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|clkinv)")


def read_logic(path):
    """Lines of the ECO file: gate, flop and move statements."""
    cells, moves = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        if kind in ("gate", "flop"):
            if len(words) < 4:
                raise SystemExit(f"{path}:{number}: too few fields")
            pins, clock = {}, None
            for field in words[3:]:
                name, _, source = field.partition("=")
                if not source:
                    raise SystemExit(f"{path}:{number}: '{field}' is not PIN=SOURCE")
                if name == "clock":
                    clock = source
                else:
                    pins[name] = source
            if kind == "flop" and clock is None:
                raise SystemExit(f"{path}:{number}: a flop needs clock=INSTANCE/PIN")
            cells.append({"kind": kind, "name": words[1], "function": words[2], "pins": pins,
                          "clock": clock, "line": number})
        elif kind == "move":
            if len(words) != 3:
                raise SystemExit(f"{path}:{number}: move takes INSTANCE/PIN and a new net")
            moves.append((words[1], words[2], number))
        else:
            raise SystemExit(f"{path}:{number}: unknown statement '{kind}'")
    return cells, moves


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net in layout.nets.values():
            for instance, pin in net.connections:
                self.net_of[(instance, pin)] = net.name
                if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                    self.driver[net.name] = (instance, pin)

    def direction(self, instance, pin):
        component = self.layout.components[instance]
        return self.masters[component.master].directions.get(pin, "")

    def pin_net(self, path):
        instance, _, pin = path.rpartition("/")
        if instance not in self.layout.components:
            raise SystemExit(f"no instance {instance} in the base layout")
        net = self.net_of.get((instance, pin))
        if net is None:
            raise SystemExit(f"{path} is on no net in the base layout")
        return net

    def centre(self, instance):
        component = self.layout.components[instance]
        x0, y0, x1, y1 = self.layout.box(component, self.masters)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def clock_root(self, net):
        """The net above the clock tree's buffers that feeds this clock net."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or not CLOCK_BUFFER.match(driver[0]):
                return net
            inputs = [self.net_of.get((driver[0], pin)) for pin, direction
                      in self.masters[self.layout.components[driver[0]].master].directions.items()
                      if direction == "INPUT"]
            net = inputs[0]
        return net


def free_spares(netlist):
    """Free spare cells by function: name, tie net, output pins."""
    spares = {}
    for name, component in netlist.layout.components.items():
        match = SPARE.match(name)
        if not match or match.group(2) in ("tielo", "tiehi"):
            continue
        cluster = match.group(1)
        tie = f"spare_{cluster}_lo"
        directions = netlist.masters[component.master].directions
        free = True
        for pin, direction in directions.items():
            if pin in ("VDD", "VSS"):
                continue
            net = netlist.net_of.get((name, pin))
            if direction == "INPUT" and pin != "CLK" and net != tie:
                free = False
            if direction == "OUTPUT" and net is not None:
                free = False
        if free:
            spares.setdefault(function_of(component.master.split("_ASAP7")[0]), []).append(name)
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logic", help="the ECO's cells")
    parser.add_argument("base", help="final DEF of the base layout")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.base)
    masters = read_lef(kit_lefs(arguments.platform))
    netlist = Netlist(layout, masters)
    cells, moves = read_logic(arguments.logic)
    spares = free_spares(netlist)

    # NETS OF EACH CELL
    new_nets = {}
    for cell in cells:
        for pin, source in cell["pins"].items():
            if "/" not in source:
                if not source.startswith("eco2_"):
                    raise SystemExit(f"line {cell['line']}: new net {source} must begin with eco2_")
                new_nets.setdefault(source, []).append((cell["name"], pin))
    moved_to = {}
    for path, net, number in moves:
        if net not in new_nets:
            raise SystemExit(f"line {number}: {net} is no net of the ECO")
        moved_to.setdefault(net, []).append(path.rpartition("/")[0])
    outputs = {}
    for cell in cells:
        for pin, source in cell["pins"].items():
            if pin in ("Y", "QN"):
                if source in outputs:
                    raise SystemExit(f"{source} has two drivers")
                outputs[source] = cell["name"]
    for net in new_nets:
        if net not in outputs:
            raise SystemExit(f"{net} has no driver in the ECO")

    # NEIGHBOURS
    existing, ecos = {}, {}
    for cell in cells:
        points, partners = [], set()
        for pin, source in cell["pins"].items():
            if "/" in source:
                net = netlist.pin_net(source)
                cell.setdefault("nets", {})[pin] = net
                driver = netlist.driver.get(net)
                if driver:
                    points.append(netlist.centre(driver[0]))
            else:
                cell.setdefault("nets", {})[pin] = source
                points.extend(netlist.centre(name) for name in moved_to.get(source, []))
                partners.update(name for name, _ in new_nets[source] if name != cell["name"])
                if source in outputs and outputs[source] != cell["name"]:
                    partners.add(outputs[source])
        existing[cell["name"]] = points
        ecos[cell["name"]] = partners

    # NEAREST FREE SPARE
    mapped = {}
    clock_root = None
    for cell in sorted(cells, key=lambda cell: -len(existing[cell["name"]])):
        points = list(existing[cell["name"]])
        points.extend(mapped[name][1] for name in ecos[cell["name"]] if name in mapped)
        if not points:
            raise SystemExit(f"{cell['name']}: no neighbour to place it by")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        candidates = spares.get(cell["function"], [])
        if cell["kind"] == "flop":
            clock_root = netlist.clock_root(netlist.pin_net(cell["clock"]))
            candidates = [name for name in candidates
                          if netlist.clock_root(netlist.net_of[(name, "CLK")]) == clock_root]
        if not candidates:
            raise SystemExit(f"{cell['name']}: no free spare {cell['function']}")
        best = min(candidates, key=lambda name: abs(netlist.centre(name)[0] - x) + abs(netlist.centre(name)[1] - y))
        spares[cell["function"]].remove(best)
        centre = netlist.centre(best)
        mapped[cell["name"]] = (best, centre, abs(centre[0] - x) + abs(centre[1] - y))

    # MAP FILE
    lines = [f"# Generated by scripts/eco2_map.py from {arguments.logic} and {arguments.base}; do not edit.",
             "# Cell, function, spare instance, distance from its neighbours' centre in um, pins and nets.",
             "set eco2_cells {"]
    for cell in cells:
        spare, centre, distance = mapped[cell["name"]]
        pins = " ".join("{%s %s}" % (pin, net) for pin, net in cell["nets"].items())
        lines.append("  {%s %s %s %.2f {%s}}" % (cell["name"], cell["function"], spare, distance, pins))
    lines.append("}")
    lines.append("# Existing input pins that move to a new net.")
    lines.append("set eco2_moves {")
    for path, net, _ in moves:
        instance, _, pin = path.rpartition("/")
        lines.append("  {%s %s %s %s}" % (instance, pin, netlist.net_of[(instance, pin)], net))
    lines.append("}")
    if clock_root:
        lines.append(f"# The new register's clock root: {clock_root}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    for cell in cells:
        spare, centre, distance = mapped[cell["name"]]
        print(f"{cell['name']:16} {cell['function']:6} {spare:22} at ({centre[0]:.2f}, {centre[1]:.2f}) um, "
              f"{distance:.2f} um from its neighbours' centre")


if __name__ == "__main__":
    main()
