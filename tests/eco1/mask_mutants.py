#!/usr/bin/env python3
"""Mutants of ECO 1's mask, each run through the patched bench in four states.

ECO 1 feeds the STATUS.clk_lo_active synchronizer with lo_active & ~test_mode.
Each mutant below replaces that expression in a copy of the patched RTL; the
bench's runs then go in the design file's order until one fails. A mutant that
no run catches is a survivor, and the script fails.
"""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
EXPRESSION = ".d(lo_active & ~test_mode),"
MUTANTS = [
    ("mask removed", ".d(lo_active),"),
    ("AND turned to OR", ".d(lo_active | ~test_mode),"),
    ("test_mode not inverted", ".d(lo_active & test_mode),"),
    ("OR with test_mode", ".d(lo_active | test_mode),"),
    ("lo_active stuck at 1", ".d(~test_mode),"),
    ("input stuck at 0", ".d(1'b0),"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="eco/design.json")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    top_file = next(name for name in design["files"] if name.endswith("/acetate_pim.sv"))
    text = (ROOT / top_file).read_text()
    if text.count(EXPRESSION) != 1:
        print("the mask %s is not in %s exactly once" % (EXPRESSION, top_file))
        print("FAIL")
        return 1
    work = (ROOT / args.work).resolve()
    survivors = 0
    for index, (name, replacement) in enumerate(MUTANTS):
        folder = work / ("mutant_%d" % index)
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        mutant = folder / "acetate_pim.sv"
        mutant.write_text(text.replace(EXPRESSION, replacement))
        mutant_design = dict(design)
        mutant_design["files"] = [str(mutant) if name_ == top_file else name_ for name_ in design["files"]]
        (folder / "design.json").write_text(json.dumps(mutant_design, indent=2))
        caught = None
        for plusargs in design["bench"]["plusargs"]:
            run = subprocess.run(["make", "--no-print-directory", "bench", "BENCH_DESIGN=%s" % (folder / "design.json"),
                                  "BENCH_ARGS=%s" % plusargs, "BENCH_DIR=%s" % (folder / "run")],
                                 cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
            if run.returncode != 0:
                caught = plusargs
                break
        if caught:
            print("mutant %d (%s): caught by %s" % (index, name, caught))
        else:
            survivors += 1
            print("mutant %d (%s): SURVIVES every run" % (index, name))
    print("%d mutants of the mask, %d survive" % (len(MUTANTS), survivors))
    print("PASS" if survivors == 0 else "FAIL")
    return 0 if survivors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
