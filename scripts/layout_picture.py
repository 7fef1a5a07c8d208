#!/usr/bin/env python3
"""Draw a DEF as a PNG with OpenROAD's viewer, run without a display."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

KIT_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--cells-only", action="store_true",
                        help="draw cells and pins without wires or rails, for a placement")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this part of the die, in um")
    parser.add_argument("--nets-from", help="draw the wiring of the nets named in this file (one a line, "
                        "first word) alone, with the cells, and no supply wires")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD") or "openroad")
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR",
                                   Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    lines = [f"read_lef {platform / lef}" for lef in KIT_LEFS]
    def_file = Path(args.def_file).resolve()
    stripped = None
    if args.nets_from:
        # Every other net loses its wiring in a copy of the DEF, so that a
        # small change shows among the cells.
        keep = {line.split()[0] for line in Path(args.nets_from).read_text().splitlines() if line.strip()}
        text = def_file.read_text()
        text = re.sub(r"^SPECIALNETS .*?^END SPECIALNETS\n", "", text, flags=re.S | re.M)
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS", start)
        statements = text[start:end].split(";")
        for index, statement in enumerate(statements):
            words = statement.split()
            if len(words) > 1 and words[0] == "-" and words[1] not in keep and "+ ROUTED" in statement:
                head, _, tail = statement.partition("+ ROUTED")
                use = re.search(r"\+ USE \w+", tail)
                statements[index] = head + (use.group(0) + " " if use else "")
        text = text[:start] + ";".join(statements) + text[end:]
        stripped = tempfile.NamedTemporaryFile("w", suffix=".def", delete=False)
        stripped.write(text)
        stripped.close()
        def_file = Path(stripped.name)
    elif args.cells_only:
        # The viewer's display controls do not act without a window, so the
        # supply wires are taken out of a copy of the DEF instead.
        text = def_file.read_text()
        text = re.sub(r"^SPECIALNETS .*?^END SPECIALNETS\n", "", text, flags=re.S | re.M)
        stripped = tempfile.NamedTemporaryFile("w", suffix=".def", delete=False)
        stripped.write(text)
        stripped.close()
        def_file = Path(stripped.name)
    lines.append(f"read_def {def_file}")
    lines.append("gui::set_display_controls {Instances/Physical/*} visible false")
    png = Path(args.png_file).resolve()
    png.parent.mkdir(parents=True, exist_ok=True)
    if png.exists():
        png.unlink()
    area = f" -area {{{' '.join(f'{value:g}' for value in args.area)}}}" if args.area else ""
    lines.append(f"save_image{area} -width {args.width} {png}")

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run([args.openroad, "-no_splash", "-exit", script.name],
                            env=env, capture_output=True, text=True)
    os.unlink(script.name)
    if stripped is not None:
        os.unlink(stripped.name)
    if result.returncode != 0 or not png.exists() or png.stat().st_size == 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.stderr.write(f"no picture written to {png}\n")
        return 1
    print(f"wrote {png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
