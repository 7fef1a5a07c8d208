#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

TOP = 'acetate_pim'
CLOCKS = ['clk_hi', 'clk_lo', 'hclk', 'scan_clk']
LIBRARY_GROUPS = ['SEQ', 'INVBUF', 'SIMPLE', 'AO', 'OA']
FLAVOURS = ['RVT', 'LVT', 'SLVT']
MACROS = ['fakeram_256x128', 'fakeram_256x64']
REMOVED_PORTS = ['scan_out']


def libraries(platform):
    found = []
    for flavour in FLAVOURS:
        for group in LIBRARY_GROUPS:
            names = glob.glob(f'{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*')
            if len(names) != 1:
                sys.exit(f'equiv: expected one {group} {flavour} SS library, found {len(names)}')
            found.append(names[0])
    for macro in MACROS:
        found.append(f'{platform}/lib/NLDM/{macro}.lib')
    return found


def without_output(text, port):
    # The port stays as a wire, so the scan chain still ends somewhere.
    head_end = text.index(');')
    head, count = re.subn(rf',\s*{port}\b', '', text[:head_end])
    if count != 1:
        sys.exit(f'equiv: port {port} not found in the netlist header')
    declaration = re.compile(rf'^(\s*)output\s+(\[[0-9]+:[0-9]+\]\s+)?{port}\s*;', re.M)
    body, count = declaration.subn(rf'\1wire \2{port};', text[head_end:], count=1)
    if count != 1:
        sys.exit(f'equiv: declaration of output {port} not found in the netlist')
    return head + body


def quoted(items):
    return '[' + ', '.join(f"'{item}'" for item in items) + ']'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--sources', required=True, help='file with the RTL files in compile order')
    parser.add_argument('--stages', required=True, help='folder of synthesis stages')
    parser.add_argument('--work', required=True)
    parser.add_argument('--offset', required=True)
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7'))
    parser.add_argument('--wall', default='3600')
    parser.add_argument('--threads', default='4')
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, 'in')
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries(args.platform)
    with open(args.sources) as handle:
        sources = [os.path.realpath(line.strip()) for line in handle if line.strip()]

    # REFERENCE
    command = ['gatesyn', 'ref', '--top', TOP, '-G', f'MAX_INNER_OFFSET={args.offset}', '--ignore-assertions',
               '-o', os.path.join(inputs, 'ref.v'), '--findings', os.path.join(inputs, 'ref.findings')]
    for lib in libs:
        command += ['--lib', lib]
    for port in REMOVED_PORTS:
        command += ['--remove-port', port]
    with open(os.path.join(work, 'ref.log'), 'w') as log:
        if subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f'equiv: the reference was not written, see {work}/ref.log')

    # CANDIDATE
    with open(args.netlist) as handle:
        netlist = handle.read()
    with open(os.path.join(inputs, 'net.v'), 'w') as handle:
        for port in REMOVED_PORTS:
            netlist = without_output(netlist, port)
        handle.write(netlist)
    shutil.copytree(args.stages, os.path.join(inputs, 'stages'))

    # JOB
    job = [
        'input_paths:',
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f'liberty_files: {quoted(libs)}',
        'mode: replace',
        'golden_x: free',
        'coarse_cells: true',
        f'clock: {quoted(CLOCKS)}',
        'control_rule: off',
        "constants: {'scan_en': 0, 'test_mode': 0}",
        "hints: ['in/stages']",
        f'threads: {args.threads}',
        f'budget_wall_s: {args.wall}',
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, 'job.yaml'), 'w') as handle:
        handle.write('\n'.join(job) + '\n')

    # PROOF
    # Only exit 0 is a proof: 2 is no answer and may hide a real difference.
    with open(os.path.join(work, 'run.log'), 'w') as log:
        code = subprocess.run(['eqcheck', '--config', 'job.yaml'], cwd=work, stdout=log,
                              stderr=subprocess.STDOUT).returncode
    with open(os.path.join(work, 'run.log')) as handle:
        verdict = [line.rstrip() for line in handle if 'Verdict' in line or 'diagnosis' in line]
    print('\n'.join(verdict[-8:]))
    if code != 0:
        sys.exit(f'equiv: not proved (exit {code}), see {work}/run.log')
    print(f'equiv: {args.netlist} is equivalent to the RTL')


if __name__ == '__main__':
    main()
