#!/usr/bin/env python3

import argparse
import queue
import re
import shutil
import subprocess
import sys
import threading
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "signoff_all"
METER = ROOT / "scripts" / "peak_memory.py"

# POOLS
FIRST = "first"
LAYOUT = "layout"
SIGNOFF = "signoff"
SCRIPTS = "scripts"
LAYOUT_JOBS = 3
# Each of our reports opens the router at 8 threads, as a layout does, so
# the scripts run two at a time beside the layouts and sign-off runs.
SCRIPT_JOBS = 2


@dataclass
class Step:
    name: str
    pool: str
    command: list
    needs: list = field(default_factory=list)
    after: list = field(default_factory=list)


# A step after a layout gives make that layout's target with -o, so that
# make takes it as built. Otherwise make checks the layout's stamps again,
# and a changed input, or a target that always runs such as power-layout,
# would rewrite the layout under a sign-off run that reads it.
def make(target, *built):
    command = ["make", "--no-print-directory"]
    for name in built:
        command += ["-o", name]
    return command + [target]


def signoff(config, *options):
    return ["signoff", "run", f"signoff/{config}.toml", *options]


def steps():
    return [
        # FIRST, ONE AT A TIME
        Step("synth", FIRST, make("synth")),
        Step("eco1-src", FIRST, make("eco1-src")),
        Step("eco2-src", FIRST, make("eco2-src")),
        Step("power-src", FIRST, make("power-src")),
        Step("fast-synth", FIRST, make("fast-synth"), needs=["eco1-src"]),

        # RELEASE 1.0
        Step("layout", LAYOUT, make("layout"), needs=["synth"]),
        Step("eco", LAYOUT, make("eco"), needs=["layout"]),
        Step("signoff acetate_pim", SIGNOFF, signoff("acetate_pim"), needs=["eco"]),
        Step("final-report", SCRIPTS, make("final-report", "build/flow/final.odb"), needs=["eco"]),
        Step("scripts-signoff", SCRIPTS, make("scripts-signoff", "build/flow/final.odb"), needs=["final-report"]),

        # RELEASE 1.1
        Step("eco1-layout", LAYOUT, make("eco1-layout"), needs=["eco", "eco1-src"]),
        Step("signoff acetate_pim_eco1", SIGNOFF, signoff("acetate_pim_eco1"), needs=["eco1-layout"]),
        # scripts-signoff writes release 1.0's chain table (build/scan/run),
        # which eco1-scripts writes itself where it is missing.
        Step("eco1-scripts", SCRIPTS, make("eco1-scripts", "eco1-layout"), needs=["eco1-layout"],
             after=["scripts-signoff"]),

        # RELEASE 2.0
        Step("fast-layout", LAYOUT, make("fast-layout", "fast-synth"), needs=["fast-synth"]),
        Step("signoff acetate_pim_fast", SIGNOFF, signoff("acetate_pim_fast"), needs=["fast-layout"]),
        Step("fast-scripts", SCRIPTS, make("fast-scripts"), needs=["fast-layout"]),

        # RELEASE 2.1
        Step("spare-pin-list-check", SCRIPTS, make("spare-pin-list-check", "eco1-layout"), needs=["eco1-layout"]),
        Step("spare-layout", LAYOUT, make("spare-layout", "fast-synth"), needs=["fast-synth"]),
        # Sign-off compares the pins with release 1.1's final DEF.
        Step("signoff acetate_pim_spare", SIGNOFF, signoff("acetate_pim_spare"),
             needs=["spare-layout", "eco1-layout"]),
        Step("signoff acetate_pim_spare_1000", SIGNOFF, signoff("acetate_pim_spare_1000"),
             needs=["spare-layout", "eco1-layout"]),
        Step("spare-scripts", SCRIPTS, make("spare-scripts"), needs=["spare-layout"]),

        # RELEASE 2.2
        Step("eco2-synth", LAYOUT, make("eco2-synth"), needs=["eco2-src"]),
        Step("eco2-map-check", LAYOUT, make("eco2-map-check"), needs=["spare-layout"]),
        Step("eco2-layout", LAYOUT, make("eco2-layout"), needs=["eco2-map-check"]),
        Step("signoff acetate_pim_eco2", SIGNOFF, signoff("acetate_pim_eco2"), needs=["eco2-layout", "eco2-synth"]),
        Step("signoff acetate_pim_eco2_1000", SIGNOFF, signoff("acetate_pim_eco2_1000"),
             needs=["eco2-layout", "eco2-synth"]),
        Step("eco2-scripts", SCRIPTS, make("eco2-scripts", "eco2-layout"), needs=["eco2-layout", "eco2-src"]),

        # RELEASE 2.3
        Step("power-synth", LAYOUT, make("power-synth"), needs=["power-src"]),
        Step("power-design-check", SCRIPTS, make("power-design-check")),
        Step("power-layout", LAYOUT, make("power-layout", "power-synth"), needs=["power-synth"]),
        # Sign-off compares the frozen parts with release 2.2's final DEF.
        Step("signoff acetate_pim_power", SIGNOFF, signoff("acetate_pim_power", "--release"),
             needs=["power-layout", "eco2-layout"]),
        Step("signoff acetate_pim_power_1000", SIGNOFF, signoff("acetate_pim_power_1000", "--release"),
             needs=["power-layout", "eco2-layout"]),
        Step("power-scripts", SCRIPTS, make("power-scripts", "power-layout", "power-synth"), needs=["power-layout"]),
        # The hand-off views of release 2.3, read back, and their pins against
        # release 1.1's views
        Step("views", SCRIPTS, make("views", "eco1-layout"), needs=["eco1-layout"]),
        Step("power-views", SCRIPTS, make("power-views"), needs=["power-layout"]),
        Step("power-views-check", SCRIPTS, make("power-views-check"), needs=["power-views"]),
        Step("power-lef-pins", SCRIPTS, make("power-lef-pins"), needs=["power-views", "views"]),
    ]


def check_graph(graph, pools):
    seen = set()
    for step in graph:
        if step.name in seen:
            raise ValueError(f"step {step.name} is named twice")
        if step.pool not in pools or pools[step.pool] < 1:
            raise ValueError(f"step {step.name}: no room in pool {step.pool}")
        for name in step.needs + step.after:
            if name not in seen:
                raise ValueError(f"step {step.name} waits for {name}, which is not an earlier step")
        seen.add(step.name)


def file_name(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def duration(seconds):
    minutes, seconds = divmod(int(round(seconds)), 60)
    return f"{minutes} min {seconds} s" if minutes else f"{seconds} s"


class Report:
    def __init__(self, path):
        self.lock = threading.Lock()
        self.path = path

    def say(self, text, record=True):
        with self.lock:
            print(text, flush=True)
            if record:
                with open(self.path, "a") as handle:
                    handle.write(text + "\n")


def run_step(step, command, log, done):
    start = time.time()
    status = None
    try:
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            try:
                status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
            except OSError as error:
                handle.write(f"cannot start {command[0]}: {error.strerror}\n")
    finally:
        done.put((step, status, time.time() - start))


def peak_of(path):
    try:
        found = re.match(r"peak memory ([0-9.]+) GB", path.read_text())
    except OSError:
        return None
    return float(found.group(1)) if found else None


def run(graph, pools, logs):
    check_graph(graph, pools)
    shutil.rmtree(logs, ignore_errors=True)
    logs.mkdir(parents=True)
    report = Report(logs / "results.txt")
    start = time.time()
    state = {step.name: "waiting" for step in graph}
    busy = {pool: 0 for pool in pools}
    peaks = {}
    pending = list(graph)
    running = 0
    done = queue.Queue()

    while pending or running:
        # NOT RUN
        for step in list(pending):
            missing = [name for name in step.needs if state[name] in ("failed", "not run")]
            if missing:
                state[step.name] = "not run"
                pending.remove(step)
                report.say(f"FAIL {step.name} (not run: {', '.join(missing)} did not pass)")

        # START
        first_open = any(state[step.name] in ("waiting", "running") for step in graph if step.pool == FIRST)
        for step in list(pending):
            if step.pool != FIRST and first_open:
                continue
            if any(state[name] != "passed" for name in step.needs):
                continue
            if any(state[name] in ("waiting", "running") for name in step.after):
                continue
            if busy[step.pool] >= pools[step.pool]:
                continue
            command = step.command
            if step.pool == SIGNOFF:
                command = [sys.executable, str(METER), "--out", str(logs / f"{file_name(step.name)}.peak"), "--",
                           *command]
            pending.remove(step)
            state[step.name] = "running"
            busy[step.pool] += 1
            running += 1
            report.say(f"=== {step.name}: {' '.join(step.command)}", record=False)
            threading.Thread(target=run_step, args=(step, command, logs / f"{file_name(step.name)}.log", done),
                             daemon=True).start()

        if not running:
            for step in pending:
                state[step.name] = "not run"
                report.say(f"FAIL {step.name} (not run: could not be scheduled)")
            break

        # FINISHED
        step, status, seconds = done.get()
        running -= 1
        busy[step.pool] -= 1
        log = logs / f"{file_name(step.name)}.log"
        peak = ""
        if step.pool == SIGNOFF:
            peaks[step.name] = peak_of(logs / f"{file_name(step.name)}.peak")
            peak = ", peak not measured" if peaks[step.name] is None else f", peak {peaks[step.name]:.2f} GB"
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        if status == 0:
            state[step.name] = "passed"
            report.say(f"PASS {step.name} ({duration(seconds)}{peak})")
        else:
            state[step.name] = "failed"
            why = "could not start" if status is None else f"signal {-status}" if status < 0 else f"exit {status}"
            report.say("\n".join(f"    {line}" for line in lines[-20:]), record=False)
            report.say(f"FAIL {step.name} ({why}, {duration(seconds)}{peak}, log {log})")
        verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
        if step.pool == SIGNOFF and verdicts:
            report.say(f"    {verdicts[-1]}")

    # SUMMARY
    counts = {key: sum(1 for value in state.values() if value == key) for key in ("passed", "failed", "not run")}
    report.say(f"signoff: {counts['passed']} passed, {counts['failed']} failed, {counts['not run']} not run "
               f"({duration(time.time() - start)})")
    measured = {name: value for name, value in peaks.items() if value is not None}
    if measured:
        largest = max(measured, key=measured.get)
        report.say(f"largest peak memory {measured[largest]:.2f} GB ({largest}), "
                   f"{pools[SIGNOFF]} sign-off {'run' if pools[SIGNOFF] == 1 else 'runs'} at a time")
    else:
        report.say("no peak memory measured")
    return 0 if counts["passed"] == len(graph) else 1


def main():
    parser = argparse.ArgumentParser(description="Build and sign off every configuration.")
    parser.add_argument("--signoff-jobs", type=int, choices=[1, 2], default=1,
                        help="whole sign-off runs side by side")
    parser.add_argument("--list", action="store_true", help="print the steps and what each waits for, and stop")
    args = parser.parse_args()
    pools = {FIRST: 1, LAYOUT: LAYOUT_JOBS, SIGNOFF: args.signoff_jobs, SCRIPTS: SCRIPT_JOBS}
    graph = steps()
    if args.list:
        check_graph(graph, pools)
        for step in graph:
            print(f"{step.name:32} {step.pool:8} needs {', '.join(step.needs) or '-'}"
                  + (f"; after {', '.join(step.after)}" if step.after else ""))
            print(f"    {' '.join(step.command)}")
        return 0
    return run(graph, pools, LOGS)


if __name__ == "__main__":
    sys.exit(main())
