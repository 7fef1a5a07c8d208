#!/usr/bin/env python3
"""Share of SLVT cells among the placed cells of a DEF, against the specification's limit.

Spare cells (names beginning with spare_) are no functional logic: they are
counted beside the share, never in it, so that they cannot dilute it."""

import argparse
import fnmatch
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SPARE_PREFIX = "spare_"
FLAVOURS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-share", type=float,
                        help="limit in percent; default the specification's, in the flow's settings")
    args = parser.parse_args()

    settings = layout_db.read_settings([ROOT / "flow/settings/checks.tcl", ROOT / "flow/settings/finish.tcl"])
    limit = args.max_share if args.max_share is not None else float(settings["slvt_share_limit"])
    physical = settings["physical_cells"]

    layout = layout_db.read_def(args.def_file)
    if not layout.components:
        print(f"FAIL no cells in {args.def_file}")
        return 1
    counts = Counter()
    spares = Counter()
    unknown = set()
    for component in layout.components.values():
        if component.master.startswith("fakeram"):
            continue
        if component.name.startswith(SPARE_PREFIX):
            spares[flavour(component.master) or component.master] += 1
            continue
        if any(fnmatch.fnmatchcase(component.master, pattern) for pattern in physical):
            counts["physical"] += 1
            continue
        name = flavour(component.master)
        if name is None:
            unknown.add(component.master)
            continue
        counts[name] += 1
    if unknown:
        print(f"FAIL cells of no known threshold voltage: {' '.join(sorted(unknown))}")
        return 1

    cells = sum(count for name, count in counts.items() if name != "physical")
    share = 100.0 * counts["SLVT"] / cells
    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"{name:5} {counts[name]:7d} {100.0 * counts[name] / cells:6.2f} %")
    print(f"cells {cells}, fill and taps left out: {counts['physical']}")
    print(f"spare cells left out: {sum(spares.values())}"
          + "".join(f", {name} {count}" for name, count in sorted(spares.items())))
    if spares:
        with_spares = cells + sum(spares.values())
        print(f"FIGURE slvt_share_with_spares_pct {100.0 * (counts['SLVT'] + spares['SLVT']) / with_spares:.2f}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    passed = share <= limit
    print(f"{'PASS' if passed else 'FAIL'} SLVT share {share:.2f} %, limit {limit:g} %")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
