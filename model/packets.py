# ============================================================================
# packets.py
# Audio packets, data-island characters and packet assembly
# ============================================================================

from dataclasses import dataclass, field

from . import bch

TYPE_AUDIO_SAMPLE = 0x02
TYPE_3D_AUDIO     = 0x0B

CHARACTERS_PER_PACKET = 32


# ----------------------------------------------------------------------------
# Subframes and subpackets
# ----------------------------------------------------------------------------

@dataclass
class Subframe:
    sample: int = 0
    v: int = 0
    u: int = 0
    c: int = 0
    p: int = None

    def parity_bit(self):
        if self.p is not None:
            return self.p & 1
        ones = bin(self.sample & 0xFFFFFF).count("1") + self.v + self.u + self.c
        return ones & 1


def subpacket_data(first, second):
    flags = (first.v | first.u << 1 | first.c << 2 | first.parity_bit() << 3
             | second.v << 4 | second.u << 5 | second.c << 6
             | second.parity_bit() << 7)
    return (first.sample & 0xFFFFFF) | (second.sample & 0xFFFFFF) << 24 | flags << 48


def split_subpacket(data):
    flags = (data >> 48) & 0xFF
    first = Subframe(data & 0xFFFFFF, flags & 1, flags >> 1 & 1,
                     flags >> 2 & 1, flags >> 3 & 1)
    second = Subframe(data >> 24 & 0xFFFFFF, flags >> 4 & 1, flags >> 5 & 1,
                      flags >> 6 & 1, flags >> 7 & 1)
    return first, second


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

@dataclass
class Packet:
    hb0: int
    hb1: int
    hb2: int
    subpackets: list = field(default_factory=lambda: [0, 0, 0, 0])

    def header_data(self):
        return self.hb0 | self.hb1 << 8 | self.hb2 << 16

    def blocks(self):
        """Header block (32 bits) and four subpacket blocks (64 bits) with parity."""
        header = bch.encode(self.header_data(), bch.HEADER_DATA_BITS)
        subs = [bch.encode(s, bch.SUBPACKET_DATA_BITS) for s in self.subpackets]
        return header, subs


def audio_sample_packet(pairs, layout, flat=0, block_start=0):
    """pairs: four entries, each None (absent) or (first, second) Subframes."""
    present = sum(1 << n for n, pair in enumerate(pairs) if pair is not None)
    subs = [subpacket_data(*pair) if pair is not None else 0 for pair in pairs]
    hb1 = present | (layout & 1) << 4
    hb2 = (flat & 0xF) | (block_start & 0xF) << 4
    return Packet(TYPE_AUDIO_SAMPLE, hb1, hb2, subs)


def audio_3d_packet(pairs, sample_start, flat=0, block_start=0):
    packet = audio_sample_packet(pairs, 0, flat, block_start)
    packet.hb0 = TYPE_3D_AUDIO
    packet.hb1 = (packet.hb1 & 0xF) | (sample_start & 1) << 4
    return packet


# ----------------------------------------------------------------------------
# Frames to packets
# ----------------------------------------------------------------------------

def _pairs(frame, first_channel, count):
    pairs = []
    for n in range(4):
        channel = first_channel + 2 * n
        if n < count and frame[channel] is not None:
            pairs.append((frame[channel], frame[channel + 1]))
        else:
            pairs.append(None)
    return pairs


def layout0_packets(frames, block_starts=None):
    """Two-channel frames, up to four per packet. frames: [(Subframe, Subframe)]."""
    packets = []
    for base in range(0, len(frames), 4):
        group = frames[base:base + 4]
        pairs = list(group) + [None] * (4 - len(group))
        b = 0
        if block_starts:
            b = sum(1 << n for n in range(len(group)) if block_starts[base + n])
        packets.append(audio_sample_packet(pairs, 0, block_start=b))
    return packets


def layout1_packet(frame, block_start=0):
    """One eight-channel frame. frame: 8 Subframes, pairs with None absent."""
    b = 0xF if block_start else 0
    return audio_sample_packet(_pairs(frame, 0, 4), 1, block_start=b)


def packets_3d(frame, block_start=0):
    """One frame of 8P channels as P 3D Audio Sample packets."""
    b = 0xF if block_start else 0
    count = len(frame) // 8
    return [audio_3d_packet(_pairs(frame, 8 * j, 4), 1 if j == 0 else 0,
                            block_start=b)
            for j in range(count)]


# ----------------------------------------------------------------------------
# Characters
# ----------------------------------------------------------------------------

def packet_characters(header_block, subpacket_blocks):
    characters = []
    for k in range(CHARACTERS_PER_PACKET):
        value = (header_block >> k & 1) << 8
        for n, block in enumerate(subpacket_blocks):
            value |= (block >> (2 * k) & 1) << n
            value |= (block >> (2 * k + 1) & 1) << (4 + n)
        characters.append(value)
    return characters


def characters_to_blocks(characters):
    header = 0
    subs = [0, 0, 0, 0]
    for k, value in enumerate(characters):
        header |= (value >> 8 & 1) << k
        for n in range(4):
            subs[n] |= (value >> n & 1) << (2 * k)
            subs[n] |= (value >> (4 + n) & 1) << (2 * k + 1)
    return header, subs


def flip_bit(characters, block, position):
    """Invert one bit of block 0 (header) or 1..4 (subpackets) in place."""
    if block == 0:
        characters[position] ^= 1 << 8
    else:
        k, odd = divmod(position, 2)
        characters[k] ^= 1 << (block - 1 + 4 * odd)


def island_stream(islands, gap=4):
    """Per pkt_clk edge (pkt_island, pkt_data) for a list of islands of packets."""
    stream = []
    for island in islands:
        for packet in island:
            header, subs = packet.blocks()
            stream.extend((1, c) for c in packet_characters(header, subs))
        stream.extend([(0, 0)] * gap)
    return stream


# ----------------------------------------------------------------------------
# Packet assembly
# ----------------------------------------------------------------------------

@dataclass
class ReceivedPacket:
    header_status: str
    header_data: int
    subpacket_status: list
    subpacket_data: list

    @property
    def hb0(self):
        return self.header_data & 0xFF

    @property
    def hb1(self):
        return self.header_data >> 8 & 0xFF

    @property
    def hb2(self):
        return self.header_data >> 16 & 0xFF


def decode_blocks(header_block, subpacket_blocks):
    header, header_status, _ = bch.correct(header_block, bch.HEADER_DATA_BITS)
    statuses = []
    datas = []
    for block in subpacket_blocks:
        fixed, status, _ = bch.correct(block, bch.SUBPACKET_DATA_BITS)
        statuses.append(status)
        datas.append(bch.data_of(fixed, bch.SUBPACKET_DATA_BITS))
    return ReceivedPacket(header_status, bch.data_of(header, bch.HEADER_DATA_BITS),
                          statuses, datas)


class PacketAssembler:
    """Forms packets from characters and counts partial packets and BCH events."""

    def __init__(self):
        self.previous_island = 0
        self.characters = []
        self.partial = 0
        self.corrected = 0
        self.uncorrectable = 0

    def clock(self, island, data):
        packet = None
        if island and not self.previous_island:
            self.characters = []
        if not island and self.previous_island and self.characters:
            self.partial += 1
            self.characters = []
        if island:
            self.characters.append(data & 0x1FF)
            if len(self.characters) == CHARACTERS_PER_PACKET:
                packet = self._finish()
        self.previous_island = island
        return packet

    def _finish(self):
        header, subs = characters_to_blocks(self.characters)
        self.characters = []
        packet = decode_blocks(header, subs)
        for status in [packet.header_status] + packet.subpacket_status:
            if status == bch.STATUS_CORRECTED:
                self.corrected += 1
            elif status == bch.STATUS_UNCORRECTABLE:
                self.uncorrectable += 1
        return packet

    def run(self, stream):
        packets = []
        for island, data in stream:
            packet = self.clock(island, data)
            if packet is not None:
                packets.append(packet)
        return packets
