#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's layer map and the cells' own layouts."""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--top", default="acetate_pim")
    args = parser.parse_args()

    platform = Path(args.platform)
    technology = db.Technology()
    technology.load(str(platform / "KLayout/asap7.lyt"))

    # The technology's LEF path counts from the DEF's folder, which would
    # lose every via without an error, so the LEFs are given whole.
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(path) for path in layout_db.kit_lefs(platform)]
    lefdef.paths_relative_to_cwd = True
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"no top cell {args.top} in {args.def_file}")
        return 1

    # CELL LAYOUTS
    # Each standard cell made from its LEF abstract is replaced by the kit's
    # drawn cell. The macros have no drawn layout in the kit and stay as
    # their abstracts: pins and outline.
    libraries = sorted((platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds"))
    if not libraries:
        print(f"no cell libraries in {platform / 'gds'}")
        return 1
    used = {layout.cell(index).name for index in top.called_cells()}
    drawn = set()
    for library in libraries:
        cells = db.Layout()
        cells.read(str(library))
        drawn |= {cell.name for cell in cells.each_cell()}
    for name in used & drawn:
        layout.cell(name).clear()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for library in libraries:
        layout.read(str(library), gds_options)

    # Cells that no instance uses came in with the libraries and go again.
    keep = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in keep:
            layout.delete_cell(index)

    # Every standard cell must have its drawn layout, and every via cell
    # that the DEF reader made from the technology must hold shapes.
    masters = layout_db.read_lef(layout_db.kit_lefs(platform))
    blocks = {name for name, master in masters.items() if master.cell_class.startswith("BLOCK")}
    missing = sorted(name for name in used & set(masters) - drawn - blocks)
    empty = sorted(name for name in used - blocks if layout.cell(name).is_empty())
    abstract = sorted(used & blocks)
    if missing or empty:
        for name in missing:
            print(f"no drawn layout for {name}")
        for name in empty:
            print(f"empty layout for {name}")
        return 1

    Path(args.gds_file).parent.mkdir(parents=True, exist_ok=True)
    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    # The library and each cell carry a modification and access time, which
    # would make two streams of one DEF differ in those fields alone; they
    # are written as zeros, so the same DEF gives the same bytes.
    writer.gds2_write_timestamps = False
    writer.select_cell(top.cell_index())
    layout.write(args.gds_file, writer)
    print(f"{len(used)} cells, {len(used & drawn)} drawn, "
          f"abstract macros {' '.join(abstract) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
