"""Spare-cell geometry that the spare plan and the spare check share.

Rows and sites come from the DEF, so positions are whole sites. Reach is
routed (Manhattan) distance from the centre of every free site of the
standard-cell area to the centre of the nearest spare cell of a type.
"""

import re
from pathlib import Path

import numpy

from layout_db import outline

# Drive suffix of a kit cell name: x1, x2, xp33, x1p5, and an f for the
# fast buffers.
DRIVE = re.compile(r"^(.*?)(x\d+p\d+|xp\d+|x\d+)f?$")
KIT_CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)\s+\S+\s*\(", re.M)


def function_of(cell):
    """Function of a kit cell name without its flavour: INVx1 -> INV."""
    match = DRIVE.match(cell)
    return match.group(1) if match else cell


def netlist_functions(path):
    """Count of each cell function that a gate-level netlist instantiates."""
    counts = {}
    for cell, _ in KIT_CELL.findall(Path(path).read_text()):
        function = function_of(cell)
        counts[function] = counts.get(function, 0) + 1
    return counts


class Rows:
    """Placement rows of a DEF, with the site grid and the parts that no
    standard cell may take (macros, their halos and fixed cells)."""

    def __init__(self, def_path, layout, masters, shape="L"):
        text = Path(def_path).read_text()
        self.units = layout.units
        self.rows = []     # (y, orientation, x0, x1, step) in database units
        for name, x, y, orientation, count, step in re.findall(
                r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            x, y, count, step = int(x), int(y), int(count), int(step)
            self.rows.append((y, orientation, x, x + count * step, step))
        if not self.rows:
            raise ValueError(f"{def_path}: no rows")
        steps = {row[4] for row in self.rows}
        if len(steps) != 1:
            raise ValueError(f"{def_path}: rows of several site widths {steps}")
        self.site = steps.pop()
        ys = sorted({row[0] for row in self.rows})
        self.row_height = min(b - a for a, b in zip(ys, ys[1:]))
        self.blocked = []  # (x0, y0, x1, y1) in database units
        for kind, _soft, _owner, x0, y0, x1, y1 in layout.blockages:
            if kind == "PLACEMENT":
                self.blocked.append(tuple(round(v * self.units) for v in (x0, y0, x1, y1)))
        self.fixed = []
        macros = []
        for component in layout.components.values():
            master = masters.get(component.master)
            if master is None:
                raise ValueError(f"no LEF for {component.master}")
            if master.cell_class.startswith("BLOCK"):
                self.blocked.append(tuple(round(v * self.units) for v in layout.box(component, masters)))
                macros.append(layout.box(component, masters))
            elif component.status == "FIXED":
                self.fixed.append(tuple(round(v * self.units) for v in layout.box(component, masters)))
        self.die = layout.die
        self.shape = shape
        self.x0, self.xn, self.x1, self.y0, self.yn, self.y1 = outline(layout.die, shape)
        if shape == "rectangle":
            self.regions = ("band", "south_west", "south_east")
            self.band_y0 = min((box[1] for box in macros), default=self.y1)
            self.x_middle = (self.x0 + self.x1) / 2.0
        else:
            self.regions = ("north", "south_west", "south_east")

    def segments(self, y):
        """Free stretches of the row at y: the row less macros and halos."""
        result = []
        for row_y, orientation, x0, x1, step in self.rows:
            if row_y != y:
                continue
            pieces = [(x0, x1)]
            for bx0, by0, bx1, by1 in self.blocked:
                if by1 <= y or by0 >= y + self.row_height:
                    continue
                cut = []
                for a, b in pieces:
                    if bx1 <= a or bx0 >= b:
                        cut.append((a, b))
                        continue
                    if bx0 > a:
                        cut.append((a, self.snap_down(bx0, x0)))
                    if bx1 < b:
                        cut.append((self.snap_up(bx1, x0), b))
                pieces = [(a, b) for a, b in cut if b > a]
            result.extend((a, b, orientation, x0) for a, b in pieces)
        return result

    def snap_up(self, x, origin):
        return origin + -(-(x - origin) // self.site) * self.site

    def snap_down(self, x, origin):
        return origin + ((x - origin) // self.site) * self.site

    def row_ys(self):
        return sorted({row[0] for row in self.rows})

    def free_sites(self):
        """Centres of every free site, in microns, as two arrays."""
        xs = []
        ys = []
        half_site = self.site / 2.0
        for y in self.row_ys():
            for a, b, _orientation, _origin in self.segments(y):
                count = (b - a) // self.site
                xs.append(numpy.arange(count, dtype=numpy.float64) * self.site + a + half_site)
                ys.append(numpy.full(count, y + self.row_height / 2.0))
        return numpy.concatenate(xs) / self.units, numpy.concatenate(ys) / self.units

    def region(self, x, y):
        """Region of a point in microns. On an L: the north arm, or the south
        bar west or east of the notch's corner. On a rectangle: the macro
        band along the north edge, from its lowest macro edge up, or the
        logic south of it, west or east of the core's middle."""
        if self.shape == "rectangle":
            if y >= self.band_y0:
                return "band"
            return "south_west" if x < self.x_middle else "south_east"
        if y >= self.yn:
            return "north"
        return "south_west" if x < self.xn else "south_east"


def reach(site_x, site_y, cells):
    """Largest distance from a site to its nearest cell in cells [(x, y)],
    with the site where it occurs, and each site's distance."""
    if not cells:
        return float("inf"), None, numpy.full(site_x.shape, numpy.inf)
    distance = numpy.full(site_x.shape, numpy.inf)
    for x, y in cells:
        numpy.minimum(distance, numpy.abs(site_x - x) + numpy.abs(site_y - y), out=distance)
    worst = int(numpy.argmax(distance))
    return float(distance[worst]), (float(site_x[worst]), float(site_y[worst])), distance
