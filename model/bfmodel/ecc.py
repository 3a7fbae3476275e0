# ============================================================================
# ecc.py : SECDED (72,64) encode and decode
# ============================================================================
DATA_POSITION = [p for p in range(3, 72) if p & (p - 1)][:64]
_DATA_AT = {p: i for i, p in enumerate(DATA_POSITION)}


def check_bits(data):
    check = 0
    for i, position in enumerate(DATA_POSITION):
        if (data >> i) & 1:
            check ^= position
    return check


def parity(value):
    return bin(value).count("1") & 1


def encode(data):
    data &= (1 << 64) - 1
    body = (check_bits(data) << 64) | data
    return (parity(body) << 71) | body


def decode(stored):
    """Returns (data, corrected, uncorrectable) as bf_pkg::ecc_decode does."""
    data = stored & ((1 << 64) - 1)
    syndrome = check_bits(data) ^ ((stored >> 64) & 0x7F)
    overall = parity(stored)
    if overall and syndrome <= 71:
        if syndrome in _DATA_AT:
            data ^= 1 << _DATA_AT[syndrome]
        return data, True, False
    if overall or syndrome:
        return data, False, True
    return data, False, False
