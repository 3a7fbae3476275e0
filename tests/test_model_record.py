# ============================================================================
# test_model_record.py : coefficient record and SDRAM layout checks
# ============================================================================
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bfmodel import ecc, record  # noqa: E402


def random_record(seed):
    rng = np.random.default_rng(seed)
    d0 = rng.integers(0, 1 << 24, (64, 4))
    s0 = rng.integers(0, 1 << 24, (64, 4))
    second = rng.integers(-(1 << 15), 1 << 15, (64, 4, 12))
    turn_on = rng.integers(0, 1 << 16, (64, 4))
    return d0, s0, second, turn_on


def test_pack_unpack_round_trip():
    d0, s0, second, turn_on = random_record(9)
    words = record.pack(d0, s0, second, turn_on)
    assert len(words) == 1024 and all(0 <= w < 1 << 64 for w in words)
    back = record.unpack(words)
    for a, b in zip((d0, s0, second, turn_on), back):
        assert np.array_equal(a, b)


def test_initial_word_fields():
    d0 = np.zeros((64, 4), dtype=int)
    s0 = np.zeros((64, 4), dtype=int)
    second = np.zeros((64, 4, 12), dtype=int)
    d0[5, 1] = 0xABCDEF
    s0[5, 3] = 0x123456
    second[9, 2, 7] = -2
    words = record.pack(d0, s0, second)
    # beam 1 field starts at bit 48 of block 0, so d0 straddles blocks 0 and 1
    assert words[5] == 0xCDEF << 48
    assert words[64 + 5] == 0xAB
    # beam 3 field is I[191:144], s0 at I[191:168] = block 2 bits 63:40
    assert words[128 + 5] == 0x123456 << 40
    assert words[64 * (4 + 7) + 9] == 0xFFFE << 32
    assert words[64 * 3 + 5] == 0


def test_bad_coefficients_refused():
    d0, s0, second, _ = random_record(10)
    second[0, 0, 0] = 1 << 15
    with pytest.raises(ValueError):
        record.pack(d0, s0, second)


def test_sdram_packing_and_addresses():
    d0, s0, second, _ = random_record(11)
    stored = record.encode(record.pack(d0, s0, second))
    image = record.sdram_words(3071, stored)
    assert len(image) == 4608
    assert image[0][0] == 4608 * 3071 and image[-1][0] == 4608 * 3072 - 1
    # pair 0: word 0 in P[71:0], word 1 in P[143:72]
    pair = sum(data << (16 * k) for k, (_, data) in enumerate(image[:9]))
    assert pair == (stored[1] << 72) | stored[0]
    assert record.sdram_read(dict(image), 3071) == stored
    assert record.sdram_address(4608 * 3071 + 9 * 100 + 4) == (((4608 * 3071 + 904) >> 11),
                                                              ((4608 * 3071 + 904) >> 9) & 3,
                                                              (4608 * 3071 + 904) & 511)
    with pytest.raises(ValueError):
        record.sdram_base(3072)


def test_sdram_read_sees_corruption():
    d0, s0, second, _ = random_record(12)
    stored = record.encode(record.pack(d0, s0, second))
    memory = dict(record.sdram_words(0, stored))
    memory[4] ^= 0x0100
    read = record.sdram_read(memory, 0)
    assert read != stored
    assert ecc.decode(read[0])[1] or ecc.decode(read[1])[1]


def test_event_entry():
    assert record.event_entry(5, 2048) == 5 | (2047 << 12)
    assert record.event_fields(record.event_entry(3071, 1)) == (3071, 1)
    assert record.table_address(3, 17) == 3 * 1024 + 17
    with pytest.raises(ValueError):
        record.event_entry(0, 0)
