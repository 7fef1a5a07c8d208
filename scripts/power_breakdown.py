#!/usr/bin/env python3
"""Power of one sign-off run split by component, from its figures, instances, activity and macro views."""

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
PIN = re.compile(r"\( (\S+) (\S+) \)")


class BreakdownError(Exception):
    pass


def read_activity(path):
    activity = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        # The applying loop closes the file.
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY.fullmatch(line.strip())
        if not match:
            raise BreakdownError(f"{path}:{number}: cannot read '{line}'")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise BreakdownError(f"{path}: not an instance table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise BreakdownError(f"{path}:{number}: cannot read '{line}'")
        rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


def clock_energy(path):
    """Energy in J that the view charges at each toggle of the clock pin."""
    text = Path(path).read_text()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    block = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*pin\s*\(", text, re.S)
    unit = re.search(r"leakage_power_unit\s*:\s*\"1uW\"", text)
    if not cell or not block:
        raise BreakdownError(f"{path}: no cell or no clk pin")
    rise = re.search(r"rise_power\([^)]*\)\s*\{[^}]*values\s*\(\"([\d.]+),", block.group(1))
    fall = re.search(r"fall_power\([^)]*\)\s*\{[^}]*values\s*\(\"([\d.]+),", block.group(1))
    if not rise or not fall or not unit:
        raise BreakdownError(f"{path}: no clock-pin energy")
    # The views' energy unit is the pJ (1 fF at 1 V is 1 fJ; their tables are in pJ).
    return cell.group(1), (float(rise.group(1)) + float(fall.group(1))) / 2 * 1e-12


def read_data_loads(def_path):
    """Cells whose inputs the macros' read-data nets reach."""
    loads = set()
    in_nets = False
    net = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            net.append(line)
            if ";" not in line:
                continue
            text = "".join(net)
            net = []
            if " rd_out" not in text:
                continue
            text = text.split("+ ROUTED")[0].split("+ USE")[0]
            pins = [(inst.replace("\\", ""), pin) for inst, pin in PIN.findall(text)]
            if any(pin.startswith("rd_out") for _, pin in pins):
                loads.update(inst for inst, pin in pins if not pin.startswith("rd_out"))
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder (report.json, power/, activity/)")
    parser.add_argument("--limits", required=True, help="the limits file with [power] macro_mw")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's final DEF")
    parser.add_argument("--label", default="", help="name of the column")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    run = Path(args.run)
    try:
        report = json.loads((run / "report.json").read_text())
        figures = report["figures"]
        for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                    "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
            if key not in figures:
                raise BreakdownError(f"{run}/report.json: no figure {key}")
        instances = read_instances(run / "power/instances.tsv")
        activity = read_activity(run / "activity/activity.tcl")
        energies = dict(clock_energy(path) for path in sorted((run / "power").glob("macro*.lib")))
        fixed_by_cell = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
        loads = read_data_loads(args.def_path)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    except BreakdownError as error:
        print(f"FAIL {error}")
        return 1

    macros = {name: row for name, row in instances.items() if row[0] in energies}
    if len(macros) != 8:
        print(f"FAIL {len(macros)} macro instances in the instance table, 8 expected")
        return 1
    parts = collections.OrderedDict()
    per_macro = []
    clock_pins = inputs = leakage = outputs = fixed = 0.0
    for name, (cell, internal, switching, leak, _) in sorted(macros.items()):
        clock = activity.get(f"{name}.clk")
        enable = activity.get(f"{name}.ce_in")
        if clock is None or enable is None:
            print(f"FAIL no activity of {name}.clk or .ce_in")
            return 1
        pin_power = clock[0] * energies[cell]
        clock_pins += pin_power
        inputs += internal - pin_power
        leakage += leak
        outputs += switching
        fixed += fixed_by_cell[cell] * 1e-3
        read_toggles = sum(value[0] for key, value in activity.items() if key.startswith(f"{name}.rd_out"))
        per_macro.append((name, clock[0], enable[1], pin_power, read_toggles))
    gates = {name: row for name, row in instances.items() if ".u_clock_gate." in name}
    loads_power = sum(instances[name][4] for name in loads if name in instances and name not in macros)

    parts["total (sign-off)"] = figures["power_mw"]
    parts["macros, fixed macro_mw"] = fixed * 1e3
    parts["macros, clock pins"] = clock_pins * 1e3
    parts["macros, input pins"] = inputs * 1e3
    parts["macros, leakage"] = leakage * 1e3
    parts["macros, read-data nets"] = outputs * 1e3
    parts["cells on the read-data nets"] = loads_power * 1e3
    parts["macro clock gates"] = sum(row[4] for row in gates.values()) * 1e3
    parts["clock network (sign-off)"] = figures["clock_power_mw"]
    parts["registers (sign-off)"] = figures["sequential_power_mw"]
    parts["combinational (sign-off)"] = figures["combinational_power_mw"]
    parts["leakage (sign-off)"] = figures["leakage_power_mw"]
    parts["switching (sign-off)"] = figures["switching_power_mw"]
    parts["internal (sign-off)"] = figures["internal_power_mw"]
    parts["macros (sign-off)"] = figures["macro_power_mw"]

    print(f"power of {run.name} {args.label}".rstrip())
    for key, value in parts.items():
        print(f"{key:32} {value:8.2f} mW")
    print(f"{'cells on the read-data nets':32} {len(loads):8d} cells, {len(gates)} macro clock gates")
    print(f"{'macro':48} {'clk toggles/s':>14} {'ce duty':>8} {'clk pin mW':>10} {'rd_out toggles/s':>17}")
    for name, toggles, duty, power, read_toggles in per_macro:
        print(f"{name:48} {toggles:14.4g} {duty:8.4f} {power * 1e3:10.3f} {read_toggles:17.4g}")
    ungated = sum(macro[1] for macro in per_macro) / len(per_macro)
    print(f"mean clk toggles/s at a macro pin {ungated:.4g}")
    if args.json:
        Path(args.json).write_text(json.dumps({"parts_mw": parts, "macros": per_macro}, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
