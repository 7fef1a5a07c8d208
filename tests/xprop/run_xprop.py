#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import cell_models

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RTL_CELLS = ["models/ICGx1_ASAP7_75t_R.sv", "models/ICGx4_ASAP7_75t_R.sv", "models/AO222x2_ASAP7_75t_R.sv",
             "models/AO22x2_ASAP7_75t_R.sv"]
MACROS = ["models/fakeram_256x128.v", "models/fakeram_256x64.v"]

# The documented mutations. In the RTL the record FIFO's occupancy loses its
# reset. In a netlist the register behind m_axis_tvalid takes its own QN as D,
# so it toggles from X and never resolves. Either way m_axis_tvalid stays
# unknown after the core reset.
MUTATION_FILE = "rtl/pim_match_out.sv"
MUTATION_LINE = "      count <= '0;\n"
MUTATION_REGISTER = re.compile(r"(\\u_core\.u_match\.m_tvalid\S*\s*\((?:[^;]*?)\);)", re.DOTALL)
MUTATION_CAUGHT = "XPROP unknown m_axis_tvalid"


def simulator_command(variable, top, files, plusargs):
    template = os.environ.get(variable)
    if not template:
        raise SystemExit("%s is not set; run through make (tools/sim.mk)" % variable)
    words = []
    for word in shlex.split(template):
        if word == "{plusargs}":
            words += plusargs
        else:
            words.append(word.replace("{top}", top).replace("{files}", str(files)))
    return words


def rtl_files(work, mutate):
    design = json.loads((ROOT / "design.json").read_text())
    if design.get("inc"):
        raise SystemExit("design.json lists include folders, which this script does not pass on")
    files = [ROOT / name for name in RTL_CELLS + MACROS + design["files"]]
    if mutate:
        source = ROOT / MUTATION_FILE
        text = source.read_text()
        if text.count(MUTATION_LINE) != 1:
            raise SystemExit("mutation line not found exactly once in %s" % MUTATION_FILE)
        mutant = work / "mutant" / source.name
        mutant.parent.mkdir(parents=True, exist_ok=True)
        mutant.write_text(text.replace(MUTATION_LINE, ""))
        files = [mutant if path == source else path for path in files]
    return files


def mutate_netlist(work, netlist):
    text = netlist.read_text()
    found = MUTATION_REGISTER.findall(text)
    if len(found) != 1:
        raise SystemExit("%d instances of the m_axis_tvalid register in %s, expected one" % (len(found), netlist))
    instance = found[0]
    output = re.search(r"\.QN\(\s*([^)\s]+)\s*\)", instance)
    data = re.search(r"\.D\(\s*[^)]*\)", instance)
    if not output or not data:
        raise SystemExit("no QN or D pin on the m_axis_tvalid register")
    mutant = work / "mutant" / netlist.name
    mutant.parent.mkdir(parents=True, exist_ok=True)
    mutant.write_text(text.replace(instance, instance.replace(data.group(0), ".D(%s)" % output.group(1))))
    return mutant


def gate_files(work, netlist, kit_dir, mutate):
    netlist = Path(netlist).resolve()
    if not netlist.is_file():
        raise SystemExit("no netlist at %s" % netlist)
    if mutate:
        netlist = mutate_netlist(work, netlist)
    macros = [ROOT / name for name in MACROS]
    macro_names = {path.stem for path in macros}
    wanted = cell_models.netlist_cells(netlist) - macro_names - {"acetate_pim"}
    return cell_models.prepare(kit_dir, work / "cells", wanted) + macros + [netlist]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of acetate_pim on the RTL or a netlist.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="gate-level netlist; the RTL of design.json otherwise")
    parser.add_argument("--kit-models", help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--mutate", action="store_true", help="with the documented mutation; must fail")
    parser.add_argument("--beats", default=str(ROOT / "tests/cases/encaps.beats"))
    parser.add_argument("--packets", type=int, default=20)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--period-ns", type=float,
                        help="clk_hi period in ns, from which the bench scales every clock (1.0 unless given)")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        if not args.kit_models:
            raise SystemExit("--kit-models is needed with --netlist")
        files = gate_files(work, args.netlist, args.kit_models, args.mutate)
        variable = "SIM_GATE_COMMAND"
    else:
        files = rtl_files(work, args.mutate)
        variable = "SIM_RTL_COMMAND"
    files.append(HERE / "xprop_tb.sv")
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise SystemExit("missing sources: " + " ".join(missing))
    file_list = work / "files.f"
    file_list.write_text("".join("%s\n" % path for path in files))

    command = simulator_command(variable, "xprop_tb", file_list,
                                ["+beats=%s" % Path(args.beats).resolve(), "+packets=%d" % args.packets]
                                + (["+period_ns=%g" % args.period_ns] if args.period_ns else []))
    log = work / "sim.log"
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        print("simulator did not start: %s" % error)
        print("FAIL")
        return 1
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")

    passed = (code == 0 and re.search(r"^XPROP PASS$", text, re.MULTILINE) is not None
              and not re.search(r"\b(ERROR|FATAL|Error|Fatal)\b|XPROP FAIL", text))
    shown = [line for line in text.splitlines() if "XPROP" in line]
    others = [line for line in text.splitlines() if "ERROR" in line and "XPROP" not in line]
    print("\n".join(shown[:60] + others[:10]))
    if len(others) > 10:
        print("%d more error lines in the log" % (len(others) - 10))
    what = "mutant" if args.mutate else ("netlist" if args.netlist else "RTL")
    ending = "timed out after %d s" % args.timeout if code is None else "exit %d" % code
    print("%s run: %s, %.1f s, log %s" % (what, ending, seconds, log))

    if args.mutate:
        caught = not passed and code is not None and MUTATION_CAUGHT in text
        print("mutant %s" % ("caught" if caught else "NOT caught"))
        return 0 if caught else 1
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
