# ============================================================================
# test_model_frame.py : link frame layout and CRC checks
# ============================================================================
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bfmodel import frame  # noqa: E402


def crc_by_division(value, bits=82):
    """Remainder of value * x^8 divided by x^8 + x^2 + x + 1 over GF(2)."""
    remainder = value << 8
    for i in range(bits + 7, 7, -1):
        if remainder >> i & 1:
            remainder ^= 0x107 << (i - 8)
    return remainder


def test_crc_matches_polynomial_division():
    rng = random.Random(5)
    for _ in range(500):
        value = rng.getrandbits(82)
        assert frame.crc8(value) == crc_by_division(value)


def test_crc_check_value():
    # CRC-8 with poly 0x07, init 0, no reflection: "123456789" gives 0xF4
    message = int.from_bytes(b"123456789", "big")
    assert frame.crc8(message, 72) == 0xF4


def test_field_layout():
    value = frame.build(frame.KIND_BODY, 0x2A5, False, True, (0x1111, 0x2222, 0x3333, 0xBEEF))
    assert value >> 86 == 0b1010
    assert (value >> 84) & 3 == 0b10
    assert (value >> 74) & 0x3FF == 0x2A5
    assert (value >> 73) & 1 == 0
    assert (value >> 72) & 1 == 1
    assert (value >> 56) & 0xFFFF == 0xBEEF
    assert (value >> 8) & 0xFFFF == 0x1111
    assert value < 1 << 90
    assert frame.fields(value)["beams"] == [0x1111, 0x2222, 0x3333, 0xBEEF]


def test_invalid_frame_carries_no_data():
    value = frame.build(frame.KIND_FIRST, 3, True, True, (1, 2, 3, 4))
    fields = frame.fields(value)
    assert fields["invalid"] == 1 and fields["beams"] == [0, 0, 0, 0] and fields["saturation"] == 0
    assert frame.check(value)


def test_idle_frame():
    value = frame.idle()
    assert value >> 8 == 0b1010 << 78
    assert frame.check(value)


def test_kinds():
    assert frame.kind_of(0, 1) == frame.KIND_LAST
    assert [frame.kind_of(m, 3) for m in range(3)] == [frame.KIND_FIRST, frame.KIND_BODY, frame.KIND_LAST]


def test_every_flipped_bit_fails_check():
    value = frame.build(frame.KIND_BODY, 17, False, False, (0x8000, 0x7FFF, 0x0001, 0xFFFF))
    assert frame.check(value)
    for bit in range(90):
        assert not frame.check(value ^ (1 << bit)), bit


def test_lanes_cover_frame_msb_first():
    value = frame.build(frame.KIND_LAST, 1023, False, True, (0xA5A5, 0x5A5A, 0x0F0F, 0xF0F0))
    lanes = frame.lanes(value)
    assert (lanes[0] << 60) | (lanes[1] << 30) | lanes[2] == value
    assert lanes[0] >> 26 == 0b1010


def test_hex_width():
    assert len(frame.to_hex(frame.build(frame.KIND_FIRST, 1, False, False, (1, 2, 3, 4)))) == 23
