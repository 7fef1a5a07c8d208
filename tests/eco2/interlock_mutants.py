#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CORE = "/pim_core.sv"
FIRST_RUN = "+test=natclear"

# INTERLOCK LINES OF THE PATCHED CORE
GATE = "  assign nat_allowed = cfg_nat_en & ~clear_running & ~clear_open;\n"
RUNNING = "  assign clear_running = cmd_busy & cmd_op_q[1];\n"
OPEN_LOAD = "      clear_open <= ~cmd_finish;\n"
OPEN_BLOCK = "    if (clear_running) begin\n      clear_open <= ~cmd_finish;\n"

# MUTANTS
MUTANTS = [
    ("gate removed", GATE, "  assign nat_allowed = cfg_nat_en;\n"),
    ("~ dropped on clear_running", GATE, "  assign nat_allowed = cfg_nat_en & clear_running & ~clear_open;\n"),
    ("~ dropped on clear_open", GATE, "  assign nat_allowed = cfg_nat_en & ~clear_running & clear_open;\n"),
    ("busy dropped", RUNNING, "  assign clear_running = cmd_op_q[1];\n"),
    ("op bit 0 for bit 1", RUNNING, "  assign clear_running = cmd_busy & cmd_op_q[0];\n"),
    ("op bit dropped", RUNNING, "  assign clear_running = cmd_busy;\n"),
    ("clear_running also from a request", RUNNING,
     "  assign clear_running = cmd_busy & cmd_op_q[1] | cmd_valid & cmd_op[1];\n"),
    ("clear_running also from a request while ready", RUNNING,
     "  assign clear_running = cmd_busy & cmd_op_q[1] | cmd_valid & core_ready & cmd_op[1];\n"),
    ("clear_open never set", OPEN_LOAD, "      clear_open <= 1'b0;\n"),
    ("clear_open never cleared", OPEN_LOAD, "      clear_open <= 1'b1;\n"),
    ("clear_open loaded with cmd_finish", OPEN_LOAD, "      clear_open <= cmd_finish;\n"),
    ("clear_open cleared by the core reset", OPEN_BLOCK,
     "    if (rst) begin\n      clear_open <= 1'b0;\n    end else if (clear_running) begin\n"
     "      clear_open <= ~cmd_finish;\n"),
]

BENCH_FAILURE = re.compile(r"^BENCH FAIL \S+ ns: (.*)$", re.MULTILINE)


def assertion_messages(design):
    messages = set()
    for name in design["files"]:
        messages.update(re.findall(r'\$error\("([^"%]*)"\)', (ROOT / name).read_text()))
    return messages


# The bench target passes on the bench's last line alone, so a failed assertion of the design is
# looked for in the log as well. A run that fails without the bench's verdict, or runs out of
# time, did not run to its end and proves nothing either way.
def run_bench(design, plusargs, period, folder, timeout, assertions):
    shutil.rmtree(folder, ignore_errors=True)
    command = ["make", "--no-print-directory", "bench", "BENCH_DESIGN=%s" % design, "BENCH_ARGS=%s" % plusargs,
               "BENCH_PERIOD_NS=%s" % period, "BENCH_DIR=%s" % folder]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return "broken", "timed out after %d s" % timeout
    log = folder / "run.log"
    text = log.read_text(errors="replace") if log.is_file() else ""
    lines = text.rstrip().splitlines()
    fired = sorted(message for message in assertions if message in text)
    if result.returncode == 0 and not fired:
        return "passed", ""
    if fired:
        return "failed", "assertion: " + fired[0]
    if lines and lines[-1] == "BENCH FAIL":
        failure = BENCH_FAILURE.search(text)
        return "failed", failure.group(1) if failure else " ".join(lines[-2:])
    return "broken", "no verdict of the bench in %s" % log


def main():
    parser = argparse.ArgumentParser(description="Mutants of ECO 2's translation interlock through the patched bench.")
    parser.add_argument("--design", default="eco/eco2_design.json")
    parser.add_argument("--period-ns", default="0.8333", help="clk_hi period of the bench")
    parser.add_argument("--run", action="append", help="a run in place of the design file's; may be repeated")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    core_file = next(name for name in design["files"] if name.endswith(CORE))
    text = (ROOT / core_file).read_text()
    for piece in sorted({old for _, old, _ in MUTANTS}):
        if text.count(piece) != 1:
            print("the interlock line %r is not in %s exactly once" % (piece.strip(), core_file))
            print("FAIL")
            return 1
    assertions = assertion_messages(design)
    if args.run:
        runs = args.run
    elif FIRST_RUN in design["bench"]["plusargs"]:
        runs = [FIRST_RUN] + [run for run in design["bench"]["plusargs"] if run != FIRST_RUN]
    else:
        print("%s has no %s run" % (args.design, FIRST_RUN))
        print("FAIL")
        return 1

    work = (ROOT / args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    baseline = {}
    survivors = 0
    broken = 0
    for index, (name, old, new) in enumerate(MUTANTS):
        folder = work / ("mutant_%d" % index)
        folder.mkdir()
        mutant = folder / "pim_core.sv"
        mutant.write_text(text.replace(old, new))
        mutant_design = dict(design)
        mutant_design["files"] = [str(mutant) if file == core_file else file for file in design["files"]]
        (folder / "design.json").write_text(json.dumps(mutant_design, indent=2))

        start = time.monotonic()
        outcome = "survives"
        for plusargs in runs:
            label = re.sub(r"[^A-Za-z0-9]", "_", plusargs).strip("_")
            status, message = run_bench(folder / "design.json", plusargs, args.period_ns, folder / label,
                                        args.timeout, assertions)
            if status == "passed":
                continue
            if status == "failed":
                if plusargs not in baseline:
                    baseline[plusargs] = run_bench(ROOT / args.design, plusargs, args.period_ns,
                                                   work / ("unmutated_" + label), args.timeout, assertions)
                if baseline[plusargs][0] != "passed":
                    status = "broken"
                    message = "the unmutated copy does not pass it either (%s)" % baseline[plusargs][1]
            outcome = status
            break
        seconds = time.monotonic() - start
        if outcome == "failed":
            print("mutant %d (%s): caught by %s in %.0f s: %s" % (index, name, plusargs, seconds, message))
        elif outcome == "broken":
            broken += 1
            print("mutant %d (%s): %s did not run to its end: %s" % (index, name, plusargs, message))
        else:
            survivors += 1
            print("mutant %d (%s): SURVIVES every run given (%d)" % (index, name, len(runs)))
    print("%d mutants of the interlock, %d survive, %d not run to their end" % (len(MUTANTS), survivors, broken))
    passed = survivors == 0 and broken == 0
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
