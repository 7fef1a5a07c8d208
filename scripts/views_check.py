#!/usr/bin/env python3
"""Read-back of the hand-off views: LEF against GDS, pins against netlist and models, models against the flat block."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

REPRESENTATIVE = ["s_axis_tdata[0]", "s_axis_tvalid", "s_axis_tready", "m_axis_tdata[0]", "m_axis_tready",
                  "haddr[0]", "hwdata[0]", "hrdata[0]", "hreadyout", "scan_in[0]", "scan_in[14]",
                  "scan_out[0]", "scan_out[15]", "scan_en"]


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def add(self, line=""):
        self.lines.append(line)

    def verdict(self, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            self.failed += 1


# NETLIST

def netlist_ports(path):
    """{name: direction} of the top module, buses expanded, and the declarations."""
    ports = {}
    declarations = []
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                declarations.append(line.strip())
                if words[1].startswith("["):
                    high, low = (int(value) for value in words[1][1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{words[2]}[{bit}]"] = words[0]
                else:
                    ports[words[1]] = words[0]
            elif declarations:
                break
    return ports, declarations


def write_context(netlist, output):
    ports, declarations = netlist_ports(netlist)
    names = [re.sub(r"^(input|output|inout)\s+(\[\S+\]\s+)?", "", line).rstrip(";").strip() for line in declarations]
    text = [f"module acetate_pim_context ({', '.join(names)});"]
    text += [f"  {line}" for line in declarations]
    text.append(f"  acetate_pim u_block ({', '.join(f'.{name}({name})' for name in names)});")
    text.append("endmodule")
    Path(output).write_text("\n".join(text) + "\n")
    print(f"{output}: {len(names)} port names, {len(ports)} bits")
    return 0


# LEF

def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or obstruction")
            elif key in ("POLYGON", "PATH", "VIA"):
                raise ValueError(f"{path}:{number}: {key} is not read by this check")
            elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


# GDS

def layer_map(platform):
    text = (Path(platform) / "KLayout/asap7.lyt").read_text()
    names = {}
    for block in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", block):
            names[name] = (int(layer), int(datatype))
    if "DIEAREA" not in names:
        raise ValueError("the kit's layer map has no DIEAREA")
    return names


def read_gds(path, names, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path}: no cell {top_name}")
    scale = layout.dbu
    outline = db.Region(top.shapes(layout.layer(*names["DIEAREA"])))
    pins = {}
    boxes = []
    for name, (number, datatype) in names.items():
        if not name.endswith(".PIN"):
            continue
        metal = name[:-4]
        pin_layer = layout.layer(number, datatype)
        label_layer = layout.layer(*names[f"{metal}.LABEL"])
        shapes = [shape.bbox() for shape in top.shapes(pin_layer).each()]
        boxes += [(metal, box) for box in shapes]
        for shape in top.shapes(label_layer).each():
            if not shape.is_text():
                continue
            text = shape.text
            point = db.Point(text.x, text.y)
            holder = [box for box in shapes if box.contains(point)]
            pins.setdefault(text.string, []).append((metal, holder[0] if holder else None))
    return scale, outline, pins, boxes


def to_box(rect, scale):
    return db.Box(*(int(round(value / scale)) for value in rect))


def close(box, other, tolerance):
    return all(abs(a - b) <= tolerance for a, b in
               zip((box.left, box.bottom, box.right, box.top), (other.left, other.bottom, other.right, other.top)))


def check_layout(args, report):
    size, lef_pins, obstructions = read_lef(args.lef)
    scale, outline, gds_pins, gds_boxes = read_gds(args.gds, layer_map(args.platform), args.top)
    tolerance = int(round(args.pin_tolerance / scale))
    report.add(f"LEF {args.lef}, GDS {args.gds}, pin tolerance {args.pin_tolerance} um")

    # OUTLINE
    bounding = outline.bbox()
    size_box = db.Box(0, 0, int(round(size[0] / scale)), int(round(size[1] / scale)))
    report.verdict(bounding == size_box,
                   f"outline: LEF SIZE {size[0]:g} x {size[1]:g} um, GDS outline box "
                   f"{bounding.width() * scale:g} x {bounding.height() * scale:g} um")
    notch = db.Region(bounding) - outline
    corners = [f"({point.x * scale:g} {point.y * scale:g})" for polygon in outline.each()
               for point in polygon.each_point_hull()]
    if notch.is_empty():
        report.add(f"     GDS die polygon {' '.join(corners)}; a rectangle, no notch")
    else:
        report.add(f"     GDS die polygon {' '.join(corners)}; notch "
                   + " ".join(f"{box.left * scale:g} {box.bottom * scale:g} {box.right * scale:g} {box.top * scale:g}"
                              for box in (polygon.bbox() for polygon in notch.each())))
    if not obstructions:
        report.verdict(False, "outline: the LEF has no obstructions")
    for layer, rects in obstructions.items():
        region = db.Region()
        for rect in rects:
            region.insert(to_box(rect, scale))
        region.merge()
        difference = region ^ outline
        report.verdict(difference.is_empty(),
                       f"outline: obstruction on {layer} covers the GDS die polygon exactly"
                       + ("" if difference.is_empty() else f", off by {difference.area() * scale * scale:g} um2"))

    # PINS
    # Each LEF pin shape must meet a GDS pin box on its layer that carries
    # the pin's label, and every GDS pin box must be a LEF pin shape.
    signal = {name: pin for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    lef_boxes = []
    missing = []
    moved = []
    for name, pin in sorted(lef_pins.items()):
        labelled = [box for metal, box in gds_pins.get(name, []) if box is not None]
        for layer, rect in pin["shapes"]:
            box = to_box(rect, scale)
            lef_boxes.append((layer, box))
            matches = [other for metal, other in gds_boxes if metal == layer and close(box, other, tolerance)]
            if not matches:
                missing.append(f"{name} {layer} {rect}")
            elif pin["use"] == "SIGNAL" and not any(match in labelled for match in matches):
                moved.append(f"{name} {layer} {rect}: the GDS box there has no label {name}")
        if name not in gds_pins:
            missing.append(f"{name}: no label in the GDS")
        elif any(box is None for _, box in gds_pins[name]):
            missing.append(f"{name}: a label in the GDS lies on no pin box")
        elif any(not any(metal == layer and close(box, to_box(rect, scale), tolerance)
                         for layer, rect in pin["shapes"]) for metal, box in gds_pins[name]):
            moved.append(f"{name}: a labelled GDS pin box is no shape of the LEF pin")
    extra = [f"{metal} {box}" for metal, box in gds_boxes
             if not any(layer == metal and close(box, other, tolerance) for layer, other in lef_boxes)]
    unknown = sorted(set(gds_pins) - set(lef_pins))
    supply = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    layers = sorted({layer for pin in signal.values() for layer, _ in pin["shapes"]})
    report.verdict(not missing and not moved,
                   f"pins: {len(signal)} signal pins on {' '.join(layers)} and "
                   f"{sum(len(pin['shapes']) for pin in supply.values())} supply shapes "
                   f"({' '.join(f'{name} on ' + ' '.join(sorted({layer for layer, _ in pin['shapes']})) for name, pin in sorted(supply.items()))}) "
                   f"found in the GDS at their LEF place")
    for entry in (missing + moved)[:20]:
        report.add(f"     {entry}")
    report.verdict(not extra and not unknown,
                   f"pins: every GDS pin box and label belongs to a LEF pin "
                   f"({len(gds_boxes)} boxes, {len(gds_pins)} labels)")
    for entry in (extra + unknown)[:20]:
        report.add(f"     {entry}")
    return {name: pin["direction"] for name, pin in signal.items()}


# LIBERTY

def liberty_pins(path):
    """{pin: direction} of the model's cell, and the set of forwarded clock outputs."""
    text = Path(path).read_text()
    if not re.search(r'cell\s*\(\s*"?acetate_pim"?\s*\)', text):
        raise ValueError(f"{path}: no cell acetate_pim")
    pins = {}
    forwarded = set()
    headers = list(re.finditer(r'(?<!pg_)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text))
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        body = text[header.end():end]
        body = body[:body.find("timing()")] if "timing()" in body else body
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        if direction is None:
            raise ValueError(f"{path}: pin {header.group(1)} has no direction")
        pins[header.group(1)] = direction.group(1)
        if direction.group(1) == "output" and re.search(r"clock\s*:\s*true", body):
            forwarded.add(header.group(1))
    return pins, forwarded


def check_interfaces(args, report, lef_directions):
    netlist, _ = netlist_ports(args.netlist)
    report.verdict(netlist == lef_directions,
                   f"ports: netlist and LEF have the same {len(netlist)} ports and directions")
    for name in sorted(set(netlist) ^ set(lef_directions))[:10]:
        report.add(f"     {name} only in the {'netlist' if name in netlist else 'LEF'}")
    for path in args.libs:
        pins, forwarded = liberty_pins(path)
        same = pins == netlist
        report.verdict(same and forwarded == {"s_axis_aclk", "m_axis_aclk"},
                       f"ports: {Path(path).name} has the netlist's ports, forwarded clocks {' '.join(sorted(forwarded))}")
        for name in sorted(set(pins) ^ set(netlist))[:10]:
            report.add(f"     {name} only in the {'model' if name in pins else 'netlist'}")


# ASYNCHRONOUS INPUTS
# The top's share of each bound from clk_sel, rst_n and hresetn stands as
# the port's input delay in the block's constraints, and each mode's SDC
# among the views must hand it on unchanged.
ASYNC_INPUTS = ("clk_sel", "rst_n", "hresetn")


def input_delays(path):
    """{port: [(clock, max delay)]} of the asynchronous inputs, from statements that name the ports."""
    delays = {}
    for match in re.finditer(r"^\s*set_input_delay\b(.*)$", Path(path).read_text(), re.M):
        words = match.group(1)
        clock = re.search(r"-clock\s+(\S+)", words)
        delay = re.search(r"-max\s+(-?[0-9.]+)\b", words)
        ports = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", words)
        if delay is None or ports is None:
            continue
        for name in (ports.group(1) or ports.group(2)).split():
            if name in ASYNC_INPUTS:
                delays.setdefault(name, []).append((clock.group(1) if clock else "none", float(delay.group(1))))
    return delays


def describe(delays):
    return ", ".join(f"{name} {' '.join(f'{value:g} ps ({clock})' for clock, value in delays.get(name, [])) or 'none'}"
                     for name in ASYNC_INPUTS)


def check_shares(args, report):
    shares = input_delays(args.shares)
    complete = all(len(shares.get(name, [])) == 1 for name in ASYNC_INPUTS)
    report.verdict(complete, f"shares: {args.shares} gives {describe(shares)}")
    if len(args.sdcs) != len(args.modes):
        raise ValueError(f"{len(args.sdcs)} views SDCs for {len(args.modes)} modes")
    for mode, sdc in zip(args.modes, args.sdcs):
        carried = input_delays(sdc)
        same = complete and carried == shares
        report.verdict(same, f"shares {mode}: {Path(sdc).name} gives {describe(carried)}")


# TIMING

def read_table(path):
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        table[tuple(words[:4])] = float(words[4])
    return table


def check_timing(args, report):
    report.add(f"Port slack of each timing model against the flat block. The model may read up to "
               f"{args.optimistic:g} ps more slack than the flat block and up to {args.pessimistic:g} ps less. "
               "Budgets count from the clock edge at the port, and the flat block is timed without "
               "reconvergence pessimism removal.")
    report.add("")
    rows = []
    for mode in args.modes:
        for label in args.labels:
            flat = {}
            model = {}
            for suffix in ("ports", "forwarded"):
                flat.update(read_table(Path(args.tables) / f"flat_{mode}_{label}.{suffix}"))
                model.update(read_table(Path(args.tables) / f"model_{mode}_{label}.{suffix}"))
            removed = read_table(Path(args.tables) / f"flat_{mode}_{label}.crpr")
            credit = max((removed[key] - flat[key] for key in removed if key in flat), default=0.0)
            exceptions = sorted(key for key in flat if key[3] == "path_delay" and key not in model)
            only_flat = sorted(set(flat) - set(model) - set(exceptions))
            only_model = sorted(set(model) - set(flat))
            common = sorted(set(flat) & set(model))
            gaps = sorted(((model[key] - flat[key], key) for key in common), key=lambda entry: -entry[0])
            over = [entry for entry in gaps if not -args.pessimistic <= entry[0] <= args.optimistic]
            setups = [key for key in common if key[1] == "setup"]
            forwarded = [key for key in common if key[3] == "forwarded"]
            report.verdict(bool(common) and not over and not only_flat and not only_model,
                           f"timing {mode} {label}: {len(common)} port checks ({len(setups)} setup, "
                           f"{len(common) - len(setups)} hold, {len(forwarded)} against the forwarded clocks), "
                           f"model minus flat from {gaps[-1][0] if gaps else 0:.2f} to {gaps[0][0] if gaps else 0:.2f} ps")
            for gap, key in over[:10]:
                report.add(f"     {' '.join(key)}: flat {flat[key]:.2f}, model {model[key]:.2f} ps")
            for key in only_flat[:10]:
                report.add(f"     {' '.join(key)}: timed flat, not in the model")
            for key in only_model[:10]:
                report.add(f"     {' '.join(key)}: timed in the model, not flat")
            report.add(f"     forwarded checks gain up to {credit:.2f} ps flat from reconvergence pessimism "
                       "removal, which the model does not carry")
            if exceptions:
                ports = sorted({key[0] for key in exceptions})
                report.add(f"     not compared: {len(exceptions)} path-delay bounds from {' '.join(ports)} "
                           "to pins inside the block, which the model leaves out")
            for name in REPRESENTATIVE:
                for key in common:
                    if key[0] == name:
                        rows.append((mode, label, key, flat[key], model[key]))
    report.add("")
    report.add("Representative ports (slack in ps)")
    report.add("")
    report.add(f"{'mode':8} {'corner':6} {'port':16} {'check':6} {'clock':12} {'kind':10} {'flat':>9} {'model':>9} {'diff':>7}")
    for mode, label, key, flat_slack, model_slack in rows:
        report.add(f"{mode:8} {label:6} {key[0]:16} {key[1]:6} {key[2]:12} {key[3]:10} "
                   f"{flat_slack:9.2f} {model_slack:9.2f} {model_slack - flat_slack:7.2f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    context = commands.add_parser("context")
    context.add_argument("netlist")
    context.add_argument("output")
    compare = commands.add_parser("compare")
    compare.add_argument("--lef", required=True)
    compare.add_argument("--gds", required=True)
    compare.add_argument("--netlist", required=True)
    compare.add_argument("--libs", nargs="+", required=True)
    compare.add_argument("--tables", required=True)
    compare.add_argument("--modes", nargs="+", required=True)
    compare.add_argument("--labels", nargs="+", required=True)
    compare.add_argument("--optimistic", type=float, required=True, help="ps of slack that the model may gain")
    compare.add_argument("--pessimistic", type=float, required=True, help="ps of slack that the model may lose")
    compare.add_argument("--pin-tolerance", type=float, required=True)
    compare.add_argument("--report", required=True)
    compare.add_argument("--shares", help="the constraints file with the top's shares of the asynchronous bounds")
    compare.add_argument("--sdcs", nargs="+", default=[], help="each mode's views SDC, in the order of --modes")
    compare.add_argument("--top", default="acetate_pim")
    compare.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                         os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()

    if args.command == "context":
        return write_context(args.netlist, args.output)

    report = Report()
    try:
        directions = check_layout(args, report)
        report.add("")
        check_interfaces(args, report, directions)
        report.add("")
        if args.shares:
            check_shares(args, report)
            report.add("")
        check_timing(args, report)
    except (OSError, ValueError, KeyError) as error:
        report.verdict(False, f"check stopped: {error}")
    report.add("")
    report.add(f"{'FAIL' if report.failed else 'PASS'} views check, {report.failed} failures")
    Path(args.report).write_text("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
