#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import netlist as gates

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "tests" / "xprop"))
import cell_models  # noqa: E402
from run_xprop import simulator_command  # noqa: E402

MACROS = ["models/fakeram_256x128.v", "models/fakeram_256x64.v"]


def trace(path, work, spare_prefix=None, used=()):
    design = gates.Netlist(Path(path).read_text(), "acetate_pim")
    chains = gates.trace_chains(design)
    faults = []
    lines = ["# index length inverted\n"]
    chained = set()
    for chain in chains:
        chained |= {flop.name for flop in chain.flops}
        length = chain.length if chain.end is not None and chain.length else -1
        lines.append("%d %d %d\n" % (chain.index, length, chain.inverted))
        ends = "scan_out[%s]" % chain.end if chain.end is not None else "nowhere"
        print("chain %2d: %4d flops, %2d inverters, %2d buffers, ends at %s" % (
            chain.index, chain.length, chain.inverters, chain.buffers, ends))
        if chain.fault:
            faults.append("chain %d: %s" % (chain.index, chain.fault))
    (work / "chains.txt").write_text("".join(lines))

    scan_flops = [inst for inst in design.instances if gates.SCAN_FLOP.match(inst.cell)]
    negative = [inst.name for inst in scan_flops if inst.cell.startswith("SDFL")]
    if negative:
        faults.append("%d falling-edge scan flops, which the bench does not model: %s"
                      % (len(negative), " ".join(negative[:5])))
    spares = [inst.name for inst in scan_flops if spare_prefix and inst.name.startswith(spare_prefix)]
    chained_spares = [name for name in spares if name in chained]
    if chained_spares:
        faults.append("%d spare flops on a chain: %s" % (len(chained_spares), " ".join(chained_spares[:5])))
    if spare_prefix:
        print("%d spare flops (%s*) outside the chains" % (len(spares) - len(chained_spares), spare_prefix))
    for name in used:
        if name not in spares:
            faults.append("used spare flop %s is not a spare scan flop of the netlist" % name)
        elif name in chained:
            faults.append("used spare flop %s is on a chain" % name)
        else:
            print("used spare flop %s: outside the chains, listed apart from the %d chained flops" % (name, len(chained)))
    loose = [inst.name for inst in scan_flops if inst.name not in chained and inst.name not in spares]
    if loose:
        faults.append("%d scan flops on no chain: %s" % (len(loose), " ".join(loose[:5])))
    on_chains = [flop for chain in chains for flop in chain.flops]
    enable = gates.scan_enable_faults(design, on_chains)
    if enable:
        faults.append("%d chained flops without scan_en on SE: %s" % (len(enable), " ".join(enable[:5])))
    plain = sum(1 for inst in design.instances if re.match(r"^DFF", inst.cell))
    print("%d scan flops, %d on chains, %d other flops" % (len(scan_flops), len(chained), plain))
    cells = {inst.cell for inst in design.instances}
    return faults, cells


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a stitched netlist, then shifts patterns through all of them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--expect-fail", action="store_true",
                        help="a bad netlist: passes only when the shift simulation itself fails")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--spare-prefix",
                        help="scan flops whose names begin with this are spare cells: they must be on no "
                             "chain, and are counted apart; any other flop on no chain is a fault")
    parser.add_argument("--used-spares", help="map of a metal-only ECO: its spare flops are listed apart")
    parser.add_argument("--period-ns", type=float,
                        help="clk_hi period in ns, from which the bench scales every clock (1.0 unless given)")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        raise SystemExit("no netlist at %s" % netlist)

    start = time.monotonic()
    try:
        used = []
        if args.used_spares:
            used = re.findall(r"^\s*\{\S+ SDFH (spare_\S+) ", Path(args.used_spares).read_text(), re.M)
            if not used:
                raise SystemExit("%s names no spare flop" % args.used_spares)
        faults, cells = trace(netlist, work, args.spare_prefix, used)
    except gates.NetlistError as error:
        print("netlist not read: %s" % error)
        print("FAIL")
        return 1
    print("traced in %.1f s" % (time.monotonic() - start))
    for fault in faults:
        print("FAULT " + fault)

    macros = [ROOT / name for name in MACROS]
    wanted = cells - {path.stem for path in macros}
    files = cell_models.prepare(args.kit_models, work / "cells", wanted) + macros + [netlist, HERE / "scan_tb.sv"]
    file_list = work / "files.f"
    file_list.write_text("".join("%s\n" % path for path in files))
    command = simulator_command("SIM_GATE_COMMAND", "scan_tb", file_list, ["+chains=%s" % (work / "chains.txt")]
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
    simulated = (code == 0 and re.search(r"^SCAN PASS$", text, re.MULTILINE) is not None
                 and not re.search(r"\b(ERROR|FATAL|Error|Fatal)\b|SCAN FAIL", text))
    shown = [line for line in text.splitlines() if "SCAN" in line]
    others = [line for line in text.splitlines() if "ERROR" in line and "SCAN" not in line]
    print("\n".join(shown[:60] + others[:10]))
    if len(others) > 10:
        print("%d more error lines in the log" % (len(others) - 10))
    ending = "timed out after %d s" % args.timeout if code is None else "exit %d" % code
    print("shift simulation: %s, %.1f s, log %s" % (ending, seconds, log))

    if args.expect_fail:
        caught = code is not None and not simulated and "SCAN scan_out[" in text
        print("bad netlist %s by the shift simulation, %d structural faults"
              % ("caught" if caught else "NOT caught", len(faults)))
        return 0 if caught and faults else 1
    passed = simulated and not faults
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
