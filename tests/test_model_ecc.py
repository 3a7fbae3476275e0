# ============================================================================
# test_model_ecc.py : SECDED encoder and decoder checks
# ============================================================================
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bfmodel import ecc  # noqa: E402


def rule_positions():
    """Data bit i sits at the (i+1)-th integer from 3 that is not a power of two."""
    positions = []
    candidate = 3
    while len(positions) < 64:
        if candidate not in (4, 8, 16, 32, 64):
            positions.append(candidate)
        candidate += 1
    return positions


def hamming_reference(data):
    """Codeword built by placing bits at Hamming positions 1..71, then reading them back."""
    code = [0] * 72
    positions = [p for p in range(1, 72) if p & (p - 1)]
    for i in range(64):
        code[positions[i]] = (data >> i) & 1
    for j in range(7):
        code[1 << j] = sum(code[p] for p in range(1, 72) if p & (1 << j) and p & (p - 1)) & 1
    stored = data
    for j in range(7):
        stored |= code[1 << j] << (64 + j)
    return stored | ((bin(stored).count("1") & 1) << 71)


def words(count, seed):
    rng = random.Random(seed)
    return [0, (1 << 64) - 1, 0x0123456789ABCDEF] + [rng.getrandbits(64) for _ in range(count)]


def test_positions_follow_rule():
    assert rule_positions() == ecc.DATA_POSITION
    assert ecc.DATA_POSITION[-1] == 71


def test_positions_check_fails_on_bad_list():
    bad = list(ecc.DATA_POSITION)
    bad[10], bad[11] = bad[11], bad[10]
    assert rule_positions() != bad


def test_encoder_matches_reference():
    for data in words(300, 1):
        assert ecc.encode(data) == hamming_reference(data)


def test_reference_check_fails_on_bad_codeword():
    data = 0x0123456789ABCDEF
    assert ecc.encode(data) ^ (1 << 66) != hamming_reference(data)


def test_clean_words_decode():
    for data in words(50, 2):
        assert ecc.decode(ecc.encode(data)) == (data, False, False)


def test_every_single_error_corrected():
    for data in words(8, 3):
        stored = ecc.encode(data)
        for bit in range(72):
            assert ecc.decode(stored ^ (1 << bit)) == (data, True, False), bit


def test_every_double_error_flagged():
    for data in words(2, 4):
        stored = ecc.encode(data)
        for first in range(72):
            for second in range(first + 1, 72):
                _, corrected, uncorrectable = ecc.decode(stored ^ (1 << first) ^ (1 << second))
                assert uncorrectable and not corrected, (first, second)


def test_syndrome_above_71_flagged():
    # data bit at position 63, check bit c6 and the overall bit: odd parity, syndrome 127
    stored = ecc.encode(0x5A5A5A5A5A5A5A5A)
    corrupted = stored ^ (1 << ecc.DATA_POSITION.index(63)) ^ (1 << 70) ^ (1 << 71)
    assert ecc.decode(corrupted)[1:] == (False, True)
