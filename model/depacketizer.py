# ============================================================================
# depacketizer.py
# Input frames, channel presence and channel status
# ============================================================================

from dataclasses import dataclass, field

from . import bch
from .packets import TYPE_AUDIO_SAMPLE, TYPE_3D_AUDIO, split_subpacket

CHANNEL_STATUS_BITS = 192
MAX_3D_PACKETS = 4


def history_word(subframe, block_start):
    return ((subframe.sample & 0xFFFFFF) | subframe.v << 24 | subframe.u << 25
            | subframe.c << 26 | subframe.p << 27 | (block_start & 1) << 28)


@dataclass
class InputFrame:
    index: int
    channels: int
    words: list
    present: int


@dataclass
class ChannelStatus:
    position: int = -1
    bits: int = 0
    block: int = 0
    updates: int = 0

    def take(self, word):
        if word >> 28 & 1:
            self.position = 0
            self.bits = 0
        if self.position < 0:
            return
        self.bits |= (word >> 26 & 1) << self.position
        self.position += 1
        if self.position == CHANNEL_STATUS_BITS:
            self.block = self.bits
            self.updates += 1
            self.position = -1

    def registers(self):
        return [self.block >> (32 * i) & 0xFFFFFFFF for i in range(6)]


@dataclass
class Depacketizer:
    write_index: int = 0
    channels: int = 0
    frames_since_flush: int = 0
    flushes: int = 0
    partial: int = 0
    filled: int = 0
    present: int = 0
    packet_type: int = None
    layout: int = None
    packets_3d: int = None
    frames: list = field(default_factory=list)
    status: list = field(default_factory=lambda: [ChannelStatus(), ChannelStatus()])

    # 3D sample assembly
    group_open: bool = False
    group_lost: bool = False
    group_count: int = 0
    frame_open: bool = False
    pending: dict = field(default_factory=dict)

    # ------------------------------------------------------------------------
    # Flush and frame writes
    # ------------------------------------------------------------------------

    def flush(self):
        self.frames_since_flush = 0
        self.flushes += 1
        for status in self.status:
            status.position = -1

    def _write_frame(self, words, present, carried_lost):
        frame = InputFrame(self.write_index, self.channels, words, present)
        self.frames.append(frame)
        self.present = present
        self.filled += carried_lost
        for channel in (0, 1):
            if channel < self.channels:
                self.status[channel].take(words[channel])
        self.write_index = (self.write_index + 1) & 0xFFFF
        self.frames_since_flush += 1
        return frame

    def _pair_words(self, packet, n):
        """Words of subpacket n's two channels, or None when not carried."""
        if not packet.hb1 >> n & 1:
            return None, False
        if packet.subpacket_status[n] == bch.STATUS_UNCORRECTABLE:
            return None, True
        first, second = split_subpacket(packet.subpacket_data[n])
        if packet.hb2 >> n & 1:
            first.sample = 0
            second.sample = 0
        block_start = packet.hb2 >> (4 + n) & 1
        return (history_word(first, block_start),
                history_word(second, block_start)), False

    def _set_format(self, packet_type, layout, count):
        changed = (packet_type != self.packet_type or layout != self.layout
                   or count != self.packets_3d)
        self.packet_type = packet_type
        self.layout = layout
        self.packets_3d = count
        if changed:
            self.flush()
        return changed

    # ------------------------------------------------------------------------
    # Packet entry
    # ------------------------------------------------------------------------

    def packet(self, packet):
        if packet.header_status == bch.STATUS_UNCORRECTABLE:
            if self.packet_type == TYPE_3D_AUDIO:
                self._lose_3d()
            return
        if packet.hb0 == TYPE_AUDIO_SAMPLE:
            self._audio_sample(packet)
        elif packet.hb0 == TYPE_3D_AUDIO:
            self._audio_3d(packet)

    def _audio_sample(self, packet):
        layout = packet.hb1 >> 4 & 1
        self._set_format(TYPE_AUDIO_SAMPLE, layout, None)
        self.group_open = False
        self.frame_open = False
        if layout == 0:
            self.channels = 2
            for n in range(4):
                if not packet.hb1 >> n & 1:
                    continue
                pair, lost = self._pair_words(packet, n)
                if pair is None:
                    self._write_frame([0, 0], 0, 2)
                else:
                    self._write_frame(list(pair), 0x3, 0)
            return
        self.channels = 8
        words = [0] * 8
        present = 0
        lost_samples = 0
        for n in range(4):
            pair, lost = self._pair_words(packet, n)
            if pair is not None:
                words[2 * n], words[2 * n + 1] = pair
                present |= 0x3 << (2 * n)
            elif lost:
                lost_samples += 2
        self._write_frame(words, present, lost_samples)

    # ------------------------------------------------------------------------
    # 3D Audio Sample packets
    # ------------------------------------------------------------------------

    def _audio_3d(self, packet):
        sample_start = packet.hb1 >> 4 & 1
        if self.packet_type != TYPE_3D_AUDIO:
            self._set_format(TYPE_3D_AUDIO, None, None)
            self.group_open = False
            self.frame_open = False
            self.pending = {}

        if sample_start:
            if self.group_open and not self.group_lost:
                if self.packets_3d is None:
                    self.packets_3d = self.group_count
                elif self.group_count != self.packets_3d:
                    self._set_format(TYPE_3D_AUDIO, None, self.group_count)
                self.channels = 8 * self.packets_3d
            if self.frame_open:
                self._complete_3d()
            self.group_open = True
            self.group_lost = False
            self.group_count = 0
            self.frame_open = True
            self.pending = {}
        elif not self.group_open or self.group_lost or self.group_count >= MAX_3D_PACKETS:
            self.partial += 1
            return

        j = self.group_count
        self.group_count += 1
        if self.frame_open:
            self.pending[j] = packet
            if self.packets_3d is not None and self.group_count == self.packets_3d:
                self._complete_3d()

    def _lose_3d(self):
        if self.frame_open:
            self._complete_3d()
        if self.group_open:
            self.group_lost = True

    def _complete_3d(self):
        self.frame_open = False
        if self.packets_3d is None:
            return
        count = self.packets_3d
        self.channels = 8 * count
        words = [0] * self.channels
        present = 0
        lost_samples = 0
        for j in range(count):
            packet = self.pending.get(j)
            if packet is None:
                lost_samples += 8
                continue
            for n in range(4):
                pair, lost = self._pair_words(packet, n)
                base = 8 * j + 2 * n
                if pair is not None:
                    words[base], words[base + 1] = pair
                    present |= 0x3 << base
                elif lost:
                    lost_samples += 2
        self._write_frame(words, present, lost_samples)
        self.pending = {}
