# =============================================================================
# frames.py : link frame and command bytes, CRC-16
# =============================================================================

CHANNELS     = 32
FRAME_BYTES  = 140

# Command flag bits
FLAG_BIT            = 0x01
FLAG_BIT_VALID      = 0x02
FLAG_BIT_ERASED     = 0x04
FLAG_WINDOW_ERASED  = 0x08
FLAG_OVERRUN        = 0x10
FLAG_RESTART        = 0x20


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def be(value, count):
    return [(value >> (8 * (count - 1 - i))) & 0xFF for i in range(count)]


def build_frame(epoch, active, close, samples):
    body = be(epoch & 0xFFFF, 2) + be(active, 4) + be(close, 4)
    for i, q in samples:
        body += be(i & 0xFFFF, 2) + be(q & 0xFFFF, 2)
    assert len(body) == FRAME_BYTES - 2
    return body + be(crc16(body), 2)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def parse_frame(data):
    """Return (good, epoch, active, close, samples) where samples maps channel to (I, Q)
    for every channel whose four bytes lie within the first 140 bytes."""
    passed = data[:FRAME_BYTES]
    good = len(data) == FRAME_BYTES and crc16(passed[:-2]) == (passed[-2] << 8 | passed[-1])
    samples = {}
    for channel in range(CHANNELS):
        first = 10 + 4 * channel
        if first + 4 <= len(passed):
            i = signed16(passed[first] << 8 | passed[first + 1])
            q = signed16(passed[first + 2] << 8 | passed[first + 3])
            samples[channel] = (i, q)
    epoch = active = close = None
    if good:
        epoch = passed[0] << 8 | passed[1]
        active = int.from_bytes(bytes(passed[2:6]), 'big')
        close = int.from_bytes(bytes(passed[6:10]), 'big')
    return good, epoch, active, close, samples


def build_command(channel, flags, phase, freq):
    body = [channel & 0x1F, flags & 0x3F] + be(phase & 0xFFFFFFFF, 4) + be(freq & 0xFFFFFFFF, 4)
    return body + be(crc16(body), 2)
