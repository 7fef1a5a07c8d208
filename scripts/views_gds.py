#!/usr/bin/env python3
"""Hand-off copy of the merged GDS, with a note of what it holds for the SRAM macros."""

import argparse
import os
import shutil
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402

# KLayout's rotation codes as DEF orientations
ORIENTATIONS = {0: "N", 1: "W", 2: "S", 3: "E", 4: "FS", 5: "FE", 6: "FN", 7: "FW"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source_gds")
    parser.add_argument("gds")
    parser.add_argument("note")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--top", default="acetate_pim")
    parser.add_argument("--macros", type=int, default=8)
    args = parser.parse_args()

    shutil.copyfile(args.source_gds, args.gds + ".new")
    layout = db.Layout()
    layout.read(args.gds + ".new")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"{args.source_gds}: top cells {tops}, expected {args.top}")
        return 1
    top = layout.cell(args.top)

    masters = layout_db.read_lef(layout_db.kit_lefs(Path(args.platform)))
    blocks = sorted(name for name, master in masters.items() if master.cell_class.startswith("BLOCK"))
    rows = []
    placed = []
    for name in blocks:
        cell = layout.cell(name)
        if cell is None:
            continue
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        instances = [inst for inst in top.each_inst() if inst.cell.name == name]
        rows.append((name, len(instances), shapes, cell.child_cells(),
                     masters[name].width, masters[name].height))
        outline = db.DBox(0, 0, masters[name].width, masters[name].height)
        for inst in instances:
            box = inst.dcplx_trans * outline
            placed.append((name, box.left, box.bottom, box.right, box.top, ORIENTATIONS[inst.trans.rot]))
    count = sum(row[1] for row in rows)
    if count != args.macros:
        print(f"{args.source_gds}: {count} SRAM instances, expected {args.macros}")
        return 1
    filled = [row[0] for row in rows if row[2] or row[3]]

    lines = [
        "SRAM macros in acetate_pim.gds",
        "",
        "The kit has no layout for its fakeram SRAMs. Each SRAM master is a cell",
        "of its own name that holds nothing: no shapes, no pins, no outline and",
        "no boundary. Each SRAM is an instance of that cell, placed where the",
        "routed block places it. The block's own wiring stops at the SRAM pins",
        "that the kit's LEF gives.",
        "",
        "The top must merge the memories' real layout under these cell names",
        "before DRC, LVS or tape-out, and check the SRAM areas against that",
        "layout. Until then a DRC or LVS run of this GDS sees no SRAM at all.",
        "",
        "| cell | instances | shapes | subcells | LEF size (um) |",
        "| --- | --- | --- | --- | --- |",
    ]
    for name, instances, shapes, children, width, height in rows:
        lines.append(f"| {name} | {instances} | {shapes} | {children} | {width:g} x {height:g} |")
    lines += ["", "Each SRAM's place is its LEF outline under the instance's transform.", "",
              "| cell | x0 (um) | y0 (um) | x1 (um) | y1 (um) | orientation |",
              "| --- | --- | --- | --- | --- | --- |"]
    for name, x0, y0, x1, y1, orientation in sorted(placed, key=lambda entry: (entry[0], entry[2], entry[1])):
        lines.append(f"| {name} | {x0:.3f} | {y0:.3f} | {x1:.3f} | {y1:.3f} | {orientation} |")
    if filled:
        print(f"SRAM cells that hold shapes: {' '.join(filled)}; the note would be wrong")
        return 1

    os.replace(args.gds + ".new", args.gds)
    Path(args.note).write_text("\n".join(lines) + "\n")
    print(f"{args.gds}: top {args.top}, {count} SRAM instances of empty cells "
          f"{' '.join(row[0] for row in rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
