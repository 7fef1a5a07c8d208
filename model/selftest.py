import argparse
import random
import sys

from model import packets as p
from model.correction import columns
from model.crc import CHECK_INPUT, crc32c, crc32c_bitwise
from model.matcher import Core, correction, digest, nat_entry, nat_set, translate_key
from model.parser import KEY_BYTES, packet_key

CHECK_VALUE = 0x58E3FA20
POOL_PREFIX = p.addr("203.0.113.0")
POOL_MASK = 0xFFFFFF00


class Failures:
    def __init__(self):
        self.count = 0
        self.by_check = {}
        self.check = ""

    def expect(self, condition, message):
        self.by_check.setdefault(self.check, 0)
        if not condition:
            self.count += 1
            self.by_check[self.check] += 1
            if self.by_check[self.check] <= 3:
                print("FAIL %s: %s" % (self.check, message))

    def summary(self):
        for check, count in self.by_check.items():
            print("%-40s %s" % (check, "FAILED %d" % count if count else "passed"))


def encapsulations(ip_packet, rng):
    yield "native", p.native(ip_packet, rng.randrange(3))
    yield "mpls", p.over_mpls(ip_packet, rng.randrange(1, 5), rng.randrange(3))
    yield "vxlan", p.over_vxlan(ip_packet, rng.random() < 0.5, rng.randrange(3))
    yield "geneve", p.over_geneve(ip_packet, rng.randrange(8), rng.random() < 0.5, rng.random() < 0.5)
    yield "gre", p.over_gre(ip_packet, rng.random() < 0.5, rng.random() < 0.5, rng.random() < 0.5,
                            rng.random() < 0.5, rng.random() < 0.5)


def l4_segment(rng, proto, sport, dport):
    if proto == p.PROTO_TCP:
        return p.tcp(sport, dport, rng.getrandbits(32), rng.getrandbits(32), payload=bytes(rng.randrange(40)))
    if proto == p.PROTO_UDP:
        return p.udp(sport, dport, bytes(rng.getrandbits(8) for _ in range(rng.randrange(40))))
    return p.icmp_echo(rng.getrandbits(16), 1, bytes(16))


def check_crc(failures, init):
    failures.check = "CRC check value and linearity"
    failures.expect(crc32c(CHECK_INPUT, init) == crc32c_bitwise(CHECK_INPUT, init), "table and bitwise CRC differ")
    failures.expect(crc32c(CHECK_INPUT, init) == CHECK_VALUE,
                    "check value %08x, expected %08x" % (crc32c(CHECK_INPUT, init), CHECK_VALUE))
    rng = random.Random(1)
    for _ in range(200):
        a = bytes(rng.getrandbits(8) for _ in range(KEY_BYTES))
        b = bytes(rng.getrandbits(8) for _ in range(KEY_BYTES))
        both = bytes(x ^ y for x, y in zip(a, b))
        failures.expect(crc32c(both, init) == crc32c(a, init) ^ crc32c(b, init), "CRC not linear")


def check_encapsulations(failures, rng):
    failures.check = "keys equal across encapsulations"
    for _ in range(300):
        v6 = rng.random() < 0.4
        proto = rng.choice([p.PROTO_TCP, p.PROTO_UDP, p.PROTO_ICMP])
        segment = l4_segment(rng, proto, rng.getrandbits(16), rng.getrandbits(16))
        if v6:
            inner = p.ipv6(p.addr("2001:db8::%x" % rng.getrandbits(16)), p.addr("2001:db8:1::9"), proto,
                           segment, flow_label=rng.getrandbits(20))
        else:
            inner = p.ipv4(bytes(rng.getrandbits(8) for _ in range(4)), p.addr("198.51.100.3"), proto,
                           segment, ident=rng.getrandbits(16))
        keys = {}
        for name, frame in encapsulations(inner, rng):
            parse, key = packet_key(p.capture(frame, bytes([rng.getrandbits(8)])))
            failures.expect(not parse.error, "%s gave %s" % (name, parse.error))
            keys[name] = key
        failures.expect(len(set(keys.values())) == 1, "keys differ across encapsulations: %s" % sorted(keys))


def check_translated_back(failures, rng, init):
    """The translated-back digest after NAT equals the inner digest before NAT, both keyings."""
    failures.check = "translated-back digest equals pre-NAT"
    checked = {"source": 0, "destination": 0}
    for trial in range(400):
        core = Core(crc_init=init)
        core.config.nat_en = 1
        core.config.pool_prefix = int.from_bytes(POOL_PREFIX, "big")
        core.config.pool_mask = POOL_MASK
        proto = rng.choice([p.PROTO_TCP, p.PROTO_UDP, p.PROTO_ICMP])
        private = p.addr("10.%d.%d.%d" % (rng.randrange(256), rng.randrange(256), rng.randrange(1, 255)))
        public = POOL_PREFIX[:3] + bytes([rng.randrange(1, 255)])
        remote = p.addr("93.184.%d.%d" % (rng.randrange(256), rng.randrange(1, 255)))
        has_ports = proto != p.PROTO_ICMP
        private_port = rng.randrange(1024, 65536) if has_ports else 0
        public_port = rng.randrange(1024, 65536) if has_ports else 0
        remote_port = rng.choice([53, 80, 443, 8080]) if has_ports else 0
        set_index = nat_set(public, public_port, proto)
        core.nat.ways[rng.randrange(4)][set_index] = nat_entry(proto, public, public_port, private, private_port)

        # outbound: source keying at the outside tap; inbound: destination keying
        if trial % 2 == 0:
            before = p.ipv4(private, remote, proto, l4_segment(rng, proto, private_port, remote_port),
                            ident=rng.getrandbits(16))
            after = p.nat44(before, src=public, sport=public_port if has_ports else None)
            kind = "source"
        else:
            before = p.ipv4(remote, private, proto, l4_segment(rng, proto, remote_port, private_port),
                            ident=rng.getrandbits(16))
            after = p.nat44(before, dst=public, dport=public_port if has_ports else None)
            kind = "destination"
        frames_before = [frame for _, frame in encapsulations(before, rng)]
        frames_after = [frame for _, frame in encapsulations(after, rng)]
        pre = core.packet(p.capture(rng.choice(frames_before)), 0, 1)
        post = core.packet(p.capture(rng.choice(frames_after)), 1, 2)
        failures.expect(not pre.translation.hit, "pre-NAT copy hit the translation table")
        failures.expect(post.translation.hit and post.translation.destination == (kind == "destination"),
                        "post-NAT copy missed the translation table (%s)" % kind)
        failures.expect(post.d_back == pre.d_in,
                        "%s keying: D_back %08x after NAT, D_in %08x before" % (kind, post.d_back, pre.d_in))
        failures.expect(translate_key(post.key, post.translation.original_addr, post.translation.original_port,
                                      post.translation.destination) == pre.key, "restored key differs")
        failures.expect(digest(post.key, init) != pre.d_in or post.key == pre.key, "translation changed nothing")
        checked[kind] += 1
    return checked


def check_matrices(failures, rng, init):
    """The 32x48 correction matrices give the same value as the CRC of the difference key."""
    failures.check = "correction matrices"
    for destination in (False, True):
        matrix = columns(destination)
        for _ in range(200):
            key = bytes(rng.getrandbits(8) for _ in range(KEY_BYTES))
            original_addr, original_port = bytes(rng.getrandbits(8) for _ in range(4)), rng.getrandbits(16)
            address_at, port_at = (28, 34) if destination else (12, 32)
            difference = ((int.from_bytes(key[address_at:address_at + 4], "big")
                           ^ int.from_bytes(original_addr, "big")) << 16
                          | (int.from_bytes(key[port_at:port_at + 2], "big") ^ original_port))
            value = 0
            for bit in range(48):
                if difference >> bit & 1:
                    value ^= matrix[bit]
            failures.expect(value == correction(key, original_addr, original_port, destination, init),
                            "matrix and CRC of the difference differ")


def check_review_example(failures, init):
    """10.0.0.5:1234 after source NAT to 203.0.113.7:40000."""
    failures.check = "review example of source NAT"
    core = Core(crc_init=init)
    core.config.nat_en = 1
    core.config.pool_prefix = int.from_bytes(POOL_PREFIX, "big")
    core.config.pool_mask = POOL_MASK
    private, public, remote = p.addr("10.0.0.5"), p.addr("203.0.113.7"), p.addr("93.184.216.34")
    core.nat.ways[0][nat_set(public, 40000, p.PROTO_TCP)] = nat_entry(p.PROTO_TCP, public, 40000, private, 1234)
    before = p.ipv4(private, remote, p.PROTO_TCP, p.tcp(1234, 443, 1000, 2000), ident=7)
    after = p.nat44(before, src=public, sport=40000)
    pre = core.packet(p.capture(p.native(before)), 0, 1)
    post = core.packet(p.capture(p.over_mpls(after, 2)), 1, 2)
    failures.expect(post.d_back == pre.d_in, "review example: D_back %08x, D_in %08x" % (post.d_back, pre.d_in))
    failures.expect(len(post.records) == 1, "review example: %d records" % len(post.records))
    return pre.d_in, post.d_in, post.d_back


def main():
    arguments = argparse.ArgumentParser(description="Reference model self-test")
    arguments.add_argument("--crc-init", type=lambda text: int(text, 0), default=0,
                           help="CRC initial value to test with (the design uses 0)")
    arguments.add_argument("--seed", type=int, default=2)
    options = arguments.parse_args()

    failures = Failures()
    rng = random.Random(options.seed)
    check_crc(failures, options.crc_init)
    print("crc32c(\"123456789\") = %08x with initial value %08x" % (crc32c(CHECK_INPUT, options.crc_init),
                                                                   options.crc_init))
    check_encapsulations(failures, rng)
    checked = check_translated_back(failures, rng, options.crc_init)
    check_matrices(failures, rng, options.crc_init)
    d_pre, d_post, d_back = check_review_example(failures, options.crc_init)
    print("translated-back digest checked on %d source-keyed and %d destination-keyed pairs"
          % (checked["source"], checked["destination"]))
    print("review example: D_in before NAT %08x, D_in after NAT %08x, D_back after NAT %08x" % (d_pre, d_post, d_back))
    failures.summary()
    if failures.count:
        print("selftest FAILED: %d checks" % failures.count)
        return 1
    print("selftest passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
