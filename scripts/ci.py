#!/usr/bin/env python3
"""Run the CI steps and print one pass/fail line for each."""

import argparse
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# FIRST STEP
# The patched sources that the later lanes share are written once, before
# the lanes start.
PREPARE = [
    ("patched sources of ECO 1, ECO 2, the low-power die and the rectangle",
     ["make", "eco1-src", "eco2-src", "power-src", "rect-src"]),
]

# LANES
# Each step is a make target; a target that cannot run exits non-zero and
# counts as a failure. The lanes run side by side and share no build
# folder, and the steps of a lane run in order. A step may also wait for a
# step of another lane that builds what both read or works in the same
# folder (release 2.3's synthesis); if that step failed, the waiting one
# fails without running.
LANES = [
    [
        ("low-power die: sign-off lock, design, bench, coverage, mutants of the 1.2 GHz bin",
         ["make", "power-signoff-ci"]),
        ("model self-test", ["make", "model-check"]),
        ("unit benches", ["make", "unit"]),
        ("four-state check on the RTL", ["make", "xprop-rtl"]),
        ("low-power die: unit benches of the macro wrappers", ["make", "power-unit"]),
        ("low-power die: the wrappers' unit benches fail on the unpatched sources", ["make", "power-unit-unpatched"]),
        ("path classes: the sorting fails on a wrong count and a cut path", ["make", "path-classes-bad"]),
    ],
    [
        ("ECO 1: every bench run in four states on the patched RTL", ["make", "eco1-bench"]),
        ("ECO 1: every mutant of the mask fails a bench run", ["make", "eco1-mask-mutants"]),
        ("ECO 1: the patched testmode run fails on the unpatched RTL", ["make", "eco1-bench-unpatched"]),
        ("ECO 2: sign-off lock, design, bench of both bins", ["make", "eco2-signoff-ci"]),
        ("ECO 2: the patched bench fails on release 2.1's sources", ["make", "eco2-bench-unpatched"]),
    ],
    [
        ("ECO-ready base: flow through global placement, scan stitching and spare creation",
         ["make", "spare-ci-place"]),
        ("ECO-ready base: floorplan, scan and spare targets", ["make", "spare-check-floorplan"]),
        ("ECO-ready base: floorplan check fails on a bad floorplan", ["make", "spare-check-floorplan-bad"]),
        ("ECO-ready base: spare check fails with one cluster removed", ["make", "spare-check-spares-bad"]),
        ("ECO-ready base: floorplan check fails on a spare flop on a chain", ["make", "spare-check-chain-bad"]),
        ("ECO-ready base: flow stops on a constraint that matches nothing", ["make", "spare-check-flow-gates"]),
        ("ECO-ready base: equivalence of the netlist with spares with the RTL", ["make", "spare-equiv-ci"]),
        ("ECO 2: sign-off early of both bins on release 2.1's placed design", ["make", "eco2-signoff-early"]),
    ],
    [
        ("low-power die: flow through global placement, scan stitching and spare creation",
         ["make", "power-ci-place"]),
        ("low-power die: design files equal release 2.2's but for the source folder", ["make", "power-design-check"]),
        ("low-power die: floorplan, scan and spare targets", ["make", "power-check-floorplan"]),
        ("low-power die: equivalence of the netlist with spares with the RTL", ["make", "power-equiv-ci"]),
        ("low-power die: sign-off early of both bins on the placed design", ["make", "power-signoff-early"]),
    ],
    [
        ("rectangular die: flow through global placement, scan stitching and spare creation",
         ["make", "rect-ci-place"]),
        ("rectangular die: pin stage equals release 3.0's", ["make", "rect-pins-gate"]),
        ("rectangular die: pin gate refuses an ingress pin moved by 0.5 um", ["make", "rect-pins-gate-bad"]),
        ("rectangular die: floorplan, scan and spare targets", ["make", "rect-check-floorplan"]),
        ("rectangular die: floorplan check fails on an ingress pin moved by 0.5 um",
         ["make", "rect-check-floorplan-bad"]),
        ("rectangular die: equivalence of the netlist with spares with the RTL", ["make", "rect-equiv-ci"]),
        ("rectangular die: sign-off early of both bins on the placed design", ["make", "rect-signoff-early"]),
    ],
    [
        ("rectangular die: sign-off lock, design, bench of both bins", ["make", "rect-signoff-ci"]),
        ("rectangular die: the hresetdata run fails on release 2.3's sources", ["make", "rect-bench-unpatched"]),
        ("rectangular die: host unit bench, power-up write included", ["make", "rect-unit"]),
        ("rectangular die: the power-up write run fails on release 2.3's RTL", ["make", "rect-unit-unpatched"]),
        ("low-power die: sign-off lock, design, bench of the 1.0 GHz bin", ["make", "power-signoff-ci-1000"]),
    ],
]

lock = threading.Lock()


def say(text):
    with lock:
        print(text, flush=True)


def run_step(name, command, log):
    start = time.time()
    say(f"=== {name}: {' '.join(command)}")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode == 0:
        say(f"PASS {name} ({seconds:.0f} s)")
        return True
    tail = Path(log).read_text(errors="replace").splitlines()[-30:]
    say("\n".join(f"    {line}" for line in tail))
    say(f"FAIL {name} (exit {result.returncode}, {seconds:.0f} s, log {log})")
    return False


finished = {}
outcome = {}


def run_lane(index, steps, keep_going, results):
    for number, (name, command, *waits) in enumerate(steps):
        log = LOGS / f"lane{index}_{number:02d}.log"
        missing = []
        for other in (waits[0] if waits else []):
            finished[other].wait()
            if not outcome.get(other):
                missing.append(other)
        if missing:
            say(f"FAIL {name} (not run: {', '.join(missing)} did not pass)")
            ok = False
        else:
            ok = run_step(name, command, log)
        outcome[name] = ok
        finished[name].set()
        results.append(ok)
        if not ok and not keep_going:
            break
    # A step left out after a failure releases any step that waits for it.
    for name, *_ in steps:
        finished[name].set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--keep-going", action="store_true",
                        help="run every step of a lane even after a failure")
    parser.add_argument("--one-lane", action="store_true",
                        help="run the lanes one after another, not side by side")
    args = parser.parse_args()
    LOGS.mkdir(parents=True, exist_ok=True)

    for steps in LANES:
        for name, *_ in steps:
            finished[name] = threading.Event()
    for steps in LANES:
        for name, _command, *waits in steps:
            for other in (waits[0] if waits else []):
                if other not in finished:
                    raise SystemExit(f"ci: {name} waits for {other}, which is no step")

    start = time.time()
    total = len(PREPARE) + sum(len(steps) for steps in LANES)
    results = []
    for number, (name, command) in enumerate(PREPARE):
        results.append(run_step(name, command, LOGS / f"prepare_{number:02d}.log"))
    if all(results):
        if args.one_lane:
            for index, steps in enumerate(LANES):
                run_lane(index, steps, args.keep_going, results)
        else:
            threads = [threading.Thread(target=run_lane, args=(index, steps, args.keep_going, results))
                       for index, steps in enumerate(LANES)]
            for thread in threads:
                thread.start()
            for thread in threads:
                thread.join()

    passed = sum(1 for ok in results if ok)
    failed = total - passed
    minutes, seconds = divmod(int(time.time() - start), 60)
    print(f"ci: {passed} passed, {failed} failed ({minutes} min {seconds} s)")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
