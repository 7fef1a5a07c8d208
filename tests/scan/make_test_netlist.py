#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
KEPT_OFF = re.compile(r"^\\(u_clock_mux|u_core_reset_sync|u_host_reset_sync)\.")
FLOP = re.compile(r"^  (DFFHQNx[123]_ASAP7_75t_R) (\\\S+|\w+)\s*\((.*?)\n  \);\n", re.MULTILINE | re.DOTALL)
SCAN_OUT_DRIVER = re.compile(r"^  \w+ (\\\S+|\w+)\s*\(\s*\.Y\(scan_out\[\d+\]\),\s*\.A\([^)]*\)\s*\);\n",
                             re.MULTILINE)
INVERTER = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"


def pin(block, name):
    match = re.search(r"\.%s\(([^)]*)\)" % name, block)
    if not match:
        raise SystemExit("no %s pin in %s" % (name, block[:80]))
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description="Stitched test netlist for the scan shift check, made from the "
                                     "synthesized netlist until the layout flow writes its own.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if "endmodule" not in text or text.count("\nmodule ") + text.startswith("module ") > 1:
        raise SystemExit("expected one flat module in %s" % args.netlist)

    drivers = SCAN_OUT_DRIVER.findall(text)
    if len(drivers) != CHAINS:
        raise SystemExit("found %d drivers of scan_out, expected %d" % (len(drivers), CHAINS))
    text = SCAN_OUT_DRIVER.sub("", text)

    # The clock mux and the reset synchronizers stay off the chains, as in the layout flow
    flops = [match for match in FLOP.finditer(text) if not KEPT_OFF.match(match.group(2))]
    if len(flops) < 20 * CHAINS:
        raise SystemExit("only %d flops to stitch" % len(flops))

    # Unequal lengths, chain 15 the longest
    weights = [100 + 4 * index for index in range(CHAINS)]
    bounds = [0]
    for index in range(CHAINS):
        bounds.append(len(flops) * sum(weights[:index + 1]) // sum(weights))

    wires = []
    added = []
    link = 0

    def new_net():
        nonlocal link
        link += 1
        wires.append("  wire scan_link_%d;\n" % link)
        return "scan_link_%d" % link

    def cell(kind, source):
        output = new_net()
        added.append("  %s scan_cell_%d (\n    .Y(%s),\n    .A(%s)\n  );\n" % (kind, link, output, source))
        return output

    # Buffers and inverters go into some links and at some chain ends, and chain 0
    # ends in an assign, so that the tracer meets every form it must follow.
    scan_in = {}
    replaced = {}
    for chain in range(CHAINS):
        source = "scan_in[%d]" % chain
        if chain % 4 == 0:
            source = cell(BUFFER, source)
        elif chain % 4 == 1:
            source = cell(INVERTER, source)
        for position, match in enumerate(flops[bounds[chain]:bounds[chain + 1]]):
            if position % 97 == 96:
                source = cell(INVERTER, source)
            elif position % 89 == 88:
                source = cell(BUFFER, cell(INVERTER, cell(INVERTER, source)))
            block = match.group(3)
            replaced[match.start()] = "  SDFHx1_ASAP7_75t_R %s (\n    .QN(%s),\n    .CLK(%s),\n    .D(%s),\n" \
                "    .SE(scan_en),\n    .SI(%s)\n  );\n" % (match.group(2), pin(block, "QN"), pin(block, "CLK"),
                                                         pin(block, "D"), source)
            source = pin(block, "QN")
        if chain == 0:
            added.append("  assign scan_out[0] = %s;\n" % source)
        else:
            kind = INVERTER if chain % 2 else BUFFER
            added.append("  %s scan_out_cell_%d (\n    .Y(scan_out[%d]),\n    .A(%s)\n  );\n"
                         % (kind, chain, chain, source))
        scan_in[chain] = bounds[chain + 1] - bounds[chain]

    pieces = []
    last = 0
    for match in FLOP.finditer(text):
        if match.start() in replaced:
            pieces.append(text[last:match.start()])
            pieces.append(replaced[match.start()])
            last = match.end()
    pieces.append(text[last:])
    text = "".join(pieces)
    # Wires go ahead of every instance, cells at the end
    first_wire = text.index("\n  wire ") + 1
    text = text[:first_wire] + "".join(wires) + text[first_wire:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(added) + text[end:]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print("%d flops on %d chains of %s flops, %d cells added" % (
        len(flops), CHAINS, "/".join(str(scan_in[chain]) for chain in range(CHAINS)), link))
    return 0


if __name__ == "__main__":
    sys.exit(main())
