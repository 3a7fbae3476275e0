# ============================================================================
# record.py : coefficient record, SDRAM packing, event table
# ============================================================================
import numpy as np

from . import ecc
from .fixed import BEAMS, ELEMENTS, SEGMENTS, signed

RECORD_WORDS = 1024
RECORD_SDRAM = 4608
RECORDS = 3072
PAIR_SDRAM = 9
INITIAL_BLOCKS = 3
TURN_ON_BLOCK = 3
SEGMENT_BLOCK = 4
MASK64 = (1 << 64) - 1


def word_index(block, element):
    return 64 * block + element


def pack(d0, s0, second, turn_on=None):
    """1024 payload words of 64 bits from d0, s0 (64 x 4) and second (64 x 4 x 12)."""
    d0 = np.asarray(d0, dtype=np.int64)
    s0 = np.asarray(s0, dtype=np.int64)
    second = np.asarray(second, dtype=np.int64)
    if turn_on is None:
        turn_on = np.zeros((ELEMENTS, BEAMS), dtype=np.int64)
    if d0.shape != (ELEMENTS, BEAMS) or second.shape != (ELEMENTS, BEAMS, SEGMENTS):
        raise ValueError("coefficient arrays have the wrong shape")
    if np.any((d0 < 0) | (d0 >= 1 << 24)) or np.any((s0 < 0) | (s0 >= 1 << 24)):
        raise ValueError("d0 or s0 outside 24 bits")
    if np.any((second < -(1 << 15)) | (second >= 1 << 15)):
        raise ValueError("second difference outside 16 bits")

    words = [0] * RECORD_WORDS
    for e in range(ELEMENTS):
        initial = 0
        for b in range(BEAMS):
            initial |= ((int(s0[e, b]) << 24) | int(d0[e, b])) << (48 * b)
        for block in range(INITIAL_BLOCKS):
            words[word_index(block, e)] = (initial >> (64 * block)) & MASK64
        words[word_index(TURN_ON_BLOCK, e)] = _lanes16(turn_on[e])
        for k in range(SEGMENTS):
            words[word_index(SEGMENT_BLOCK + k, e)] = _lanes16(second[e, :, k])
    return words


def _lanes16(values):
    word = 0
    for b, value in enumerate(values):
        word |= (int(value) & 0xFFFF) << (16 * b)
    return word


def unpack(words):
    """Inverse of pack: (d0, s0, second, turn_on) arrays."""
    d0 = np.zeros((ELEMENTS, BEAMS), dtype=np.int64)
    s0 = np.zeros((ELEMENTS, BEAMS), dtype=np.int64)
    second = np.zeros((ELEMENTS, BEAMS, SEGMENTS), dtype=np.int64)
    turn_on = np.zeros((ELEMENTS, BEAMS), dtype=np.int64)
    for e in range(ELEMENTS):
        initial = 0
        for block in range(INITIAL_BLOCKS):
            initial |= words[word_index(block, e)] << (64 * block)
        for b in range(BEAMS):
            field = (initial >> (48 * b)) & ((1 << 48) - 1)
            d0[e, b] = field & 0xFFFFFF
            s0[e, b] = field >> 24
            turn_on[e, b] = (words[word_index(TURN_ON_BLOCK, e)] >> (16 * b)) & 0xFFFF
            for k in range(SEGMENTS):
                second[e, b, k] = signed((words[word_index(SEGMENT_BLOCK + k, e)] >> (16 * b)) & 0xFFFF, 16)
    return d0, s0, second, turn_on


def sdram_base(record):
    if not 0 <= record < RECORDS:
        raise ValueError(f"record {record} outside 0..{RECORDS - 1}")
    return RECORD_SDRAM * record


def sdram_words(record, stored):
    """(address, data16) pairs of a record from its 1024 stored 72-bit words."""
    base = sdram_base(record)
    out = []
    for i in range(RECORD_WORDS // 2):
        pair = (stored[2 * i + 1] << 72) | stored[2 * i]
        for k in range(PAIR_SDRAM):
            out.append((base + PAIR_SDRAM * i + k, (pair >> (16 * k)) & 0xFFFF))
    return out


def sdram_read(memory, record):
    """1024 stored 72-bit words of a record from an address -> data16 mapping."""
    base = sdram_base(record)
    stored = []
    for i in range(RECORD_WORDS // 2):
        pair = 0
        for k in range(PAIR_SDRAM):
            pair |= memory.get(base + PAIR_SDRAM * i + k, 0) << (16 * k)
        stored += [pair & ((1 << 72) - 1), pair >> 72]
    return stored


def sdram_address(address):
    """(row, bank, column) of a 24-bit 16-bit-word address."""
    return address >> 11, (address >> 9) & 3, address & 0x1FF


def encode(words):
    return [ecc.encode(w) for w in words]


def table_address(record, word):
    return record * RECORD_WORDS + word


def event_entry(record, length):
    if not 0 <= record < RECORDS or not 1 <= length <= 2048:
        raise ValueError(f"bad event entry record {record} length {length}")
    return record | ((length - 1) << 12)


def event_fields(entry):
    return entry & 0xFFF, ((entry >> 12) & 0x7FF) + 1
