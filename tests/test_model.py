# ============================================================================
# test_model.py
# Unit tests of the reference model
# ============================================================================

import filecmp
import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import (bch, gen_cases, history, mbist, output, packets, prototype,
                   quality, rate)
from model.coefficients import (CoefficientGenerator, CoefficientLoader,
                                RATIO_MAX, RATIO_MIN, RATIO_ONE,
                                bank_image, coefficient_from_words, tap_plan,
                                taps_array)
from model.depacketizer import Depacketizer
from model.lanes import accumulate, output as lane_output, round_output
from model.packets import PacketAssembler, Subframe
from model.rate import RateEstimator
from model.scheduler import (FrameControl, recentre_distance, run_frame, window_filled,
                             slots_run, window_valid)

HALF = prototype.design()
GENERATOR = CoefficientGenerator(HALF)
FULL = prototype.full(HALF)


# ----------------------------------------------------------------------------
# BCH
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("data_bits", [24, 56])
def test_single_error_syndromes_distinct_and_nonzero(data_bits):
    syndromes = bch.single_error_syndromes(data_bits)
    assert len(syndromes) == data_bits + 8
    assert 0 not in syndromes
    assert len(set(syndromes)) == len(syndromes)


@pytest.mark.parametrize("data_bits", [24, 56])
def test_double_errors_never_alias(data_bits):
    assert bch.double_error_aliases(data_bits) == []


@pytest.mark.parametrize("data_bits", [24, 56])
def test_every_single_error_is_corrected(data_bits):
    rng = random.Random(data_bits)
    data = rng.getrandbits(data_bits)
    block = bch.encode(data, data_bits)
    assert bch.syndrome(block, data_bits) == 0
    for position in range(data_bits + 8):
        fixed, status, _ = bch.correct(block ^ (1 << position), data_bits)
        assert status == bch.STATUS_CORRECTED
        assert fixed == block


def test_double_errors_are_uncorrectable():
    rng = random.Random(3)
    for _ in range(500):
        data = rng.getrandbits(56)
        a, b = rng.sample(range(64), 2)
        block = bch.encode(data, 56) ^ (1 << a) ^ (1 << b)
        assert bch.correct(block, 56)[1] == bch.STATUS_UNCORRECTABLE


# ----------------------------------------------------------------------------
# Packets and depacketizer
# ----------------------------------------------------------------------------

def random_subframe(rng):
    return Subframe(rng.getrandbits(24), rng.getrandbits(1), rng.getrandbits(1),
                    rng.getrandbits(1))


def expected_word(subframe, block_start=0):
    return ((subframe.sample | subframe.v << 24 | subframe.u << 25 | subframe.c << 26
             | subframe.parity_bit() << 27 | block_start << 28))


def receive(packet_list, stream=None):
    assembler = PacketAssembler()
    depacketizer = Depacketizer()
    if stream is None:
        stream = packets.island_stream([packet_list[i:i + 3]
                                        for i in range(0, len(packet_list), 3)])
    for packet in assembler.run(stream):
        depacketizer.packet(packet)
    return assembler, depacketizer


def test_character_mapping():
    packet = packets.audio_sample_packet([(Subframe(1), Subframe(0))] + [None] * 3, 0)
    header, subs = packet.blocks()
    characters = packets.packet_characters(header, subs)
    assert characters[0] == (header & 1) << 8 | (subs[0] & 1) | (subs[0] >> 1 & 1) << 4
    assert packets.characters_to_blocks(characters) == (header, subs)


def test_layout0_round_trip():
    rng = random.Random(10)
    frames = [(random_subframe(rng), random_subframe(rng)) for _ in range(10)]
    starts = [n == 5 for n in range(10)]
    assembler, depacketizer = receive(packets.layout0_packets(frames, starts))
    assert len(depacketizer.frames) == 10
    for n, (frame, sent) in enumerate(zip(depacketizer.frames, frames)):
        assert frame.index == n
        assert frame.channels == 2
        assert frame.present == 0x3
        assert frame.words == [expected_word(s, int(starts[n])) for s in sent]
    assert assembler.corrected == assembler.uncorrectable == 0


def test_layout1_round_trip_with_absent_pair():
    rng = random.Random(11)
    frame = [random_subframe(rng) for _ in range(8)]
    frame[4] = frame[5] = None
    _, depacketizer = receive([packets.layout1_packet(frame)])
    received = depacketizer.frames[0]
    assert received.channels == 8
    assert received.present == 0b11001111
    for channel in range(8):
        expected = 0 if frame[channel] is None else expected_word(frame[channel])
        assert received.words[channel] == expected
    assert depacketizer.filled == 2


@pytest.mark.parametrize("count", [1, 2, 3, 4])
def test_3d_round_trip(count):
    rng = random.Random(count)
    frames = [[random_subframe(rng) for _ in range(8 * count)] for _ in range(4)]
    sent = [p for frame in frames for p in packets.packets_3d(frame)]
    _, depacketizer = receive(sent)
    # The first frame is written at the provisional P = 4. A different count
    # flushes and opens a frame that closes only at the next sample_start.
    received = depacketizer.frames
    assert [f.channels for f in received] == [32] + [8 * count] * 3
    assert received[0].words == [expected_word(s) for s in frames[0]] + [0] * (32 - 8 * count)
    assert received[0].present == (1 << (8 * count)) - 1
    assert depacketizer.filled == 32 - 8 * count
    assert depacketizer.flushes == (1 if count == 4 else 2)
    for frame, sent_frame in zip(received[1:], frames[1:]):
        assert frame.words == [expected_word(s) for s in sent_frame]
        assert frame.present == (1 << (8 * count)) - 1


def test_3d_packet_count_change_flushes():
    rng = random.Random(19)
    sent = []
    for count in (2, 2, 2, 3, 3, 3, 1, 1):
        sent += packets.packets_3d([random_subframe(rng) for _ in range(8 * count)])
    _, depacketizer = receive(sent)
    # The first three-packet sample still closes at two packets, and a
    # one-packet sample closes a three-packet frame with two zero groups.
    assert depacketizer.flushes == 4
    assert [f.channels for f in depacketizer.frames] == [32, 16, 16, 16, 24, 24, 24]
    assert depacketizer.frames_since_flush == 0
    assert depacketizer.frame_open and depacketizer.packets_3d == 1


def test_flat_subpacket_keeps_only_block_start():
    rng = random.Random(12)
    pairs = [(random_subframe(rng), random_subframe(rng)) for _ in range(4)]
    for pair in pairs:
        pair[0].v = pair[0].c = pair[1].u = 1
    packet = packets.audio_sample_packet(pairs, 1, flat=0b0101, block_start=0b0011)
    _, depacketizer = receive([packet])
    frame = depacketizer.frames[0]
    assert frame.words[0:2] == [1 << 28, 1 << 28]
    assert frame.words[4:6] == [0, 0]
    assert frame.words[2:4] == [expected_word(s, 1) for s in pairs[1]]
    assert frame.words[6:8] == [expected_word(s) for s in pairs[3]]
    assert frame.present == 0xFF
    assert depacketizer.filled == 0


def test_filled_counts_absent_subpackets():
    rng = random.Random(21)
    frames = [[random_subframe(rng) for _ in range(16)] for _ in range(3)]
    frames[2][10] = frames[2][11] = None
    sent = packets.layout0_packets([(random_subframe(rng), random_subframe(rng))])
    sent += [p for frame in frames for p in packets.packets_3d(frame)]
    _, depacketizer = receive(sent)
    # Layout 0 sends one pair and leaves three subpackets out, which fills
    # nothing. The 3D frames fill 16 at the provisional P and 2 for the pair.
    assert depacketizer.frames[0].channels == 2
    assert depacketizer.filled == 16 + 2
    last = depacketizer.frames[-1]
    assert last.words[10:12] == [0, 0]
    assert last.present == 0xFFFF ^ 0x0C00


def test_entering_3d_keeps_last_packet_count():
    rng = random.Random(22)
    sent = []
    for _ in range(3):
        sent += packets.packets_3d([random_subframe(rng) for _ in range(16)])
    sent.append(packets.layout1_packet([random_subframe(rng) for _ in range(8)]))
    again = [[random_subframe(rng) for _ in range(16)] for _ in range(3)]
    for frame in again:
        sent += packets.packets_3d(frame)
    _, depacketizer = receive(sent)
    # The return to 3D flushes once and runs at P = 2 at once. Its first frame
    # closes at the next sample_start, and the last closes with its own packet.
    assert depacketizer.flushes == 4
    assert [f.channels for f in depacketizer.frames] == [32, 16, 16, 8, 16, 16, 16]
    assert [f.words for f in depacketizer.frames[-3:]] == \
        [[expected_word(s) for s in frame] for frame in again]
    assert depacketizer.frames_since_flush == 3


def test_entering_3d_below_measured_count():
    rng = random.Random(23)
    sent = []
    for _ in range(2):
        sent += packets.packets_3d([random_subframe(rng) for _ in range(8)])
    frames = [[random_subframe(rng) for _ in range(24)] for _ in range(3)]
    stray = packets.audio_3d_packet([(random_subframe(rng), random_subframe(rng))] * 4, 0)
    sent += [packets.layout1_packet([random_subframe(rng) for _ in range(8)]), stray]
    for frame in frames:
        sent += packets.packets_3d(frame)
    _, depacketizer = receive(sent)
    # The second one-packet frame is still open at the change to layout 1 and
    # is abandoned. Back in 3D, a packet before the first sample_start is
    # dropped, and packets past the provisional P = 1 are ignored, uncounted.
    assert depacketizer.partial == 0
    assert [f.channels for f in depacketizer.frames] == [32, 8, 8, 24, 24]
    assert depacketizer.frames[2].words == [expected_word(s) for s in frames[0][:8]]
    assert depacketizer.frames[3].words == [expected_word(s) for s in frames[1]]
    assert depacketizer.flushes == 5 and depacketizer.frames_since_flush == 2


def test_channel_status_carries_on_through_a_flush():
    rng = random.Random(24)
    status = [rng.getrandbits(1) for _ in range(192)]
    stereo = [(Subframe(n, c=status[n]), Subframe(n, c=status[n])) for n in range(100)]
    _, depacketizer = receive(packets.layout0_packets(stereo, [n == 0 for n in range(100)]))
    assert depacketizer.status[0].position == 100
    eight = []
    for n in range(100, 192):
        frame = [random_subframe(rng) for _ in range(8)]
        frame[0].c = frame[1].c = status[n]
        eight.append(packets.layout1_packet(frame))
    assembler = PacketAssembler()
    stream = packets.island_stream([eight[i:i + 3] for i in range(0, len(eight), 3)])
    for packet in assembler.run(stream):
        depacketizer.packet(packet)
    block = sum(bit << i for i, bit in enumerate(status))
    assert depacketizer.flushes == 2
    assert depacketizer.status[0].block == depacketizer.status[1].block == block
    assert depacketizer.status[0].position == -1


def corrupt(stream, packet_number, block, positions):
    """Invert bits of one block (0 header, 1..4 subpackets) of a packet."""
    stream = list(stream)
    islands = [i for i, (island, _) in enumerate(stream) if island]
    characters = islands[32 * packet_number:32 * packet_number + 32]
    for position in positions:
        if block == 0:
            k, line = position, 8
        else:
            k, extra = divmod(position, 2)
            line = (block - 1) + 4 * extra
        index = characters[k]
        island, data = stream[index]
        stream[index] = (island, data ^ (1 << line))
    return stream


def test_uncorrectable_subpacket_fills_zero():
    rng = random.Random(13)
    frame = [random_subframe(rng) for _ in range(8)]
    stream = packets.island_stream([[packets.layout1_packet(frame)]])
    stream = corrupt(stream, 0, 2, [3, 40])
    assembler, depacketizer = receive(None, stream)
    received = depacketizer.frames[0]
    assert received.words[2] == received.words[3] == 0
    assert received.present == 0b11110011
    assert depacketizer.filled == 2
    assert assembler.uncorrectable == 1


def test_single_error_in_every_block_is_corrected():
    rng = random.Random(14)
    frame = [random_subframe(rng) for _ in range(8)]
    stream = packets.island_stream([[packets.layout1_packet(frame)]])
    for block in range(5):
        stream = corrupt(stream, 0, block, [rng.randrange(32 if block == 0 else 64)])
    assembler, depacketizer = receive(None, stream)
    assert depacketizer.frames[0].words == [expected_word(s) for s in frame]
    assert assembler.corrected == 5


def test_lost_3d_packet_fills_frame_and_waits_for_start():
    rng = random.Random(15)
    frames = [[random_subframe(rng) for _ in range(24)] for _ in range(4)]
    sent = [p for frame in frames for p in packets.packets_3d(frame)]
    stream = packets.island_stream([sent])
    stream = corrupt(stream, 7, 0, [1, 9])
    _, depacketizer = receive(None, stream)
    # Frame 2 loses its second packet and closes, and its third is dropped
    # without a count. Frame 0 was written at the provisional P = 4.
    assert len(depacketizer.frames) == 4
    lost = depacketizer.frames[2]
    assert lost.present == 0x0000FF
    assert lost.words[:8] == [expected_word(s) for s in frames[2][:8]]
    assert lost.words[8:] == [0] * 16
    assert depacketizer.partial == 0
    assert depacketizer.filled == 8 + 16
    assert depacketizer.frames[3].words == [expected_word(s) for s in frames[3]]


def test_late_3d_frames():
    rng = random.Random(26)
    frames = [[random_subframe(rng) for _ in range(32)] for _ in range(5)]
    sent = [p for frame in frames for p in packets.packets_3d(frame)]
    stream = packets.island_stream([sent])
    stream = corrupt(stream, 9, 0, [2, 20])
    _, depacketizer = receive(None, stream)
    # The first frame closes at the next sample_start and frame 2 at its lost
    # second packet, both later than their own last packet
    assert [f.late for f in depacketizer.frames] == [True, False, True, False, False]


def test_format_change_discards_until_the_frame_ends():
    rng = random.Random(27)
    stereo = [(random_subframe(rng), random_subframe(rng)) for _ in range(8)]
    frames = [[random_subframe(rng) for _ in range(16)] for _ in range(5)]
    sent = packets.layout0_packets(stereo) + [p for f in frames for p in packets.packets_3d(f)]
    assembler = PacketAssembler()
    depacketizer = Depacketizer()
    stream = packets.island_stream([sent[i:i + 2] for i in range(0, len(sent), 2)])
    for number, packet in enumerate(assembler.run(stream)):
        # An output frame runs from before the first packet to the third sample
        depacketizer.frame_running = number < 6
        depacketizer.packet(packet)
    # The first format starts no discard. The change to 3D drops the first two
    # samples and writes nothing. The third waits for a start, opens at the
    # provisional P = 4 and closes late at the change of P.
    assert depacketizer.flushes == 3 and not depacketizer.discarding
    received = depacketizer.frames
    assert [f.index for f in received] == list(range(11))
    assert [f.channels for f in received[8:]] == [32, 16, 16]
    assert received[8].words[:16] == [expected_word(s) for s in frames[2]]
    assert [f.late for f in received[8:]] == [True, True, False]
    assert depacketizer.filled == 16


def test_format_change_flushes():
    rng = random.Random(16)
    two = [(random_subframe(rng), random_subframe(rng)) for _ in range(4)]
    eight = [random_subframe(rng) for _ in range(8)]
    sent = packets.layout0_packets(two) + [packets.layout1_packet(eight)]
    _, depacketizer = receive(sent)
    assert depacketizer.flushes == 2
    assert depacketizer.frames_since_flush == 1
    assert depacketizer.frames[-1].index == 4


def test_partial_packet_is_counted():
    rng = random.Random(17)
    frame = [random_subframe(rng) for _ in range(8)]
    stream = packets.island_stream([[packets.layout1_packet(frame)]])
    stream = stream[:20] + [(0, 0)] + stream[20:]
    assembler, depacketizer = receive(None, stream)
    assert assembler.partial == 2
    assert depacketizer.frames == []


def test_channel_status_block():
    rng = random.Random(18)
    status = [rng.getrandbits(1) for _ in range(192)]
    frames = [(Subframe(n, c=status[(n - 3) % 192]), Subframe(n, c=1 - status[(n - 3) % 192]))
              for n in range(200)]
    starts = [n == 3 for n in range(200)]
    _, depacketizer = receive(packets.layout0_packets(frames, starts))
    block = sum(bit << i for i, bit in enumerate(status))
    assert depacketizer.status[0].block == block
    assert depacketizer.status[1].block == block ^ ((1 << 192) - 1)
    assert depacketizer.status[0].registers()[0] == block & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# History rings
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("channels", range(1, 33))
def test_rings_fit_banks_without_overlap(channels):
    length = history.ring_length(channels)
    assert length >= 256
    used = set()
    for channel in range(channels):
        words = set()
        for index in range(length):
            bank, word, half = history.address(channel, index, channels)
            assert bank == channel % 8
            assert 0 <= word < 512
            words.add((bank, word, half))
        assert len(words) == length
        assert not used & words
        used |= words


def test_ring_wraps_with_write_index():
    for channels in (2, 8, 16, 32):
        length = history.ring_length(channels)
        assert history.address(5 % channels, 0xFFFF, channels) == \
            history.address(5 % channels, length - 1, channels)


# ----------------------------------------------------------------------------
# Coefficients
# ----------------------------------------------------------------------------

def test_prototype_shape():
    assert len(HALF) == 2048
    assert max(HALF) < (1 << 17) and min(HALF) >= -(1 << 17)
    assert max(HALF) / (1 << 17) < 0.96
    assert all(s == 1 << 17 for s in prototype.phase_sums(HALF))
    assert FULL == FULL[::-1]


def test_tap_plan():
    assert (tap_plan(RATIO_ONE).taps, tap_plan(RATIO_ONE).step) == (128, 1 << 18)
    assert tap_plan(RATIO_ONE + 1).taps == 129
    plan = tap_plan(0x2000_0000)
    assert (plan.taps, plan.step, plan.gain) == (256, 1 << 17, 1 << 15)
    assert tap_plan(RATIO_MAX).taps == 512
    assert tap_plan(0).ratio == RATIO_MIN
    assert tap_plan(0xFFFF_FFFF).ratio == RATIO_MAX


def test_mirror_addressing():
    words = GENERATOR.words
    for index in range(2048, 4095):
        assert coefficient_from_words(words, index, 0) == FULL[index]
    rng = random.Random(20)
    for _ in range(4000):
        index = rng.randrange(2048, 4095)
        fraction = rng.randrange(1, 256)
        mirrored = coefficient_from_words(words, 4094 - index, 256 - fraction)
        assert coefficient_from_words(words, index, fraction) == mirrored
        direct = FULL[index] + (((FULL[index + 1] - FULL[index]) * fraction) >> 8)
        assert coefficient_from_words(words, index, fraction) == direct
    assert coefficient_from_words(words, 2047, 128) == FULL[2047]
    assert coefficient_from_words(words, 4095, 0) == FULL[0]
    assert coefficient_from_words(words, 4095, 255) == (FULL[0] * 1) >> 8
    assert coefficient_from_words(words, 4096, 0) == 0


def test_loader_matches_bank_image():
    loader = CoefficientLoader()
    loader.set_address(0)
    for point in HALF:
        loader.data(point & 0x3FFFF)
    assert loader.banks() == bank_image(HALF)
    assert bank_image(HALF)[3][511] >> 18 == 0
    loader.data(0x12345, coef_valid=True)
    assert loader.ignored and loader.banks() == bank_image(HALF)


@pytest.mark.parametrize("ratio", [0x0800_0000, RATIO_ONE, 0x1234_5678, 0x2000_0000, RATIO_MAX])
def test_vector_taps_match_scalar(ratio):
    plan = tap_plan(ratio)
    phases = [0, 1, 255, 4096, 8191, 5000]
    table = taps_array(HALF, phases, plan)
    for row, phase13 in zip(table, phases):
        assert list(row) == GENERATOR.taps(phase13, plan)


@pytest.mark.parametrize("ratio", [0x1000_0001, 0x1800_0000, 0x2000_0000, 0x3000_0000, RATIO_MAX])
def test_gain_for_stretched_filter(ratio):
    plan = tap_plan(ratio)
    assert plan.gain == plan.step >> 2
    assert plan.taps == -(-ratio * 128 // (1 << 28))
    for phase13 in (0, 3000, 8191):
        total = sum(GENERATOR.taps(phase13, plan))
        assert abs(total - (1 << 17)) < 300


# ----------------------------------------------------------------------------
# MAC lanes
# ----------------------------------------------------------------------------

def test_saturation():
    plan = tap_plan(0x0800_0000)
    coefficients = GENERATOR.taps(1234, plan)
    high = [(1 << 23) - 1 if c >= 0 else -(1 << 23) for c in coefficients]
    low = [-(1 << 23) if c >= 0 else (1 << 23) - 1 for c in coefficients]
    assert lane_output(high, coefficients) == (1 << 23) - 1
    assert lane_output(low, coefficients) == -(1 << 23)


def test_rounding_and_wrap():
    assert round_output((1 << 16) - 1) == 0
    assert round_output(1 << 16) == 1
    assert round_output(-(1 << 16)) == 0
    assert round_output(-(1 << 16) - 1) == -1
    assert accumulate([-(1 << 23)] * 127, [-(1 << 17)] * 127) == 127 << 40
    assert accumulate([-(1 << 23)] * 128, [-(1 << 17)] * 128) == -(1 << 47)
    assert round_output((1 << 47) - 1) == (1 << 23) - 1


def test_dc_passes_unchanged():
    plan = tap_plan(0x0800_0000)
    for phase13 in (0, 4096):
        coefficients = GENERATOR.taps(phase13, plan)
        assert lane_output([1000000] * 128, coefficients) == 1000000


# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------

def test_window_limits():
    ring, taps = 256, 128
    assert recentre_distance(ring, taps) == 64
    assert not window_valid(100, 93, ring, taps)
    assert window_valid(100, 92, ring, taps)
    assert window_valid(100, 100 - (ring - taps - 8), ring, taps)
    assert not window_valid(100, 100 - (ring - taps - 7), ring, taps)
    assert window_valid(3, (3 - 8) & 0xFFFF, ring, taps)


def test_fill_covers_window():
    # R = 4 into 2 channels: T = 512, S = 1,024, D = 256. Right after a
    # re-centre the distance is D + R, so T + D frames leave the oldest four
    # taps before the flush.
    taps = 512
    newest = 1000
    n0 = newest - 260
    assert not window_filled(768, newest, n0, taps)
    assert not window_filled(771, newest, n0, taps)
    assert window_filled(772, newest, n0, taps)
    assert window_filled(520, 0x0003, (0x0003 - 8) & 0xFFFF, taps)
    assert not window_filled(519, 0x0003, (0x0003 - 8) & 0xFFFF, taps)


def test_fill_mutes_frame_reaching_before_flush():
    rng = random.Random(31)
    memory = history.HistoryMemory()
    channels = 2
    for index in range(1100):
        for channel in range(channels):
            memory.write(channel, index, channels, rng.getrandbits(24))
    ratio = 0x4000_0000
    plan = tap_plan(ratio)
    newest = 1099
    position = (newest - 260) << 28
    short = run_frame(memory, GENERATOR, channels, ratio, position, newest,
                      FrameControl(frames_since_flush=768, present=0x3))
    assert short.window_ok and short.entries == [0] * 32
    whole = run_frame(memory, GENERATOR, channels, ratio, position, newest,
                      FrameControl(frames_since_flush=260 + plan.taps, present=0x3))
    assert whole.entries[:2] == whole.computed[:2]


def test_slot_budget():
    assert slots_run(32, 128) == (8, 8)
    assert slots_run(32, 256) == (4, 8)
    assert slots_run(8, 512) == (2, 2)
    assert slots_run(32, 128, period=1000) == (7, 8)


def test_frame_from_history():
    rng = random.Random(30)
    memory = history.HistoryMemory()
    channels = 8
    for index in range(300):
        for channel in range(channels):
            memory.write(channel, index, channels, rng.getrandbits(24))
    ratio = 0x0C00_0000
    position = (200 << 28) | 0x0ABC_DEF
    control = FrameControl(present=0b11110111)
    result = run_frame(memory, GENERATOR, channels, ratio, position, 299, control)
    plan = tap_plan(ratio)
    coefficients = GENERATOR.taps((position >> 15) & 0x1FFF, plan)
    for channel in range(channels):
        samples = [history.sample_of(memory.read(channel, 200 - k, channels))
                   for k in range(plan.taps)]
        y = lane_output(samples, coefficients)
        assert result.computed[channel] == y
        assert result.entries[channel] == (0 if channel == 3 else y)
    assert result.entries[8:] == [0] * 24

    muted = run_frame(memory, GENERATOR, channels, ratio, position, 205, control)
    assert not muted.window_ok and muted.entries == [0] * 32
    forced = run_frame(memory, GENERATOR, channels, ratio, position, 205,
                       FrameControl(coef_valid=True, mute_off=True, present=0))
    assert forced.entries[:8] == result.computed[:8]

    testing = run_frame(memory, GENERATOR, channels, ratio, position, 299,
                        FrameControl(present=0xFF, mbist=True))
    assert testing.window_ok and testing.entries == [0] * 32
    testing = run_frame(memory, GENERATOR, channels, ratio, position, 299,
                        FrameControl(present=0xFF, mbist=True, mute_off=True))
    assert testing.entries[:8] == result.computed[:8]
    stopped = run_frame(memory, GENERATOR, channels, ratio, position, 299,
                        FrameControl(present=0xFF, source_stopped=True))
    assert not stopped.window_ok and stopped.entries == [0] * 32


# ----------------------------------------------------------------------------
# Rate estimator
# ----------------------------------------------------------------------------

def even_frames(estimator, count, period=2396, first=1000):
    for k in range(count):
        estimator.input_frame(first + k * period, k)
    return first + (count - 1) * period


def loop_run(events, channels, estimator=None):
    """Run frames on the loop with the window check and re-centre.

    events holds (cycle, kind, number) in cycle order, with kind 0 an input
    frame, 1 a tick and 2 an output-path reset. Each row gives the cycle,
    whether the frame was unmuted, its R and whether the tick acquired.
    """
    if estimator is None:
        estimator = RateEstimator()
        estimator.flush()
    ring = history.ring_length(channels)
    newest = None
    rows = []
    for cycle, kind, number in events:
        stamp = cycle & 0xFFFF_FFFF
        if kind == 0:
            newest = number & 0xFFFF
            estimator.input_frame(stamp, newest)
            continue
        if kind == 2:
            estimator.output_reset()
            continue
        if newest is None:
            continue
        ratio, position = estimator.ratio, estimator.position
        plan = tap_plan(ratio)
        distance = recentre_distance(ring, plan.taps)
        acquisitions = estimator.acquisitions
        estimator.tick(stamp, newest, distance, channels)
        acquiring = estimator.acquisitions > acquisitions
        valid = (window_valid(newest, position >> 28, ring, plan.taps)
                 and not estimator.stopped)
        if not valid:
            estimator.recentre(newest, distance)
        filled = newest + 1 >= plan.taps + distance
        rows.append((cycle, valid and filled, ratio, acquiring))
    return rows


def cycles_of(seconds):
    return int(seconds * quality.CORE_HZ)


def source(rate_in, begin, end, first_index=0):
    count = int((end - begin) * rate_in)
    return [(cycles_of(begin + (k + 0.25) / rate_in), 0, first_index + k) for k in range(count)]


def ticks(rate_out, begin, end):
    first = int(begin * rate_out) + 1
    last = int(end * rate_out)
    return [(cycles_of(m / rate_out), 1, m) for m in range(first, last + 1)]


def test_timeline_measures_period_over_64_frames():
    estimator = RateEstimator()
    last = even_frames(estimator, 65)
    estimator.tick(last + rate.SEEN_AFTER, 0, 64, 32)
    assert estimator.stage == rate.RUN
    assert estimator.period == 2396 << 24
    assert estimator.line == last << 16
    assert estimator.line_index == 64


def test_frame_count_fits_six_bits():
    estimator = RateEstimator()
    for k in range(70):
        estimator.input_frame(1000 + k * 2396, k)
        estimator.tick(1000 + k * 2396 + rate.SEEN_AFTER, k, 64, 32)
        assert 0 <= estimator.frame_count < 64
    assert estimator.stage == rate.RUN


def test_close_frames_are_taken_three_cycles_apart():
    estimator = RateEstimator()
    for stamp in (100, 101, 102):
        estimator.input_frame(stamp)
    assert [take for take, *_ in estimator.pending] == [100, 103, 106]
    estimator.tick(106, 0, 64, 32)
    assert [take for take, *_ in estimator.pending] == [106]
    assert estimator.line_index == 1


def test_gears_step_down_on_schedule_for_a_jittered_source():
    estimator = RateEstimator()
    running = 1 + (1 << rate.MEASURE_FRAMES_LOG2)
    to_lock = sum(1 << (gear + rate.DWELL_BASE) for gear in range(rate.GEAR_LOCK))
    stamps = [1000 + k * 2396 + (600 if k % 2 else 0) for k in range(running + to_lock)]
    for k, stamp in enumerate(stamps[:-1]):
        estimator.input_frame(stamp, k)
    estimator.tick(stamps[-2] + rate.SEEN_AFTER, 0, 64, 32)
    assert estimator.gear == rate.GEAR_LOCK - 1
    estimator.input_frame(stamps[-1])
    estimator.tick(stamps[-1] + rate.SEEN_AFTER, 0, 64, 32)
    assert estimator.gear == rate.GEAR_LOCK


def test_clean_source_keeps_a_wide_gear():
    estimator = RateEstimator()
    last = even_frames(estimator, 20000)
    estimator.tick(last + rate.SEEN_AFTER, 0, 64, 32)
    assert estimator.gear <= 1 and estimator.clean()


def test_timeline_restarts_on_large_input_error():
    estimator = RateEstimator()
    last = even_frames(estimator, 70)
    estimator.input_frame(last + 17 * 2396)
    estimator.tick(last + 17 * 2396 + rate.SEEN_AFTER, 0, 64, 32)
    assert estimator.stage == rate.MEASURE
    assert not estimator.lock


def test_late_frame_never_starts_the_measurement():
    # The first 3D frame closes at the start of the next sample, one period
    # after its own packets
    estimator = RateEstimator()
    estimator.flush()
    estimator.input_frame(1000 + 2396 - 50, 0, late=True)
    last = even_frames(estimator, 65, first=1000 + 2396)
    estimator.tick(last + rate.SEEN_AFTER, 0, 64, 32)
    assert estimator.stage == rate.RUN
    assert estimator.period == 2396 << 24
    assert estimator.line_index == 64


def test_late_frame_ends_the_measurement():
    estimator = RateEstimator()
    estimator.flush()
    for k in range(80):
        estimator.input_frame(1000 + k * 2396 + (2000 if k == 10 else 0), k, late=k == 10)
        estimator.tick(1000 + k * 2396 + 2100, k, 64, 32)
        if k == 10:
            assert estimator.stage == rate.EMPTY
    # The measurement starts again at frame 11 and runs after frame 75
    assert estimator.stage == rate.RUN
    assert estimator.period == 2396 << 24


def test_late_restart_waits_for_a_frame_on_time():
    estimator = RateEstimator()
    last = even_frames(estimator, 70)
    estimator.input_frame(last + 20 * 2396, 70, late=True)
    estimator.tick(last + 20 * 2396 + rate.SEEN_AFTER, 70, 64, 32)
    assert estimator.stage == rate.EMPTY
    for k in range(rate.TICK_BLOCK):
        estimator.tick(last + 20 * 2396 + 100 + k, 70, 64, 32)
    # A source that stops after the late frame is still flagged
    estimator.tick(last + 28 * 2396 + 10, 70, 64, 32)
    assert estimator.stopped
    estimator.input_frame(last + 29 * 2396, 71)
    estimator.tick(last + 29 * 2396 + rate.SEEN_AFTER, 71, 64, 32)
    assert estimator.stage == rate.MEASURE and estimator.line_index == 71


class CountingEstimator(RateEstimator):
    def _measure_from(self, stamp16):
        self.restarts = getattr(self, "restarts", 0) + (self.stage == rate.RUN)
        super()._measure_from(stamp16)


@pytest.mark.parametrize("line_hz", [27000.0, 37500.0])
def test_192k_source_on_long_lines_keeps_its_timeline(line_hz):
    # 1080p24 lines hold 7.1 periods at 192 kHz and 720p50 lines 5.1
    restarts = []
    for phase in range(10):
        estimator = CountingEstimator()
        estimator.flush()
        quality.track(192000, 48000, line_hz, 0.05, channels=2,
                      start=0.25 + phase * 192000 / line_hz / 10, estimator=estimator)
        restarts.append(getattr(estimator, "restarts", 0))
    assert restarts == [0] * 10


@pytest.mark.parametrize("line_hz", [67500.0, 45000.0])
def test_rate_loop_on_line_bunched_source(line_hz):
    rate_in = 48004.8
    time, deviation, ratio, _, lock = quality.track(rate_in, 96000, line_hz, 0.9)
    changes = np.flatnonzero(np.diff(lock.astype(int)))
    assert len(changes) == 1 and time[changes[0] + 1] < 0.5
    late = time >= 0.6
    assert np.std(deviation[late]) < 0.01
    assert np.max(np.abs(ratio[late] - rate_in / 96000)) < 2e-5


@pytest.mark.parametrize("rate_in,channels", [(96000, 16), (192000, 8)])
def test_exact_two_to_one_keeps_its_distance(rate_in, channels):
    # T toggles between 256 and 257 around R = 2
    time, deviation, ratio, _, lock = quality.track(rate_in, rate_in // 2, 67500.0, 0.6,
                                                    channels=channels)
    late = time >= 0.3
    assert lock[late].all()
    assert np.std(deviation[late]) < 0.02


@pytest.mark.parametrize("rate_in,rate_out,channels", [(96000, 48000, 16),
                                                       (192000, 48000, 8)])
def test_first_lock_at_large_ratio(rate_in, rate_out, channels):
    time, _, _, _, lock = quality.track(rate_in, rate_out, None, 0.03, channels=channels)
    assert lock.any() and time[np.argmax(lock)] < 0.005


def test_rate_loop_rides_through_one_percent_step():
    step_at = 0.3
    time, _, _, error, lock = quality.track(44100, 48000, 67500.0, 1.2, step_at)
    after = time >= step_at
    assert np.max(np.abs(error[after])) < 8
    unlocked = np.flatnonzero(after & ~lock)
    assert time[unlocked[-1] + 1] - step_at < 1.0
    assert lock[-1]


def test_acquisition_takes_ratio_from_periods():
    estimator = RateEstimator(ratio=0x2000_0000, ratio_ext=0x2000_0000 << rate.RATIO_EXTRA)
    estimator.flush()
    frame = tick = 0
    for cycle in range(0, 200_000):
        if cycle % 2396 == 0:
            estimator.input_frame(cycle, frame)
            frame += 1
        if cycle % 1198 == 600:
            estimator.tick(cycle, frame - 1, 64, 32)
            tick += 1
            if estimator.acquired:
                break
    assert estimator.tick_span == 16 * 1198
    assert estimator.ratio == 0x0800_0000
    assert estimator.loop_distance == 64


def test_acquisition_takes_distance_from_new_ratio():
    # Leaving an override of R = 2 on 8 channels that run at R = 4
    events = sorted(source(192000, 0, 0.03) + ticks(48000, 0, 0.03))
    estimator = RateEstimator(override=True, override_ratio=0x2000_0000)
    estimator.flush()
    split = next(k for k, event in enumerate(events) if event[0] >= cycles_of(0.02))
    loop_run(events[:split], 8, estimator)
    estimator.override = False
    rows = loop_run(events[split:], 8, estimator)
    assert sum(acquiring for *_, acquiring in rows) == 1
    assert estimator.loop_distance == 256


def test_stopped_source_is_flagged_after_eight_periods():
    estimator = RateEstimator()
    last = even_frames(estimator, 70)
    for k in range(rate.TICK_BLOCK + 1):
        estimator.tick(last - 1000 + k, 0, 64, 32)
    estimator.tick(last + 8 * 2396 - 1, 0, 64, 32)
    assert not estimator.stopped
    estimator.tick(last + 8 * 2396, 0, 64, 32)
    assert estimator.stopped


def test_forty_second_stop_stays_stopped():
    # A stamp difference turns negative 2^31 cycles (18.67 s) after the stop
    events = source(48000, 0, 0.1) + ticks(96000, 0, 0.2)
    events += [(cycles_of(0.2 + 0.01 * k), 1, 0) for k in range(1, 4000)]
    rows = loop_run(sorted(events), 32)
    after = [row for row in rows if row[0] > cycles_of(0.1 + 8 / 48000)]
    assert not any(unmuted for _, unmuted, _, _ in after)
    estimator = RateEstimator()
    last = even_frames(estimator, 70)
    for k in range(rate.TICK_BLOCK + 1):
        estimator.tick(last - 1000 + k, 0, 64, 32)
    for seconds in (1, 18.6, 18.7, 30, 37.3, 40):
        estimator.tick(last + cycles_of(seconds), 0, 64, 32)
        assert estimator.stopped


def test_burst_after_pause_is_muted_when_source_stops():
    events = source(48000, 0, 0.1) + source(48000, 0.11, 0.11 + 20 / 48000, 4800)
    events += ticks(96000, 0, 0.4)
    rows = loop_run(sorted(events), 32)
    stop = cycles_of(0.11 + 28 / 48000)
    assert any(unmuted for cycle, unmuted, _, _ in rows if cycle < cycles_of(0.1))
    assert not any(unmuted for cycle, unmuted, _, _ in rows if cycle > stop)


def test_output_rate_change_under_output_reset():
    # OUT_CFG.DIV takes the output from 96 to 48 kHz under a 10 us reset
    change = 0.1
    events = source(48000, 0, 0.2) + ticks(96000, 0, change)
    events.append((cycles_of(change + 5e-6), 2, 0))
    events += [(cycles_of(change + 10e-6 + m / 48000), 1, 0) for m in range(1, 4800)]
    rows = loop_run(sorted(events), 8)
    after = [row for row in rows if row[0] > cycles_of(change)]
    assert not any(unmuted for _, unmuted, _, _ in after[:rate.TICK_BLOCK + 1])
    assert not any(acquiring for *_, acquiring in after[rate.TICK_BLOCK + 3:])
    assert all(abs(ratio - rate.RATIO_ONE) < rate.RATIO_ONE // 1000
               for _, unmuted, ratio, _ in after if unmuted)


def test_ratio_override():
    estimator = RateEstimator(override=True, override_ratio=0x0800_0000,
                              override_phase=0x0123_4567)
    _, position = estimator.tick(0, 1000, 64, 32)
    assert position == (936 << 28) | 0x0123_4567
    _, position = estimator.tick(0, 1001, 64, 32)
    assert position == ((936 << 28) | 0x0123_4567) + 0x0800_0000
    assert estimator.ratio_ext == 0x0800_0000 << rate.RATIO_EXTRA


def test_recentre_keeps_fraction_of_frame_position():
    estimator = RateEstimator(position=(500 << 28) | 0x0ABC_DEF0)
    estimator.tick(0, 700, 64, 32)
    estimator.recentre(700, 64)
    assert estimator.position == (636 << 28) | 0x0ABC_DEF0
    assert not estimator.acquired


# ----------------------------------------------------------------------------
# Output streams and MBIST
# ----------------------------------------------------------------------------

def test_tdm8_stream():
    entries = [(c * 0x010203 + 0x800001) & 0xFFFFFF for c in range(32)]
    stream = output.frame_bits(entries, output.MODE_TDM8)
    assert len(stream) == 256
    assert [clock for clock, (sync, _) in enumerate(stream) if sync] == [255]
    for line in range(4):
        for slot in range(8):
            bits = [stream[32 * slot + b][1] >> line & 1 for b in range(32)]
            value = int("".join(map(str, bits[:24])), 2)
            assert value == entries[8 * line + slot]
            assert bits[24:] == [0] * 8


def test_i2s_stream():
    entries = list(range(0x100000, 0x100020))
    stream = output.frame_bits(entries, output.MODE_I2S)
    assert len(stream) == 64
    select = [sync for sync, _ in stream]
    assert select == [0] * 31 + [1] * 32 + [0]
    for line in range(4):
        left = int("".join(str(stream[b][1] >> line & 1) for b in range(24)), 2)
        right = int("".join(str(stream[32 + b][1] >> line & 1) for b in range(24)), 2)
        assert (left, right) == (entries[2 * line], entries[2 * line + 1])
    assert output.output_rate(24.576e6, output.MODE_TDM8, 0) == 96000
    assert output.output_rate(24.576e6, output.MODE_I2S, 3) == 48000
    assert output.bit_clock_levels(2) == [0, 0, 1, 1]


def test_mbist_pattern():
    assert mbist.pattern(0) == 0x0000_FFFF_0000_5A5A
    x = 0x9E37
    assert mbist.pattern(1) == (x << 48 | (~x & 0xFFFF) << 32 | 0x379E << 16 | (x ^ 0x5A5A))
    assert mbist.pattern(5, address_dependent=False) == 0
    distances = [bin(mbist.pattern(a) ^ mbist.pattern(a + 1)).count("1") for a in range(511)]
    assert 24 <= sum(distances) / len(distances) <= 40
    steps = mbist.operations()
    assert len(steps) == 10 * 512
    assert steps[512] == ("r", 0, mbist.pattern(0))


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

def test_committed_vectors_match_regeneration(tmp_path):
    written = gen_cases.generate(tmp_path)
    assert written
    for path in written:
        committed = gen_cases.CASES / path.name
        assert committed.exists(), committed
        assert filecmp.cmp(path, committed, shallow=False), path.name
        assert committed.read_text().splitlines()[0].endswith(gen_cases.COMMAND)
        assert committed.stat().st_size < 2_100_000
