#!/usr/bin/env python3
"""Writes packets and their expected keys for the front-end unit bench."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import packets as p                                  # noqa: E402
from model.parser import packet_key                              # noqa: E402


def inner_packet(rng, v6=None, proto=None, ihl=None, fragment=0, udp_length=None):
    if v6 is None:
        v6 = rng.random() < 0.4
    if proto is None:
        proto = rng.choice([p.PROTO_TCP, p.PROTO_UDP, p.PROTO_ICMP, 50])
    sport, dport = rng.getrandbits(16), rng.getrandbits(16)
    body = bytes(rng.getrandbits(8) for _ in range(rng.randrange(24)))
    if proto == p.PROTO_TCP:
        segment = p.tcp(sport, dport, rng.getrandbits(32), rng.getrandbits(32), payload=body)
    elif proto == p.PROTO_UDP:
        segment = p.udp(sport, dport, body, length=udp_length)
    else:
        segment = bytes(rng.getrandbits(8) for _ in range(16))
    if v6:
        return p.ipv6(bytes(rng.getrandbits(8) for _ in range(16)), bytes(rng.getrandbits(8) for _ in range(16)),
                      proto, segment, flow_label=rng.getrandbits(20), traffic_class=rng.getrandbits(8))
    options = b""
    if ihl is None:
        ihl = rng.choice([5, 5, 5, 6, 8, 12])
    options = bytes(rng.getrandbits(8) for _ in range(4 * (max(ihl, 5) - 5)))
    return p.ipv4(bytes(rng.getrandbits(8) for _ in range(4)), bytes(rng.getrandbits(8) for _ in range(4)),
                  proto, segment, ident=rng.getrandbits(16), options=options, fragment=fragment,
                  ihl=ihl if ihl < 5 else None)


def frame(rng, inner):
    kind = rng.choice(["native", "mpls", "vxlan", "geneve", "gre"])
    if kind == "native":
        return p.native(inner, rng.randrange(3))
    if kind == "mpls":
        return p.over_mpls(inner, rng.randrange(1, 5), rng.randrange(3))
    if kind == "vxlan":
        options = bytes(rng.getrandbits(8) for _ in range(4 * rng.choice([0, 0, 1, 3])))
        return p.over_vxlan(inner, rng.random() < 0.4, rng.randrange(3), rng.randrange(3), options)
    if kind == "geneve":
        return p.over_geneve(inner, rng.choice([0, 1, 2, 5, 8, 14]), rng.random() < 0.5, rng.random() < 0.4,
                             rng.randrange(3))
    return p.over_gre(inner, rng.random() < 0.5, rng.random() < 0.5, rng.random() < 0.5, rng.random() < 0.5,
                      rng.random() < 0.4, 0, rng.randrange(3))


def mutate(rng, data):
    data = bytearray(data)
    for _ in range(rng.randrange(1, 4)):
        index = rng.randrange(12, 120)
        data[index] = rng.choice([data[index] ^ (1 << rng.randrange(8)), rng.getrandbits(8), 0x45, 0x60, 0x08,
                                  0x81, 0x86, 0x88, 0x47, 0x65, 0x58, 0x12, 0xB5, 0x17, 0xC1, 0x2F, 0x00])
    return bytes(data)


def special_cases(rng):
    """Errors and corners that random frames reach rarely."""
    tcp4 = inner_packet(rng, v6=False, proto=p.PROTO_TCP)
    udp6 = inner_packet(rng, v6=True, proto=p.PROTO_UDP)
    yield p.native(tcp4)
    yield p.native(udp6, 2)
    yield p.ethernet(0x88CC, tcp4)                                          # unknown EtherType
    yield p.ethernet(p.ETH_IPV4, udp6)                                      # version mismatch
    yield p.ethernet(p.ETH_MPLS, p.mpls([1, 2, 3, 4], tcp4, last_has_s=False))   # no bottom of stack
    yield p.ethernet(p.ETH_MPLS, p.mpls([1, 2, 3, 4, 5], tcp4))            # five labels
    yield p.ethernet(p.ETH_MPLS, p.mpls([1], b"\x55" + tcp4[1:]))          # neither 4 nor 6
    yield p.ethernet(p.ETH_VLAN, p.ethernet(p.ETH_VLAN, tcp4, 2)[12:])      # three tags
    yield p.native(inner_packet(rng, v6=False, ihl=4))                      # IHL below 5
    yield p.native(inner_packet(rng, v6=False, ihl=13))                     # IHL past 12
    yield p.native(inner_packet(rng, v6=False, proto=p.PROTO_UDP, ihl=12))
    yield p.native(inner_packet(rng, v6=False, proto=p.PROTO_TCP, fragment=185))
    for length in (0, 7, 8, 9, 12, 15, 16, 17, 300):
        yield p.native(inner_packet(rng, v6=False, proto=p.PROTO_UDP, udp_length=length))
    yield p.over_gre(tcp4, version=1)                                      # GRE version
    yield p.over_gre(tcp4, True, True, True, True, True, 0, 2)              # deepest GRE
    yield p.over_gre(udp6, True, True, True, False, True)
    geneve_other = bytearray(p.over_geneve(tcp4, 2, False))
    geneve_other[14 + 20 + 10] = 0x12                                       # unknown GENEVE protocol
    yield bytes(geneve_other)
    for words in range(0, 20):
        yield p.over_geneve(tcp4, words, True, words % 2 == 1, words % 3)
        yield p.over_geneve(udp6, words, False, words % 2 == 0)
    for words in range(0, 41):
        for outer_v6 in (False, True):
            for tags in (0, 1, 2):
                yield p.over_geneve(rng.choice([tcp4, udp6]), words, True, outer_v6, tags)
            yield p.over_geneve(rng.choice([tcp4, udp6]), words, False, outer_v6)
    for labels in range(0, 5):
        for tags in range(0, 3):
            for option_words in range(0, 11):
                tunnel = p.vxlan(77, p.ethernet(p.ETH_IPV4, tcp4, option_words % 3))
                outer = p.outer_ip(False, p.PROTO_UDP, tunnel, options=bytes(4 * option_words))
                if labels:
                    yield p.ethernet(p.ETH_MPLS, p.mpls(list(range(labels)), outer), tags)
                else:
                    yield p.ethernet(p.ETH_IPV4, outer, tags)
    hop = p.ipv6(p.addr("2001:db8::1"), p.addr("2001:db8::2"), 0, p.hop_by_hop(p.PROTO_UDP, bytes(16)))
    yield p.native(hop)                                                    # extension header, no tunnel
    yield p.ethernet(p.ETH_IPV4, p.outer_ip(False, p.PROTO_UDP, p.udp(1, p.VXLAN_PORT, bytes(8) +
                                                                      p.ethernet(0x88CC, tcp4))))


def beats_packets(path):
    """Well-framed packets of a stream file (idle, tlast, tuser, tdata per line)."""
    packets, beats = [], []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        _, last, _, data = line.split()
        beats.append(bytes.fromhex(data)[::-1])
        if last == "1":
            if len(beats) == 3:
                packets.append(b"".join(beats))
            beats = []
    return packets


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--max-offset", type=int, default=128)
    arguments.add_argument("--count", type=int, default=1500)
    arguments.add_argument("--seed", type=int, default=1)
    arguments.add_argument("--beats", help="take the packets of this stream file instead")
    arguments.add_argument("--out", required=True)
    options = arguments.parse_args()

    rng = random.Random(options.seed)
    if options.beats:
        frames = beats_packets(options.beats)
    else:
        frames = list(special_cases(rng))
    while not options.beats and len(frames) < options.count:
        data = frame(rng, inner_packet(rng))
        if rng.random() < 0.3:
            data = mutate(rng, p.capture(data, bytes([rng.getrandbits(8)])))
        frames.append(data)

    os.makedirs(options.out, exist_ok=True)
    errors = 0
    with open(os.path.join(options.out, "packets.hex"), "w") as packets, \
            open(os.path.join(options.out, "expect.hex"), "w") as expect:
        for data in frames:
            packet = p.capture(data, bytes([rng.getrandbits(8)]))
            parse, key = packet_key(packet, options.max_offset)
            errors += bool(parse.error)
            packets.write(packet[::-1].hex() + "\n")
            flags = (2 if parse.error else 0) | (0 if parse.is_v6 else 1)
            expect.write("%02x" % flags + key.hex() + "\n")
    print("%d packets, %d with parse errors" % (len(frames), errors))


if __name__ == "__main__":
    main()
