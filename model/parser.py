from dataclasses import dataclass

from model.packets import (CAPTURE_BYTES, ETH_IPV4, ETH_IPV6, ETH_MPLS, ETH_QINQ, ETH_TEB, ETH_VLAN,
                           GENEVE_PORT, PROTO_GRE, PROTO_TCP, PROTO_UDP, VXLAN_PORT)

DEFAULT_MAX_INNER_OFFSET = 144
WINDOW_BYTES = 64
KEY_BYTES = 50
MAX_IHL = 12
VLAN_TYPES = (ETH_VLAN, ETH_QINQ)


@dataclass
class Parse:
    l3_off: int = 0
    is_v6: bool = False
    error: str = ""          # "", "unsupported", "malformed" or "too deep"
    tunnel: str = "none"


def byte_at(packet, index):
    return packet[index] if index < CAPTURE_BYTES else 0


def word_at(packet, index):
    return (byte_at(packet, index) << 8) | byte_at(packet, index + 1)


# PARSER

def _ethernet(packet, start):
    """Returns (offset after the EtherType, EtherType) after up to two VLAN tags."""
    offset = start + 12
    ethertype = word_at(packet, offset)
    for _ in range(2):
        if ethertype in VLAN_TYPES:
            offset += 4
            ethertype = word_at(packet, offset)
    return offset + 2, ethertype


def _inner_ip(packet, offset, is_v6, tunnel, max_offset):
    version = byte_at(packet, offset) >> 4
    if version != (6 if is_v6 else 4):
        return Parse(offset, is_v6, "malformed", tunnel)
    if not is_v6:
        ihl = byte_at(packet, offset) & 0xF
        if ihl < 5:
            return Parse(offset, is_v6, "malformed", tunnel)
        if ihl > MAX_IHL:
            return Parse(offset, is_v6, "unsupported", tunnel)
    if offset > max_offset:
        return Parse(offset, is_v6, "too deep", tunnel)
    return Parse(offset, is_v6, "", tunnel)


def _inner_ethernet(packet, start, tunnel, max_offset):
    offset, ethertype = _ethernet(packet, start)
    if ethertype == ETH_IPV4:
        return _inner_ip(packet, offset, False, tunnel, max_offset)
    if ethertype == ETH_IPV6:
        return _inner_ip(packet, offset, True, tunnel, max_offset)
    return Parse(offset, False, "unsupported", tunnel)


def parse(packet, max_offset=DEFAULT_MAX_INNER_OFFSET):
    offset, ethertype = _ethernet(packet, 0)

    # outer network layer
    if ethertype == ETH_MPLS:
        for _ in range(4):
            bottom = byte_at(packet, offset + 2) & 1
            offset += 4
            if bottom:
                break
        else:
            return Parse(offset, False, "unsupported")
        nibble = byte_at(packet, offset) >> 4
        if nibble not in (4, 6):
            return Parse(offset, False, "unsupported")
        is_v6 = nibble == 6
    elif ethertype == ETH_IPV4:
        is_v6 = False
    elif ethertype == ETH_IPV6:
        is_v6 = True
    else:
        return Parse(offset, False, "unsupported")

    outer = offset
    if byte_at(packet, outer) >> 4 != (6 if is_v6 else 4):
        return Parse(outer, is_v6, "malformed")
    if is_v6:
        proto = byte_at(packet, outer + 6)
        l4 = outer + 40
    else:
        ihl = byte_at(packet, outer) & 0xF
        if ihl < 5:
            return Parse(outer, is_v6, "malformed")
        proto = byte_at(packet, outer + 9)
        l4 = outer + 4 * ihl

    # tunnels
    if proto == PROTO_UDP and word_at(packet, l4 + 2) == VXLAN_PORT:
        return _inner_ethernet(packet, l4 + 16, "vxlan", max_offset)
    if proto == PROTO_UDP and word_at(packet, l4 + 2) == GENEVE_PORT:
        start = l4 + 16 + 4 * (byte_at(packet, l4 + 8) & 0x3F)
        protocol = word_at(packet, l4 + 10)
        if protocol == ETH_TEB:
            return _inner_ethernet(packet, start, "geneve", max_offset)
        if protocol in (ETH_IPV4, ETH_IPV6):
            return _inner_ip(packet, start, protocol == ETH_IPV6, "geneve", max_offset)
        return Parse(start, False, "unsupported", "geneve")
    if proto == PROTO_GRE:
        flags = byte_at(packet, l4)
        if byte_at(packet, l4 + 1) & 7:
            return Parse(l4, False, "unsupported", "gre")
        words = ((flags >> 7) & 1) + ((flags >> 5) & 1) + ((flags >> 4) & 1)
        start = l4 + 4 + 4 * words
        protocol = word_at(packet, l4 + 2)
        if protocol == ETH_TEB:
            return _inner_ethernet(packet, start, "gre", max_offset)
        if protocol in (ETH_IPV4, ETH_IPV6):
            return _inner_ip(packet, start, protocol == ETH_IPV6, "gre", max_offset)
        return Parse(start, False, "unsupported", "gre")

    # no tunnel: the outer header is the inner one
    return _inner_ip(packet, outer, is_v6, "none", max_offset)


# WINDOW AND KEY

def window(packet, l3_off):
    return bytes(byte_at(packet, l3_off + i) for i in range(WINDOW_BYTES))


def build_key(win, is_v6):
    key = bytearray(KEY_BYTES)
    if is_v6:
        key[0:16] = win[8:24]
        key[16:32] = win[24:40]
        proto = win[6]
        key[37:40] = bytes([win[1] & 0x0F, win[2], win[3]])
        payload_length = (win[4] << 8) | win[5]
        rel = 40
        has_l4 = True
    else:
        rel = 4 * (win[0] & 0xF)
        key[10:12] = b"\xff\xff"
        key[12:16] = win[12:16]
        key[26:28] = b"\xff\xff"
        key[28:32] = win[16:20]
        proto = win[9]
        key[37:40] = bytes([0, win[4], win[5]])
        payload_length = (((win[2] << 8) | win[3]) - rel) & 0xFFFF
        has_l4 = (((win[6] & 0x1F) << 8) | win[7]) == 0
    key[36] = proto
    key[40:42] = payload_length.to_bytes(2, "big")

    if has_l4 and proto in (PROTO_TCP, PROTO_UDP):
        key[32:36] = win[rel:rel + 4]
        if proto == PROTO_TCP:
            key[42:50] = win[rel + 4:rel + 12]
        else:
            udp_payload = max(((win[rel + 4] << 8) | win[rel + 5]) - 8, 0)
            for i in range(8):
                key[42 + i] = win[rel + 8 + i] if i < udp_payload else 0
    return bytes(key)


def packet_key(packet, max_offset=DEFAULT_MAX_INNER_OFFSET):
    result = parse(packet, max_offset)
    if result.error:
        return result, bytes(KEY_BYTES)
    return result, build_key(window(packet, result.l3_off), result.is_v6)
