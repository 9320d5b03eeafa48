# ============================================================================
# mbist.py
# March C- sequence and background patterns
# ============================================================================

WORDS = 512
MASK = (1 << 64) - 1

UP = 1
DOWN = -1

MARCH_C_MINUS = [
    (UP,   ["w0"]),
    (UP,   ["r0", "w1"]),
    (UP,   ["r1", "w0"]),
    (DOWN, ["r0", "w1"]),
    (DOWN, ["r1", "w0"]),
    (UP,   ["r0"]),
]


def pattern(address, address_dependent=True):
    """The "0" background word P(a); the "1" word is its complement."""
    if not address_dependent:
        return 0
    x = (address * 0x9E37) & 0xFFFF
    swapped = (x & 0xFF) << 8 | x >> 8
    return (x << 48 | (~x & 0xFFFF) << 32 | swapped << 16 | (x ^ 0x5A5A))


def word(address, value, address_dependent=True):
    background = pattern(address, address_dependent)
    return background if value == 0 else ~background & MASK


def operations(address_dependent=True, words=WORDS):
    """(operation, address, data) for one pass, in order."""
    sequence = []
    for direction, steps in MARCH_C_MINUS:
        addresses = range(words) if direction == UP else range(words - 1, -1, -1)
        for address in addresses:
            for step in steps:
                kind, value = step[0], int(step[1])
                sequence.append((kind, address, word(address, value, address_dependent)))
    return sequence
