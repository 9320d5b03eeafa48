# ============================================================================
# output.py
# TDM8 and I2S bit streams per bit clock
# ============================================================================

MODE_TDM8 = 0
MODE_I2S = 1
SLOT_BITS = 32
SAMPLE_BITS = 24
DIVIDERS = (1, 2, 4, 8)


def bits_per_frame(mode):
    return 8 * SLOT_BITS if mode == MODE_TDM8 else 2 * SLOT_BITS


def output_rate(aud_clk_hz, mode, div):
    return aud_clk_hz / (bits_per_frame(mode) * DIVIDERS[div])


def _slot_bit(sample, bit):
    if bit >= SAMPLE_BITS:
        return 0
    return (sample >> (SAMPLE_BITS - 1 - bit)) & 1


def frame_bits(entries, mode):
    """(tdm_fs, tdm_sd[3:0]) for each bit clock of one frame.

    Bit clock 0 carries the MSB of slot 0. The frame sync (TDM8) and the word
    select change (I2S) fall in the last bit clock of the frame, one bit clock
    ahead of the slot they announce.
    """
    length = bits_per_frame(mode)
    stream = []
    for clock in range(length):
        slot, bit = divmod(clock, SLOT_BITS)
        data = 0
        for line in range(4):
            if mode == MODE_TDM8:
                channel = 8 * line + slot
            else:
                channel = 2 * line + slot
            data |= _slot_bit(entries[channel] & 0xFFFFFF, bit) << line
        if mode == MODE_TDM8:
            sync = 1 if clock == length - 1 else 0
        else:
            sync = 1 if SLOT_BITS - 1 <= clock < length - 1 else 0
        stream.append((sync, data))
    return stream


def bit_clock_levels(div):
    """tdm_bclk level in each aud_clk cycle of one bit, for DIV 1 to 3.

    The clock is low in the first half of the bit, so its falling edge opens
    the bit, as with DIV = 0, where tdm_bclk is aud_clk inverted.
    """
    cycles = DIVIDERS[div]
    return [0 if cycle < cycles // 2 else 1 for cycle in range(cycles)]
