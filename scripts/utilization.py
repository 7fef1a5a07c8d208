#!/usr/bin/env python3
"""Utilization of a placed DEF over the L-shaped core, and over its bounding box."""

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def core_corners(layout, margin):
    x0, xn, x1, y0, yn, y1 = layout_db.l_shape(layout.die)
    return x0 + margin, xn - margin, x1 - margin, y0 + margin, yn - margin, y1 - margin


def utilization(layout, masters, margin):
    """Cell, tap and macro area over the L and over the core's bounding box, in percent; filler left out."""
    x0, xn, x1, y0, yn, y1 = core_corners(layout, margin)
    l_area = (x1 - x0) * (yn - y0) + (xn - x0) * (y1 - yn)
    box_area = (x1 - x0) * (y1 - y0)
    cells = macros = 0.0
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            raise KeyError(f"no LEF for {component.master}")
        area = master.width * master.height
        if master.cell_class == "CORE SPACER":
            continue
        if master.cell_class.startswith("BLOCK"):
            macros += area
        else:
            cells += area
    return {
        "core_l_um2": l_area,
        "core_box_um2": box_area,
        "cell_um2": cells,
        "macro_um2": macros,
        "utilization_l_pct": 100.0 * (cells + macros) / l_area,
        "utilization_box_pct": 100.0 * (cells + macros) / box_area,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()

    settings = layout_db.read_settings([ROOT / "flow/settings/floorplan.tcl"])
    layout = layout_db.read_def(args.def_file)
    masters = layout_db.read_lef(layout_db.kit_lefs(args.platform))
    figures = utilization(layout, masters, float(settings["core_margin"]))
    for name, value in figures.items():
        print(f"{name} {value:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
