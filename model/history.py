# ============================================================================
# history.py
# History ring addressing and bank contents
# ============================================================================

BANKS = 8
BANK_WORDS = 512
MAX_RING = 1024


def rounded_channels(channels):
    rounded = 1
    while rounded < channels:
        rounded *= 2
    return rounded


def ring_length(channels):
    return min(MAX_RING, BANKS * BANK_WORDS * 2 // rounded_channels(channels))


def address(channel, index, channels):
    """(bank, word, half) of sample index for a channel; half 1 is bits 63:32."""
    length = ring_length(channels)
    position = index % length
    base = (channel // BANKS) * (length // 2)
    return channel % BANKS, base + (position >> 1), position & 1


class HistoryMemory:
    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]

    def write(self, channel, index, channels, word):
        bank, offset, half = address(channel, index, channels)
        shift = 32 * half
        old = self.banks[bank][offset]
        self.banks[bank][offset] = (old & ~(0xFFFFFFFF << shift)) | (word & 0xFFFFFFFF) << shift

    def read(self, channel, index, channels):
        bank, offset, half = address(channel, index, channels)
        return self.banks[bank][offset] >> (32 * half) & 0xFFFFFFFF

    def write_frame(self, frame):
        for channel, word in enumerate(frame.words):
            self.write(channel, frame.index, frame.channels, word)


def sample_of(word):
    value = word & 0xFFFFFF
    return value - (1 << 24) if value >> 23 else value
