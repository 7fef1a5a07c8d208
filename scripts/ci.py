#!/usr/bin/env python3
"""Run the CI steps in order and print one pass/fail line for each."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each step is a make target; a target that cannot run exits non-zero and counts as a failure.
STEPS = [
    ("model self-test", ["make", "model-check"]),
    ("unit benches", ["make", "unit"]),
    ("sign-off lock, design, bench, coverage, mutants", ["make", "signoff-ci"]),
    ("ECO 1: every bench run in four states on the patched RTL", ["make", "eco1-bench"]),
    ("ECO 1: every mutant of the mask fails a bench run", ["make", "eco1-mask-mutants"]),
    ("ECO 1: the patched testmode run fails on the unpatched RTL", ["make", "eco1-bench-unpatched"]),
    ("ECO 1 sign-off lock, design, bench, coverage, mutants", ["make", "eco1-signoff-ci"]),
    ("four-state check on the RTL", ["make", "xprop-rtl"]),
    ("flow through global placement and scan stitching", ["make", "ci-place"]),
    ("four-state check on the synthesized netlist", ["make", "xprop-gate"]),
    ("floorplan and scan targets", ["make", "check-floorplan"]),
    ("floorplan check fails on a bad floorplan", ["make", "check-floorplan-bad"]),
    ("flow stops on a constraint that matches nothing", ["make", "check-flow-gates"]),
    ("scan shift through every chain of the stitched netlist",
     ["make", "scan-shift", "SCAN_NETLIST=build/flow/7_scan_stitch.v"]),
    ("equivalence of the stitched netlist with the RTL", ["make", "equiv-ci"]),
    ("sign-off early on the placed design", ["make", "signoff-early"]),
    ("1.2 GHz grade: sign-off lock, design, bench", ["make", "fast-signoff-ci"]),
    ("1.2 GHz grade: flow through global placement and scan stitching", ["make", "fast-ci-place"]),
    ("1.2 GHz grade: floorplan and scan targets", ["make", "fast-check-floorplan"]),
    ("1.2 GHz grade: floorplan check fails on a bad floorplan", ["make", "fast-check-floorplan-bad"]),
    ("1.2 GHz grade: flow stops on a constraint that matches nothing", ["make", "fast-check-flow-gates"]),
    ("1.2 GHz grade: equivalence of the stitched netlist with the RTL", ["make", "fast-equiv-ci"]),
    ("1.2 GHz grade: sign-off early on the placed design", ["make", "fast-signoff-early"]),
    ("path classes: the sorting fails on a wrong count and a cut path", ["make", "path-classes-bad"]),
    ("ECO-ready base: sign-off lock, design, bench of both bins", ["make", "spare-signoff-ci"]),
    ("ECO-ready base: flow through global placement, scan stitching and spare creation",
     ["make", "spare-ci-place"]),
    ("ECO-ready base: floorplan, scan and spare targets", ["make", "spare-check-floorplan"]),
    ("ECO-ready base: floorplan check fails on a bad floorplan", ["make", "spare-check-floorplan-bad"]),
    ("ECO-ready base: spare check fails with one cluster removed", ["make", "spare-check-spares-bad"]),
    ("ECO-ready base: floorplan check fails on a spare flop on a chain", ["make", "spare-check-chain-bad"]),
    ("ECO-ready base: flow stops on a constraint that matches nothing", ["make", "spare-check-flow-gates"]),
    ("ECO-ready base: equivalence of the netlist with spares with the RTL", ["make", "spare-equiv-ci"]),
    ("ECO-ready base: sign-off early on the placed design", ["make", "spare-signoff-early"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--keep-going", action="store_true",
                        help="run every step even after a failure")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for name, command in STEPS:
        start = time.time()
        print(f"=== {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command, cwd=ROOT)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"FAIL {name} (exit {result.returncode}, {seconds:.0f} s)", flush=True)
            if not args.keep_going:
                break

    not_run = len(STEPS) - passed - failed
    failed += not_run
    print(f"ci: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
