"""Collects the forwarded clock tables of every mode and corner into one summary."""

import argparse
import sys
from pathlib import Path

HEADER_KEYS = ("mode", "corner", "clock", "period_ps", "parasitics", "registers")
PORTS = ("s_axis_aclk", "m_axis_aclk")
EDGES = ("rise", "fall")
ROWS = ([("port", port, edge) for port in PORTS for edge in EDGES]
        + [("registers", statistic, "rise") for statistic in ("mean", "min", "max")]
        + [("difference", port, edge) for port in PORTS for edge in EDGES])


class TableError(Exception):
    pass


def read_table(path):
    header = {}
    figures = {}
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] == "kind":
            continue
        if len(words) == 2 and words[0] in HEADER_KEYS:
            header[words[0]] = words[1]
            continue
        if len(words) != 5 or words[0] not in ("port", "registers", "difference"):
            raise TableError(f"{path}:{number}: cannot read '{line}'")
        try:
            early, late = float(words[3]), float(words[4])
        except ValueError:
            raise TableError(f"{path}:{number}: not a number in '{line}'") from None
        key = tuple(words[:3])
        if key in figures:
            raise TableError(f"{path}:{number}: {' '.join(key)} given twice")
        figures[key] = (early, late)
    missing = [key for key in HEADER_KEYS if key not in header]
    missing += [" ".join(key) for key in ROWS if key not in figures]
    if missing:
        raise TableError(f"{path}: missing {', '.join(missing)}")
    try:
        int(header["registers"])
        float(header["period_ps"])
    except ValueError:
        raise TableError(f"{path}: register count or period is not a number") from None
    if int(header["registers"]) == 0:
        raise TableError(f"{path}: no core registers")
    return header, figures


def simple_table(heads, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="one table a mode and corner")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    runs = []
    try:
        for path in arguments.tables:
            if not Path(path).is_file():
                raise TableError(f"{path}: no table")
            runs.append(read_table(path))
    except TableError as error:
        print(f"forwarded clocks: {error}", file=sys.stderr)
        return 1

    def late(figures, *key):
        return f"{figures[key][1]:.1f}"

    register_rows = []
    port_rows = []
    parasitics = set()
    for header, figures in runs:
        parasitics.add(f"{header['corner']} {header['parasitics']}")
        register_rows.append([header["mode"], header["corner"], header["clock"], header["registers"],
                              late(figures, "registers", "mean", "rise"),
                              late(figures, "registers", "min", "rise"),
                              late(figures, "registers", "max", "rise")])
        for port in PORTS:
            port_rows.append([port, header["mode"], header["corner"],
                              late(figures, "port", port, "rise"), late(figures, "port", port, "fall"),
                              late(figures, "difference", port, "rise"),
                              late(figures, "difference", port, "fall")])
    port_rows.sort(key=lambda row: PORTS.index(row[0]))

    lines = ["Late clock arrivals in ps from the source clock's input port, with propagated clocks,",
             "extracted parasitics and the constraints' derates. Each mode and corner was timed in a",
             "session of its own. The fall figures have the half period taken off. The registers are",
             "the core clock's flops, without the host domain, the clock mux and the SRAMs.",
             "",
             "Parasitics: " + ", ".join(sorted(parasitics)) + ".",
             ""]
    lines += simple_table(["Mode", "Corner", "Clock", "Registers", "Mean", "Min", "Max"], register_rows)
    lines.append("")
    lines += simple_table(["Port", "Mode", "Corner", "Rise", "Fall", "Rise - mean", "Fall - mean"], port_rows)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
