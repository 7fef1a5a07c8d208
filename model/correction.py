import sys

from model.crc import crc32c
from model.parser import KEY_BYTES


def columns(destination):
    """Column n is the CRC of a key that is zero but for bit n of {address difference, port difference}."""
    address_at, port_at = (28, 34) if destination else (12, 32)
    result = []
    for bit in range(48):
        delta = bytearray(KEY_BYTES)
        if bit >= 16:
            value, at, width = 1 << (bit - 16), address_at, 4
        else:
            value, at, width = 1 << bit, port_at, 2
        delta[at:at + width] = value.to_bytes(width, "big")
        result.append(crc32c(bytes(delta)))
    return result


def main():
    for name, destination in (("source", False), ("destination", True)):
        print("%s keying, columns 47..0 (address difference [31:0], then port difference [15:0])" % name)
        values = columns(destination)[::-1]
        for row in range(0, 48, 8):
            print("  " + " ".join("%08x" % value for value in values[row:row + 8]))
        weights = [sum((value >> bit) & 1 for value in values) for bit in range(32)]
        print("  ones per output bit: min %d, max %d" % (min(weights), max(weights)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
