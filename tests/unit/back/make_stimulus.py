#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.parser import DEFAULT_MAX_INNER_OFFSET, packet_key  # noqa: E402

BEAT_BYTES = 64
CHECKED_READS = {0x024, 0x030, 0x034, 0x038, 0x03C}
CONFIG_WRITES = {0x004, 0x010, 0x014, 0x018, 0x01C, 0x030, 0x034, 0x038, 0x03C}


def lines(path):
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line.split()


def tready_mode(path):
    for line in path.read_text().splitlines():
        if line.startswith("# tready:"):
            words = line.split(":", 1)[1].split()
            if words[0] == "high":
                return "T 0 0"
            if words[0] == "random":
                return "T 1 0"
            if words[0] == "hold":
                return "T 2 %x" % int(words[1])
    raise SystemExit("%s: no tready line" % path)


def host_actions(path, skipped):
    out = []
    for words in lines(path):
        kind, address, value = words[0], int(words[1], 16), int(words[2], 16)
        if kind == "W" and address in CONFIG_WRITES:
            out.append("W %03x %08x" % (address, value))
        elif kind == "C" and address == 0x020:
            out.append("C %08x 0" % value)
        elif kind == "R" and address in CHECKED_READS:
            out.append("R %03x %08x" % (address, value))
        else:
            skipped.append(" ".join(words))
    return out


def beat_bytes(tdata):
    return int(tdata, 16).to_bytes(BEAT_BYTES, "little")


def key_beats(beats, max_offset):
    """Replace the first two beats of every well-framed packet by key and flags."""
    out = []
    discarding = True
    group = []
    for idle, tlast, tuser, tdata in beats:
        out.append([idle, tlast, tuser, tdata])
        if discarding:
            discarding = tlast == "0"
            continue
        group.append(len(out) - 1)
        if tlast == "0":
            continue
        if len(group) == 3:
            packet = b"".join(beat_bytes(out[index][3]) for index in group)
            result, key = packet_key(packet, max_offset)
            flags = (0 if result.is_v6 else 2) | (1 if result.error else 0)
            out[group[0]][3] = "%0128x" % int.from_bytes(key, "big")
            out[group[1]][3] = "%0128x" % flags
        group = []
    return ["B %s %s %s %s" % tuple(beat) for beat in out]


def main():
    parser = argparse.ArgumentParser(description="Key-level core stimulus from a vector set.")
    parser.add_argument("case")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-inner-offset", type=int, default=DEFAULT_MAX_INNER_OFFSET)
    parser.add_argument("--packets", action="store_true", help="keep the packet beats for the real front end")
    args = parser.parse_args()

    cases = Path(args.cases)
    name = args.case
    skipped = []
    out = [tready_mode(cases / (name + ".cfg"))]
    out += host_actions(cases / (name + ".cfg"), skipped)
    beats = [words for words in lines(cases / (name + ".beats"))]
    if args.packets:
        out += ["B %s %s %s %s" % tuple(words) for words in beats]
    else:
        out += key_beats(beats, args.max_inner_offset)
    counters = [words[1] for words in lines(cases / (name + ".cnt"))]
    if len(counters) != 7:
        raise SystemExit("%s.cnt: %d counters" % (name, len(counters)))
    out.append("E " + " ".join(counters))
    post = cases / (name + ".post")
    if post.exists():
        out += host_actions(post, skipped)
    out.append("Z")

    target = Path(args.out)
    target.mkdir(parents=True, exist_ok=True)
    suffix = ".packets" if args.packets else ".stim"
    (target / (name + suffix)).write_text("\n".join(out) + "\n")
    records = [words[0] for words in lines(cases / (name + ".rec"))]
    (target / (name + ".rec")).write_text("\n".join(["%x" % len(records)] + records) + "\n")
    for action in skipped:
        print("%s: not checked at the core: %s" % (name, action))


if __name__ == "__main__":
    main()
