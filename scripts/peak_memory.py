#!/usr/bin/env python3

import argparse
import ctypes
import os
import select
import signal
import subprocess
import sys
import time
from pathlib import Path

INTERVAL_S = 0.5
PAGE_BYTES = os.sysconf("SC_PAGE_SIZE")
GB = 1 << 30
PR_SET_CHILD_SUBREAPER = 36


def parents():
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            stat = Path(f"/proc/{entry}/stat").read_text()
        except OSError:
            continue
        # The command name in parentheses may hold spaces, so the fields are
        # counted from the last closing parenthesis.
        fields = stat[stat.rfind(")") + 2:].split()
        children.setdefault(int(fields[1]), []).append(int(entry))
    return children


def resident_bytes(pid):
    try:
        return int(Path(f"/proc/{pid}/statm").read_text().split()[1]) * PAGE_BYTES
    except (OSError, IndexError, ValueError):
        return 0


def tree_bytes(root):
    children = parents()
    total, todo = 0, list(children.get(root, []))
    while todo:
        pid = todo.pop()
        total += resident_bytes(pid)
        todo.extend(children.get(pid, []))
    return total


def reap_orphans(child):
    while True:
        try:
            info = os.waitid(os.P_ALL, 0, os.WEXITED | os.WNOHANG | os.WNOWAIT)
        except ChildProcessError:
            return
        if info is None or info.si_pid == child.pid:
            return
        os.waitpid(info.si_pid, 0)


def main():
    parser = argparse.ArgumentParser(
        description="Run a command and measure the peak of the summed resident memory of its process tree.")
    parser.add_argument("--out", required=True, help="file for the line with the peak")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command after --")
    out = Path(args.out)
    out.unlink(missing_ok=True)
    out.parent.mkdir(parents=True, exist_ok=True)

    # A process whose parent exits before it would move to init and out of
    # the tree. As subreaper this process becomes its parent instead, so the
    # tree is walked from here.
    libc = ctypes.CDLL(None, use_errno=True)
    libc.prctl(PR_SET_CHILD_SUBREAPER, 1, 0, 0, 0)

    start = time.monotonic()
    try:
        child = subprocess.Popen(command)
    except OSError as error:
        print(f"peak_memory: cannot start {command[0]}: {error.strerror}", file=sys.stderr)
        return 126 if isinstance(error, PermissionError) else 127

    # SIGINT from the terminal reaches the whole group, so the command is
    # left to end on it and its status is passed on.
    signal.signal(signal.SIGINT, lambda number, frame: None)
    for number in (signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, lambda number, frame: child.send_signal(number))

    # SAMPLES
    done = os.pidfd_open(child.pid)
    peak, samples = 0, 0
    while True:
        peak = max(peak, tree_bytes(os.getpid()))
        samples += 1
        ready, _, _ = select.select([done], [], [], INTERVAL_S)
        reap_orphans(child)
        if ready:
            break
    status = child.wait()
    wall = time.monotonic() - start
    if status < 0:
        status = 128 - status

    line = f"peak memory {peak / GB:.2f} GB, {samples} samples in {wall:.1f} s, exit {status}: {' '.join(command)}"
    out.write_text(line + "\n")
    print(line, flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
