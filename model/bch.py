# ============================================================================
# bch.py
# BCH parity, syndromes and single-error correction
# ============================================================================

HEADER_DATA_BITS    = 24
SUBPACKET_DATA_BITS = 56
PARITY_BITS         = 8

STATUS_OK            = "ok"
STATUS_CORRECTED     = "corrected"
STATUS_UNCORRECTABLE = "uncorrectable"


# ----------------------------------------------------------------------------
# Parity
# ----------------------------------------------------------------------------

def parity(data, data_bits):
    ecc = 0
    for position in range(data_bits):
        feedback = (ecc ^ (data >> position)) & 1
        ecc = (ecc >> 1) ^ (0x83 if feedback else 0)
    return ecc


def encode(data, data_bits):
    data &= (1 << data_bits) - 1
    return data | (parity(data, data_bits) << data_bits)


def syndrome(block, data_bits):
    data = block & ((1 << data_bits) - 1)
    received = (block >> data_bits) & 0xFF
    return parity(data, data_bits) ^ received


# ----------------------------------------------------------------------------
# Single-error syndromes
# ----------------------------------------------------------------------------

def single_error_syndromes(data_bits):
    return [syndrome(1 << position, data_bits)
            for position in range(data_bits + PARITY_BITS)]


_TABLES = {}


def _table(data_bits):
    if data_bits not in _TABLES:
        table = {}
        for position, value in enumerate(single_error_syndromes(data_bits)):
            table.setdefault(value, position)
        _TABLES[data_bits] = table
    return _TABLES[data_bits]


# ----------------------------------------------------------------------------
# Correction
# ----------------------------------------------------------------------------

def correct(block, data_bits):
    """Return (corrected block, status, syndrome)."""
    value = syndrome(block, data_bits)
    if value == 0:
        return block, STATUS_OK, value
    position = _table(data_bits).get(value)
    if position is None:
        return block, STATUS_UNCORRECTABLE, value
    return block ^ (1 << position), STATUS_CORRECTED, value


def data_of(block, data_bits):
    return block & ((1 << data_bits) - 1)


# ----------------------------------------------------------------------------
# Double-error aliasing
# ----------------------------------------------------------------------------

def double_error_aliases(data_bits):
    """List (a, b, s) for every bit pair whose syndrome equals a single error's."""
    width = data_bits + PARITY_BITS
    singles = single_error_syndromes(data_bits)
    single_set = set(singles)
    aliases = []
    for a in range(width):
        for b in range(a + 1, width):
            value = singles[a] ^ singles[b]
            if value in single_set:
                aliases.append((a, b, value))
    return aliases
