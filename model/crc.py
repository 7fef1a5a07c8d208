POLYNOMIAL = 0x82F63B78


def _make_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ POLYNOMIAL if value & 1 else value >> 1
        table.append(value)
    return table


TABLE = _make_table()


def crc32c(data, init=0):
    """Reflected CRC-32C, zero initial value and no final XOR unless init says otherwise."""
    crc = init
    for byte in data:
        crc = (crc >> 8) ^ TABLE[(crc ^ byte) & 0xFF]
    return crc


def crc32c_bitwise(data, init=0):
    crc = init
    for byte in data:
        for bit in range(8):
            feedback = (crc ^ (byte >> bit)) & 1
            crc >>= 1
            if feedback:
                crc ^= POLYNOMIAL
    return crc


CHECK_INPUT = b"123456789"
