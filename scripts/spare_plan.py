#!/usr/bin/env python3
"""Plan the spare-cell clusters of a floorplan and write them for the spare stage.

The cluster's cells follow the settings: one of each listed function, a
second one of the functions that the netlist uses most, the spare flops and
a tie-low and a tie-high cell. Clusters stand on a staggered grid over the
standard-cell area, one more every channel pitch along each macro channel,
and where a site is still further than the reach from a cell of some type,
one more nearest that site. Every cell takes whole sites of a row, clear of
macros, halos and fixed cells. The plan gives each cell's master, place and
orientation; the stage creates them there.
"""

import argparse
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import numpy  # noqa: E402

import layout_db  # noqa: E402
import spares  # noqa: E402


class Settings:
    def __init__(self, paths):
        values = layout_db.read_settings(paths)
        try:
            self.flavour = values["spare_flavour"]
            self.cells = list(values["spare_cells"])
            self.extra = int(values["spare_extra"])
            self.flop = values["spare_flop"]
            self.flops = int(values["spare_flops"])
            self.tie_lo = values["spare_tie_lo"]
            self.tie_hi = values["spare_tie_hi"]
            self.cluster_rows = int(values["spare_cluster_rows"])
            self.row_pitch = int(values["spare_row_pitch"])
            self.column_pitch = int(values["spare_column_pitch"])
            self.reach = float(values["spare_reach"])
            self.row_phase = int(values["spare_row_phase"])
            self.column_phase = float(values["spare_column_phase"])
            self.channel_width = float(values["spare_channel_width"])
            self.channel_pitch = float(values["spare_channel_pitch"])
        except KeyError as missing:
            raise SystemExit(f"spare_plan: setting {missing} missing")


def template(settings, counts, masters):
    """Cells of one cluster: (label, type, master)."""
    suffix = f"_ASAP7_75t_{settings.flavour}"
    functions = [spares.function_of(cell) for cell in settings.cells]
    ranked = sorted(range(len(functions)), key=lambda index: (-counts.get(functions[index], 0), index))
    doubled = {functions[index] for index in ranked[:settings.extra]}
    cells = []
    for cell, function in zip(settings.cells, functions):
        for copy in range(2 if function in doubled else 1):
            cells.append((f"{function.lower()}_{copy}", function, cell + suffix))
    for copy in range(settings.flops):
        cells.append((f"flop_{copy}", spares.function_of(settings.flop), settings.flop + suffix))
    cells.append(("tielo", spares.function_of(settings.tie_lo), settings.tie_lo + suffix))
    cells.append(("tiehi", spares.function_of(settings.tie_hi), settings.tie_hi + suffix))
    for _label, _function, master in cells:
        if master not in masters:
            raise SystemExit(f"spare_plan: no LEF for {master}")
    return cells, doubled


def arrange(cells, masters, rows):
    """Cells spread over the cluster's rows, widest first into the emptiest."""
    lines = [[] for _ in range(rows)]
    widths = [0.0] * rows
    for cell in sorted(cells, key=lambda c: -masters[c[2]].width):
        line = widths.index(min(widths))
        lines[line].append(cell)
        widths[line] += masters[cell[2]].width
    return lines


class Floor:
    """Rows with what is taken in each, so clusters can be packed."""

    def __init__(self, rows):
        self.rows = rows
        self.ys = rows.row_ys()
        self.taken = {y: [] for y in self.ys}
        for x0, y0, x1, y1 in rows.fixed:
            for y in self.ys:
                if y < y1 and y + rows.row_height > y0:
                    self.taken[y].append((x0, x1))
        self.segments = {y: rows.segments(y) for y in self.ys}

    def pack(self, y, start, widths):
        """Places cells of these widths from start along row y, each past
        anything taken. Gives their x, or None if they leave a free stretch."""
        row_segments = self.segments[y]
        if not row_segments:
            return None
        origin = row_segments[0][3]
        cursor = self.rows.snap_up(int(round(start)), origin)
        places = []
        for width in widths:
            moved = True
            while moved:
                moved = False
                for a, b in self.taken[y]:
                    if a < cursor + width and b > cursor:
                        cursor = self.rows.snap_up(b, origin)
                        moved = True
            if not any(a <= cursor and cursor + width <= b for a, b, _o, _x in row_segments):
                return None
            places.append(cursor)
            cursor += width
        return places

    def orientation(self, y):
        return self.segments[y][0][2] if self.segments[y] else "N"

    def place_cluster(self, x, y, lines, masters, slack):
        """Packs a cluster centred near (x, y), database units. Tries start
        shifts of up to slack either way; gives [(cell, x, y, orientation)]
        or None."""
        index = min(range(len(self.ys)), key=lambda i: abs(self.ys[i] + self.rows.row_height / 2 - y))
        first = index - len(lines) // 2
        if first < 0 or first + len(lines) > len(self.ys):
            return None
        line_ys = self.ys[first:first + len(lines)]
        if line_ys[-1] - line_ys[0] != (len(lines) - 1) * self.rows.row_height:
            return None
        site = self.rows.site
        for shift in [0] + [sign * step * site for step in range(1, int(slack / site) + 1) for sign in (1, -1)]:
            placed = []
            for line, row_y in zip(lines, line_ys):
                widths = [round(masters[cell[2]].width * self.rows.units) for cell in line]
                xs = self.pack(row_y, x - sum(widths) / 2 + shift, widths)
                if xs is None or xs[-1] + widths[-1] - xs[0] > sum(widths) + 4 * site:
                    placed = None
                    break
                placed.extend((cell, cell_x, row_y, self.orientation(row_y)) for cell, cell_x in zip(line, xs))
            if placed is not None:
                for cell, cell_x, row_y, _o in placed:
                    width = round(masters[cell[2]].width * self.rows.units)
                    self.taken[row_y].append((cell_x, cell_x + width))
                return placed
        return None


def channels(layout, masters, rows, settings):
    """Gaps between two macros' halos no wider than the channel width:
    (x0, y0, x1, y1) in database units, stacked pieces joined."""
    boxes = []
    for component in layout.components.values():
        if not masters[component.master].cell_class.startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = layout.box(component, masters)
        for _kind, _soft, owner, bx0, by0, bx1, by1 in layout.blockages:
            if owner == component.name:
                x0, y0, x1, y1 = min(x0, bx0), min(y0, by0), max(x1, bx1), max(y1, by1)
        boxes.append((x0, y0, x1, y1))
    found = []
    for a in boxes:
        for b in boxes:
            gap = b[0] - a[2]
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if 1.0 <= gap <= settings.channel_width and high > low:
                found.append([a[2], low, b[0], high])
    found.sort(key=lambda c: (c[0], c[2], c[1]))
    joined = []
    for channel in found:
        last = joined[-1] if joined else None
        if (last and abs(last[0] - channel[0]) < 0.01 and abs(last[2] - channel[2]) < 0.01
                and channel[1] - last[3] <= 2.0):
            last[3] = max(last[3], channel[3])
        else:
            joined.append(list(channel))
    return [tuple(round(v * rows.units) for v in channel) for channel in joined]


def make_plan(rows, masters, settings, cells, lines, channel_boxes, site_x, site_y, types,
              row_phase, column_phase):
    """Clusters in the channels, on the grid at this phase, and where a site
    is still out of reach. Gives the clusters and each type's reach."""
    floor = Floor(rows)
    units = rows.units
    site = rows.site
    slack = 3.0 * units
    clusters = []   # (kind, region, [(cell, x, y, orientation)])
    distance = {function: numpy.full(site_x.shape, numpy.inf) for function in types}
    scratch_x = numpy.empty_like(site_x)
    scratch_y = numpy.empty_like(site_y)

    # Where the grid's shape finds no room, as in a strip between a macro
    # and the core's edge, a cluster may stand taller and narrower.
    shapes = [lines] + [arrange(cells, masters, count) for count in (5, 8, 12)]

    def add(kind, x, y):
        for shape in shapes if kind != "grid" else shapes[:1]:
            placed = floor.place_cluster(x, y, shape, masters, slack)
            if placed is not None:
                break
        else:
            return False
        centre_x = sum(p[1] for p in placed) / len(placed) / units
        centre_y = sum(p[2] for p in placed) / len(placed) / units
        region = "channel" if kind == "channel" else rows.region(centre_x, centre_y)
        clusters.append((kind, region, placed))
        for cell, x, y, _o in placed:
            cx = x / units + masters[cell[2]].width / 2
            cy = (y + rows.row_height / 2) / units
            numpy.subtract(site_x, cx, out=scratch_x)
            numpy.abs(scratch_x, out=scratch_x)
            numpy.subtract(site_y, cy, out=scratch_y)
            numpy.abs(scratch_y, out=scratch_y)
            numpy.add(scratch_x, scratch_y, out=scratch_x)
            numpy.minimum(distance[cell[1]], scratch_x, out=distance[cell[1]])
        return True

    # MACRO CHANNELS
    for x0, y0, x1, y1 in channel_boxes:
        count = max(1, math.ceil((y1 - y0) / (settings.channel_pitch * units)))
        for index in range(count):
            y = y0 + (index + 0.5) * (y1 - y0) / count
            if not add("channel", (x0 + x1) / 2, y):
                raise SystemExit(f"spare_plan: no room for a cluster in the channel at x {(x0 + x1) / 2 / units:.2f} um")

    # STAGGERED GRID
    ys = floor.ys
    core_x0 = min(row[2] for row in rows.rows)
    core_x1 = max(row[3] for row in rows.rows)
    pitch = settings.column_pitch * site
    for line, index in enumerate(range(row_phase, len(ys), settings.row_pitch)):
        y = ys[index] + rows.row_height / 2
        x = core_x0 + pitch * column_phase + (pitch / 2 if line % 2 == 0 else 0.0)
        x -= pitch * math.floor((x - core_x0) / pitch)
        while x <= core_x1:
            in_channel = any(c[0] - slack <= x <= c[2] + slack and c[1] <= y <= c[3] for c in channel_boxes)
            if not in_channel:
                add("grid", x, y)
            x += pitch

    # FILL
    # Each site still out of reach of some type gets a cluster nearest it,
    # worst first.
    filled = 0
    while True:
        function = max(types, key=lambda name: float(distance[name].max()))
        worst = int(numpy.argmax(distance[function]))
        if distance[function][worst] <= settings.reach:
            break
        if filled >= 200:
            raise SystemExit(f"spare_plan: reach still {distance[function][worst]:.2f} um after {filled} clusters")
        wx, wy = float(site_x[worst]), float(site_y[worst])
        added = False
        for radius in range(0, 12):
            for dx in range(-radius, radius + 1):
                for dy in sorted({radius - abs(dx), -(radius - abs(dx))}):
                    if add("fill", (wx + dx) * units, (wy + dy) * units):
                        added = True
                        break
                if added:
                    break
            if added:
                break
        if not added:
            raise SystemExit(f"spare_plan: no room for a cluster near ({wx:.2f}, {wy:.2f}) um")
        filled += 1
    return clusters, {function: float(distance[function].max()) for function in types}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan DEF with rows, macros, halos and fixed cells")
    parser.add_argument("--netlist", required=True, help="netlist whose cell use sets the cluster's mix")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="spare settings; a file of the same name in a settings folder is read after each")
    parser.add_argument("--settings-folders", default=os.environ.get("FLOW_SETTINGS", ""),
                        help="folders of settings read after flow/settings, as FLOW_SETTINGS gives them")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="Tcl plan for the spare stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--search", action="store_true",
                        help="try 24 phases of the grid and keep the one with the fewest clusters")
    args = parser.parse_args()

    try:
        folders = layout_db.settings_folders(args.settings_folders)
        shape = layout_db.outline_of(layout_db.read_flow_settings(["floorplan"], folders))
    except ValueError as error:
        raise SystemExit(f"spare_plan: {error}")
    paths = []
    for path in args.settings:
        paths.append(path)
        paths += [folder / Path(path).name for folder in folders if (folder / Path(path).name).is_file()]
    settings = Settings(paths)
    masters = layout_db.read_lef(layout_db.kit_lefs(args.platform))
    layout = layout_db.read_def(args.def_file)
    try:
        rows = spares.Rows(args.def_file, layout, masters, shape)
    except ValueError as error:
        raise SystemExit(f"spare_plan: {error}")
    counts = spares.netlist_functions(args.netlist)
    cells, doubled = template(settings, counts, masters)
    lines = arrange(cells, masters, settings.cluster_rows)
    site_x, site_y = rows.free_sites()
    types = sorted({function for _label, function, _master in cells})
    channel_boxes = channels(layout, masters, rows, settings)
    best = None
    if args.search:
        phases = [(row, column) for row in range(0, settings.row_pitch, settings.row_pitch // 6)
                  for column in (0.0, 0.25, 0.5, 0.75)]
    else:
        phases = [(settings.row_phase, settings.column_phase)]
    for row_phase, column_phase in phases:
        if True:
            plan = make_plan(rows, masters, settings, cells, lines, channel_boxes, site_x, site_y, types,
                             row_phase, column_phase)
            score = (len(plan[0]), max(plan[1].values()))
            print(f"grid phase: rows {row_phase}, columns {column_phase:.2f}: {score[0]} clusters, "
                  f"worst reach {score[1]:.3f} um", flush=True)
            if best is None or score < best[0]:
                best = (score, row_phase, column_phase, plan)
    _score, row_phase, column_phase, (clusters, reaches) = best
    units = rows.units

    # REPORT
    cell_area = sum(masters[cell[2]].width * masters[cell[2]].height for cell in cells)
    report = [f"spare plan of {args.def_file}",
              f"grid phase: rows {row_phase}, columns {column_phase:.2f} of the pitch",
              f"mix from {args.netlist}: " + ", ".join(
                  f"{spares.function_of(cell)} {counts.get(spares.function_of(cell), 0)}" for cell in settings.cells),
              f"second cell for: {', '.join(sorted(doubled))}",
              f"cluster: {len(cells)} cells, {cell_area:.3f} um2, rows: "
              + " | ".join(" ".join(cell[0] for cell in line) for line in lines),
              f"channels: {len(channel_boxes)} " + " ".join(
                  f"({c[0] / units:.2f}, {c[1] / units:.2f})-({c[2] / units:.2f}, {c[3] / units:.2f})"
                  for c in channel_boxes),
              f"clusters: {len(clusters)}, cells: {len(clusters) * len(cells)}, "
              f"area {len(clusters) * cell_area:.1f} um2"]
    for kind in ("grid", "channel", "fill"):
        report.append(f"kind {kind}: {sum(1 for c in clusters if c[0] == kind)}")
    for region in rows.regions + ("channel",):
        report.append(f"region {region}: {sum(1 for c in clusters if c[1] == region)}")
    report.append(f"free sites: {len(site_x)}")
    for function in types:
        report.append(f"reach {function}: {reaches[function]:.3f} um (limit {settings.reach:.3f})")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))

    out = [f"# Generated by scripts/spare_plan.py from {args.def_file} and {args.netlist}; do not edit.",
           "# Cluster, kind, region, cells: name, type, master, x and y in database units, orientation.",
           "set spare_clusters {"]
    for number, (kind, region, placed) in enumerate(clusters, 1):
        members = " ".join(f"{{{cell[0]} {cell[1]} {cell[2]} {x} {y} {orientation}}}"
                           for cell, x, y, orientation in placed)
        out.append(f"  {{c{number:03d} {kind} {region} {{{members}}}}}")
    out.append("}")
    Path(args.out).write_text("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
