"""Writes the outline, pin, supply and scan chain tables of the routed block as reStructuredText."""

import argparse
import os
import re
import statistics
import sys
from collections import Counter
from pathlib import Path

import layout_db

BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")

# A list of single pins is cut where the pins leave a wider gap than this
# (um). Tracks skipped under the supply straps leave up to 1.4 um inside a
# group.
GROUP_GAP = 1.5

# Edges in the order of the tables. Vertical edges run south to north,
# horizontal ones west to east.
EDGE_TITLES = {
    "west": "West edge, from the south end northward",
    "south": "South edge, from the west end eastward",
    "east": "East edge, from the south end northward",
    "north": "North edge, from the west end eastward",
    "notch_south": "South edge of the notch, from the inner corner eastward",
    "notch_west": "West edge of the notch, from the inner corner northward",
}


class LayoutError(Exception):
    pass


# READING
def declared_counts(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) (\d+) ;", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    return counts


def read_layout(def_path, platform_dir, shape="L"):
    try:
        layout = layout_db.read_def(def_path)
    except (AttributeError, ValueError, IndexError) as error:
        raise LayoutError(f"{def_path}: cannot read the DEF ({error})") from None
    masters = layout_db.read_lef(layout_db.kit_lefs(platform_dir))

    counts = declared_counts(def_path)
    for section, found in (("COMPONENTS", len(layout.components)), ("PINS", len(layout.pins)),
                           ("NETS", len(layout.nets))):
        if section not in counts:
            raise LayoutError(f"{def_path}: no {section} section")
        if counts[section] != found:
            raise LayoutError(f"{def_path}: {section} declares {counts[section]} entries, {found} were read")

    unknown = sorted({c.master for c in layout.components.values() if c.master not in masters})
    if unknown:
        raise LayoutError(f"{def_path}: cells without a LEF view: {', '.join(unknown[:10])}")
    unplaced = [c.name for c in layout.components.values() if not c.status]
    if unplaced:
        raise LayoutError(f"{def_path}: {len(unplaced)} components without a placement, "
                          f"such as {unplaced[0]}")
    shapeless = [p.name for p in layout.pins.values() if not p.shapes]
    if shapeless:
        raise LayoutError(f"{def_path}: pins without a readable shape: {', '.join(shapeless[:10])}")
    for net in layout.nets.values():
        for instance, pin in net.connections:
            if instance == "PIN":
                if pin not in layout.pins:
                    raise LayoutError(f"{def_path}: net {net.name} names a missing pin {pin}")
            elif instance not in layout.components:
                raise LayoutError(f"{def_path}: net {net.name} names a missing instance {instance}")
    try:
        corners = layout_db.outline(layout.die, shape)
    except ValueError as error:
        raise LayoutError(f"{def_path}: {error}") from None
    return layout, masters, corners


# EDGES
def edge_lines(corners, shape="L"):
    x0, xn, x1, y0, yn, y1 = corners
    # name: (axis of the edge line, its coordinate, span along it)
    if shape == "rectangle":
        return {
            "west": ("x", x0, (y0, y1)),
            "south": ("y", y0, (x0, x1)),
            "east": ("x", x1, (y0, y1)),
            "north": ("y", y1, (x0, x1)),
        }
    return {
        "west": ("x", x0, (y0, y1)),
        "south": ("y", y0, (x0, x1)),
        "east": ("x", x1, (y0, yn)),
        "north": ("y", y1, (x0, xn)),
        "notch_south": ("y", yn, (xn, x1)),
        "notch_west": ("x", xn, (yn, y1)),
    }


def place_on_edge(pin, edges, tolerance):
    """Edge, position along it and setback of a pin, or None where no edge or several fit."""
    found = []
    for name, (axis, coordinate, (low, high)) in edges.items():
        fits = True
        setback = 0.0
        position = None
        for _, bx0, by0, bx1, by1 in pin.shapes:
            across_low, across_high, along = ((bx0, bx1, (by0 + by1) / 2) if axis == "x"
                                              else (by0, by1, (bx0 + bx1) / 2))
            distance = 0.0 if across_low <= coordinate <= across_high else \
                min(abs(across_low - coordinate), abs(across_high - coordinate))
            if distance > tolerance or not low - tolerance <= along <= high + tolerance:
                fits = False
                break
            setback = max(setback, distance)
            position = along if position is None else position
        if fits:
            found.append((name, position, setback))
    return found[0] if len(found) == 1 else None


# GROUPS ALONG AN EDGE
def bus_bit(name):
    match = BUS_BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def run_length(names, start, period):
    """Pins from start that repeat the buses of the first period with one index step."""
    bits = [bus_bit(name) for name in names[start:]]
    if len(bits) < 2 * period or any(index is None for _, index in bits[:period]):
        return 0
    if len({base for base, _ in bits[:period]}) != period:
        return 0
    step = None
    length = period
    for offset in range(period, len(bits)):
        base, index = bits[offset]
        previous_base, previous_index = bits[offset - period]
        if index is None or base != previous_base:
            break
        if step is None:
            step = index - previous_index
            if step not in (1, -1):
                break
        elif index - previous_index != step:
            break
        length = offset + 1
    length -= length % period
    return length if length >= 2 * period else 0


def group_pins(placed):
    """Rows of (names, pins) along an edge: bus runs, alternating bus pairs and scalar lists."""
    names = [name for name, _, _, _ in placed]
    groups = []
    scalars = []
    start = 0
    while start < len(names):
        if scalars and placed[start][1] - scalars[-1][1] > GROUP_GAP:
            groups.append((", ".join(name for name, _, _, _ in scalars), scalars))
            scalars = []
        best_period, best_length = 1, 0
        for period in (1, 2):
            length = run_length(names, start, period)
            if length > best_length:
                best_period, best_length = period, length
        if best_length == 0:
            scalars.append(placed[start])
            start += 1
            continue
        if scalars:
            groups.append((", ".join(name for name, _, _, _ in scalars), scalars))
            scalars = []
        members = placed[start:start + best_length]
        buses = []
        for lane in range(best_period):
            lane_bits = [bus_bit(name) for name, _, _, _ in members[lane::best_period]]
            buses.append(f"{lane_bits[0][0]}[{lane_bits[0][1]}:{lane_bits[-1][1]}]")
        label = ", ".join(buses) + (" alternating" if best_period > 1 else "")
        groups.append((label, members))
        start += best_length
    if scalars:
        groups.append((", ".join(name for name, _, _, _ in scalars), scalars))
    return groups


def pitch_text(members):
    """Mean pitch from pin to pin on one layer, with its range where it varies."""
    by_layer = {}
    for _, position, layer, _ in members:
        by_layer.setdefault(layer, []).append(position)
    steps = [b - a for positions in by_layer.values() for a, b in zip(positions, positions[1:])]
    if not steps:
        return ""
    mean = sum(steps) / len(steps)
    if max(steps) - min(steps) < 0.0015:
        return f"{mean:.3f}"
    return f"{mean:.3f} ({min(steps):.3f} to {max(steps):.3f})"


# SCAN CHAINS
class ChainTracer:
    def __init__(self, layout, masters, spare_prefix=""):
        self.layout = layout
        self.masters = masters
        self.spare_prefix = spare_prefix
        self.pin_net = {}
        for net in layout.nets.values():
            for instance, pin in net.connections:
                self.pin_net[(instance, pin)] = net.name

    def master(self, instance):
        return self.layout.components[instance].master

    def reach(self, net_name):
        """Scan inputs and scan_out ports behind a net, through buffers and inverters."""
        found = []
        stack = [(net_name, 0)]
        seen = set()
        while stack:
            name, inversions = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for instance, pin in self.layout.nets[name].connections:
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inversions))
                    continue
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.pin_net.get((instance, "Y"))
                    if output:
                        stack.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        return found

    def clock_root(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return "none"
            driver = None
            for other, pin in self.layout.nets[net].connections:
                if other == "PIN":
                    if self.layout.pins[pin].net == net and pin in ("clk_hi", "clk_lo", "hclk", "scan_clk"):
                        return pin
                    continue
                if self.masters[self.master(other)].directions.get(pin) == "OUTPUT":
                    driver = other
                    break
            if driver is None:
                return "none"
            master = self.master(driver)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net.get((driver, "A"))
            elif CLOCK_GATE.match(master):
                net = self.pin_net.get((driver, "CLK"))
            else:
                return driver
        return "none"

    def chains(self):
        inputs = sorted((p for p in self.layout.pins if p.startswith("scan_in[")), key=lambda p: bus_bit(p)[1])
        chained = set()
        rows = []
        for port in inputs:
            number = bus_bit(port)[1]
            net = self.layout.pins[port].net
            flops = []
            inverters = 0
            while True:
                found = self.reach(net)
                if len(found) != 1:
                    where = f"after {flops[-1]}" if flops else f"from {port}"
                    raise LayoutError(f"chain {number}: {len(found)} scan inputs or outputs {where}")
                kind, name, inversions = found[0]
                inverters += inversions
                if kind == "port":
                    if name != f"scan_out[{number}]":
                        raise LayoutError(f"chain {number} ends at {name}")
                    break
                if name in chained:
                    raise LayoutError(f"chain {number} meets {name} a second time")
                chained.add(name)
                flops.append(name)
                net = self.pin_net.get((name, "QN"))
                if net is None:
                    raise LayoutError(f"chain {number}: {name} drives nothing from QN")
            if not flops:
                raise LayoutError(f"chain {number} holds no flop")
            # Every scan flop shifts out on QN, so each one inverts as well.
            inverted = (len(flops) + inverters) % 2 == 1
            rows.append((number, len(flops), inverters, inverted, self.clock_root(flops[0])))
        scan_flops = [c.name for c in self.layout.components.values() if SCAN_FLOP.match(c.master)]
        spares = {name for name in scan_flops if self.spare_prefix and name.startswith(self.spare_prefix)}
        chained_spares = sorted(spares & chained)
        if chained_spares:
            raise LayoutError(f"{len(chained_spares)} spare flops are on a chain, such as {chained_spares[0]}")
        loose = [name for name in scan_flops if name not in chained and name not in spares]
        if loose:
            raise LayoutError(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
        return rows


# OUTPUT
def list_table(title, heads, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [heads] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def pin_map(by_edge, edges, pitches):
    """Summary of each edge that has pins: count, layers, span and the
    tracks of each layer that a pin has to itself over the span."""
    rows = []
    for edge, pins in by_edge.items():
        if not pins:
            continue
        positions = sorted(position for _, position, _, _ in pins)
        span = positions[-1] - positions[0]
        per_layer = Counter(layer for _, _, layer, _ in pins)
        tracks = ", ".join(f"{layer} {span / count / pitches[layer]:.1f}" if layer in pitches and count > 1
                           else f"{layer} -" for layer, count in sorted(per_layer.items()))
        axis = "y" if edges[edge][0] == "x" else "x"
        rows.append([edge.replace("_", " ").capitalize(), str(len(pins)),
                     "/".join(sorted(per_layer)), f"{axis} = {positions[0]:.3f}", f"{axis} = {positions[-1]:.3f}",
                     f"{span:.3f}", tracks])
    return list_table("Pin map", ["Edge", "Pins", "Layers", "From (um)", "To (um)", "Span (um)",
                                  "Tracks per pin on a layer"], rows, [10, 8, 10, 14, 14, 10, 24]) + [
        "Tracks per pin is the span divided among the pins of one layer, counted in that layer's tracks.", ""]


def literal(text):
    return ", ".join(f"``{part.strip()}``" for part in text.replace(" alternating", "").split(",")) + \
        (" (alternating)" if text.endswith(" alternating") else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("--output", required=True, help="reStructuredText fragment to write")
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--edge-tolerance", type=float, default=0.25,
                        help="largest gap in um between a pin and the edge it is counted on")
    parser.add_argument("--settings-folders", default=os.environ.get("FLOW_SETTINGS", ""),
                        help="folders of settings read after flow/settings, as FLOW_SETTINGS gives them")
    parser.add_argument("--spare-prefix",
                        help="scan flops whose names begin with this are spares and stand on no chain; "
                        "by default the settings' spare_prefix, if any")
    arguments = parser.parse_args()
    if not arguments.platform_dir:
        parser.error("give --platform-dir or set PLATFORM_DIR")

    try:
        try:
            settings = layout_db.read_flow_settings(["common", "floorplan"],
                                                    layout_db.settings_folders(arguments.settings_folders))
            shape = layout_db.outline_of(settings)
        except ValueError as error:
            raise LayoutError(str(error)) from None
        spare_prefix = settings.get("spare_prefix", "") if arguments.spare_prefix is None else arguments.spare_prefix
        layout, masters, corners = read_layout(arguments.def_file, arguments.platform_dir, shape)
        x0, xn, x1, y0, yn, y1 = corners
        edges = edge_lines(corners, shape)

        # SIGNAL PINS BY EDGE
        by_edge = {name: [] for name in edges}
        stray = []
        for pin in layout.pins.values():
            if pin.use in ("POWER", "GROUND"):
                continue
            placed = place_on_edge(pin, edges, arguments.edge_tolerance)
            if placed is None:
                stray.append(pin.name)
                continue
            edge, position, setback = placed
            layers = [shape[0] for shape in pin.shapes]
            by_edge[edge].append((pin.name, position, layers[0], setback))
        if stray:
            raise LayoutError(f"pins on no edge, or on more than one ({len(stray)}): {', '.join(sorted(stray)[:10])}")

        # SUPPLY STRAPS
        supplies = []
        for pin in sorted((p for p in layout.pins.values() if p.use in ("POWER", "GROUND")), key=lambda p: p.name):
            layers = sorted({shape[0] for shape in pin.shapes})
            centres = sorted((shape[1] + shape[3]) / 2 for shape in pin.shapes)
            widths = sorted({round(shape[3] - shape[1], 4) for shape in pin.shapes})
            spans = Counter((round(shape[2], 3), round(shape[4], 3)) for shape in pin.shapes)
            supplies.append((pin.name, layers, len(pin.shapes), widths, centres, spans))
        if not supplies:
            raise LayoutError("no supply pins")

        chains = ChainTracer(layout, masters, spare_prefix).chains()
        spare_flops = sum(1 for c in layout.components.values()
                          if spare_prefix and c.name.startswith(spare_prefix) and SCAN_FLOP.match(c.master))
    except LayoutError as error:
        print(f"integration tables: {error}", file=sys.stderr)
        return 1

    # OUTLINE
    lines = [".. Generated by scripts/integration_tables.py from the routed DEF. Regenerate it with",
             "   make integration-tables rather than editing it.", ""]
    points = [[f"{index + 1}", f"{x:.3f}", f"{y:.3f}"] for index, (x, y) in enumerate(layout.die)]
    lines += list_table("Die outline (um)", ["Point", "x", "y"], points, [20, 40, 40])
    if shape == "rectangle":
        lines += [f"The die is a rectangle of {x1 - x0:.3f} by {y1 - y0:.3f} um. "
                  f"Its area is {layout_db.polygon_area(layout.die):.1f} um2.", ""]
    else:
        lines += [f"The die is {x1 - x0:.3f} by {y1 - y0:.3f} um with a notch of {x1 - xn:.3f} by "
                  f"{y1 - yn:.3f} um in its northeast corner, from x = {xn:.3f} to {x1:.3f} um and from "
                  f"y = {yn:.3f} to {y1:.3f} um. Its area is {layout_db.polygon_area(layout.die):.1f} um2.", ""]

    # PINS
    counts = {edge: len(pins) for edge, pins in by_edge.items()}
    lines += [f"The block has {sum(counts.values())} signal pins. Positions are pin centres along the edge, "
              "and the pitch is from one pin to the next on the same layer. The setback is the gap between a "
              "pin and the die edge.", ""]
    if shape == "rectangle":
        lines += pin_map(by_edge, edges, layout_db.read_layer_pitches(layout_db.kit_lefs(arguments.platform_dir)[0]))
    for edge, pins in by_edge.items():
        if not pins:
            lines += [f"The {EDGE_TITLES[edge].split(',')[0].lower()} has no signal pins.", ""]
            continue
        pins.sort(key=lambda item: item[1])
        rows = []
        for label, members in group_pins(pins):
            positions = [position for _, position, _, _ in members]
            layers = []
            for _, _, layer, _ in members:
                if layer not in layers:
                    layers.append(layer)
            setback = max(setback for _, _, _, setback in members)
            rows.append([literal(label), str(len(members)), "/".join(layers), f"{positions[0]:.3f}",
                         f"{positions[-1]:.3f}", pitch_text(members), f"{setback:.3f}"])
        axis = "y" if edges[edge][0] == "x" else "x"
        lines += list_table(f"{EDGE_TITLES[edge]} ({len(pins)} pins)",
                            ["Pins", "Count", "Layers", f"From {axis} (um)", f"To {axis} (um)", "Pitch on a layer (um)",
                             "Setback (um)"], rows, [34, 8, 10, 12, 12, 14, 10])

    # SUPPLY
    rows = []
    for name, layers, count, widths, centres, spans in supplies:
        steps = [b - a for a, b in zip(centres, centres[1:])]
        pitch = f"{statistics.median(steps):.3f}" if steps else ""
        span_text = ", ".join(f"{number} from y = {low:.3f} to {high:.3f}"
                              for (low, high), number in sorted(spans.items()))
        rows.append([f"``{name}``", "/".join(layers), str(count), "/".join(f"{w:.3f}" for w in widths), pitch,
                     f"{centres[0]:.3f} to {centres[-1]:.3f}", span_text])
    lines += list_table("Supply pins (straps run north to south)",
                        ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres in x (um)", "Straps in y (um)"],
                        rows, [8, 8, 8, 10, 10, 18, 38])

    # SCAN
    rows = [[str(number), f"``scan_in[{number}]``", f"``scan_out[{number}]``", str(length), str(inverters),
             "inverted" if inverted else "true", f"``{root}``"]
            for number, length, inverters, inverted, root in chains]
    lengths = [length for _, length, _, _, _ in chains]
    lines += list_table(f"Scan chains ({len(chains)} chains, {sum(lengths)} flops)",
                        ["Chain", "Input", "Output", "Flops", "Inverters", "Output polarity", "Clock root"],
                        rows, [8, 14, 14, 8, 10, 12, 34])
    lines += ["Every scan flop shifts out of its inverting output, so a chain returns the shifted bit inverted "
              "when its flops and inverters together are odd in number.", ""]
    if spare_flops:
        lines += [f"The {spare_flops} spare flops (``{spare_prefix}*``) are on no chain.", ""]

    Path(arguments.output).write_text("\n".join(lines))
    if shape == "rectangle":
        print(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, rectangle")
    else:
        print(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, notch {x1 - xn:.3f} x {y1 - yn:.3f} um")
    print("signal pins: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    for name, layers, count, widths, centres, _ in supplies:
        print(f"{name}: {count} straps on {'/'.join(layers)}")
    print(f"scan chains: {len(chains)}, lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops")
    if spare_flops:
        print(f"spare flops on no chain: {spare_flops}")
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
