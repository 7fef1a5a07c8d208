"""Sort failing setup paths into classes.

Reads a timing report of full paths, one path an endpoint (report_checks
with input pins, as flow/report_paths.tcl writes it), and prints, for each
class of start unit and end unit, the number of failing endpoints, the
worst slack, the logic depth, the share of wire in the data delay, the Vt
mix of the data cells, the clock skew (capture minus launch network delay)
and how many paths start at an SRAM. It fails on a report with no path, on
a path it cannot read, and on a report whose path count differs from
--expect.
"""
import argparse
import re
import statistics
import sys

PIN = re.compile(r'^\s+(?:(\d+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$')
NETWORK = re.compile(r'^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay')
SLACK = re.compile(r'^\s+(-?[\d.]+)\s+slack \((VIOLATED|MET)\)')
VT = re.compile(r'_ASAP7_75t_(R|L|SL)$')


def unit(name):
    """The unit of a register: the last u_ level of its hierarchical name."""
    parts = [p for p in re.split(r'\.', name.split('/')[0]) if p.startswith('u_')]
    return parts[-1][2:] if parts else 'top'


def read_paths(text):
    paths = []
    for block in text.split('Startpoint: ')[1:]:
        lines = block.split('\n')
        start = lines[0].split()[0]
        end_line = next((l for l in lines if l.startswith('Endpoint: ')), None)
        if end_line is None:
            raise ValueError(f'path from {start}: no endpoint')
        end = end_line.split()[1]
        networks = [float(m.group(1)) for l in lines if (m := NETWORK.match(l))]
        slack = [float(m.group(1)) for l in lines if (m := SLACK.match(l))]
        pins = [m.groups() for l in lines if (m := PIN.match(l))]
        if len(networks) != 2 or len(slack) != 1 or len(pins) < 2:
            raise ValueError(f'path from {start} to {end}: cannot read it')
        # The first pin is the launch clock pin; data pins follow up to the
        # capture clock pin, which repeats the end register.
        data = []
        for fanout, delay, _time, pin, cell in pins[1:]:
            if pin.startswith(end.split('/')[0] + '/') and cell == pins[0][4] and pin.endswith('/CLK'):
                break
            data.append((fanout, float(delay), pin, cell))
        launch_cell = pins[0][4]
        cell_delay = sum(d for f, d, p, c in data if f is not None)
        wire_delay = sum(d for f, d, p, c in data if f is None)
        cells = [c for f, d, p, c in data if f is not None][1:]  # without the launch register
        vts = [m.group(1) for c in cells if (m := VT.search(c))]
        clock_to_q = next((d for f, d, p, c in data if f is not None), 0.0)
        paths.append(dict(start=start, end=end, slack=slack[0], launch=networks[0],
                          capture=networks[1], skew=networks[1] - networks[0], depth=len(cells),
                          cell=cell_delay, wire=wire_delay, clock_to_q=clock_to_q,
                          vt=vts, sram=launch_cell.startswith('fakeram'),
                          start_unit=unit(start), end_unit=unit(end)))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report')
    parser.add_argument('--expect', type=int, help='number of failing endpoints the tool counted')
    parser.add_argument('--worst', type=int, default=2, help='paths listed for each class')
    args = parser.parse_args()
    paths = read_paths(open(args.report).read())
    if not paths:
        sys.exit(f'{args.report}: no path')
    if args.expect is not None and args.expect != len(paths):
        sys.exit(f'{args.report}: {len(paths)} paths read, {args.expect} expected')
    classes = {}
    for path in paths:
        classes.setdefault((path['start_unit'], path['end_unit']), []).append(path)
    print(f'{len(paths)} failing endpoints, worst {min(p["slack"] for p in paths):.1f} ps')
    print(f'{"start unit":<16}{"end unit":<16}{"count":>6}{"worst":>8}{"depth":>7}{"wire%":>7}'
          f'{"R%":>5}{"L%":>5}{"SL%":>5}{"skew":>8}{"sram":>6}')
    for (start, end), members in sorted(classes.items(), key=lambda kv: min(p['slack'] for p in kv[1])):
        vts = [v for p in members for v in p['vt']]
        share = {k: 100.0 * vts.count(k) / max(1, len(vts)) for k in ('R', 'L', 'SL')}
        wire = statistics.mean(100.0 * p['wire'] / max(1e-9, p['wire'] + p['cell']) for p in members)
        print(f'{start:<16}{end:<16}{len(members):>6}{min(p["slack"] for p in members):>8.1f}'
              f'{statistics.median(p["depth"] for p in members):>7.0f}{wire:>7.1f}'
              f'{share["R"]:>5.0f}{share["L"]:>5.0f}{share["SL"]:>5.0f}'
              f'{statistics.mean(p["skew"] for p in members):>8.1f}{sum(p["sram"] for p in members):>6}')
    print()
    for (start, end), members in sorted(classes.items(), key=lambda kv: min(p['slack'] for p in kv[1])):
        for path in sorted(members, key=lambda p: p['slack'])[:args.worst]:
            print(f'{start} -> {end}: {path["slack"]:.1f} ps, {path["start"]} -> {path["end"]}, '
                  f'depth {path["depth"]}, clock-to-q {path["clock_to_q"]:.1f}, cells {path["cell"]:.1f}, '
                  f'wire {path["wire"]:.1f}, launch {path["launch"]:.1f}, capture {path["capture"]:.1f}')


if __name__ == '__main__':
    main()
