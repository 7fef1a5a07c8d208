import ipaddress
import struct

CAPTURE_BYTES = 192

ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
ETH_MPLS = 0x8847
ETH_VLAN = 0x8100
ETH_QINQ = 0x88A8
ETH_TEB = 0x6558

PROTO_ICMP = 1
PROTO_TCP = 6
PROTO_UDP = 17
PROTO_GRE = 47
PROTO_ICMPV6 = 58
PROTO_HOPOPT = 0

VXLAN_PORT = 4789
GENEVE_PORT = 6081

MAC_A = bytes.fromhex("020000000a01")
MAC_B = bytes.fromhex("020000000b02")


def addr(text):
    return ipaddress.ip_address(text).packed


def checksum16(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


# LAYER 4

def udp(sport, dport, payload=b"", length=None):
    if length is None:
        length = 8 + len(payload)
    return struct.pack("!HHHH", sport, dport, length & 0xFFFF, 0) + payload


def tcp(sport, dport, seq, ack, flags=0x10, payload=b"", window=4096):
    header = struct.pack("!HHIIBBHHH", sport, dport, seq, ack, 5 << 4, flags, window, 0, 0)
    return header + payload


def icmp_echo(ident, sequence, payload=b""):
    return struct.pack("!BBHHH", 8, 0, 0, ident, sequence) + payload


# LAYER 3

def ipv4(src, dst, proto, payload, ident=0, ttl=64, options=b"", flags=0, fragment=0,
         total_length=None, ihl=None, version=4):
    if ihl is None:
        ihl = 5 + len(options) // 4
    if total_length is None:
        total_length = 20 + len(options) + len(payload)
    header = struct.pack("!BBHHHBBH4s4s", (version << 4) | (ihl & 0xF), 0, total_length & 0xFFFF,
                         ident, (flags << 13) | fragment, ttl, proto, 0, src, dst) + options
    header = header[:10] + struct.pack("!H", checksum16(header)) + header[12:]
    return header + payload


def ipv6(src, dst, next_header, payload, flow_label=0, hop_limit=64, payload_length=None,
         version=6, traffic_class=0):
    if payload_length is None:
        payload_length = len(payload)
    first = (version << 28) | (traffic_class << 20) | (flow_label & 0xFFFFF)
    return struct.pack("!IHBB16s16s", first, payload_length, next_header, hop_limit, src, dst) + payload


def hop_by_hop(next_header, payload):
    return bytes([next_header, 0, 1, 4, 0, 0, 0, 0]) + payload


# LAYER 2 AND LABELS

def ethernet(ethertype, payload, vlans=0, dst=MAC_A, src=MAC_B, tag_types=None):
    if tag_types is None:
        tag_types = [ETH_QINQ, ETH_VLAN][2 - vlans:] if vlans <= 2 else [ETH_VLAN] * vlans
    tags = b"".join(struct.pack("!HH", tpid, 100 + n) for n, tpid in enumerate(tag_types))
    return dst + src + tags + struct.pack("!H", ethertype) + payload


def mpls(labels, payload, last_has_s=True):
    stack = b""
    for n, label in enumerate(labels):
        bottom = 1 if (n == len(labels) - 1 and last_has_s) else 0
        stack += struct.pack("!I", (label << 12) | (bottom << 8) | 64)
    return stack + payload


def ip_ethertype(ip_packet):
    return ETH_IPV6 if ip_packet[0] >> 4 == 6 else ETH_IPV4


# TUNNELS

def vxlan(vni, inner_frame, sport=49152):
    header = struct.pack("!II", 0x08000000, vni << 8)
    return udp(sport, VXLAN_PORT, header + inner_frame)


def geneve(vni, protocol, inner, option_words=0, sport=49153, option_fill=None):
    if option_fill is None:
        options = b"".join(struct.pack("!HBBI", 0x0102, n & 0xFF, 1, 0x11110000 + n)
                           for n in range(option_words // 2))
        if option_words % 2:
            options += struct.pack("!HBB", 0x0103, 0x80, 0)
    else:
        options = option_fill
    assert len(options) == 4 * option_words
    header = struct.pack("!BBHI", option_words & 0x3F, 0, protocol, vni << 8)
    return udp(sport, GENEVE_PORT, header + options + inner)


def gre(protocol, inner, checksum=False, key=None, sequence=None, version=0):
    flags = (0x80 if checksum else 0) | (0x20 if key is not None else 0) | (0x10 if sequence is not None else 0)
    header = struct.pack("!BBH", flags, version, protocol)
    if checksum:
        header += struct.pack("!HH", 0xC5C5, 0)
    if key is not None:
        header += struct.pack("!I", key)
    if sequence is not None:
        header += struct.pack("!I", sequence)
    return header + inner


# ENCAPSULATIONS OF AN INNER IP PACKET

OUTER4_SRC = addr("192.0.2.1")
OUTER4_DST = addr("192.0.2.2")
OUTER6_SRC = addr("2001:db8:ffff::1")
OUTER6_DST = addr("2001:db8:ffff::2")


def outer_ip(v6, proto, payload, ident=0x4242, options=b""):
    if v6:
        return ipv6(OUTER6_SRC, OUTER6_DST, proto, payload, flow_label=0x12345)
    return ipv4(OUTER4_SRC, OUTER4_DST, proto, payload, ident=ident, options=options)


def outer_stack(proto, l4, outer_v6=False, ihl=5, vlans=0, labels=0, tag_types=None):
    """Outer Ethernet with VLAN tags and MPLS labels, then the outer IP header around an L4 payload."""
    outer = outer_ip(outer_v6, proto, l4, options=b"" if outer_v6 else bytes([1]) * (4 * (ihl - 5)))
    if labels:
        return ethernet(ETH_MPLS, mpls([1000 + n for n in range(labels)], outer), vlans, tag_types=tag_types)
    return ethernet(ETH_IPV6 if outer_v6 else ETH_IPV4, outer, vlans, tag_types=tag_types)


def native(ip_packet, vlans=0):
    return ethernet(ip_ethertype(ip_packet), ip_packet, vlans)


def over_mpls(ip_packet, labels, vlans=0):
    return ethernet(ETH_MPLS, mpls([1000 + n for n in range(labels)], ip_packet), vlans)


def over_vxlan(ip_packet, outer_v6=False, inner_vlans=0, outer_vlans=0, outer_options=b""):
    inner_frame = ethernet(ip_ethertype(ip_packet), ip_packet, inner_vlans)
    outer = outer_ip(outer_v6, PROTO_UDP, vxlan(5000, inner_frame), options=outer_options)
    return ethernet(ETH_IPV6 if outer_v6 else ETH_IPV4, outer, outer_vlans)


def over_geneve(ip_packet, option_words=0, inner_ethernet=True, outer_v6=False, inner_vlans=0,
                option_fill=None):
    if inner_ethernet:
        body = ethernet(ip_ethertype(ip_packet), ip_packet, inner_vlans)
        protocol = ETH_TEB
    else:
        body = ip_packet
        protocol = ip_ethertype(ip_packet)
    outer = outer_ip(outer_v6, PROTO_UDP, geneve(6000, protocol, body, option_words, option_fill=option_fill))
    return ethernet(ETH_IPV6 if outer_v6 else ETH_IPV4, outer)


def over_gre(ip_packet, checksum=False, key=False, sequence=False, inner_ethernet=False,
             outer_v6=False, version=0, inner_vlans=0):
    if inner_ethernet:
        body = ethernet(ip_ethertype(ip_packet), ip_packet, inner_vlans)
        protocol = ETH_TEB
    else:
        body = ip_packet
        protocol = ip_ethertype(ip_packet)
    tunnel = gre(protocol, body, checksum, 0x0000BEEF if key else None, 7 if sequence else None, version)
    outer = outer_ip(outer_v6, PROTO_GRE, tunnel)
    return ethernet(ETH_IPV6 if outer_v6 else ETH_IPV4, outer)


# NAT44 REWRITE

def nat44(ip_packet, src=None, sport=None, dst=None, dport=None):
    """Rewrites addresses and ports in place; checksums are left as they are (they are not in the key)."""
    packet = bytearray(ip_packet)
    assert packet[0] >> 4 == 4
    l4 = (packet[0] & 0xF) * 4
    if src is not None:
        packet[12:16] = src
    if dst is not None:
        packet[16:20] = dst
    if packet[9] in (PROTO_TCP, PROTO_UDP):
        if sport is not None:
            packet[l4:l4 + 2] = struct.pack("!H", sport)
        if dport is not None:
            packet[l4 + 2:l4 + 4] = struct.pack("!H", dport)
    return bytes(packet)


# CAPTURE

def capture(frame, fill=b"\0"):
    """First 192 bytes of a frame; a short frame is followed by the fill pattern repeated."""
    if len(frame) >= CAPTURE_BYTES:
        return frame[:CAPTURE_BYTES]
    tail = (fill * (CAPTURE_BYTES // len(fill) + 1))[:CAPTURE_BYTES - len(frame)]
    return frame + tail
