# ============================================================================
# frame.py : link frame fields, CRC-8 and lane split
# ============================================================================
FRAME_BITS = 90
SYNC = 0b1010
KIND_IDLE = 0
KIND_FIRST = 1
KIND_BODY = 2
KIND_LAST = 3
CRC_POLY = 0x07


def crc8(value, bits=82):
    """CRC-8 (0x07), init 0, MSB first, over the low `bits` bits of value."""
    crc = 0
    for i in range(bits - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def kind_of(m, length):
    if m == length - 1:
        return KIND_LAST
    return KIND_FIRST if m == 0 else KIND_BODY


def build(kind=KIND_IDLE, event=0, invalid=False, saturation=False, beams=(0, 0, 0, 0)):
    """90-bit frame as an integer. Beam data of an invalid frame is forced to 0."""
    if invalid:
        beams = (0, 0, 0, 0)
        saturation = False
    header = (SYNC << 86) | ((kind & 3) << 84) | ((event & 0x3FF) << 74)
    header |= (int(bool(invalid)) << 73) | (int(bool(saturation)) << 72)
    for b, value in enumerate(beams):
        header |= (int(value) & 0xFFFF) << (8 + 16 * b)
    return header | crc8(header >> 8)


def idle():
    return build()


def fields(frame):
    return {
        "sync": (frame >> 86) & 0xF,
        "kind": (frame >> 84) & 3,
        "event": (frame >> 74) & 0x3FF,
        "invalid": (frame >> 73) & 1,
        "saturation": (frame >> 72) & 1,
        "beams": [(frame >> (8 + 16 * b)) & 0xFFFF for b in range(4)],
        "crc": frame & 0xFF,
    }


def check(frame):
    """True when sync and CRC of a received frame are good."""
    return (frame >> 86) & 0xF == SYNC and crc8(frame >> 8) == frame & 0xFF


def lanes(frame):
    """Three 30-bit lane words, lane l = frame[89-30l : 60-30l]."""
    return [(frame >> (60 - 30 * lane)) & ((1 << 30) - 1) for lane in range(3)]


def test_pattern(counter):
    value = counter & 0xFFFF
    return build(KIND_IDLE, 0, False, False, (value, value, value, value))


def to_hex(frame):
    return f"{frame:023x}"
