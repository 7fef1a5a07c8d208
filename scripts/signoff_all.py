#!/usr/bin/env python3

import argparse
import glob
import hashlib
import json
import os
import queue
import re
import subprocess
import sys
import threading
import time
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "signoff_all"
DONE = LOGS / "done"
VERDICTS = ROOT / "build" / "signoff_verdicts"
METER = ROOT / "scripts" / "peak_memory.py"

# POOLS
FIRST = "first"
LAYOUT = "layout"
CHECKSUM = "checksum"
SIGNOFF = "signoff"
SCRIPTS = "scripts"
LAYOUT_JOBS = 3
CHECKSUM_JOBS = 2
# Each of our reports opens the router at 8 threads, as a layout does, so
# the scripts run two at a time beside the layouts and sign-off runs.
SCRIPT_JOBS = 2

# EARLIER RELEASES
# The head builds these without signing them off, because a kept level
# starts from them or a check compares with them, and each must come out
# as it was released (MD5 of the release records).
RELEASED = {
    "release 1.0": ("build/flow/final.def", "954353fd241e590c866ab2166b0c7550"),
    "release 1.1": ("build/eco1/flow/final.def", "2b3b704e307e325b00bfc6f9d5a68ff2"),
    "release 2.0 synthesis": ("build/fast/synth/acetate_pim.v", "27246267dc841c09116de49cc007850f"),
    "release 2.1": ("build/spare/flow/final.def", "c14ef24fc64d382f6473d96a7ebe6196"),
    "release 2.1 GDS": ("build/spare/flow/final.gds", "d900e6cb0319f6bbe077ccf03ecae5c5"),
    "release 2.2": ("build/eco2/flow/final.def", "13c4e22366b040d4d24b4e314e51d649"),
    "release 2.2 GDS": ("build/eco2/flow/final.gds", "40f02f56a640e65b1b976b4d9bad1053"),
    "release 2.3": ("build/power/flow/final.def", "e7cf93e0fb031c03b5d501e44db35431"),
    "release 2.3 GDS": ("build/power/flow/final.gds", "b720270472e9fa8a04d55fcc21aec91b"),
}

FINAL_FILES = ["final.def", "final.gds", "final.v", "final.odb", "final.spef"]
REUSED = "reused:"
MUST_RUN = 3


@dataclass
class Step:
    name: str
    pool: str
    command: list
    needs: list = field(default_factory=list)
    after: list = field(default_factory=list)
    # Layout folders whose final files key the done record, with the
    # tracked files. A step without them runs every time.
    layouts: list = None


# A step after a layout gives make that layout's target with -o, so that
# make takes it as built. Otherwise make checks the layout's stamps again,
# and a changed input, or a target that always runs such as power-layout,
# would rewrite the layout under a sign-off run that reads it.
def make(target, *built):
    command = ["make", "--no-print-directory"]
    for name in built:
        command += ["-o", name]
    return command + [target]


def script(name, command, layouts, **links):
    return Step(name, SCRIPTS, command, layouts=layouts, **links)


def released(label, needs):
    path, recorded = RELEASED[label]
    return Step(f"md5 {label}", CHECKSUM, [sys.executable, "scripts/signoff_all.py", "--md5", path, recorded],
                needs=needs)


# The run's make target keeps the verdict and skips a run whose inputs are
# unchanged since SIGNOFF PASS (signoff.mk).
def signoff(config, *options, needs):
    command = make(f"signoff-{config}")
    if options:
        command.append(f"SIGNOFF_OPTIONS={' '.join(options)}")
    return Step(f"signoff {config}", SIGNOFF, command, needs=needs)


def steps():
    eco1 = "build/eco1/flow"
    power = "build/power/flow"
    rect = "build/rect/flow"
    return [
        # FIRST, ONE AT A TIME
        Step("synth", FIRST, make("synth")),
        Step("eco1-src", FIRST, make("eco1-src")),
        Step("eco2-src", FIRST, make("eco2-src")),
        Step("power-src", FIRST, make("power-src")),
        Step("rect-src", FIRST, make("rect-src")),
        Step("fast-synth", FIRST, make("fast-synth"), needs=["eco1-src"]),

        # RELEASES 1.0 AND 1.1
        # Release 1.1's final DEF is the reference of 2.1's pin list, and
        # its abstract that of the LEF pin comparisons.
        Step("layout", LAYOUT, make("layout"), needs=["synth"]),
        Step("eco", LAYOUT, make("eco"), needs=["layout"]),
        released("release 1.0", needs=["eco"]),
        Step("eco1-layout", LAYOUT, make("eco1-layout"), needs=["md5 release 1.0", "eco1-src"]),
        released("release 1.1", needs=["eco1-layout"]),
        script("views", make("views", "eco1-layout"), [eco1], needs=["md5 release 1.1"]),

        # RELEASES 2.0 AND 2.1
        released("release 2.0 synthesis", needs=["fast-synth"]),
        script("spare-pin-list-check", make("spare-pin-list-check", "eco1-layout"), [eco1],
               needs=["md5 release 1.1"]),
        Step("spare-layout", LAYOUT, make("spare-layout", "fast-synth"), needs=["md5 release 2.0 synthesis"]),
        released("release 2.1", needs=["spare-layout"]),
        released("release 2.1 GDS", needs=["spare-layout"]),

        # RELEASE 2.2
        Step("eco2-synth", LAYOUT, make("eco2-synth"), needs=["eco2-src"]),
        Step("eco2-map-check", LAYOUT, make("eco2-map-check"), needs=["md5 release 2.1"]),
        Step("eco2-layout", LAYOUT, make("eco2-layout"), needs=["eco2-map-check"]),
        released("release 2.2", needs=["eco2-layout"]),
        released("release 2.2 GDS", needs=["eco2-layout"]),
        signoff("acetate_pim_eco2", needs=["eco2-layout", "eco2-synth"]),
        signoff("acetate_pim_eco2_1000", needs=["eco2-layout", "eco2-synth"]),
        script("eco2-scripts", make("eco2-scripts", "eco2-layout"), ["build/eco2/flow"],
               needs=["eco2-layout", "eco2-src"]),

        # RELEASE 2.3
        Step("power-synth", LAYOUT, make("power-synth"), needs=["power-src"]),
        script("power-design-check", make("power-design-check"), []),
        Step("power-layout", LAYOUT, make("power-layout", "power-synth"), needs=["power-synth"]),
        released("release 2.3", needs=["power-layout"]),
        released("release 2.3 GDS", needs=["power-layout"]),
        # Sign-off compares the frozen parts with release 2.2's final DEF.
        signoff("acetate_pim_power", needs=["power-layout", "eco2-layout"]),
        signoff("acetate_pim_power_1000", needs=["power-layout", "eco2-layout"]),
        script("power-scripts", make("power-scripts", "power-layout", "power-synth"), [power],
               needs=["power-layout"]),
        script("power-views", make("power-views"), [power], needs=["power-layout"]),
        script("power-views-check", make("power-views-check"), [power], needs=["power-views"]),
        script("power-lef-pins", make("power-lef-pins"), [power, eco1], needs=["power-views", "views"]),

        # RELEASE 3.1
        # The rectangle's pin stage must give release 3.0's abstract before
        # its layout and sign-off runs start.
        Step("rect-synth", LAYOUT, make("rect-synth"), needs=["rect-src"]),
        Step("rect-pins-gate", LAYOUT, make("rect-pins-gate", "rect-synth"), needs=["rect-synth"]),
        Step("rect-layout", LAYOUT, make("rect-layout", "rect-synth"), needs=["rect-pins-gate"]),
        signoff("acetate_pim_rect", "--release", needs=["rect-layout"]),
        signoff("acetate_pim_rect_1000", "--release", needs=["rect-layout"]),
        script("rect-scripts", make("rect-scripts", "rect-layout", "rect-synth"), [rect], needs=["rect-layout"]),
        script("rect-views", make("rect-views"), [rect], needs=["rect-layout"]),
        script("rect-views-check", make("rect-views-check"), [rect], needs=["rect-views"]),
        script("rect-lef-pins", make("rect-lef-pins"), [rect, eco1], needs=["rect-views", "views"]),
        script("rect-lef-abstract", make("rect-lef-abstract"), [rect], needs=["rect-views"]),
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


# INPUT SUMS
class InputError(Exception):
    pass


def digest(path, kind=hashlib.sha256):
    sha = kind()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def relative(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# A folder counts with every file below it.
def sums(paths):
    lines = set()
    for path in paths:
        path = Path(path)
        if path.is_dir():
            files = [entry for entry in path.rglob("*") if entry.is_file()]
        elif path.is_file():
            files = [path]
        else:
            raise InputError(f"{relative(path)} is missing")
        lines.update(f"{digest(entry)}  {relative(entry)}" for entry in files)
    return lines


def expand(pattern, variables):
    text = re.sub(r"\$(\w+)|\$\{(\w+)\}", lambda found: variables.get(found.group(1) or found.group(2),
                                                                      found.group(0)), pattern)
    text = os.path.expandvars(text)
    if "$" in text:
        raise InputError(f"{pattern}: a variable is not set")
    found = sorted(glob.glob(str(ROOT / text)))
    if not found:
        raise InputError(f"{pattern} is missing")
    return found


def strings(node, key=""):
    if isinstance(node, dict):
        for name, value in node.items():
            yield from strings(value, name)
    elif isinstance(node, list):
        for value in node:
            yield from strings(value, key)
    elif isinstance(node, str):
        yield key, node


# Sign-off reads every path of a configuration and of its design file. The
# keys below hold names, patterns or prose, never paths.
NOT_PATHS = {"reason", "says", "command", "build", "text", "name", "names", "from", "to", "ports", "registers",
             "modes", "gated_by", "except", "keep", "layers", "figure", "value", "what", "scheme", "plusargs",
             "top", "platform", "kind", "kit", "claimed", "port", "active"}


def read_config(path, variables, seen):
    path = Path(path)
    if path in seen:
        raise InputError(f"{relative(path)} includes itself")
    seen.add(path)
    if not path.is_file():
        raise InputError(f"{relative(path)} is missing")
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{relative(path)}: {error}")
    variables.update(config.get("vars", {}))
    parts = [(path, config)]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for found in expand(name, variables):
            parts += read_config(found, variables, seen)
    return parts


def config_key(config, options):
    variables = {}
    for index, option in enumerate(options):
        if option == "-D" and index + 1 < len(options):
            name, _, value = options[index + 1].partition("=")
            variables[name] = value
    parts = read_config(ROOT / config, variables, set())
    paths = [path for path, _ in parts]
    for _, table in parts:
        for key, value in strings(table):
            if key not in NOT_PATHS and "/" in value and key != "include":
                paths += expand(value, variables)
        if "design" in table:
            design_path = expand(table["design"], variables)[0]
            try:
                with open(design_path) as handle:
                    design = json.load(handle)
            except json.JSONDecodeError as error:
                raise InputError(f"{relative(design_path)}: {error}")
            paths += [found for key, value in strings(design) if key not in NOT_PATHS and "/" in value
                      for found in expand(value, variables)]
        # A mode file may source any other constraint file, so every one is
        # keyed.
        if table.get("mode"):
            paths += glob.glob(str(ROOT / "constraints" / "**" / "*.sdc"), recursive=True)
    lines = sums(paths)
    # The pending lists and the record change a verdict; a list that is
    # absent is keyed as such, so that adding one runs the check again.
    for name in ["signoff/pending", "tb/pending", "runs/signoff.csv"]:
        lines |= sums([ROOT / name]) if (ROOT / name).exists() else {f"absent  {name}"}
    version = subprocess.run(["signoff", "--version"], capture_output=True, text=True, cwd=ROOT)
    if version.returncode != 0 or not version.stdout.strip():
        raise InputError("signoff --version gave no version")
    head = [f"signoff run {config} {' '.join(options)}".rstrip(), version.stdout.strip().splitlines()[0]]
    return "\n".join(head + sorted(lines, key=lambda line: line.split("  ", 1)[1])) + "\n"


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise InputError(f"git {' '.join(arguments)}: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


# The content of every tracked file and of every file not yet added, as it
# stands. The index is not used, since git refreshes its stat data at any
# time and the key would then change with no change of content.
def tree_key():
    sha = hashlib.sha256()
    names = git("ls-files", "-z", "-c", "-o", "--exclude-standard").split(b"\0")
    for name in sorted(set(names) - {b""}):
        path = ROOT / os.fsdecode(name)
        if path.is_symlink():
            content = os.fsencode(os.readlink(path))
        else:
            content = digest(path).encode() if path.is_file() else b"absent"
        sha.update(name + b"\0" + content + b"\n")
    return sha.hexdigest()


def done_key(step):
    lines = [" ".join(step.command), f"tree {tree_key()}"]
    lines += sorted(sums(ROOT / folder / name for folder in step.layouts for name in FINAL_FILES),
                    key=lambda line: line.split("  ", 1)[1])
    return "\n".join(lines) + "\n"


# VERDICT RECORDS
def verdict_files(folder, name):
    return {kind: folder / f"{name}.{kind}" for kind in ("key", "verdict", "lines", "report", "log")}


def report_path(name):
    return ROOT / "build" / "signoff" / name / "report.json"


# Why a run is needed, or None where the kept SIGNOFF PASS still holds. It
# holds while the key is unchanged and that run's report is still in the
# sign-off folder, which any later run of the configuration empties.
def stale(folder, name, key):
    files = verdict_files(folder, name)
    if not files["key"].is_file() or not files["verdict"].is_file():
        return "no verdict kept"
    if files["key"].read_text() != key:
        return "inputs changed"
    verdict = files["verdict"].read_text().strip()
    if not verdict.startswith("SIGNOFF PASS"):
        return f"last verdict {verdict or 'empty'}"
    report = report_path(name)
    if not files["report"].is_file() or not report.is_file() or files["report"].read_text().strip() != digest(report):
        return f"{relative(report)} is not that of the passing run"
    return None


def check(folder, name, options):
    folder.mkdir(parents=True, exist_ok=True)
    files = verdict_files(folder, name)
    try:
        key = config_key(f"signoff/{name}.toml", options)
    except InputError as error:
        print(f"signoff-{name}: cannot key the inputs: {error}")
        return 1
    reason = stale(folder, name, key)
    if reason is None:
        print(f"{REUSED} inputs unchanged since {files['verdict'].read_text().strip()}")
        return 0
    print(f"signoff-{name}: runs ({reason})")
    if reason == "inputs changed":
        changed = sorted(set(key.splitlines()) - set(files["key"].read_text().splitlines()))
        for line in changed[:10]:
            print(f"    {line.split()[-1] if '  ' in line else line}")
    for kind in ("key", "verdict", "lines", "report"):
        files[kind].unlink(missing_ok=True)
    Path(f"{files['key']}.new").write_text(key)
    return MUST_RUN


# The verdict line and the lines of each check are kept as the run
# printed them.
def record(folder, name, status):
    files = verdict_files(folder, name)
    lines = files["log"].read_text(errors="replace").splitlines() if files["log"].is_file() else []
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    files["lines"].write_text("".join(f"{line}\n" for line in lines if line and not line.startswith(" ")))
    if not verdicts:
        files["verdict"].write_text(f"no verdict line (exit {status})\n")
        print(f"signoff-{name}: the run printed no verdict line")
        return 1
    report = report_path(name)
    files["report"].write_text(digest(report) + "\n" if report.is_file() else "")
    files["verdict"].write_text(verdicts[-1] + "\n")
    Path(f"{files['key']}.new").replace(files["key"])
    return 0


# RELEASED FILES
def released_state(path, recorded):
    if not (ROOT / path).is_file():
        return f"{path} is missing"
    found = digest(ROOT / path, hashlib.md5)
    return None if found == recorded else f"{path} has MD5 {found}, released as {recorded}"


def compare_released(path, recorded):
    problem = released_state(path, recorded)
    if problem:
        print(f"FAIL {problem}")
        return 1
    print(f"PASS {path} has MD5 {recorded}, as released")
    return 0


def done_state(step, folder):
    record_file = folder / f"{file_name(step.name)}.key"
    try:
        key = done_key(step)
    except InputError as error:
        return None, str(error)
    if record_file.is_file() and record_file.read_text() == key:
        return key, None
    return key, "inputs changed" if record_file.is_file() else "not done yet"


# SCHEDULER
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


# Each attempt writes its logs to a folder of its own, so that a resumed
# run keeps the logs of the one that was cut short.
def attempt_folder(logs):
    stamp = time.strftime("%Y%m%d_%H%M%S")
    for index in range(100):
        folder = logs / (stamp if index == 0 else f"{stamp}_{index}")
        try:
            folder.mkdir(parents=True)
            return folder
        except FileExistsError:
            continue
    raise RuntimeError(f"no free attempt folder under {logs}")


def run(graph, pools, logs):
    check_graph(graph, pools)
    attempt = attempt_folder(logs)
    done_folder = logs / "done"
    done_folder.mkdir(exist_ok=True)
    report = Report(attempt / "results.txt")
    report.say(f"logs in {attempt}")
    start = time.time()
    state = {step.name: "waiting" for step in graph}
    reused = set()
    keys = {}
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
        settled = False
        first_open = any(state[step.name] in ("waiting", "running") for step in graph if step.pool == FIRST)
        for step in list(pending):
            if step.pool != FIRST and first_open:
                continue
            if any(state[name] != "passed" for name in step.needs):
                continue
            if any(state[name] in ("waiting", "running") for name in step.after):
                continue
            # The done record is read once, when the step's inputs are built.
            if step.layouts is not None and step.name not in keys:
                key, reason = done_state(step, done_folder)
                keys[step.name] = key
                if key is None or reason is None:
                    pending.remove(step)
                    settled = True
                    if key is None:
                        state[step.name] = "failed"
                        report.say(f"FAIL {step.name} (cannot key the inputs: {reason})")
                    else:
                        state[step.name] = "passed"
                        reused.add(step.name)
                        report.say(f"PASS {step.name} (reused: layout and tracked files unchanged since it passed)")
                    continue
            if busy[step.pool] >= pools[step.pool]:
                continue
            if step.layouts is not None:
                (done_folder / f"{file_name(step.name)}.key").unlink(missing_ok=True)
            command = step.command
            if step.pool == SIGNOFF:
                command = [sys.executable, str(METER), "--out", str(attempt / f"{file_name(step.name)}.peak"),
                           "--", *command]
            pending.remove(step)
            state[step.name] = "running"
            busy[step.pool] += 1
            running += 1
            report.say(f"=== {step.name}: {' '.join(step.command)}", record=False)
            threading.Thread(target=run_step, args=(step, command, attempt / f"{file_name(step.name)}.log", done),
                             daemon=True).start()

        if not running:
            # A step settled by its done record may open others.
            if settled:
                continue
            for step in pending:
                state[step.name] = "not run"
                report.say(f"FAIL {step.name} (not run: could not be scheduled)")
            break

        # FINISHED
        step, status, seconds = done.get()
        running -= 1
        busy[step.pool] -= 1
        log = attempt / f"{file_name(step.name)}.log"
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        again = any(line.startswith(REUSED) for line in lines)
        peak = ""
        if step.pool == SIGNOFF and not again:
            peaks[step.name] = peak_of(attempt / f"{file_name(step.name)}.peak")
            peak = ", peak not measured" if peaks[step.name] is None else f", peak {peaks[step.name]:.2f} GB"
        if status == 0:
            state[step.name] = "passed"
            if again:
                reused.add(step.name)
                report.say(f"PASS {step.name} (reused: inputs unchanged since its SIGNOFF PASS)")
            else:
                report.say(f"PASS {step.name} ({duration(seconds)}{peak})")
            if step.layouts is not None:
                (done_folder / f"{file_name(step.name)}.key").write_text(keys[step.name])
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
    report.say(f"signoff: {counts['passed']} passed ({len(reused)} reused, {counts['passed'] - len(reused)} run), "
               f"{counts['failed']} failed, {counts['not run']} not run ({duration(time.time() - start)})")
    if reused:
        report.say(f"reused: {', '.join(step.name for step in graph if step.name in reused)}")
    measured = {name: value for name, value in peaks.items() if value is not None}
    if measured:
        largest = max(measured, key=measured.get)
        report.say(f"largest peak memory {measured[largest]:.2f} GB ({largest}), "
                   f"{pools[SIGNOFF]} sign-off {'run' if pools[SIGNOFF] == 1 else 'runs'} at a time")
    else:
        report.say("no peak memory measured")
    return 0 if counts["passed"] == len(graph) else 1


def show(graph, pools):
    check_graph(graph, pools)
    for step in graph:
        print(f"{step.name:32} {step.pool:8} needs {', '.join(step.needs) or '-'}"
              + (f"; after {', '.join(step.after)}" if step.after else ""))
        print(f"    {' '.join(step.command)}")
        if step.layouts is not None:
            print(f"    done record: tracked files{''.join(f', {folder}' for folder in step.layouts)}")


# The targets of the make files, read from make's database with nothing
# built (the rule for ':' is empty).
def make_targets():
    result = subprocess.run(["make", "-pRrq", ":"], cwd=ROOT, capture_output=True, text=True)
    found = re.findall(r"^([A-Za-z0-9][^\s:$#=]*):(?!=)", result.stdout, re.MULTILINE)
    if not found:
        raise RuntimeError(f"make printed no targets: {result.stderr.strip()}")
    return set(found)


# What a resumed run would do now, step by step, without running anything
def plan(graph, pools):
    check_graph(graph, pools)
    targets = make_targets()
    for step in graph:
        target = next(word for word in reversed(step.command) if "=" not in word)
        if step.command[0] == "make" and target not in targets:
            print(f"{step.name:32} fail (no make target {target})")
            continue
        if step.pool == SIGNOFF:
            name = step.name.split()[-1]
            options = next((word.split("=", 1)[1].split() for word in step.command
                            if word.startswith("SIGNOFF_OPTIONS=")), [])
            try:
                reason = stale(VERDICTS, name, config_key(f"signoff/{name}.toml", options))
                what = "reuse" if reason is None else f"run ({reason})"
            except InputError as error:
                what = f"not keyed now ({error})"
        elif step.pool == CHECKSUM:
            problem = released_state(*step.command[-2:])
            what = "compare (now equal)" if problem is None else f"compare (now: {problem})"
        elif step.layouts is not None:
            key, reason = done_state(step, DONE)
            what = "reuse" if key and reason is None else f"run ({reason})" if key else f"not keyed now ({reason})"
        else:
            what = "make decides"
        print(f"{step.name:32} {what}")


def main():
    parser = argparse.ArgumentParser(description="Build and sign off every configuration.")
    parser.add_argument("--signoff-jobs", type=int, choices=[1, 2], default=1,
                        help="whole sign-off runs side by side")
    parser.add_argument("--list", action="store_true", help="print the steps and what each waits for, and stop")
    parser.add_argument("--dry-run", action="store_true",
                        help="print whether each step would run or reuse its record, and stop")
    verdicts = parser.add_argument_group("one configuration's verdict (signoff.mk)")
    verdicts.add_argument("--check", metavar="NAME",
                          help="exit 0 if the kept SIGNOFF PASS holds, 3 if the run is needed, 1 on a missing input")
    verdicts.add_argument("--record", metavar="NAME", help="keep the verdict of the run just made")
    verdicts.add_argument("--status", type=int, default=0, help="exit status of that run")
    verdicts.add_argument("--option", action="append", default=[], help="an option of the run, such as --release")
    verdicts.add_argument("--verdicts", type=Path, default=VERDICTS, help="folder of the kept verdicts")
    parser.add_argument("--md5", nargs=2, metavar=("FILE", "SUM"),
                        help="exit 0 if FILE, from the project's folder, has the released MD5 SUM")
    args = parser.parse_args()
    if args.md5:
        return compare_released(*args.md5)
    if args.check:
        return check(args.verdicts.resolve(), args.check, args.option)
    if args.record:
        return record(args.verdicts.resolve(), args.record, args.status)
    pools = {FIRST: 1, LAYOUT: LAYOUT_JOBS, CHECKSUM: CHECKSUM_JOBS, SIGNOFF: args.signoff_jobs, SCRIPTS: SCRIPT_JOBS}
    graph = steps()
    if args.list:
        show(graph, pools)
        return 0
    if args.dry_run:
        plan(graph, pools)
        return 0
    return run(graph, pools, LOGS)


if __name__ == "__main__":
    sys.exit(main())
