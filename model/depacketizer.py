# ============================================================================
# depacketizer.py
# Input frames, channel presence and channel status
# ============================================================================

from dataclasses import dataclass, field

from . import bch
from .packets import TYPE_AUDIO_SAMPLE, TYPE_3D_AUDIO, split_subpacket

CHANNEL_STATUS_BITS = 192
MAX_3D_PACKETS = 4
CHANNELS_PER_PACKET = 8

FORMAT_LAYOUT0 = "layout 0"
FORMAT_LAYOUT1 = "layout 1"
FORMAT_3D = "3D"


def history_word(subframe, block_start):
    return ((subframe.sample & 0xFFFFFF) | subframe.v << 24 | subframe.u << 25
            | subframe.c << 26 | subframe.p << 27 | (block_start & 1) << 28)


@dataclass
class InputFrame:
    index: int
    channels: int
    words: list
    present: int
    late: bool = False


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
    format: str = None
    packets_3d: int = MAX_3D_PACKETS
    frames: list = field(default_factory=list)
    status: list = field(default_factory=lambda: [ChannelStatus(), ChannelStatus()])

    # 3D frame state
    packet_count: int = 0
    count_valid: bool = False
    settling: bool = False
    waiting_start: bool = True
    frame_open: bool = False
    open_words: list = field(default_factory=list)
    open_present: int = 0

    # An output frame running, as the caller sets it, and a discard of audio
    # packets from a format change until that frame ends. The caller sets
    # discarding too for a frame that runs across a packet-path reset.
    frame_running: bool = False
    discarding: bool = False

    # ------------------------------------------------------------------------
    # Flush and frame writes
    # ------------------------------------------------------------------------

    def flush(self):
        self.frames_since_flush = 0
        self.flushes += 1

    def _change_format(self):
        # A frame that started with no format reads no history
        self.flush()
        if self.format is not None and self.frame_running:
            self.discarding = True

    def _write_frame(self, words, present, late=False):
        frame = InputFrame(self.write_index, self.channels, words, present, late)
        self.frames.append(frame)
        self.present = present
        self.write_index = (self.write_index + 1) & 0xFFFF
        self.frames_since_flush += 1
        return frame

    def _subpacket_words(self, packet, n):
        """Words of subpacket n's two channels and whether they were carried."""
        carried = (packet.hb1 >> n & 1
                   and packet.subpacket_status[n] != bch.STATUS_UNCORRECTABLE)
        if not carried:
            self.filled += 2
            return 0, 0, False
        block_start = packet.hb2 >> (4 + n) & 1
        if packet.hb2 >> n & 1:
            return block_start << 28, block_start << 28, True
        first, second = split_subpacket(packet.subpacket_data[n])
        return (history_word(first, block_start),
                history_word(second, block_start), True)

    def _take_status(self, first, second):
        self.status[0].take(first)
        self.status[1].take(second)

    # ------------------------------------------------------------------------
    # Packet entry
    # ------------------------------------------------------------------------

    def packet(self, packet):
        if not self.frame_running:
            self.discarding = False
        if packet.header_status == bch.STATUS_UNCORRECTABLE:
            if self.format == FORMAT_3D:
                self._lose_3d()
            return
        if packet.hb0 == TYPE_AUDIO_SAMPLE:
            self._audio_sample(packet)
        elif packet.hb0 == TYPE_3D_AUDIO:
            self._audio_3d(packet)

    def _audio_sample(self, packet):
        layout = packet.hb1 >> 4 & 1
        audio_format = FORMAT_LAYOUT1 if layout else FORMAT_LAYOUT0
        if self.format != audio_format:
            self._change_format()
            self.format = audio_format
            self.channels = 8 if layout else 2
            self.frame_open = False
        if self.discarding:
            return

        if layout == 0:
            for n in range(4):
                if not packet.hb1 >> n & 1:
                    continue
                first, second, carried = self._subpacket_words(packet, n)
                self._take_status(first, second)
                self._write_frame([first, second], 0x3 if carried else 0)
            return

        words = [0] * 8
        present = 0
        for n in range(4):
            first, second, carried = self._subpacket_words(packet, n)
            words[2 * n], words[2 * n + 1] = first, second
            if n == 0:
                self._take_status(first, second)
            if carried:
                present |= 0x3 << (2 * n)
        self._write_frame(words, present)

    # ------------------------------------------------------------------------
    # 3D Audio Sample packets
    # ------------------------------------------------------------------------

    def _audio_3d(self, packet):
        if self.format != FORMAT_3D:
            # Enter with the last packet count as a provisional P
            self._change_format()
            self.format = FORMAT_3D
            self.channels = CHANNELS_PER_PACKET * self.packets_3d
            self.settling = True
            self.count_valid = False
            self.frame_open = False
            self.waiting_start = True

        if packet.hb1 >> 4 & 1:
            self._sample_start(packet)
        elif self.discarding:
            self._drop_3d()
        elif self.waiting_start:
            return
        elif self.packet_count == MAX_3D_PACKETS:
            self.partial += 1
        else:
            group = self.packet_count
            self.packet_count += 1
            if self.frame_open and group < self.packets_3d:
                self._write_group(packet, group)
                if not self.settling and self.packet_count == self.packets_3d:
                    self._close_3d()

    def _sample_start(self, packet):
        if self.frame_open and not self.discarding:
            self._close_3d(late=True)

        # The count of the sample before this one is measured here
        changed = self.count_valid and self.packet_count != self.packets_3d
        if self.count_valid:
            self.settling = changed
        if changed:
            self.packets_3d = self.packet_count
            self.channels = CHANNELS_PER_PACKET * self.packets_3d
            self._change_format()
        if self.discarding:
            self._drop_3d()
            return

        self.frame_open = True
        self.waiting_start = False
        self.count_valid = True
        self.packet_count = 1
        self.open_words = [0] * (CHANNELS_PER_PACKET * MAX_3D_PACKETS)
        self.open_present = 0
        self._write_group(packet, 0)
        if not self.settling and self.packets_3d == 1:
            self._close_3d()

    def _lose_3d(self):
        self.waiting_start = True
        self.count_valid = False
        if self.discarding:
            self.frame_open = False
        elif self.frame_open:
            self._close_3d(late=True)

    def _drop_3d(self):
        # A frame left open is abandoned, and the next start is not measured
        self.frame_open = False
        self.waiting_start = True
        self.count_valid = False

    def _write_group(self, packet, group):
        for n in range(4):
            first, second, carried = self._subpacket_words(packet, n)
            channel = CHANNELS_PER_PACKET * group + 2 * n
            self.open_words[channel] = first
            self.open_words[channel + 1] = second
            if group == 0 and n == 0:
                self._take_status(first, second)
            if carried:
                self.open_present |= 0x3 << channel

    def _close_3d(self, late=False):
        # Groups whose packets never came are written as zeros. A frame
        # closed by a later packet is late.
        missing = max(self.packets_3d - self.packet_count, 0)
        self.filled += CHANNELS_PER_PACKET * missing
        self.frame_open = False
        count = CHANNELS_PER_PACKET * self.packets_3d
        self._write_frame(self.open_words[:count], self.open_present, late)
