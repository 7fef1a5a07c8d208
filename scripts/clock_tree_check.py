#!/usr/bin/env python3
"""Core clock skew and insertion delay in each rate mode, against the specification's limits."""

import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


class ReportError(Exception):
    pass


def read_report(path):
    """Reads one mode's clock arrivals: the mux points and every core sink, in ps."""
    report = {"points": {}, "register": {}, "macro": {}}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from error
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] in ("mode", "clock", "parasitics") and len(words) == 2:
                report[words[0]] = words[1]
            elif words[0] == "point" and len(words) == 5:
                report["points"][words[1]] = (float(words[3]), float(words[4]))
            elif words[0] in ("register", "macro") and len(words) == 4:
                report[words[0]][words[1]] = (float(words[2]), float(words[3]))
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read '{line}'") from None
    for key in ("mode", "clock", "parasitics"):
        if key not in report:
            raise ReportError(f"{path}: no {key} line")
    for point in ("gate", "join"):
        if point not in report["points"]:
            raise ReportError(f"{path}: no arrival at the mux {point}")
    if not report["register"]:
        raise ReportError(f"{path}: no core register")
    return report


def figures(report):
    """Insertion, skew and the budget split of one mode, from late arrivals."""
    late = [arrival[1] for arrival in report["register"].values()]
    gate = report["points"]["gate"][1]
    join = report["points"]["join"][1]
    macros = [arrival[1] for arrival in report["macro"].values()]
    return {
        "registers": len(late),
        "insertion_ps": max(late),
        "earliest_ps": min(late),
        "mean_ps": statistics.fmean(late),
        "skew_ps": max(late) - min(late),
        "driver_trunk_ps": gate,
        "mux_ps": join - gate,
        "tree_ps": max(late) - join,
        "macro_min_ps": min(macros) if macros else None,
        "macro_max_ps": max(macros) if macros else None,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="clock reports of the rate modes, one file each")
    parser.add_argument("--modes", default="full,reduced", help="modes that must be present")
    parser.add_argument("--max-skew", type=float,
                        help="skew limit in ps; default the specification's, in the flow's settings")
    parser.add_argument("--max-insertion", type=float,
                        help="insertion limit in ps; default the specification's, in the flow's settings")
    parser.add_argument("--judge-macros", action="store_true",
                        help="judge each macro clock pin against the insertion limit and the registers' mean")
    args = parser.parse_args()

    settings = layout_db.read_settings([ROOT / "flow/settings/checks.tcl"])
    max_skew = args.max_skew if args.max_skew is not None else float(settings["clock_skew_limit"])
    max_insertion = (args.max_insertion if args.max_insertion is not None
                     else float(settings["clock_insertion_limit"]))

    failures = 0
    seen = {}
    for path in args.reports:
        try:
            report = read_report(path)
        except ReportError as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        seen[report["mode"]] = (report, figures(report))

    for mode in args.modes.split(","):
        if mode not in seen:
            print(f"FAIL no clock report for mode {mode}")
            failures += 1

    print(f"{'mode':8} {'clock':8} {'sinks':>6} {'driver+trunk':>12} {'mux':>6} {'tree':>6} "
          f"{'insertion':>9} {'skew':>6} {'macros':>13}")
    for mode, (report, values) in sorted(seen.items()):
        macro_range = ("-" if values["macro_min_ps"] is None
                       else f"{values['macro_min_ps']:.0f}..{values['macro_max_ps']:.0f}")
        print(f"{mode:8} {report['clock']:8} {values['registers']:6d} {values['driver_trunk_ps']:12.1f} "
              f"{values['mux_ps']:6.1f} {values['tree_ps']:6.1f} {values['insertion_ps']:9.1f} "
              f"{values['skew_ps']:6.1f} {macro_range:>13}")
    print("late arrivals at SS in ps, derates included; parasitics "
          + ", ".join(sorted({report["parasitics"] for report, _ in seen.values()})))

    for mode, (report, values) in sorted(seen.items()):
        for name, limit in (("insertion", max_insertion), ("skew", max_skew)):
            value = values[f"{name}_ps"]
            passed = value <= limit
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'} {mode} {name} {value:.1f} ps, limit {limit:.0f} ps")
            print(f"FIGURE clock_{name}_{mode}_ps {value:.1f}")

    if args.judge_macros:
        for mode, (report, values) in sorted(seen.items()):
            if not report["macro"]:
                print(f"FAIL {mode} no macro clock pin in the report")
                failures += 1
                continue
            for name, (_, late) in sorted(report["macro"].items()):
                bound = min(max_insertion, values["mean_ps"])
                passed = late <= bound
                failures += not passed
                print(f"{'PASS' if passed else 'FAIL'} {mode} macro {name} {late:.1f} ps, "
                      f"limit {bound:.1f} ps (insertion {max_insertion:.0f}, register mean {values['mean_ps']:.1f})")
            print(f"FIGURE clock_macro_latest_{mode}_ps {values['macro_max_ps']:.1f}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
