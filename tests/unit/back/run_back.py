#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
HOST_LOAD = ["nat", "sampling", "workload"]
CASES = ["encaps", "ipv6flow", "malformed", "misframed", "nat", "overflow", "overwrite", "sampling",
         "shortudp", "workload"]
BACK = ["rtl/pim_pkg.sv", "models/fakeram_256x128.v", "models/fakeram_256x64.v", "rtl/pim_sram_256x128.sv",
        "rtl/pim_sram_256x64.sv", "rtl/pim_digest.sv", "rtl/pim_nat_lookup.sv", "rtl/pim_digest_table.sv",
        "rtl/pim_match_out.sv", "rtl/pim_core.sv", "tests/unit/back/pim_clock_gate_standin.sv",
        "tests/unit/back/tb_back.sv"]
STANDIN = ["tests/unit/back/pim_front_standin.sv"]
FRONT = ["rtl/pim_ingress.sv", "rtl/pim_parser.sv", "rtl/pim_aligner.sv", "rtl/pim_normalizer.sv", "rtl/pim_front.sv"]


def build(work, latency):
    folder = work / ("sim_latency%d" % latency if latency else "sim_front")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "tb_back",
               "-j", "4", "--Mdir", str(folder), "-o", "tb_back"]
    if latency:
        command += ["-DFRONT_STANDIN_LATENCY=%d" % latency]
    command += [str(ROOT / source) for source in BACK + (STANDIN if latency else FRONT)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("build failed for latency %d" % latency)
    return folder / "tb_back"


def main():
    parser = argparse.ArgumentParser(description="Core bench on every vector set, with the front-end stand-in at several latencies or with the real front end.")
    parser.add_argument("cases", nargs="*", default=CASES)
    parser.add_argument("--latency", type=int, action="append")
    parser.add_argument("--front", action="store_true", help="the real front end on packet beats")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=str(ROOT / "build" / "back"))
    args = parser.parse_args()

    work = Path(args.work)
    stimulus = work / "stim"
    extra = ["--packets"] if args.front else []
    suffix = ".packets" if args.front else ".stim"
    for case in args.cases:
        subprocess.run([sys.executable, str(HERE / "make_stimulus.py"), case, "--out", str(stimulus)] + extra,
                       check=True, stdout=subprocess.DEVNULL)

    failed = []
    for latency in [0] if args.front else args.latency or [7, 8, 9]:
        binary = build(work, latency)
        for case in args.cases:
            run = subprocess.run([str(binary), "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed,
                                  "+stim=%s" % (stimulus / (case + suffix)), "+rec=%s" % (stimulus / (case + ".rec"))]
                                 + (["+host_load"] if case in HOST_LOAD else []),
                                 capture_output=True, text=True, timeout=600)
            lines = run.stdout.strip().splitlines()
            verdicts = [line for line in lines if line.startswith("BENCH")]
            verdict = verdicts[-1] if verdicts else "no verdict"
            passed = run.returncode == 0 and verdict.startswith("BENCH PASS") and "BENCH FAIL" not in run.stdout
            front = "latency %d" % latency if latency else "front"
            print("%s %-10s %s" % (front, case, "pass" if passed else "FAIL"))
            if not passed:
                failed.append((latency, case))
                print("\n".join(lines[-15:]))
                print(run.stderr[-2000:])
    if failed:
        raise SystemExit("%d runs failed" % len(failed))


if __name__ == "__main__":
    main()
