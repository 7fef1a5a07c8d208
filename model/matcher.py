from dataclasses import dataclass, field

from model.crc import crc32c
from model.parser import DEFAULT_MAX_INNER_OFFSET, KEY_BYTES, packet_key

MASK32 = 0xFFFFFFFF
NAT_SETS = 256
NAT_WAYS = 4
DIGEST_SETS = 256
DIGEST_WAYS = 2
FIFO_ENTRIES = 16
BEAT_BYTES = 64
PACKET_BEATS = 3

ID_VALUE = 0x50494D01

# register map
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_SAMPLE_LO = 0x010
REG_SAMPLE_HI = 0x014
REG_POOL_PREFIX = 0x018
REG_POOL_MASK = 0x01C
REG_CMD = 0x020
REG_CMD_STATUS = 0x024
REG_DATA = (0x030, 0x034, 0x038, 0x03C)
REG_SNAPSHOT = 0x040
REG_COUNTERS = 0x080
COUNTER_NAMES = ("PACKETS", "MISFRAMED", "PARSE_ERRORS", "SAMPLED", "NAT_HITS", "RECORDS", "RECORDS_DROPPED")

OP_READ, OP_WRITE, OP_CLEAR = 0, 1, 2
TABLE_NAT, TABLE_INNER, TABLE_TRANSLATED = 0, 1, 2
RESULT_OK, RESULT_REFUSED, RESULT_BAD = 0, 1, 2


def command_word(op, table=0, set_index=0, way=0):
    return op | (table << 2) | (set_index << 8) | (way << 16)


# DIGEST ARITHMETIC

def digest(key, init=0):
    return crc32c(key, init)


def correction(key, original_addr, original_port, destination, init=0):
    """D_in XOR this value is the translated-back digest."""
    delta = bytearray(KEY_BYTES)
    addr_at, port_at = (28, 34) if destination else (12, 32)
    for i in range(4):
        delta[addr_at + i] = key[addr_at + i] ^ original_addr[i]
    port = int.from_bytes(key[port_at:port_at + 2], "big") ^ original_port
    delta[port_at:port_at + 2] = port.to_bytes(2, "big")
    return crc32c(bytes(delta), init)


def translate_key(key, original_addr, original_port, destination):
    restored = bytearray(key)
    addr_at, port_at = (28, 34) if destination else (12, 32)
    restored[addr_at:addr_at + 4] = original_addr
    restored[port_at:port_at + 2] = original_port.to_bytes(2, "big")
    return bytes(restored)


# TRANSLATION TABLE

def nat_entry(proto, translated_addr, translated_port, original_addr, original_port):
    return ((1 << 127) | (proto << 96) | (translated_port << 80)
            | (int.from_bytes(translated_addr, "big") << 48)
            | (int.from_bytes(original_addr, "big") << 16) | original_port)


def nat_set(addr, port, proto):
    a = int.from_bytes(addr, "big")
    return ((a >> 24) ^ (a >> 16) ^ (a >> 8) ^ a ^ (port >> 8) ^ port ^ proto) & 0xFF


@dataclass
class Translation:
    hit: bool = False
    destination: bool = False
    set_index: int = 0
    way: int = 0
    flow_ref: int = 0
    original_addr: bytes = b""
    original_port: int = 0


class NatTable:
    def __init__(self):
        self.ways = [[0] * NAT_SETS for _ in range(NAT_WAYS)]

    def lookup(self, key, pool_prefix, pool_mask):
        src = int.from_bytes(key[12:16], "big")
        dst = int.from_bytes(key[28:32], "big")
        if (src & pool_mask) == (pool_prefix & pool_mask):
            destination = False
            addr, port = key[12:16], int.from_bytes(key[32:34], "big")
        elif (dst & pool_mask) == (pool_prefix & pool_mask):
            destination = True
            addr, port = key[28:32], int.from_bytes(key[34:36], "big")
        else:
            return None
        proto = key[36]
        set_index = nat_set(addr, port, proto)
        compare = (1 << 79) | (proto << 48) | (port << 32) | int.from_bytes(addr, "big")
        for way in range(NAT_WAYS):
            entry = self.ways[way][set_index]
            if entry >> 48 == compare:
                return Translation(True, destination, set_index, way, (set_index << 2) | way,
                                   ((entry >> 16) & MASK32).to_bytes(4, "big"), entry & 0xFFFF)
        return Translation(False, destination, set_index)


# DIGEST TABLES

def digest_entry(tag, tap, timestamp, flow_ref):
    return (1 << 63) | (tag << 46) | (tap << 42) | (timestamp << 10) | flow_ref


@dataclass
class Partner:
    tap: int
    timestamp: int
    flow_ref: int


def way0_older(ts0, ts1):
    return ts0 == ts1 or ((ts0 - ts1) & MASK32) >= (1 << 31)


class DigestTable:
    def __init__(self):
        self.ways = [[0] * DIGEST_SETS for _ in range(DIGEST_WAYS)]

    def lookup(self, value, own_tap):
        index, tag = value & 0xFF, (value >> 8) & 0x1FFFF
        for way in range(DIGEST_WAYS):
            entry = self.ways[way][index]
            if entry >> 63 and (entry >> 46) & 0x1FFFF == tag and (entry >> 42) & 0xF != own_tap:
                return Partner((entry >> 42) & 0xF, (entry >> 10) & MASK32, entry & 0x3FF)
        return None

    def insert_way(self, index):
        entries = [self.ways[way][index] for way in range(DIGEST_WAYS)]
        for way, entry in enumerate(entries):
            if not entry >> 63:
                return way
        ts0, ts1 = ((entry >> 10) & MASK32 for entry in entries)
        return 0 if way0_older(ts0, ts1) else 1

    def insert(self, value, tap, timestamp, flow_ref):
        index, tag = value & 0xFF, (value >> 8) & 0x1FFFF
        way = self.insert_way(index)
        self.ways[way][index] = digest_entry(tag, tap, timestamp, flow_ref)
        return way


# RECORDS

def record(own_ts, partner, d_back, own_tap, inner_hit, translated_hit, own_nat_hit, second, own_flow_ref):
    return ((own_ts << 96) | (partner.timestamp << 64) | (d_back << 32) | (partner.flow_ref << 22)
            | (own_tap << 18) | (partner.tap << 14) | (int(inner_hit) << 13) | (int(translated_hit) << 12)
            | (int(own_nat_hit) << 11) | (int(second) << 10) | own_flow_ref)


def decode_record(value):
    return {
        "own_ts": value >> 96, "partner_ts": (value >> 64) & MASK32, "d_back": (value >> 32) & MASK32,
        "partner_ref": (value >> 22) & 0x3FF, "own_tap": (value >> 18) & 0xF, "partner_tap": (value >> 14) & 0xF,
        "inner_hit": (value >> 13) & 1, "translated_hit": (value >> 12) & 1, "own_nat_hit": (value >> 11) & 1,
        "second": (value >> 10) & 1, "own_ref": value & 0x3FF,
    }


# CORE

@dataclass
class Config:
    match_en: int = 1
    nat_en: int = 0
    sample_lo: int = 0
    sample_hi: int = MASK32
    pool_prefix: int = 0
    pool_mask: int = 0


@dataclass
class Outcome:
    tap: int
    timestamp: int
    error: str
    key: bytes
    d_in: int = 0
    d_back: int = 0
    translation: Translation = None
    sampled: bool = False
    records: list = field(default_factory=list)
    kept: list = field(default_factory=list)


class Core:
    """Transaction model of the core clock domain: packets in order, no cycle timing."""

    def __init__(self, max_inner_offset=DEFAULT_MAX_INNER_OFFSET, drain=True, crc_init=0):
        self.max_inner_offset = max_inner_offset
        self.drain = drain
        self.crc_init = crc_init
        self.config = Config()
        self.nat = NatTable()
        self.inner = DigestTable()
        self.translated = DigestTable()
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.fifo = []
        self.emitted = []

    def misframed(self):
        self.counters["MISFRAMED"] += 1

    def push(self, value):
        if not self.drain and len(self.fifo) >= FIFO_ENTRIES:
            self.counters["RECORDS_DROPPED"] += 1
            return False
        self.counters["RECORDS"] += 1
        self.fifo.append(value)
        if self.drain:
            self.emitted.append(self.fifo.pop(0))
        return True

    def release(self):
        self.emitted.extend(self.fifo)
        self.fifo = []

    def packet(self, data, tap, timestamp):
        config = self.config
        self.counters["PACKETS"] += 1
        parse, key = packet_key(data, self.max_inner_offset)
        outcome = Outcome(tap, timestamp, parse.error, key)
        if parse.error:
            self.counters["PARSE_ERRORS"] += 1
            return outcome

        # translation and the translated-back digest
        d_in = digest(key, self.crc_init)
        d_back = d_in
        translation = Translation()
        if config.nat_en and not parse.is_v6:
            found = self.nat.lookup(key, config.pool_prefix, config.pool_mask)
            if found is not None:
                translation = found
        if translation.hit:
            self.counters["NAT_HITS"] += 1
            d_back = d_in ^ correction(key, translation.original_addr, translation.original_port,
                                       translation.destination, self.crc_init)
        outcome.d_in, outcome.d_back, outcome.translation = d_in, d_back, translation

        # sampling, lookup and insertion
        if not (config.match_en and config.sample_lo <= d_back <= config.sample_hi):
            return outcome
        outcome.sampled = True
        self.counters["SAMPLED"] += 1
        own_ref = translation.flow_ref if translation.hit else 0
        inner_partner = self.inner.lookup(d_in, tap)
        translated_partner = self.translated.lookup(d_back, tap)
        self.inner.insert(d_in, tap, timestamp, own_ref)
        self.translated.insert(d_back, tap, timestamp, own_ref)

        # records
        common = dict(own_ts=timestamp, d_back=d_back, own_tap=tap, own_nat_hit=translation.hit,
                      own_flow_ref=own_ref)
        if inner_partner and translated_partner:
            same = (inner_partner.tap, inner_partner.timestamp) == (translated_partner.tap, translated_partner.timestamp)
            if same:
                outcome.records.append(record(partner=translated_partner, inner_hit=True, translated_hit=True,
                                              second=False, **common))
            else:
                outcome.records.append(record(partner=translated_partner, inner_hit=False, translated_hit=True,
                                              second=False, **common))
                outcome.records.append(record(partner=inner_partner, inner_hit=True, translated_hit=False,
                                              second=True, **common))
        elif translated_partner:
            outcome.records.append(record(partner=translated_partner, inner_hit=False, translated_hit=True,
                                          second=False, **common))
        elif inner_partner:
            outcome.records.append(record(partner=inner_partner, inner_hit=True, translated_hit=False,
                                          second=False, **common))
        outcome.kept = [self.push(value) for value in outcome.records]
        return outcome


# INGRESS

class Ingress:
    """Framing on tlast; after reset every beat up to and including the first tlast is discarded."""

    def __init__(self, core):
        self.core = core
        self.discarding = True
        self.beats = []
        self.outcomes = []

    def beat(self, tlast, tuser, data):
        if self.discarding:
            self.discarding = not tlast
            return
        self.beats.append((tuser, data))
        if not tlast:
            return
        beats, self.beats = self.beats, []
        if len(beats) != PACKET_BEATS:
            self.core.misframed()
            return
        tuser = beats[0][0]
        packet = b"".join(data for _, data in beats)
        self.outcomes.append(self.core.packet(packet, tuser >> 32, tuser & MASK32))


# HOST REGISTERS

class Registers:
    """AHB-visible registers with table commands performed at once (the core is out of reset and idle)."""

    def __init__(self, core):
        self.core = core
        self.values = {REG_CONTROL: 1, REG_SAMPLE_LO: 0, REG_SAMPLE_HI: MASK32, REG_POOL_PREFIX: 0,
                       REG_POOL_MASK: 0, REG_CMD: 0, REG_CMD_STATUS: 0}
        self.values.update(dict.fromkeys(REG_DATA, 0))
        self.snapshot = [0] * len(COUNTER_NAMES)

    def _apply_config(self):
        config = self.core.config
        config.match_en = self.values[REG_CONTROL] & 1
        config.nat_en = (self.values[REG_CONTROL] >> 1) & 1
        config.sample_lo = self.values[REG_SAMPLE_LO]
        config.sample_hi = self.values[REG_SAMPLE_HI]
        config.pool_prefix = self.values[REG_POOL_PREFIX]
        config.pool_mask = self.values[REG_POOL_MASK]

    def write(self, address, data):
        if address == REG_CONTROL:
            self.values[address] = data & 3
        elif address in (REG_SAMPLE_LO, REG_SAMPLE_HI, REG_POOL_PREFIX, REG_POOL_MASK) + REG_DATA:
            self.values[address] = data & MASK32
        elif address == REG_CMD:
            self.values[address] = data & 0x3FF0F
            self.values[REG_CMD_STATUS] = self._command(data) << 1
        elif address == REG_SNAPSHOT:
            if data & 1:
                self.snapshot = [self.core.counters[name] & MASK32 for name in COUNTER_NAMES]
        self._apply_config()

    def _command(self, word):
        op, table, set_index, way = word & 3, (word >> 2) & 3, (word >> 8) & 0xFF, (word >> 16) & 3
        if table == 3 or op == 3:
            return RESULT_BAD
        if op == OP_CLEAR:
            if table != TABLE_NAT:
                return RESULT_BAD
            self.core.nat = NatTable()
            return RESULT_OK
        if table == TABLE_NAT:
            if op == OP_WRITE:
                value = sum(self.values[REG_DATA[i]] << (32 * i) for i in range(4))
                self.core.nat.ways[way][set_index] = value
            else:
                value = self.core.nat.ways[way][set_index]
        else:
            if op == OP_WRITE or way >= DIGEST_WAYS:
                return RESULT_BAD
            digest_table = self.core.inner if table == TABLE_INNER else self.core.translated
            value = digest_table.ways[way][set_index]
        if op == OP_READ:
            for i in range(4):
                self.values[REG_DATA[i]] = (value >> (32 * i)) & MASK32
        return RESULT_OK

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return 1
        if REG_COUNTERS <= address < REG_COUNTERS + 4 * len(COUNTER_NAMES) and address % 4 == 0:
            return self.snapshot[(address - REG_COUNTERS) // 4]
        return self.values.get(address, 0)
