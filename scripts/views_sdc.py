#!/usr/bin/env python3
"""Top-level constraints of one mode, assembled from the block's own."""

import argparse
import re
import sys
from pathlib import Path

SIGNOFF_PROCS = "/opt/signoff/sdc.tcl"
ENVIRONMENT_COMMANDS = ("set_driving_cell", "set_load")


def statements(text):
    """Tcl statements with their comments, a statement ending where its braces and brackets close."""
    lines = text.splitlines()
    at = 0
    while at < len(lines):
        chunk = [lines[at]]
        depth = _depth(lines[at])
        while depth > 0 and at + 1 < len(lines):
            at += 1
            chunk.append(lines[at])
            depth += _depth(lines[at])
        yield "\n".join(chunk)
        at += 1


def _depth(line):
    if line.lstrip().startswith("#"):
        return 0
    return line.count("{") + line.count("[") - line.count("}") - line.count("]")


def arrival_block(arrival_file):
    pins = []
    for line in Path(arrival_file).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{arrival_file}: cannot read '{line}'")
        if words[1] != "-":
            pins.append((words[0], re.sub(r"([\[\]])", r"\\\1", words[1])))
    table = "\n".join(f"        {clock} {{{pin}}}" for clock, pin in pins)
    return f"""# MEAN CLOCK ARRIVAL
# Port budgets count from the clock arrival at one register of each clock,
# the one nearest the mean latency of its clock at both corners in the
# routed block. A clock that reaches no register counts from its edge.
# Set ::mean_arrival_pins beforehand to count every budget from the edge.
if {{![info exists ::mean_arrival_pins]}} {{
    set ::mean_arrival_pins {{
{table}
    }}
}}
proc at_mean_arrival {{clock}} {{
    if {{[dict exists $::mean_arrival_pins $clock]}} {{
        return [list -clock $clock -reference_pin [get_pins [dict get $::mean_arrival_pins $clock]]]
    }}
    return [list -clock $clock]
}}"""


# Statements that name the folders a constraints file sources from: the
# first grade's files name their own folder, the 1.2 GHz grade's files their
# own (grade_dir) and its parent (constraints_dir). The rectangle's sign-off
# files name their bin's folder (bin_dir), three levels below the
# constraints folder.
FOLDER_STATEMENTS = {
    "set constraints_dir [file dirname [info script]]": ("constraints_dir", lambda path, dirs: path.parent),
    "set grade_dir [file dirname [file normalize [info script]]]": ("grade_dir", lambda path, dirs: path.parent),
    "set constraints_dir [file dirname $grade_dir]": ("constraints_dir", lambda path, dirs: dirs["grade_dir"].parent),
    "set bin_dir [file dirname [file normalize [info script]]]": ("bin_dir", lambda path, dirs: path.parent),
    "set grade_dir [file join [file dirname [file dirname [file dirname $bin_dir]]] fast]":
        ("grade_dir", lambda path, dirs: dirs["bin_dir"].parents[2] / "fast"),
    "set constraints_dir [file dirname [file dirname [file dirname $bin_dir]]]":
        ("constraints_dir", lambda path, dirs: dirs["bin_dir"].parents[2]),
}


def expand(path, arrival, seen, output, dirs=None):
    path = Path(path)
    if path in seen:
        raise ValueError(f"{path} is sourced twice")
    seen.add(path)
    if dirs is None:
        dirs = {"constraints_dir": path.parent}
    environment_noted = False
    for statement in statements(path.read_text()):
        stripped = statement.strip()
        words = stripped.split()
        if words[:1] == ["source"]:
            target = words[1]
            folder = re.match(r"\$(\w+)/(.+)$", target)
            if target == SIGNOFF_PROCS:
                output.append("")
                output.append(arrival)
            elif folder and folder.group(1) in dirs:
                source = dirs[folder.group(1)] / folder.group(2)
                output.append(f"# {source}")
                expand(source, arrival, seen, output, dirs)
            else:
                raise ValueError(f"{path}: unknown source '{target}'")
        elif stripped in FOLDER_STATEMENTS:
            name, folder = FOLDER_STATEMENTS[stripped]
            dirs[name] = folder(path, dirs)
        elif words[:1] and words[0] in ENVIRONMENT_COMMANDS:
            # The top drives and loads the ports itself. A driving cell left
            # in would also be counted into every arc of the timing models.
            if not environment_noted:
                output.append("# The top's own drivers and loads apply at the ports.")
                environment_noted = True
        else:
            output.append(statement)


INTERNAL = re.compile(r"\b(get_pins|get_cells|get_lib_cells|get_nets|set_timing_derate)\b")
PLAIN_ARRIVAL = "proc at_mean_arrival {clock} {\n    return [list -clock $clock]\n}"
PORTS = re.compile(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]")


def named_ports(statement):
    return {name for braced, bare in PORTS.findall(statement) for name in (braced or bare).split()}


def bounded_ports(dropped):
    """Ports from which a set_max_delay runs to pins inside the block."""
    ports = set()
    for statement in dropped:
        words = statement.split()
        if words[:1] == ["set_max_delay"] and "-from" in words:
            start = statement[statement.index("-from"):]
            ports |= named_ports(start.split("-to")[0])
    return ports


def boundary(views_sdc, output):
    """The statements of a top-level SDC that name nothing inside the block, for its timing model.

    Budgets count from the clock edge. Derates are left out, because the
    model holds them already."""
    tainted = set()
    kept = []
    dropped = 0
    dropped_statements = []
    for statement in statements(Path(views_sdc).read_text()):
        stripped = statement.strip()
        if stripped.startswith("#") or not stripped:
            kept.append(statement)
            continue
        if stripped.startswith("proc at_mean_arrival"):
            kept.append(PLAIN_ARRIVAL)
            continue
        names = set(re.findall(r"\$\{?(\w+)", stripped))
        if INTERNAL.search(stripped) or names & tainted:
            words = stripped.split()
            if words[0] in ("set", "lappend"):
                tainted.add(words[1])
            dropped += 1
            dropped_statements.append(stripped)
            continue
        kept.append(statement)

    # ASYNCHRONOUS INPUTS
    # The model leaves out the bounds from a port to pins inside the block,
    # but keeps setup arcs at that pin. An input delay left on such a port
    # would time those arcs against its clock, which the flat block does not.
    bounded = bounded_ports(dropped_statements)
    kept_async = []
    for statement in kept:
        stripped = statement.strip()
        ports = named_ports(stripped)
        if stripped.startswith("set_input_delay") and ports and ports <= bounded:
            kept_async.append(f"# {stripped.splitlines()[0]} left out: bounded inside the block")
            continue
        kept_async.append(statement)
    Path(output).write_text("\n".join(kept_async) + "\n")
    print(f"{output}: {dropped} statements that name the block's inside left out")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode_sdc", help="the mode's constraints, or with --boundary a top-level SDC")
    parser.add_argument("arrival", nargs="?")
    parser.add_argument("output")
    parser.add_argument("--boundary", action="store_true")
    args = parser.parse_args()

    if args.boundary:
        return boundary(args.mode_sdc, args.output)

    output = [f"# Generated by scripts/views_sdc.py from {args.mode_sdc} and the routed block; do not edit."]
    try:
        expand(args.mode_sdc, arrival_block(args.arrival), set(), output)
    except (OSError, ValueError) as error:
        print(error)
        return 1
    text = "\n".join(output) + "\n"
    text = re.sub(r"\n{3,}", "\n\n", text)
    for command in ENVIRONMENT_COMMANDS:
        if re.search(rf"^\s*{command}\b", text, re.M):
            print(f"{command} left in {args.output}")
            return 1
    Path(args.output).write_text(text)
    print(f"{args.output}: {len(text.splitlines())} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
