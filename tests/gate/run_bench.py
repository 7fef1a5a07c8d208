#!/usr/bin/env python3
"""One run of the top-level testbench on a gate-level netlist, in four states.

The netlist runs with the kit's cell models (without their timing blocks) and
the macros' models. The run passes when the bench's last line is BENCH PASS.
"""
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "xprop"))
import cell_models  # noqa: E402
from run_xprop import simulator_command  # noqa: E402

MACROS = ["models/fakeram_256x128.v", "models/fakeram_256x64.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tb", required=True, help="the testbench source")
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("plusargs", nargs="*", help="plusargs of the run, such as +test=testmode")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    bench = Path(args.tb).resolve()
    for path in (netlist, bench):
        if not path.is_file():
            print("no file at %s" % path)
            print("FAIL")
            return 1
    macros = [ROOT / name for name in MACROS]
    wanted = cell_models.netlist_cells(netlist) - {path.stem for path in macros} - {"acetate_pim"}
    files = cell_models.prepare(args.kit_models, work / "cells", wanted) + macros + [netlist, bench]
    file_list = work / "files.f"
    file_list.write_text("".join("%s\n" % path for path in files))
    command = simulator_command("SIM_GATE_COMMAND", "acetate_pim_tb", file_list, args.plusargs)

    log = work / "run.log"
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        print("simulator did not start: %s" % error)
        print("FAIL")
        return 1
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if re.match(r"^(BENCH FAIL|[0-9.]+ ns: )", line):
            print(line)
    last = lines[-1] if lines else ""
    ending = "timed out after %d s" % args.timeout if code is None else "exit %d" % code
    print("gate-level run %s: %s, %.1f s, last line '%s', log %s"
          % (" ".join(args.plusargs), ending, seconds, last, log))
    passed = code == 0 and last == "BENCH PASS"
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
