#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import netlist as gates


def main():
    parser = argparse.ArgumentParser(
        description="Writes the bad input of the scan shift check, a copy of a stitched netlist in which "
                    "the scan inputs of two flops on different chains are exchanged. Each chain then runs into "
                    "the other's tail, so scan_out[3] carries the head of chain 7 and the reverse.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--first", default="3:10", help="chain:position, counted from scan_in and from 0")
    parser.add_argument("--second", default="7:20")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    chains = gates.trace_chains(gates.Netlist(text, "acetate_pim"))
    picked = []
    for choice in (args.first, args.second):
        chain, position = (int(part) for part in choice.split(":"))
        if chains[chain].fault or position >= chains[chain].length:
            raise SystemExit("chain %d has no clean flop at position %d" % (chain, position))
        picked.append(chains[chain].flops[position])

    blocks = []
    for flop in picked:
        found = list(re.finditer(re.escape(flop.name) + r"\s*\((.*?)\);", text, re.DOTALL))
        if len(found) != 1:
            raise SystemExit("%d instances named %s" % (len(found), flop.name))
        scan_input = list(re.finditer(r"\.SI\(\s*([^)]*?)\s*\)", found[0].group(0)))
        if len(scan_input) != 1:
            raise SystemExit("no single SI connection on %s" % flop.name)
        blocks.append((found[0], scan_input[0]))

    # The first block takes the second's net and the reverse
    nets = [blocks[1][1].group(1), blocks[0][1].group(1)]
    edits = sorted(zip(blocks, nets), key=lambda edit: edit[0][0].start())
    pieces = []
    last = 0
    for (block, pin), net in edits:
        start = block.start() + pin.start()
        pieces += [text[last:start], ".SI(%s)" % net]
        last = block.start() + pin.end()
    pieces.append(text[last:])
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(pieces))
    for flop, net in zip(picked, nets):
        print("SI of %s now %s" % (flop.name, net))
    return 0


if __name__ == "__main__":
    sys.exit(main())
