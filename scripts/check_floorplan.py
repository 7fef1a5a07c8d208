#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402
from utilization import core_corners, utilization  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ["common", "floorplan", "macros", "pins", "scan", "place", "checks"]

INGRESS_ORDER = [("s_axis_tdata", 512), ("s_axis_tuser", 36), ("s_axis_tvalid", 0),
                 ("s_axis_tlast", 0), ("s_axis_tready", 0), ("s_axis_aclk", 0)]
MATCH_ORDER = [("m_axis_tvalid", 0), ("m_axis_tlast", 0), ("m_axis_tready", 0), ("m_axis_aclk", 0),
               ("m_axis_tdata", 128)]
SOUTH_PORTS = ["h*", "clk_hi", "clk_lo", "clk_sel", "rst_n", "scan_*", "test_mode"]
CLOCK_PORTS = ["test_mode", "scan_clk", "clk_lo", "clk_sel", "rst_n", "clk_hi", "hclk"]
# The pin stage centres the clock group on a trial placement's registers,
# which the placement behind it moves by a few um, so the check allows this
# much between the group's centre and the placed registers' centre.
CLOCK_CENTRE_TOLERANCE = 5.0
REGISTERS = ["DFF*", "SDF*"]
CLOCK_THROUGH = {"BUF*": "A", "HB*": "A", "INV*": "A", "CKINV*": "A", "ICG*": "CLK"}
DATA_THROUGH = {"BUF*": "A", "HB*": "A", "INV*": "A", "CKINV*": "A"}
TOLERANCE = 0.002


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if not passed:
            self.failures += 1

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


class Netlist:
    """Connectivity of the DEF with pin directions from the LEF."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net in layout.nets.values():
            for instance, pin in net.connections:
                self.net_of[(instance, pin)] = net.name
        self.port_net = {pin.name: pin.net for pin in layout.pins.values()}

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        master = self.masters[self.layout.components[instance].master]
        return master.directions.get(pin, "INPUT")

    def driver(self, net_name):
        net = self.layout.nets.get(net_name)
        if net is None:
            return None
        for instance, pin in net.connections:
            if instance == "PIN":
                if self.direction_of_port(pin) == "INPUT":
                    return ("PIN", pin)
            elif self.direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def direction_of_port(self, name):
        pin = self.layout.pins.get(name)
        return "INPUT" if pin is not None and self.driver_is_outside(name) else "OUTPUT"

    def driver_is_outside(self, name):
        net = self.layout.nets.get(self.port_net.get(name, ""))
        if net is None:
            return True
        for instance, pin in net.connections:
            if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                return False
        return True

    def loads(self, net_name):
        net = self.layout.nets.get(net_name)
        if net is None:
            return []
        return [(i, p) for i, p in net.connections if i != "PIN" and self.direction(i, p) != "OUTPUT"]

    def scan_successors(self, net_name, scan, out_port):
        """Scan inputs and the scan output reached from a net through buffers and inverters."""
        flops = []
        reached_out = False
        pending = [net_name]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net not in self.layout.nets:
                continue
            seen.add(net)
            if any(i == "PIN" and p == out_port for i, p in self.layout.nets[net].connections):
                reached_out = True
            for instance, pin in self.loads(net):
                if pin == "SI" and instance in scan:
                    flops.append(instance)
                elif matches(self.master(instance), list(DATA_THROUGH)) and pin == "A":
                    pending.append(self.net_of.get((instance, "Y"), ""))
        return flops, reached_out

    def master(self, instance):
        return self.layout.components[instance].master

    def trace_back(self, net_name, through):
        """Follows a net back through the given cells to its root cell or port."""
        for _ in range(64):
            driver = self.driver(net_name)
            if driver is None:
                return None
            instance, _pin = driver
            if instance == "PIN":
                return ("PIN", _pin)
            master = self.master(instance)
            follow = next((pin for pattern, pin in through.items()
                           if fnmatch.fnmatchcase(master, pattern)), None)
            if follow is None:
                return (instance, master)
            net_name = self.net_of.get((instance, follow))
            if net_name is None:
                return None
        return None


def in_order(groups):
    order = []
    for base, width in groups:
        order += [f"{base}[{i}]" for i in range(width)] if width else [base]
    return order


def check_utilization(report, layout, masters, settings, shape="L"):
    if shape == "rectangle":
        figures = utilization(layout, masters, float(settings["core_margin"]), shape)
        report.figure("utilization_rect_pct", f"{figures['utilization_rect_pct']:.1f}")
        report.figure("cell_area_um2", f"{figures['cell_um2']:.0f}")
        low, high = (float(v) for v in settings["utilization_range"])
        value = figures["utilization_rect_pct"]
        report.check("utilization over the rectangle", low <= value <= high,
                     f"{value:.1f} % against {low:g} to {high:g} %")
        return
    figures = utilization(layout, masters, float(settings["core_margin"]))
    report.figure("utilization_l_pct", f"{figures['utilization_l_pct']:.1f}")
    report.figure("utilization_box_pct", f"{figures['utilization_box_pct']:.1f}")
    report.figure("cell_area_um2", f"{figures['cell_um2']:.0f}")
    low, high = (float(v) for v in settings["utilization_range"])
    value = figures["utilization_l_pct"]
    report.check("utilization over the L", low <= value <= high,
                 f"{value:.1f} % against {low:g} to {high:g} %")


def check_outline(report, layout, masters, settings):
    x0, xn, x1, y0, yn, y1 = core_corners(layout, float(settings["core_margin"]))
    width, height = x1 - x0, y1 - y0
    report.check("L outline, notch in the northeast quarter",
                 abs((x1 - xn) - width / 2) < 2 and abs((y1 - yn) - height / 2) < 2,
                 f"core {width:.2f} x {height:.2f} um, notch {x1 - xn:.2f} x {y1 - yn:.2f} um")
    in_notch = [c.name for c in layout.components.values()
                if c.status and (lambda b: b[2] > xn + TOLERANCE and b[3] > yn + TOLERANCE)(
                    layout.box(c, masters))]
    report.check("no cell in the notch", not in_notch, ", ".join(in_notch[:5]))
    unplaced = [c.name for c in layout.components.values() if not c.status]
    report.check("every cell placed", not unplaced, f"{len(unplaced)} unplaced, such as {unplaced[:3]}")


def check_outline_rect(report, layout, masters, settings):
    die_x0, _, die_x1, die_y0, _, die_y1 = layout_db.outline(layout.die, "rectangle")
    x0, _, x1, y0, _, y1 = core_corners(layout, float(settings["core_margin"]), "rectangle")
    steps = {step for _x, _y, _count, step in layout.rows}
    ys = sorted({y for _x, y, _count, _step in layout.rows})
    if len(steps) != 1 or len(ys) < 2:
        raise ValueError(f"rows of site widths {sorted(steps)} in {len(ys)} rows")
    site = steps.pop()
    row_height = min(b - a for a, b in zip(ys, ys[1:]))
    sites, rows = int(settings["core_sites"]), int(settings["core_rows"])
    width, height = x1 - x0, y1 - y0
    report.check("rectangular outline of the settings' core", abs(width - sites * site) < TOLERANCE
                 and abs(height - rows * row_height) < TOLERANCE,
                 f"core {width:.3f} x {height:.3f} um, {sites} sites of {site:g} um by {rows} rows of "
                 f"{row_height:g} um give {sites * site:.3f} x {rows * row_height:.3f} um")
    report.figure("die_um", f"{die_x1 - die_x0:.3f}x{die_y1 - die_y0:.3f}")
    report.figure("die_area_um2", f"{(die_x1 - die_x0) * (die_y1 - die_y0):.1f}")
    stray = [f"row at ({x:.3f}, {y:.3f})" for x, y, count, step in layout.rows
             if x < x0 - TOLERANCE or x + count * step > x1 + TOLERANCE or y < y0 - TOLERANCE
             or y + row_height > y1 + TOLERANCE]
    report.check("rows within the core", not stray, ", ".join(stray[:5]))
    outside = [c.name for c in layout.components.values()
               if c.status and (lambda b: b[0] < x0 - TOLERANCE or b[1] < y0 - TOLERANCE
                                or b[2] > x1 + TOLERANCE or b[3] > y1 + TOLERANCE)(layout.box(c, masters))]
    report.check("every cell within the core", not outside, ", ".join(outside[:5]))
    unplaced = [c.name for c in layout.components.values() if not c.status]
    report.check("every cell placed", not unplaced, f"{len(unplaced)} unplaced, such as {unplaced[:3]}")


def pin_side(orientation):
    """Macro pins are on the west edge in R0 and on the east edge in MY."""
    return "west" if orientation == "N" else "east"


def check_macros(report, layout, masters, settings, shape="L"):
    x0, xn, x1, y0, yn, y1 = core_corners(layout, float(settings["core_margin"]), shape)
    allowed = {o for o, name in layout_db.ORIENTATIONS.items() if name in settings["macro_orientations"]}
    macros = [c for c in layout.components.values()
              if masters[c.master].cell_class.startswith("BLOCK")]
    boxes = {c.name: layout.box(c, masters) for c in macros}
    translation = [c for c in macros if c.master == settings["translation_macro"]]
    digest = [c for c in macros if c.master == settings["digest_macro"]]
    report.check("macro count", len(translation) == 4 and len(digest) == 4 and len(macros) == 8,
                 f"{len(translation)} translation, {len(digest)} digest, {len(macros)} in all")

    wrong = [f"{c.name} {layout_db.ORIENTATIONS.get(c.orientation, c.orientation)}"
             for c in macros if c.orientation not in allowed]
    report.check("macro orientation R0 or MY", not wrong, ", ".join(wrong))
    loose = [c.name for c in macros if c.status not in ("FIXED", "FIRM")]
    report.check("macros fixed", not loose, ", ".join(loose))

    if shape == "rectangle":
        outside = [c.name for c in macros
                   if not (boxes[c.name][0] >= x0 - TOLERANCE and boxes[c.name][2] <= x1 + TOLERANCE
                           and boxes[c.name][1] >= y0 - TOLERANCE and boxes[c.name][3] <= y1 + TOLERANCE)]
        report.check("macros within the core", not outside, ", ".join(outside))
        # One band along the north edge: the translation row flush with the
        # west edge, the digest block with the east edge, both with the top.
        # Macros snap down to whole sites and to their pin grid, so flush is
        # within one step of each.
        site = min((step for _x, _y, _count, step in layout.rows), default=TOLERANCE)
        grid = float(settings["macro_y_grid"])
        gaps = []
        if translation and digest:
            gaps = [min(boxes[c.name][0] for c in translation) - x0,
                    x1 - max(boxes[c.name][2] for c in digest),
                    y1 - max(boxes[c.name][3] for c in translation),
                    y1 - max(boxes[c.name][3] for c in digest)]
        flush = len(gaps) == 4 and all(-TOLERANCE <= gap < step for gap, step in zip(gaps, (site, site, grid, grid)))
        apart = max((boxes[c.name][2] for c in translation), default=x1) \
            <= min((boxes[c.name][0] for c in digest), default=x0) + TOLERANCE
        low = min((boxes[c.name][1] for c in macros), default=y1)
        report.check("macros in one band along the north edge, translation west and digest east", flush and apart,
                     f"band from y = {low:.3f} to {y1:.3f} um"
                     + (f", west gap {gaps[0]:.3f}, east {gaps[1]:.3f}, north {gaps[2]:.3f} (translation) and "
                        f"{gaps[3]:.3f} um (digest)" if gaps else ""))
    else:
        outside = [c.name for c in translation
                   if not (boxes[c.name][0] >= x0 - TOLERANCE and boxes[c.name][2] <= xn + TOLERANCE
                           and boxes[c.name][1] >= yn - TOLERANCE and boxes[c.name][3] <= y1 + TOLERANCE)]
        report.check("translation macros in the northwest quarter", not outside, ", ".join(outside))
        outside = [c.name for c in digest
                   if not (boxes[c.name][0] >= xn - TOLERANCE and boxes[c.name][2] <= x1 + TOLERANCE
                           and boxes[c.name][1] >= y0 - TOLERANCE and boxes[c.name][3] <= yn + TOLERANCE)]
        report.check("digest macros in the southeast quarter", not outside, ", ".join(outside))

    overlaps = []
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            ax0, ay0, ax1, ay1 = boxes[a]
            bx0, by0, bx1, by1 = boxes[b]
            if ax0 < bx1 - TOLERANCE and bx0 < ax1 - TOLERANCE and ay0 < by1 - TOLERANCE and by0 < ay1 - TOLERANCE:
                overlaps.append(f"{a}/{b}")
    report.check("macros do not overlap", not overlaps, ", ".join(overlaps))

    # Channels: the pin side faces free core of at least the channel width.
    minimum = float(settings["channel_minimum"])
    narrow = []
    for c in macros:
        mx0, my0, mx1, my1 = boxes[c.name]
        if pin_side(c.orientation) == "west":
            gap = mx0 - x0
            for other, (ox0, oy0, ox1, oy1) in boxes.items():
                if other != c.name and oy0 < my1 and my0 < oy1 and ox1 <= mx0 + TOLERANCE:
                    gap = min(gap, mx0 - ox1)
        else:
            edge = x1 if my1 <= yn + TOLERANCE else xn
            gap = edge - mx1
            for other, (ox0, oy0, ox1, oy1) in boxes.items():
                if other != c.name and oy0 < my1 and my0 < oy1 and ox0 >= mx1 - TOLERANCE:
                    gap = min(gap, ox0 - mx1)
        if gap < minimum - TOLERANCE:
            narrow.append(f"{c.name} {gap:.2f} um")
    report.check(f"pins face a channel of at least {minimum:g} um", not narrow, ", ".join(narrow))

    # Halos: a soft placement blockage over the pin side, the macro's height.
    halo = float(settings["macro_pin_halo"])
    missing = []
    for c in macros:
        mx0, my0, mx1, my1 = boxes[c.name]
        found = False
        for kind, soft, owner, bx0, by0, bx1, by1 in layout.blockages:
            if kind != "PLACEMENT" or owner != c.name:
                continue
            covers = by0 <= my0 + TOLERANCE and by1 >= my1 - TOLERANCE and bx1 - bx0 >= halo - TOLERANCE
            if pin_side(c.orientation) == "west":
                found |= covers and abs(bx1 - mx0) < TOLERANCE
            else:
                found |= covers and abs(bx0 - mx1) < TOLERANCE
        if not found:
            missing.append(c.name)
    report.check(f"pin-side halo of {halo:g} um", not missing, ", ".join(missing))

    # Cells keep off the macros.
    inside = []
    for component in layout.components.values():
        if component.name in boxes or not component.status:
            continue
        cx0, cy0, cx1, cy1 = layout.box(component, masters)
        for name, (mx0, my0, mx1, my1) in boxes.items():
            if cx0 < mx1 - TOLERANCE and mx0 < cx1 - TOLERANCE and cy0 < my1 - TOLERANCE and my0 < cy1 - TOLERANCE:
                inside.append(f"{component.name} on {name}")
    report.check("no cell on a macro", not inside, ", ".join(inside[:5]))

    # Macros stay clear of the pin spans.
    clearance = float(settings["pin_clearance"])
    close = set()
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _layer, px0, py0, px1, py1 in pin.shapes:
            for name, (mx0, my0, mx1, my1) in boxes.items():
                dx = max(mx0 - px1, px0 - mx1, 0.0)
                dy = max(my0 - py1, py0 - my1, 0.0)
                if max(dx, dy) < clearance:
                    close.add(f"{name} near {pin.name}")
    report.check(f"macros at least {clearance:g} um from signal pins", not close, ", ".join(sorted(close)[:5]))


def check_pins(report, layout, settings):
    die_x0, die_xn, die_x1, die_y0, die_yn, die_y1 = layout_db.l_shape(layout.die)
    vertical_layers = set(settings["vertical_edge_layers"])
    horizontal_layers = set(settings["horizontal_edge_layers"])
    setback = float(settings["notch_setback"])
    reach = float(settings["pin_length"]) + setback + TOLERANCE

    def edge(pin):
        if not pin.shapes:
            return "none", None
        layer, x0, y0, x1, y1 = pin.shapes[0]
        if abs(x0 - die_x0) < TOLERANCE and y1 <= die_y1:
            return "west", layer
        if abs(y0 - die_y0) < TOLERANCE:
            return "south", layer
        if abs(x1 - die_x1) < TOLERANCE and y1 <= die_yn:
            return "east", layer
        if abs(y1 - die_y1) < TOLERANCE and x1 <= die_xn:
            return "north", layer
        if die_xn - reach <= x1 <= die_xn + TOLERANCE and y0 >= die_yn:
            return "notch west", layer
        if die_yn - reach <= y1 <= die_yn + TOLERANCE and x0 >= die_xn:
            return "notch south", layer
        return "inside", layer

    signal = {name: pin for name, pin in layout.pins.items() if pin.use not in ("POWER", "GROUND")}
    sides = {name: edge(pin) for name, pin in signal.items()}

    wrong = []
    for name, (side, layer) in sorted(sides.items()):
        if name.startswith("s_axis_"):
            good = side == "west"
        elif name.startswith("m_axis_"):
            good = side in ("notch west", "notch south")
        elif matches(name.split("[")[0], SOUTH_PORTS):
            good = side == "south"
        else:
            good = False
        vertical = side in ("west", "east", "notch west")
        good = good and layer in (vertical_layers if vertical else horizontal_layers)
        if not good:
            wrong.append(f"{name} on {side} {layer}")
    report.check("pin sides and layers", not wrong, ", ".join(wrong[:8]))

    order = []
    for base, width in INGRESS_ORDER:
        order += [f"{base}[{i}]" for i in range(width)] if width else [base]
    missing = [name for name in order if name not in signal]
    report.check("ingress ports present", not missing, ", ".join(missing[:5]))
    if missing:
        return
    heights = [signal[name].shapes[0][2] for name in order]
    out_of_order = [order[i + 1] for i in range(len(order) - 1) if heights[i + 1] <= heights[i]]
    report.check("west edge in bit order, south to north", not out_of_order, ", ".join(out_of_order[:5]))
    layers = [signal[name].shapes[0][0] for name in order]
    same = [order[i + 1] for i in range(len(order) - 1) if layers[i + 1] == layers[i]]
    report.check("west edge alternates its layers", not same, ", ".join(same[:5]))
    top = max(signal[name].shapes[0][4] for name in order)
    report.check("ingress on the southern half of the west edge", top <= die_yn + TOLERANCE,
                 f"highest pin at {top:.2f} um, half at {die_yn:.2f} um")


def check_pins_rect(report, layout, masters, settings, reference, spare_prefix=None):
    die_x0, _, die_x1, die_y0, _, die_y1 = layout_db.outline(layout.die, "rectangle")
    vertical_layers = set(settings["vertical_edge_layers"])
    horizontal_layers = set(settings["horizontal_edge_layers"])
    units = layout.units

    def edge(pin):
        if not pin.shapes:
            return "none", None
        layer, x0, y0, x1, y1 = pin.shapes[0]
        if abs(x0 - die_x0) < TOLERANCE:
            return "west", layer
        if abs(x1 - die_x1) < TOLERANCE:
            return "east", layer
        if abs(y0 - die_y0) < TOLERANCE:
            return "south", layer
        if abs(y1 - die_y1) < TOLERANCE:
            return "north", layer
        return "inside", layer

    signal = {name: pin for name, pin in layout.pins.items() if pin.use not in ("POWER", "GROUND")}
    sides = {name: edge(pin) for name, pin in signal.items()}
    wrong = []
    for name, (side, layer) in sorted(sides.items()):
        if name.startswith("s_axis_"):
            good = side == "west"
        elif name.startswith("m_axis_"):
            good = side == "east"
        elif matches(name.split("[")[0], SOUTH_PORTS):
            good = side == "south"
        else:
            good = False
        good = good and layer in (vertical_layers if side in ("west", "east") else horizontal_layers)
        if not good:
            wrong.append(f"{name} on {side} {layer}")
    report.check("pin sides and layers", not wrong, ", ".join(wrong[:8]))

    # INGRESS
    # The listed ports keep release 1.1's shape to the database unit.
    patterns = settings.get("pin_list_ports", ["*"])
    if isinstance(patterns, str):
        patterns = [patterns]
    listed = {name: entry for name, entry in reference.items() if matches(name, patterns)}
    moved = []
    for name, (layer, x0, y0, x1, y1, status) in sorted(listed.items()):
        pin = signal.get(name)
        if pin is None:
            moved.append(f"{name} missing")
            continue
        shapes = [(shape[0], *(round(value * units) for value in shape[1:])) for shape in pin.shapes]
        if shapes != [(layer, x0, y0, x1, y1)] or pin.status != status:
            found = " ".join(f"{s[0]} ({s[1]} {s[2]}) ({s[3]} {s[4]})" for s in shapes) or "no shape"
            moved.append(f"{name} {found} {pin.status}, release 1.1 {layer} ({x0} {y0}) ({x1} {y1}) {status}")
    matched = len(listed) - len(moved)
    moved += [f"{name} not in release 1.1's list" for name in sorted(signal)
              if matches(name, patterns) and name not in listed]
    report.check(f"{' '.join(patterns)} pins exactly as release 1.1's", bool(listed) and not moved,
                 f"{matched} of {len(listed)} in place, database units of 1/{units:g} um"
                 + (f"; {'; '.join(moved[:5])}" if moved else ""))

    order = in_order(INGRESS_ORDER)
    missing = [name for name in order if name not in signal]
    report.check("ingress ports present", not missing, ", ".join(missing[:5]))
    if not missing:
        heights = [signal[name].shapes[0][2] for name in order]
        out_of_order = [order[i + 1] for i in range(len(order) - 1) if heights[i + 1] <= heights[i]]
        report.check("west edge in bit order, south to north", not out_of_order, ", ".join(out_of_order[:5]))
        layers = [signal[name].shapes[0][0] for name in order]
        same = [order[i + 1] for i in range(len(order) - 1) if layers[i + 1] == layers[i]]
        report.check("west edge alternates its layers", not same, ", ".join(same[:5]))

    # MATCH OUTPUT
    order = in_order(MATCH_ORDER)
    missing = [name for name in order if name not in signal]
    report.check("match-output ports present", not missing, ", ".join(missing[:5]))
    if not missing:
        low = die_y0 + float(settings["east_span_low"])
        heights = [signal[name].shapes[0][2] for name in order]
        out_of_order = [order[i + 1] for i in range(len(order) - 1) if heights[i + 1] <= heights[i]]
        report.check(f"east edge from y = {low:g} um northward, control first, then data from bit 0",
                     not out_of_order and heights[0] >= low - TOLERANCE,
                     f"{order[0]} at {heights[0]:.3f} um, {order[-1]} at {heights[-1]:.3f} um"
                     + (f"; out of order: {', '.join(out_of_order[:5])}" if out_of_order else ""))
        layers = [signal[name].shapes[0][0] for name in order]
        same = [order[i + 1] for i in range(len(order) - 1) if layers[i + 1] == layers[i]]
        report.check("east edge alternates its layers", not same, ", ".join(same[:5]))

    # SOUTH EDGE
    # Release 1.1's order of its south edge: scan, clocks and host bus.
    expected = [name for _x, name in sorted((entry[1], name) for name, entry in reference.items()
                                            if entry[2] == round(die_y0 * units) and name not in listed)]
    found = [name for _x, name in sorted((signal[name].shapes[0][1], name) for name, (side, _l) in sides.items()
                                         if side == "south")]
    first = next((i for i, (a, b) in enumerate(zip(found, expected)) if a != b), min(len(found), len(expected)))
    report.check("south edge in release 1.1's order", found == expected,
                 f"{len(found)} pins, release 1.1 {len(expected)}"
                 + (f"; pin {first + 1} is {found[first] if first < len(found) else 'none'}, release 1.1 has "
                    f"{expected[first] if first < len(expected) else 'none'}" if found != expected else ""))

    # CLOCK PINS
    # Under the centre of the core registers: those on the clock root that
    # clocks the most, spares left out, at their origins as the pin stage
    # takes them.
    netlist = Netlist(layout, masters)
    roots = defaultdict(list)
    for name, component in layout.components.items():
        if not matches(component.master, REGISTERS) or (spare_prefix and name.startswith(spare_prefix)):
            continue
        root = netlist.trace_back(netlist.net_of.get((name, "CLK"), ""), CLOCK_THROUGH)
        roots[root[0] if root else "none"].append(component.x)
    missing = [name for name in CLOCK_PORTS if name not in signal]
    if missing or not roots:
        report.check("clock pins under the core registers", False,
                     f"missing ports {', '.join(missing)}" if missing else "no registers")
        return
    root, xs = max(roots.items(), key=lambda item: len(item[1]))
    centre = sum(xs) / len(xs)
    pins = [(signal[name].shapes[0][1] + signal[name].shapes[0][3]) / 2 for name in CLOCK_PORTS]
    middle = (min(pins) + max(pins)) / 2
    report.check(f"clock pins under the core registers, within {CLOCK_CENTRE_TOLERANCE:g} um",
                 abs(middle - centre) <= CLOCK_CENTRE_TOLERANCE,
                 f"pins {min(pins):.3f} to {max(pins):.3f} um, centre {middle:.3f} um; {len(xs)} registers on "
                 f"{root}, centre {centre:.3f} um")


def check_layers(report, layout, settings):
    top = layer_number(settings["top_routing_layer"])
    ranges = [settings["signal_layers"], settings["clock_layers"]]
    wrong = [r for r in ranges if any((layer_number(l) or 99) > 7 or (layer_number(l) or 0) < 1 for l in r.split("-"))]
    report.check("routing layer settings within M1 to M7", top == 7 and not wrong,
                 f"top {settings['top_routing_layer']}, signal {ranges[0]}, clock {ranges[1]}")
    used = set()
    for net in layout.nets.values():
        used |= net.layers
    for pin in layout.pins.values():
        if pin.use not in ("POWER", "GROUND"):
            used |= {shape[0] for shape in pin.shapes}
    high = sorted(l for l in used if (layer_number(l) or 0) > 7 or (l.startswith("M") and layer_number(l) is None))
    report.check("signal wires and pins on M1 to M7", not high, ", ".join(high))


def check_chains(report, layout, masters, settings, spare_prefix=None):
    netlist = Netlist(layout, masters)
    registers = {name for name, c in layout.components.items() if matches(c.master, REGISTERS)}
    spares = {name for name in registers if spare_prefix and name.startswith(spare_prefix)}
    registers -= spares
    scan = {name for name in registers if layout.components[name].master.startswith("SDF")}
    plain = sorted(registers - scan)
    unlisted = [name for name in plain if not matches(name, settings["scan_exclude"])]
    report.check("every register is a scan flop or listed off the chains", not unlisted,
                 f"{len(plain)} off the chains; not listed: {', '.join(unlisted[:5])}")
    report.figure("scan_flops", len(scan))

    def domain(instance):
        root = netlist.trace_back(netlist.net_of.get((instance, "CLK"), ""), CLOCK_THROUGH)
        return root[0] if root else "none"

    def first_stage(instance):
        source = netlist.trace_back(netlist.net_of.get((instance, "D"), ""), DATA_THROUGH)
        if source is None or source[0] == "PIN" or source[0] not in registers:
            return False
        return domain(source[0]) != domain(instance)

    count = int(settings["chain_count"])
    longest = int(settings["chain_max_length"])
    chained = Counter()
    faults = []
    lengths = []
    for index in range(count):
        in_port, out_port = f"scan_in[{index}]", f"scan_out[{index}]"
        if in_port not in layout.pins or out_port not in layout.pins:
            faults.append(f"chain {index}: no scan ports")
            continue
        net = layout.pins[in_port].net
        chain = []
        ended = False
        for _ in range(len(scan) + 2):
            next_flops, reached_out = netlist.scan_successors(net, scan, out_port)
            if reached_out:
                ended = True
                break
            if len(next_flops) != 1:
                break
            chain.append(next_flops[0])
            net = netlist.net_of.get((next_flops[0], "QN"))
            if net is None:
                break
        if not ended:
            faults.append(f"chain {index} breaks after {len(chain)} flops")
            continue
        lengths.append(len(chain))
        chained.update(chain)
        domains = {domain(flop) for flop in chain}
        if len(domains) != 1:
            faults.append(f"chain {index} mixes clock domains {sorted(domains)}")
        if len(chain) > longest:
            faults.append(f"chain {index} holds {len(chain)} flops")
        if chain and first_stage(chain[-1]):
            faults.append(f"chain {index} ends on synchronizer first stage {chain[-1]}")
        if not chain:
            faults.append(f"chain {index} is empty")
    if spare_prefix:
        # Spare flops stand apart: each must be on no chain.
        spare_chained = set()
        for index in range(count):
            in_port = f"scan_in[{index}]"
            if in_port not in layout.pins:
                continue
            net = layout.pins[in_port].net
            for _ in range(len(scan) + len(spares) + 2):
                next_flops, reached_out = netlist.scan_successors(net, scan | spares, f"scan_out[{index}]")
                if reached_out or len(next_flops) != 1:
                    break
                if next_flops[0] in spares:
                    spare_chained.add(next_flops[0])
                net = netlist.net_of.get((next_flops[0], "QN"))
                if net is None:
                    break
        report.check(f"spare flops ({spare_prefix}*) on no chain", not spare_chained,
                     f"{len(spares)} spare flops, {len(spare_chained)} on a chain")
        report.figure("spare_flops", len(spares))
    twice = [name for name, n in chained.items() if n > 1]
    left = sorted(scan - set(chained))
    report.check(f"{count} chains of at most {longest} flops, one domain each, no synchronizer at an end",
                 not faults, "; ".join(faults[:6]))
    report.check("every scan flop on exactly one chain", not twice and not left,
                 f"{len(left)} on none, {len(twice)} on two")
    if lengths:
        report.figure("chain_lengths", f"{min(lengths)}..{max(lengths)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--settings", default=str(ROOT / "flow/settings"))
    parser.add_argument("--settings-folders", default=os.environ.get("FLOW_SETTINGS", ""),
                        help="folders of settings read after --settings, as FLOW_SETTINGS gives them")
    parser.add_argument("--pin-list", help="release 1.1's pin list, which a rectangle's ingress pins must "
                        "match; by default the last settings folder's pin_list.tcl")
    parser.add_argument("--spare-prefix",
                        help="flops whose names begin with this are spare cells, which must be on no chain")
    args = parser.parse_args()

    report = Report()
    try:
        folders = layout_db.settings_folders(args.settings_folders)
        settings = layout_db.read_settings(layout_db.settings_files(SETTINGS, folders, args.settings))
        shape = layout_db.outline_of(settings)
        layout = layout_db.read_def(args.def_file)
        masters = layout_db.read_lef(layout_db.kit_lefs(args.platform))
        unknown = sorted({c.master for c in layout.components.values()} - set(masters))
        if unknown:
            raise KeyError(f"no LEF for {', '.join(unknown)}")
        if shape == "rectangle":
            lists = [args.pin_list] if args.pin_list else \
                [folder / "pin_list.tcl" for folder in folders if (folder / "pin_list.tcl").is_file()]
            if not lists:
                raise ValueError("no pin list of release 1.1 in the settings folders")
            check_outline_rect(report, layout, masters, settings)
            check_utilization(report, layout, masters, settings, shape)
            check_macros(report, layout, masters, settings, shape)
            check_pins_rect(report, layout, masters, settings, layout_db.read_pin_list(lists[-1]),
                            args.spare_prefix)
        else:
            check_outline(report, layout, masters, settings)
            check_utilization(report, layout, masters, settings)
            check_macros(report, layout, masters, settings)
            check_pins(report, layout, settings)
        check_layers(report, layout, settings)
        check_chains(report, layout, masters, settings, args.spare_prefix)
    except (OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        report.check("floorplan check ran", False, f"{type(error).__name__}: {error}")
    print(f"floorplan check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
