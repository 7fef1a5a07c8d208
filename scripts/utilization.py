#!/usr/bin/env python3
"""Utilization of a placed DEF over its core: the L and the L's bounding box, or the rectangle."""

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402


def core_corners(layout, margin, shape="L"):
    x0, xn, x1, y0, yn, y1 = layout_db.outline(layout.die, shape)
    return x0 + margin, xn - margin, x1 - margin, y0 + margin, yn - margin, y1 - margin


def utilization(layout, masters, margin, shape="L"):
    """Cell, tap and macro area over the core, in percent; filler left out.
    An L is also measured over its bounding box."""
    x0, xn, x1, y0, yn, y1 = core_corners(layout, margin, shape)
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
    if shape == "rectangle":
        area = (x1 - x0) * (y1 - y0)
        return {
            "core_rect_um2": area,
            "cell_um2": cells,
            "macro_um2": macros,
            "utilization_rect_pct": 100.0 * (cells + macros) / area,
        }
    l_area = (x1 - x0) * (yn - y0) + (xn - x0) * (y1 - yn)
    box_area = (x1 - x0) * (y1 - y0)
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
    parser.add_argument("--settings-folders", default=os.environ.get("FLOW_SETTINGS", ""),
                        help="folders of settings read after flow/settings, as FLOW_SETTINGS gives them")
    args = parser.parse_args()

    try:
        settings = layout_db.read_flow_settings(["floorplan"], layout_db.settings_folders(args.settings_folders))
        shape = layout_db.outline_of(settings)
        layout = layout_db.read_def(args.def_file)
        masters = layout_db.read_lef(layout_db.kit_lefs(args.platform))
        figures = utilization(layout, masters, float(settings["core_margin"]), shape)
    except ValueError as error:
        print(f"utilization: {error}", file=sys.stderr)
        return 1
    for name, value in figures.items():
        print(f"{name} {value:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
