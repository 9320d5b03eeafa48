==========================
Crowley-ASRC Specification
==========================

1 Design Overview
=================

Crowley-ASRC is a 32-channel HDMI audio depacketizer and asynchronous
sample-rate converter on the IHP SG13G2 process. It sits between the HDMI
receiver front end and the audio DSP of an AV receiver or soundbar. The front
end delivers decoded data-island characters on a 9-bit bus with a forwarded
clock. The part assembles them into packets, corrects single bit errors and
writes the audio samples of each channel into a history memory. At each
output frame it converts all channels to the output rate with a polyphase
filter and sends them to the DSP as TDM8 or I2S.

In normal operation the host loads the filter prototype over SPI once after
reset and then leaves the part to run. The rate estimator measures the ratio
of input to output sample rate from time stamps taken on the core clock. It
smooths the input stamps in one second-order loop and follows the ratio in a
second. No sample-rate information is needed from the host or from the channel
status. Four multiply-accumulate lanes compute
the 32 channels of a 96 kHz output frame in 1,024 of the 1,197.9 core cycles
that the frame lasts.

The design is implemented flat as one level, ``crowley``, with its pad ring,
twelve SRAM macros and about 44,000 standard cells. Its main figures are
listed in the table below. Figures marked as estimates are replaced by
measured ones in ``runs/`` as the flow reaches them.

======================== ==================================================
Parameter                Value
======================== ==================================================
Channels                 up to 32
Input                    HDMI Audio Sample and 3D Audio Sample packets,
                         at most 1,536 ksamples/s over all channels
Output                   four data lines, TDM8 (32 channels) or I2S
                         (8 channels)
Output sample rate       96 or 48 kHz, from a 24.576 MHz audio clock
Ratio R = fin / fout     1/3 to 4
Filter                   128 taps for R up to 1, ceil(128 R) taps above,
                         32 stored phases with linear interpolation
Core clock               115 MHz
Host interface           SPI mode 0, up to 20 MHz
Process                  IHP SG13G2, Metal1 to TopMetal2
Cells                    43,939 after synthesis, buffers and ties aside,
                         before hold repair (measured, section 2.1)
Die                      2.71 x 2.92 mm as built (release-1.3, section
                         12.4), estimated at 2.60 x 2.66 mm (section
                         12.3), 64 pad positions
======================== ==================================================

The ports, formats and registers are specified in the Crowley-ASRC Interface
document. This document specifies the function behind them and the
implementation targets.


2 Units and Pipeline
====================

2.1 Units
---------

The core is built from the units below. Each unit is one module. The cell
counts were estimated before the first synthesis, except those marked as
measured.

.. list-table::
   :header-rows: 1
   :widths: 30 12 46 12

   * - Unit
     - Clock
     - Function
     - Cells
   * - ``pkt_capture``
     - pkt_clk
     - input registers beside the west pads, FIFO write side
     - 300
   * - ``pkt_fifo``
     - both
     - 8-entry asynchronous FIFO of 10-bit characters
     - 400
   * - ``pkt_assembler``
     - clk_core
     - packets, BCH correction, error counts
     - 1,800
   * - ``depacketizer``
     - clk_core
     - samples, input frames, channel status, write queues
     - 3,000
   * - ``rate_estimator``
     - clk_core
     - time stamps, input timeline, ratio loop, ratio override
     - 10,900 (measured)
   * - ``frame_scheduler``
     - clk_core
     - frame start, slot and tap loops, history addresses
     - 800
   * - ``coef_generator``
     - clk_core
     - phase stepping, mirror addressing, interpolation
     - 3,000
   * - ``mac_lane`` (x4)
     - clk_core
     - 24 x 18 multiply, 48-bit accumulate, round and saturate
     - 12,000
   * - ``frame_buffer``
     - both
     - two halves of 32 x 24 bits
     - 4,000
   * - ``tdm_serializer`` (x4), ``bclk_gen``
     - aud_clk
     - TDM8 or I2S, bit clock and frame sync
     - 1,200
   * - ``spi_slave``, ``reg_file``, ``coef_loader``
     - clk_core
     - oversampled SPI, registers, coefficient load
     - 1,500
   * - ``mbist_controller``
     - clk_core
     - March C- on all twelve banks
     - 2,000
   * - ``sram_bank`` (x12)
     - clk_core
     - read-data and input registers at the macro pins, BIST compare
     - 2,000
   * - ``clock_reset`` and wrappers
     - all
     - test clock muxes, reset synchronizers
     - 500
   * - Whole design
     -
     - buffers and ties aside
     - 43,939 (measured)

The measured counts are listed below. The whole design was synthesized at
commit 9fd4639 with the synthesis script (``tools/synth.tcl``), and the rate
estimator was synthesized on its own. The other units have not been measured
one by one, so their counts remain estimates. Before synthesis the units
were estimated at 34,500 cells in all, 2,000 of them for the rate estimator.
The estimator's input timeline accounts for most of the difference.

=================================== ============
Item                                Count
=================================== ============
Cells, buffers and ties aside       43,939
All cells                           46,336
Registers                           10,998
Clock gates                         144
Rate estimator alone                about 10,900
=================================== ============

SRAMs, clock gates (``sg13g2_slgcp_1``), clock muxes, clock inverters and
synchronizers are instantiated only inside the wrappers ``sram_bank``,
``clock_gate``, ``clock_mux``, ``clock_inv``, ``sync_cell`` and
``reset_sync``. The pad cells are instantiated in ``crowley``, and the core
is the module ``crowley_core`` (instance ``u_core``).

The lane count ``LANES`` is a parameter of ``crowley_core`` and is 4. A
32-channel frame at 96 kHz needs at least four lanes, because three lanes
take 11 slots of 128 taps (1,408 cycles) against the budget of 1,173 cycles
of section 5.2. The parameter accepts 4 to 6. The rule is to keep the value
that brings the cell count of the whole design, bank wrappers included,
nearest to 33,000. Hold and clock-tree cells come later and are not counted.
Every synthesis of the full design has counted more than 33,000 cells at 4
lanes, and more lanes only add cells, so the value is 4. Any value other than 4 needs a bank
read crossbar and a new floorplan.

2.2 Data Flow
-------------

Characters are captured at the west pads on ``pkt_clk`` and cross into
``clk_core`` through the character FIFO. The assembler forms 32-character
packets and corrects them. The depacketizer turns Audio Sample and 3D Audio
Sample packets into input frames, one sample of each channel, and queues
each sample for its history bank. A frame of all channels shares one write
index, so the channels stay aligned whatever is lost.

Each output frame starts with a frame tick from the audio domain. The
scheduler runs the channels in slots of four, one channel to each lane. The
coefficient generator computes one coefficient a cycle and broadcasts it to
all four lanes, which work on the same tap in the same cycle. Each lane reads
its samples from its own two history banks. At the end of a channel the lane
rounds and saturates the sum and writes it into the frame buffer. When the
frame is complete the core toggles ``frame_ready`` to the audio domain, and
the serializers send that half of the frame buffer in the next audio frame.

2.3 Lane Pipeline
-----------------

A tap issued by the scheduler in cycle i reaches the frame buffer through the
stages below. The coefficient path and the sample path start from the same
issue, and coefficient k and sample k meet in the lane's operand register in
cycle i + 11. The cycle given for a stage is the one in which its register
holds the tap.

====== ============================================= ==============================================
Cycle  Coefficient generator                         History read and lane
====== ============================================= ==============================================
i + 1  position p_k, two 14-bit halves
i + 2  mirrored word and weight, bank read
i + 3  bank input register
i + 4  macro access
i + 5  bank read-data register
i + 6  point h and difference d selected
i + 7  d x weight as a carry-save pair               history read requested
i + 8  c = h + (d x weight) >>> 8, resolved          bank input register
i + 9  c x G as a carry-save pair                    macro access
i + 10 c' resolved and broadcast                     bank read-data register, lane controls
i + 11                                               operand: sample selected, c' in Booth digits
i + 12                                               product as a carry-save pair
i + 13                                               accumulate, kept in carry-save form
i + 14                                               resolve, 16-bit parts
i + 15                                               carry select, round
i + 16                                               saturate, frame buffer write
====== ============================================= ==============================================

The scheduler sends the tap controls of a lane (valid, first, last, the
entry, the slot and the half of the word) one cycle before the samples, with
the on flags of the lane's own eight entries. The lane registers them beside
itself in cycle i + 10 and selects the on flag of the entry by the slot after
that register. The controls therefore cross the die from register to register
with no logic between. The bank select of the samples and the common enable
(MUTE_OFF, COEF_VALID and MBIST) stay in the cycle of the samples.

The generator keeps the position in two 14-bit halves. The carry out of the
lower half reaches the upper half one tap later, and the carry still pending
is added in when the index is formed, so no carry runs through all 28 bits in
one cycle. Both of its multiplies end in a carry-save pair, which the next
stage resolves. The interpolation multiplies d by the 9-bit weight in nine
rows. The gain multiply uses radix-4 Booth digits of G, recoded one cycle
ahead because G is constant through a frame, and keeps bits 33 to 16 of the
product. With G = 65536 it passes c unchanged.

In the lane, c' is recoded into nine radix-4 Booth digits before the operand
register, and the operand register also takes the 24-bit sample from its half
of the history word. The multiply stage reduces the nine Booth rows, a row
of their negation bits and a constant row that carries the sign extension of
all rows to a 48-bit sum and carry pair. The accumulator is kept as a sum
and carry pair as well, and adding the product takes two levels of full
adders, so the accumulate closes in one cycle although the next tap of the
same channel issues in the next cycle. The first tap of a channel starts the accumulator from 2^16 in place
of zero, which is the rounding constant of section 4.4.

After the last tap the sum is resolved over two stages in 16-bit parts. The
first adds the low part and adds the middle and upper parts for both values
of their carry in. The second selects the middle and upper sums by the carries
and registers bits 47 to 17, the rounded result, with bit 16. The last stage
saturates it to 24 bits and writes it to the frame buffer. It also detects
the one case in which the rounding constant wraps the 48-bit sum and
saturates that case high, which gives the result of the 49-bit rounding add
of section 4.4. The fill before the first accumulate and the drain after the
last make up the 16 cycles of the budget in section 5.2.


3 Memories
==========

3.1 Banks and Wrappers
----------------------

All twelve banks are RM_IHPSG13_1P_512x64_c2_bm_bist macros of 512 words of
64 bits with a bit mask. Eight hold the sample history and four hold the
filter prototype.

The macro's clock-to-output is 6.4 to 6.6 ns at the slow corner, its output
load limit is 0.064 pF, and its input hold time is up to 1.1 ns at the slow
corner and 0.41 ns at the fast one. Each ``sram_bank`` wrapper therefore
registers the read data in flip-flops placed at the macro pins, with no logic
before them, and the macro clock and those registers share a clock-tree leaf.
The inputs come from registers placed beside the pins. Input hold is repaired
in the flow with about two delay cells on each of the 140 input pins of a
bank, about 3,400 cells in all (estimate), and the strip areas of section 12
include them. A macro clock taken slightly later than its input registers,
within the skew target, can replace part of them. ``A_DLY`` is tied high and
``A_BIST_CLK`` is tied to the net of the macro's ``A_CLK``.

The wrapper's parameter ``DATA_BITS`` sets the width of its write data. A
history bank takes 32-bit sample words (``DATA_BITS`` = 32), which are placed
in both halves of the word and written to one of them by the bit mask. A
coefficient bank takes 37-bit words (``DATA_BITS`` = 37), written from bit 0
with the upper bits at 0.

The half select is registered in eight copies, and each copy drives eight of
the 64 mask pins. One register on 32 pins gave a slew of 3.4 ns at the slow
corner. Synthesis keeps the equal copies apart.

3.2 History Ring
----------------

Each history word holds two samples of 32 bits. A single sample is written
with the bit mask. The sample word has the layout below.

======== ===================================================
Bits     Content
======== ===================================================
[23:0]   sample, two's complement
[24]     V (validity)
[25]     U (user data)
[26]     C (channel status)
[27]     P (parity)
[28]     B (block start)
[31:29]  0
======== ===================================================

The eight banks hold 8,192 samples. With N channels in the stream, N' is N
rounded up to a power of two (1, 2, 4, 8, 16 or 32), and 1 when N is 0. Each
channel has a ring of S samples::

    S = min(1024, 8192 / N')
    bank of channel c        = c mod 8
    word base of channel c   = (c div 8) x (S / 2)
    ring position of index w = q = w mod S
    word                     = word base + (q >> 1)
    half                     = bits [31:0] for even q, bits [63:32] for odd q

The worked numbers for each N' are listed below. A ring never exceeds one
bank, and for N' of 8 or fewer some banks hold no channel.

====== ====== ================ ================ ===========================
N'     S      words per ring   rings per bank   word bases
====== ====== ================ ================ ===========================
1      1,024  512              1                0 (bank 0 only)
2      1,024  512              1                0 (banks 0 and 1)
4      1,024  512              1                0 (banks 0 to 3)
8      1,024  512              1                0 (banks 0 to 7)
16     512    256              2                0, 256
32     256    128              4                0, 128, 256, 384
====== ====== ================ ================ ===========================

For example, a 24-channel stream has N' = 32 and S = 256. Channel 21 lives in
bank 5 at word base 2 x 128 = 256. Its sample of write index 1,000 has q = 232
and lies in word 372, bits [31:0], and index 1,001 lies in the upper half of
the same word.

The history is flushed when the stream format changes (Interface, section
2.8). A flush does not clear the memory. It sets the count of frames written
since the flush to zero, which mutes all channels until the ring is refilled
(section 6.1). After a format change or the release of the packet-path
reset, no sample is written until the frame that was running at the flush
has ended (section 6.1).

3.3 Lane Access and Write Slots
-------------------------------

Channel ch of a frame is computed by lane ch mod 4 in slot ch div 4. Its bank
is ch mod 8. Lane k therefore reads only banks k and k + 4, and its consecutive
slots alternate between them. A lane takes one sample a cycle, walking back
from ring position n0, and a word holds two samples.

A tap reads a word when it is the first tap of its slot or when its ring
position is odd. Other taps take the second sample of the word read for the
tap before. A window that starts on an odd position therefore reads T/2 words
in alternate cycles. A window that starts on an even position reads T/2 + 1
words, the first two back to back at the start of the slot.

Each cycle in which the scheduler issues no read to a bank is a write slot for
that bank's write queue, so a read and a write never meet on one bank in one
cycle. Each bank has a queue of four samples. A full queue stalls the
depacketizer, and the packet input keeps running behind it. The input
delivers at most 1,536 ksamples/s, which is about 192 ksamples/s to each bank
against more than 57 million write slots a second. During MBIST the queues
are emptied as usual, and the writes are dropped at the banks.

3.4 Coefficient Words
---------------------

The prototype h[0] to h[4095] is symmetric, h[4095 - j] = h[j]. It is 128 taps
at 32 phases, and the banks hold its first half, h[0] to h[2047], as signed
Q1.17 values. Word j (0 to 2047) lies in coefficient bank j >> 9 at address
j & 511 and has the layout below.

======== ===========================================================
Bits     Content
======== ===========================================================
[17:0]   h[j], signed Q1.17
[36:18]  d[j] = h[j+1] - h[j], signed 19 bits, with d[2047] = 0
[63:37]  0
======== ===========================================================

One read a cycle therefore gives a linearly interpolated coefficient. The host
writes only the points, and the loader forms the differences (Interface,
section 6).

3.5 Mirror Addressing
---------------------

A prototype position is an index i and an 8-bit fraction f (section 4.2).
Positions in the second half are read from the first half by the symmetry
h(x) = h(4095 - x). The position i + f/256 mirrors to
(4094 - i) + (256 - f)/256, which gives the rules below.

==================== ============ ==================================
Index                Word         Value
==================== ============ ==================================
i <= 2047            i            h[i] + ((d[i] * f) >>> 8)
2048 <= i <= 4094    4094 - i     h[w] + ((d[w] * (256 - f)) >>> 8)
i = 4095             0            (h[0] * (256 - f)) >>> 8
i >= 4096            none         0
==================== ============ ==================================

Here w = 4094 - i, and >>> is an arithmetic shift (rounding toward minus
infinity). Word 2047 holds a zero difference because h[2048] = h[2047]. The
position 4095 + f lies between h[4095] = h[0] and the zero beyond the
prototype. Indices of 4096 and above occur only on the last taps of a
stretched filter.

As an example, tap 100 at phase 5 with fraction 0.5 (phi13 = 1,408, R at most
1) has p_100 = 26,259,456, so i = 3,205 and f = 128. It reads word 889 with
the fraction 128 and gives h(889.5), which equals h(3205.5).


4 Datapath Arithmetic
=====================

4.1 Number Formats
------------------

The formats of the datapath are listed below. Qm.n has m integer bits,
sign included where the value is signed, and n fraction bits.

============ ================ ========= =================================
Quantity     Format           Signed    Meaning
============ ================ ========= =================================
R            Q4.28, 32 bits   no        ratio fin / fout
t            Q16.28, 44 bits  no        output position in input samples
s            Q6.13            no        prototype step per tap
G            Q0.16, 17 bits   no        gain for R above 1
h, c, c'     Q1.17, 18 bits   yes       prototype points, coefficients
d            19 bits          yes       difference of adjacent points
x            24 bits          yes       sample
acc          48 bits          yes       accumulator, wrapping
y            24 bits          yes       output sample
============ ================ ========= =================================

The position t holds a 16-bit sample index that wraps with the 16-bit write
index, and a 28-bit fraction.

4.2 Ratio, Position and Taps
----------------------------

R is clamped to the range 0x0555_5555 to 0x4000_0000 (1/3 to 4). Each frame
uses the quantities below, computed from the R and t latched at its start::

    T     = 128                            if R <= 0x1000_0000
          = (R + 2^21 - 1) >> 21           otherwise (ceil(128 R), at most 512)
    s     = 2^18                           if R <= 0x1000_0000 (32.0)
          = floor(2^46 / R)                otherwise
    G     = 65536                          if R <= 0x1000_0000
          = s >> 2                         otherwise
    phi13 = t[27:15]                       top 13 fraction bits
    n0    = t[43:28]                       index of the newest tap
    p_0   = (phi13 * s) >> 13              Q12.13
    p_k   = p_0 + k * s                    k = 0 .. T-1, by exact accumulation
    i     = p_k >> 13                      prototype index
    f     = p_k[12:5]                      interpolation fraction, 0 .. 255

For R above 1 the tap step through the prototype is 32/R points. The
filter is stretched over ceil(128 R) taps and its cut-off follows the output
rate. The gain G scales the result by 1/R.

4.3 Coefficients
----------------

The coefficient c of tap k is read at (i, f) by the rules of section 3.5.
It is then scaled::

    c' = (c * G) >>> 16                    c' = c when G = 65536

c' is signed and 18 bits wide. While CONTROL.COEF_VALID is 0 the generator
does not read the coefficient banks, and all coefficients are 0 unless
MUTE_OFF is 1, when the generator uses its coefficient read data as it stands
(section 15.3). That section also gives the source of the coefficients during
MBIST.

4.4 MAC Lanes
-------------

Each lane computes the channels of section 3.3, with slots run in order
from 0. The sum and output of a channel are::

    acc = sum over k = 0 .. T-1 of x[n0 - k] * c'_k
    y   = saturate_24((acc + 2^16) >>> 17)

x[j] is the channel's sample at write index j mod 2^16, read from the ring of
section 3.2. Each product is 24 x 18 bits into 42 bits, and acc is a 48-bit
sum that wraps. The rounding addition is at least 49 bits wide and does not
wrap. saturate_24 limits the result to the range -2^23 to 2^23 - 1.

4.5 Rate Estimator
------------------

The estimator time-stamps input frames on a free-running 32-bit ``clk_core``
counter (``stamp``), which advances by one every cycle and wraps. An input
timeline, a second-order loop run once per input frame, turns the stamps into
a smoothed predicted stamp ``line`` of the newest frame and an input period P.
At each tick the output position is measured on that timeline by one
sequential division, and a second-order loop on t and R follows the
measurement. Both loops are critically damped. The timeline narrows in up to
ten gears while it sees stamp jitter, and LOCK is decided on the filtered
output error once the timeline is clean or has reached gear 8. At every
acquisition R is taken from the measured input and output periods.

The timeline is needed because an HDMI source sends its audio packets in
blanking. A sample is therefore stamped up to one video line after its true
time, 0.71 sample at 48 kHz with 1080p60 lines and 1.07 sample with 720p60
lines. The delay pattern beats slowly against the sample rate (72 Hz for
48.0048 kHz against 45 kHz lines). A position measured from the newest raw
stamp would also depend on where the tick falls between two stamps. That
dependence beats at the difference between the tick rate and a multiple of
the input rate (9.6 Hz for 48.0048 to 96 kHz), inside the bandwidth of the
loop. Extrapolating from the smoothed timeline removes the dependence, and the
narrow gears remove the line beats. A source without jitter needs no narrow
gear. It keeps a wide one, locks within a few milliseconds and follows a rate
step quickly.

4.5.1 Registers
~~~~~~~~~~~~~~~

The estimator state is listed below. Signed values are two's complement. The
state changes only at the events of sections 4.5.2 to 4.5.5.

.. list-table::
   :header-rows: 1
   :widths: 14 6 24 18 38

   * - Register
     - Bits
     - Format
     - Reset
     - Content
   * - ``stamp``
     - 32
     - cycles
     - 0
     - free-running counter
   * - ``pending``
     - 3
     - count
     - 0
     - frames reported and not yet taken, each with its late flag
   * - d
     - 48
     - signed Q32.16 cycles
     - 0
     - timeline error of the frame being taken
   * - ``stage``
     - 2
     - EMPTY, MEASURE, RUN
     - EMPTY
     - timeline state
   * - ``line``
     - 48
     - Q32.16 cycles, wrapping
     - 0
     - predicted stamp of the newest taken frame
   * - P
     - 40
     - Q16.24 cycles
     - 2^24 (1 cycle)
     - input frame period
   * - n
     - 16
     - write index, wrapping
     - 0
     - index of the newest taken frame
   * - ``count``
     - 6
     - frames, wrapping
     - 0
     - frames taken since MEASURE began, modulo 64
   * - ``idle``
     - 20
     - cycles, saturating at 2^20 - 1
     - 0
     - cycles since the last take cycle
   * - g
     - 4
     - 0 to 9
     - 0
     - timeline gear
   * - ``dwell``
     - 14
     - frames
     - 0
     - frames taken in the current gear
   * - df
     - 36
     - signed Q.16 cycles
     - 0
     - filtered timeline error
   * - ``jitter``
     - 36
     - Q.16 cycles
     - 0
     - filtered magnitude of the timeline error
   * - ``taken``
     - 1
     -
     - 0
     - a frame was taken since the last flush
   * - t
     - 44
     - Q16.28 samples
     - 0
     - output position
   * - R_ext
     - 48
     - Q4.44
     - 0x1000_0000 << 16
     - ratio with 16 extra fraction bits
   * - R
     - 32
     - Q4.28
     - 0x1000_0000
     - R_ext >> 16
   * - ef
     - 33
     - signed Q16.28
     - 0
     - filtered output error. Its magnitude stays below 2^31, because it
       averages only errors below 8 samples.
   * - ``quiet``
     - 7
     - ticks
     - 0
     - consecutive quiet ticks, saturating at 64
   * - ``acquired``
     - 1
     -
     - 0
     -
   * - LOCK
     - 1
     -
     - 0
     - STATUS.LOCK and ``sts_lock``
   * - DL
     - 11
     - signed samples
     - 0
     - re-centre distance that the loop aims at, set at each acquisition
   * - ``ovr_active``
     - 1
     -
     - 0
     - override was in force at the last tick
   * - ``block_count``
     - 20
     - cycles, saturating at 2^20 - 1
     - 0
     - cycles since the current block of 16 ticks began
   * - ``block_ticks``
     - 4
     - ticks
     - 0
     - ticks in the current block
   * - ``span``
     - 20
     - cycles
     - 19,152 (16 x 1,197)
     - length of the last complete block of 16 tick periods
   * - ``span_valid``
     - 1
     -
     - 0
     - ``span`` was measured after the last reset of either kind
   * - ``stopped``
     - 1
     -
     - 0
     - source stopped, to the window check (``source_stopped``)

In the rules below, ``x >>> k`` is an arithmetic shift right (floor), \|x\| is
the magnitude of a signed value, and clamp(x, a, b) limits x to the range a to
b. A source is clean when jitter < P >> 13, that is 1/32 of a frame period.

4.5.2 Taking Input Frames
~~~~~~~~~~~~~~~~~~~~~~~~~

The depacketizer reports a completed input frame with ``frame_done`` once all
its write queues are empty (section 3.3). The timeline takes at most one frame
every 3 cycles. Frame i, reported in cycle c_i, is taken in cycle
p_i = max(c_i, p_(i-1) + 3), and reported frames wait in ``pending`` until
then. The depacketizer can report the four frames of a layout 0 packet on
consecutive cycles. It reports at most four frames per packet of 32
characters, so ``pending`` stays below 4.

The stamp S of a frame is the value of ``stamp`` in its take cycle. The update
of section 4.5.3 is computed in cycles p to p + 2. A frame taken in cycle p is
seen by a tick detected in cycle k if and only if k - p >= 3. Frames are
applied to the timeline in order, and each update sets ``taken``. ``idle`` is
1 in the cycle after a take cycle and counts up by one in every other cycle
until it saturates, so in cycle k it holds k - p for the last take cycle p
before k. A flush does not change it.

With each ``frame_done`` the depacketizer reports whether the frame is late.
A late 3D frame closed at a later packet than its own last one, that is at
the sample_start of the next sample or at a lost packet, or was completed
with zero groups (Interface, section 2.7). When the packets of a sample come
in one island, its stamp is then up to one frame period late. A late frame is
taken like any other, but it never starts or ends a measurement
(section 4.5.3). The first frame after the stream enters 3D and the first
after a change of P are late. The frame that a change of P closes is late as
well, so it never reaches the timeline as a start. It is dropped by the
flush if it is reported by the flush cycle, and is otherwise taken in EMPTY
without effect.

At a flush, ``pending`` becomes 0, updates in flight are dropped, ``stage``
becomes EMPTY and ``taken`` becomes 0, all in the flush cycle. A
``frame_done`` in the flush cycle is ignored. The part of a flush that acts
on the output loop is given in section 4.5.5.

4.5.3 Timeline Update
~~~~~~~~~~~~~~~~~~~~~

Each taken frame updates the timeline according to ``stage``. Below, w is the
value of ``w_new`` in the take cycle.

In EMPTY a late frame changes nothing. Any other frame starts the
measurement::

    line  = S << 16
    n     = w
    count = 0
    g     = 0
    stage = MEASURE

In MEASURE, n = n + 1 and count = (count + 1) mod 64. A late frame then
returns the timeline to EMPTY, and the next frame that is not late starts the
measurement again. When count returns to 0 on a frame that is not late, which
happens at the 64th frame, the length of 64 frame periods is::

    span64 = (S - line[47:16]) mod 2^32

If span64 >= 2^22, the measurement restarts from this frame with
line = S << 16 and count = 0. Otherwise the timeline starts to run::

    P      = span64 << 18
    line   = S << 16
    g      = 0
    dwell  = 0
    df     = 0
    jitter = P >> 11
    stage  = RUN

The starting jitter of 1/8 of a frame period means that a source must show
that it is clean before it counts as clean.

In RUN, n = n + 1, and the predicted stamp and the error of the frame are
formed in the take cycle::

    pred = (line + (P >> 8)) mod 2^48
    d    = ((S << 16) - pred) mod 2^48                  signed 48 bits

pred is in Q32.16. If \|d\| >= P >> 4 (16 frame periods), the timeline
restarts with line = S << 16, count = 0, g = 0 and stage = MEASURE, or
stage = EMPTY if the frame is late. Otherwise, a late frame included,
with A = g + 3, the timeline is updated as below. The flags slip and noisy use
df, jitter and P as they were before this frame. The restart limit leaves
room for a 192 kHz source on 1080p24 lines, whose 37 us lines carry about
seven frames each, so that a frame can lie six periods from the prediction of
a timeline in gear 0::

    slip   = (g >= 8) and (|df| >= P >> 10)
    noisy  = (source not clean) and (|df| < jitter >> 1)
    line   = (pred + (d >>> A)) mod 2^48
    P      = clamp(P + (d >>> 2g), 2^24, 2^40 - 1)
    df     = df + ((d - df) >>> 6)
    jitter = jitter + ((|d| - jitter) >>> 6)

slip marks a biased error of a quarter frame period, and noisy marks jitter
that is not a bias. On a slip, g = 0 and dwell = 0. Otherwise, while g < 9,
dwell = dwell + 1. When dwell reaches 2^(g + 5) it returns to 0, and g
advances by one if noisy is set.

The gears are listed below. The phase gain is 2^-A and the period gain
2^-(2A + 2) per frame, which is critical damping, with a natural frequency of
2^-(A + 1) radians per frame. A jittered source reaches gear 8 after 8,160
frames of RUN, 170 ms at 48 kHz and 185 ms at 44.1 kHz. A clean source stays
in gear 0 or 1.

===== ============ ============== =============== =====================
g     A (line      Period shift   Frames in gear  Natural frequency
      shift)       (d >>> 2g)                     at 48 kHz
===== ============ ============== =============== =====================
0     3            0              32              477 Hz
1     4            2              64              239 Hz
2     5            4              128             119 Hz
3     6            6              256             60 Hz
4     7            8              512             30 Hz
5     8            10             1,024           15 Hz
6     9            12             2,048           7.5 Hz
7     10           14             4,096           3.7 Hz
8     11           16             8,192           1.9 Hz
9     12           18             until a slip    0.93 Hz
===== ============ ============== =============== =====================

A slip is a frequency change that the narrow gears cannot follow. A 1% step
slips about 70 frames after it. The slip drops the timeline back to gear 0
without a restart, so t and R stay continuous and the output loop does not
re-acquire. In the wide gears a rate step is followed directly, and its biased
error keeps the gear.

4.5.4 Tick
~~~~~~~~~~

A tick detected in cycle k takes, in cycle k, the values S_t = ``stamp``, n,
``line``, P, ``stage``, g, the clean flag, ``idle``, ``w_new``, N, t (as
t_frame) and CONTROL.RATIO_OVR. S below is the ring length of that N
(section 3.2).

The output period is measured in the same cycle. The first tick after a reset
of either kind only starts a block, so that ``block_count`` reads 1 in cycle
k + 1 and ``block_ticks`` is 0. At a later tick, if ``block_ticks`` is 15,
then span = ``block_count``, ``span_valid`` = 1 and a new block starts in the
same way. Otherwise ``block_ticks`` is incremented. While the output-path
reset is asserted, ``block_ticks`` = 0 and ``span_valid`` = 0, and the next
tick only starts a block, because the output rate may have changed.

The tick then updates the loop in the steps below, in their order. The cycles
in which the results appear are listed below. D is the re-centre distance of
the frame started by this tick (section 6.2).

================================================ ==========================
Event                                            Cycle
================================================ ==========================
``stopped`` takes its new value                  k + 2
D formed by the scheduler                        by k + 2
D read by the estimator (step 1)                 k + 39
RATIO_OVR and PHASE_OVR registers read           k + 39
R_ext and ef take their new values               k + 39
t, ``acquired``, LOCK and ``quiet`` take theirs  k + 40
R_ext takes the ratio of step 6 (acquisition)    k + 73
DL takes its new value (acquisition)             k + 75
t takes its new value (acquisition)              k + 76
================================================ ==========================

0. Stopped source. ``stopped`` = 1 if ``taken`` is 1 and
   32 ``idle`` >= P8 (8 input periods, with P8 as in step 4), or if
   ``span_valid`` was 0 before this tick and RATIO_OVR is 0, else 0. The
   window check of the frame started by this tick treats ``stopped`` = 1 as
   an invalid window. ``idle`` saturates above the largest limit, so
   ``stopped`` stays 1 until a frame is taken. It is used in place of E,
   which turns negative 2^31 cycles (18.7 s) after the last frame. The rule
   also holds in MEASURE, and in EMPTY after a late frame, with the P of the
   last run, which a restart of the timeline keeps, so that a source that
   pauses, sends a few frames and stops is muted as well.

1. Override. If CONTROL.RATIO_OVR is set, then
   R = clamp(RATIO_OVR, 0x0555_5555, 0x4000_0000), R_ext = R << 16, LOCK = 0
   and quiet = 0. If ``ovr_active`` is 0, the position is anchored::

       t = ((w_new - D) mod 2^16) << 28 | PHASE_OVR[27:0]

   else t = (t + R) mod 2^44. Then ``ovr_active`` = 1, and the tick ends.

2. Leaving override. If ``ovr_active`` is 1, then ``ovr_active`` = 0 and
   ``acquired`` = 0.

3. Loop not running. If ``stage`` is not RUN or ``span_valid`` is 0, then
   t = (t + R) mod 2^44, LOCK = 0 and quiet = 0, ``acquired`` = 0 if
   ``span_valid`` is 0, and the tick ends.

4. Measured position. The time since the predicted stamp is divided by the
   period::

       E  = ((S_t << 16) - line) mod 2^48              signed 48 bits
       E8 = E >>> 8
       P8 = P >> 16                                    Q16.8, 24 bits
       u  = floor(|E8| 2^16 / P8)                      19 bits
       u  = 2^19 - 1                                   if |E8| >= 8 P8
       q  = ((n << 28) + (u << 12)) mod 2^44           if E8 >= 0
       q  = ((n << 28) - (u << 12)) mod 2^44           if E8 < 0

   The saturated u marks a source that has stopped. The division is the top
   19 bits of a restoring division of \|E8\| 2^28 by P8 in 31 steps.

5. Error. e is taken as a signed 44-bit value::

       e = (q - ((DL mod 2^16) << 28) - t) mod 2^44

6. Acquisition. If ``acquired`` is 0 or \|e\| >= 2^31 (8 samples), then
   ``acquired`` = 1, LOCK = 0, quiet = 0 and ef = 0. R is taken from the
   periods. R = 0x4000_0000 if (span << 1) >= P8. Otherwise
   R = clamp(floor(span 2^32 / P8), 0x0555_5555, 0x4000_0000), by the same
   31-step division. Then, with T the tap count of this R (section 4.2)::

       R_ext = R << 16
       DL    = floor((S - T) / 2)
       t     = (q - ((DL mod 2^16) << 28) + R) mod 2^44

   and the tick ends. Taking R from the periods keeps a format change from
   leaving R at the old stream's value. For example, after a change from 8
   channels at 192 kHz to 32 channels at 48 kHz, R = 2 would give T = S, and
   no window would be valid. DL is the D of the frames that run this R, and
   it is held while the loop tracks, so that a T that moves by one around
   R = 2 does not move the target. The R added to t places it at the
   position of the next frame, which uses it.

7. Tracking. The ratio, the position and the filtered error are updated::

       R_ext = clamp(R_ext + (e << 2), 0x0555_5555 << 16, 0x4000_0000 << 16)
       R     = R_ext >> 16
       t     = (t + R + (e >>> 6)) mod 2^44          with the new R
       ef    = ef + ((e - ef) >>> 6)

8. Lock, on the new ef. If \|ef\| >= 2^27 (1/2 sample), or if g < 8 and the
   source is not clean, then LOCK = 0 and quiet = 0. Else, if
   \|ef\| < 2^24 (1/16 sample), quiet = min(quiet + 1, 64), and LOCK = 1 when
   quiet reaches 64. Else quiet = 0.

In Q16.28 terms the gains are (Kp, Ki) = (6, 14) at every tick. The gains do
not narrow after LOCK. The timeline removes the stamp jitter before the
measurement, and narrower gains made LOCK toggle when it set while R was still
off by more than 1/16 sample per 1,024 ticks. R_ext keeps the integral path
exact down to 2^-44. With a 32-bit R, a narrow integral term such as e >>> 22
is zero for every 0 <= e < 2^22, which can leave R up to 1.5e-5 off while t
still tracks.

The frame started by a tick latches R and t as they were before that tick's
update (``param_ratio`` and ``param_pos`` hold them), and the update is used
by the next frame. While CONTROL.RATIO_OVR is 1, ``param_ratio`` is
clamp(RATIO_OVR) within 40 cycles of the setting, and LOCK is held at 0.
Ticks closer than 130 cycles are not supported.

4.5.5 Re-centre, Flush and Reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A re-centre from the window check of the frame started by tick k is applied
after that tick's update::

    t = ((w_new - D) mod 2^16) << 28 | f

w_new and D are those latched by that frame. f is PHASE_OVR[27:0] in override
and t_frame[27:0] otherwise, the fraction that the frame used. Outside
override the re-centre also sets ``acquired`` = 0, LOCK = 0 and quiet = 0. It
does not affect the timeline.

A flush clears the timeline at once (section 4.5.2). Its output-loop part sets
``acquired`` = 0, LOCK = 0 and quiet = 0. A flush in cycles k to k + 39 of a
tick, or k to k + 75 of a tick that acquires, acts after that tick's update,
and any other flush at once. A re-centre of an acquiring tick also follows
its update. R and t keep their values until the first tick after the
timeline runs again, which acquires t and takes R from the periods. The
registers that a flush leaves
(``line``, P, n, g, ``dwell``, df and ``jitter``) are written again before they
are used, because EMPTY sets ``line`` and n, and the start of RUN sets P, g,
``dwell``, df and ``jitter``.

After ``rst_n`` every register holds the reset value of section 4.5.1. The
timeline needs one frame that is not late plus 64 frame periods before its
first measurement, 1.3 ms at 48 kHz. Until then every tick takes step 3 of
section 4.5.4.

After the release of the output-path reset the output period is measured
again (section 4.5.4). Outside ratio override the frames of the first 17
ticks are muted as stopped and re-centred. The 17th tick completes the block
and takes R from the new span. Its own frame is still muted, and its
re-centre makes the 18th tick acquire again with that R, so the 18th frame is
the first at the new ratio. This keeps a change of OUT_CFG.DIV from leaving
the loop on a span of the old rate, or on a block that mixes both rates.

The R and the t of the last frame started can be read in the registers RATIO,
FRAME_POS and FRAME_FRAC.

4.5.6 Ends of the Range
~~~~~~~~~~~~~~~~~~~~~~~

At the ends of the ratio range R_ext is held by its clamp, and the
proportional term alone follows the remaining drift. It does so with a static
error of 64 times the drift per tick. A 192 kHz source into a 48 kHz output
that runs 100 ppm fast drifts 0.0004 samples a frame at R = 4, which leaves e
at about 0.026 sample. LOCK clears when the drift beyond the clamp exceeds
1/128 sample a tick, and the loop re-acquires when it exceeds 1/8 sample a
tick. A 32 kHz source into 96 kHz that runs slow behaves in the same way at
R = 0x0555_5555. These figures follow from the loop equations and were not
simulated.

4.5.7 Figures
~~~~~~~~~~~~~

The figures below are printed by ``python -m model.quality`` in the build's
Python environment (``model/README.rst``, section 2). They hold for
the part, timed from the first audio packet. Each sample of a source bunched
by video lines is reported at the end of its line. Jitter is the standard
deviation of t from the ideal position over the second half of a 1.5 s run,
in input samples, and R error is the largest deviation of R from
fin/fout over the same half. The step run changes the input rate by 1% at
0.5 s and runs to 2.0 s. The step is upward except from 192 kHz, where it is
downward because R would otherwise leave the range. The last two columns
give the largest \|e\| after the step, in samples, and the time from the step
until LOCK sets again. The conversions from 48 and 44.1 kHz run 32 channels,
96 kHz runs 16 and 192 kHz runs 8. In every case LOCK set once and never
cleared in the steady run, the loop acquired once in each run, and the
timeline never restarted.

===================== ============== ========== ======== ======== =========== ===========
Conversion            Source         First LOCK Jitter   R error  Step \|e\|   LOCK again
===================== ============== ========== ======== ======== =========== ===========
48 to 96 kHz +100 ppm even           0.004 s    6.3e-6   7.7e-8   0.26        0.006 s
48 to 96 kHz +100 ppm 1080p60 lines  0.172 s    7.6e-5   4.7e-7   0.61        0.171 s
48 to 96 kHz +100 ppm 720p60 lines   0.172 s    4.8e-4   2.7e-6   0.67        0.171 s
44.1 to 48 kHz        even           0.005 s    6.6e-6   7.9e-8   0.47        0.015 s
44.1 to 48 kHz        1080p60 lines  0.188 s    3.2e-5   8.1e-8   0.80        0.187 s
44.1 to 48 kHz        720p60 lines   0.188 s    4.4e-4   4.6e-7   0.89        0.187 s
96 to 48 kHz          even           0.003 s    1.3e-5   1.5e-7   0.97        0.017 s
96 to 48 kHz          1080p60 lines  0.087 s    1.5e-5   1.5e-7   1.05        0.086 s
192 to 48 kHz         even           0.002 s    2.7e-5   3.2e-7   1.90        0.020 s
192 to 48 kHz         1080p24 lines  0.044 s    3.3e-5   5.2e-7   2.09        0.044 s
===================== ============== ========== ======== ======== =========== ===========

Note that a line beat below the timeline bandwidth cannot be told apart from a
drifting source, and it reaches t. With 720p60 lines the beat is 0.72 Hz per
ppm of offset from 48 kHz. An exactly locked source has no beat. In the model,
``model.quality.track`` over 1.5 s from 48 kHz times (1 + offset) into 96 kHz
with 720p60 lines gives the wander of t below, as the standard deviation over
the second half of the run.

========================= ======= ======= ======= =======
Offset from 48 kHz        1 ppm   2 ppm   5 ppm   10 ppm
========================= ======= ======= ======= =======
Wander of t, samples rms  0.024   0.015   0.008   0.004
========================= ======= ======= ======= =======


5 Frame Timing and Throughput
=============================

5.1 Frame Start and Scheduling
------------------------------

A frame tick starts a frame if none is running. In the cycle in which the tick
is detected the scheduler latches N, chan_present, w_new, the count of frames
written since the last flush and CONTROL.MUTE_OFF. A tick in the cycle of a
flush latches a count of 0, since the N of a format change is already in force
then. It also latches the R, t, T, s, G and p_0 that the estimator published
after the previous tick (section 4.5.4). The frame then runs ceil(N/4) slots
of T taps, and the taps of slot 0 issue from the first cycle after the tick. A
tick that finds a frame running, or that comes fewer than 23 cycles after the
cycle of the last frame buffer write of the frame before (section 5.2), is an
overrun. OVERRUN_COUNT is incremented and STATUS.OVERRUN is set, a running
frame completes and no frame starts. The rate loop takes the tick as any
other (section 4.5.4). The serializers then repeat the last complete half
(Interface, section 3.1).

The frame ends with its last frame buffer write, and the core then toggles
``frame_ready`` to the audio domain. All 32 entries are written in each frame.
Channels of N and above in a slot that runs are computed and written as 0. The
entries of slots that do not run are written as 0 in frame cycles 3 to 10,
counting the tick detection cycle as 0.

5.2 Budget
----------

The output period is 115 MHz / 96 kHz = 1,197.9 core cycles at 96 kHz and
2,395.8 at 48 kHz. The scheduler measures it in whole core cycles between the
last two ticks and uses 1,197 until two ticks have been seen. The budget of a
frame is::

    B = measured output period - 24

A frame has ceil(N/4) slots. The first m slots run, where m is the largest
number with m x T + 16 <= B. The other slots are not run, their channels are
muted, and MUTE_COUNT is incremented and STATUS.MUTE_CUT set once for the
frame.

The 24 cycles pay for the crossings at both ends of the frame. The tick is
detected at most 3 core cycles after the audio frame starts (section 8). After
the last write, ``frame_ready`` toggles in 1 cycle and reaches the audio domain
within 3 audio clock periods (122.1 ns, 14.0 core cycles). It must arrive
before the serializers select the next half, one audio clock period (4.7 core
cycles) before the next frame starts. That adds up to 22.7 cycles, rounded up
to 24. The period is measured in whole cycles, so the next tick can come 1
cycle early, and a frame within its budget ends at least 23 cycles before it.

A frame can run past its budget: the first frame after an output-path reset
takes the gap across the reset as its period, and an override ratio beyond
the input limit or I2S at DIV 0 or 1 gives a frame longer than the period
less 24 cycles (section 5.3). If its last write comes fewer than 23 cycles
before a tick, the serializers may have selected the other half, the last
complete one, for that tick's audio frame, and that half is the one the core
writes next. Such a tick is therefore an overrun (section 5.1). The
serializers repeat the last complete half, and the next tick starts its
frame in the half that they are not sending.

After an output-path reset the serializers select a half at the release, and
the first tick follows within one audio frame, so nothing in the budget keeps
the completion of a frame that ran at the assertion away from either. The core
therefore holds the release until no frame runs and ``frame_ready`` has not
toggled for 16 core cycles, more than its 14.0-cycle crossing. The half that
the serializers select is then the one completed last, and the first tick
starts its frame in the other half (section 9.2).

FRAME_CYCLES and the testbench figure ``frame_cycles`` count the tick
detection cycle as 0 and end at the cycle in which the last frame buffer write
is presented. A frame of m running slots gives exactly::

    frame cycles = m x T + 16

and a frame in which no slot runs gives 11. At 96 kHz the budget is 1,173
cycles. A 32-channel frame takes 8 slots x 128 taps = 1,024 cycles plus 16,
1,040 in all, which leaves 133 cycles (11%) of margin. The sign-off limit on
the figure is 1,197.

5.3 Operating Points
--------------------

The input limit of 1,536 ksamples/s keeps N x max(1, R) at or below 16 for a
96 kHz output and 32 for 48 kHz. A stretched frame is therefore never longer
than the 32-channel one. The admitted operating points at the highest input rate for
each channel count are listed below. Cycles are slots x T + 16.

========= ====== ======= ===== ===== ====== ======= ======= ===== ===== ==========
fout      N      fin     R     T     slots  cycles  B       S     D     valid
========= ====== ======= ===== ===== ====== ======= ======= ===== ===== ==========
96 kHz    32     48      0.5   128   8      1,040   1,173   256   64    8 to 120
96 kHz    24     48      0.5   128   6      784     1,173   256   64    8 to 120
96 kHz    16     96      1     128   4      528     1,173   512   192   8 to 376
96 kHz    8      192     2     256   2      528     1,173   1,024 384   8 to 760
96 kHz    2      192     2     256   1      272     1,173   1,024 384   8 to 760
48 kHz    32     48      1     128   8      1,040   2,371   256   64    8 to 120
48 kHz    16     96      2     256   4      1,040   2,371   512   128   8 to 248
48 kHz    8      192     4     512   2      1,040   2,371   1,024 256   8 to 504
48 kHz    2      192     4     512   1      528     2,371   1,024 256   8 to 504
========= ====== ======= ===== ===== ====== ======= ======= ===== ===== ==========

fin is in kHz. The stream formats give N of 2, 8, 16, 24 or 32. At all
admitted points the ring is at least twice the window (S >= 2T).


6 Mute Rules and Window Check
=============================

6.1 Output Conditions
---------------------

A channel's frame buffer entry is its computed y only if all of the
conditions below hold. Otherwise the entry is written as 0.

- The channel is below N.
- CONTROL.COEF_VALID was 1 at the start of the frame and is still 1 in the
  sample cycle of the channel's last tap.
- MBIST is not running (section 15.3).
- chan_present[ch] is 1 (Interface, section 2.7).
- The input frames written since the last flush reach back over the whole
  window: at least (w_new - n0) + T of them, with the distance taken as in
  section 6.2.
- The frame's window is valid (section 6.2).
- The channel's slot fitted the budget (section 5.2).

CONTROL.MUTE_OFF = 1, as latched at the start of the frame, is for test and
overrides all conditions except the first. The COEF_VALID and MBIST conditions
are taken with the samples of the channel's last tap, 6 cycles before the
entry is written (section 2.3). If COEF_VALID falls or MBIST starts in
mid-frame, an entry written up to 6 cycles after the change therefore keeps
its computed value, which is a correct output sample, and every later entry
is muted. The generator's reads and its coefficient source follow COEF_VALID
at once (section 15.3).

A frame that started before a flush is computed from the window of the old
stream, as latched at its start (section 5.1). After a format change the
new stream is written in another ring layout, and after the release of the
packet-path reset from index 0, so its samples could land in that window.
The depacketizer therefore discards audio packets from such a flush until
the frame has ended (Interface, section 2.8). The new stream is muted until
its frames cover the whole window, so the discard costs no audio.

The count covers the window, not T + D frames, because a window need not lie
D samples behind w_new. The re-centre of section 4.5.5 sets the position D
behind the w_new of its frame, and about R more frames are written by the
next tick. Under ratio override the distance then drifts with the difference
between R and the true ratio, and in tracking it is DL plus the loop's error.
With T + D frames the oldest taps of such a window would read samples written
before the flush.

6.2 Window Check and Re-centring
--------------------------------

At the start of each frame the scheduler checks the frame's window against
the newest written sample. The window holds the samples n0 - T + 1 to n0. Its
newest sample must lie at least L = 8 samples behind w_new, so that late
packets do not reach it. Its oldest sample must lie at least L samples inside
the ring, so that samples written during the frame do not overwrite it. With
the distance taken as (w_new - n0) mod 2^16, the window is valid if::

    L <= (w_new - n0) mod 2^16 <= S - T - L

w_new is the index of the newest completed frame. It is 0xFFFF from a reset
of the packet path, ``rst_n`` included, until the first frame after it,
which is written at w = 0.

The window is also invalid when the estimator reports a stopped source,
that is when its timeline has taken a frame since the last flush and the tick
comes 8 or more input periods after the last frame taken, or outside ratio
override when the output period has not yet been measured after a reset
(section 4.5.4, step 0). This
holds in tracking and in override. Without this rule a stopped source would
not be muted, because the rate loop re-acquires and keeps the position D
samples behind the last sample written. The limit of 8 input periods lies well
beyond the gaps of HDMI blanking at all input rates.

If the window is not valid the whole frame is muted, STATUS.RECENTRE is set
and the estimator re-centres the position after its update at that tick, as
given in section 4.5.5. Outside override the re-centre also clears the
acquired state.

The re-centre distance is the middle of the valid range::

    D = floor((L + (S - T - L)) / 2) = floor((S - T) / 2)

The scheduler forms D from the N and T latched at the frame start, and it is
negative when T exceeds S. The rate loop aims at its own DL, the D of the
ratio set at its last acquisition (section 4.5.4, step 6).

so that the position can move D - L samples either way before the check fails
again. As a worked example, 48 kHz to 96 kHz with 32 channels has S = 256 and
T = 128, so D = 64 and the window is valid for distances of 8 to 120. The
position may move 56 input samples (1.17 ms) either way. This is far more than
the jitter of HDMI audio packets, which wait for blanking (about 13 us in a
1080p60 line) while an output frame lasts 10.4 us. L is the mute threshold
only, and re-centring on it would leave no margin.

The window check covers a stopped source, a packet-path reset and a ratio out
of range. Note that when T exceeds S - 2L no window is valid and all frames
are muted. That would be the case for a ratio carried over from an earlier
stream whose ring was longer. A format change flushes the history, and the
first tick after the timeline runs again takes R from the measured periods
(section 4.5.4, step 6), which ends the case in tracking mode. Under ratio
override it lasts until RATIO_OVR is changed. At all admitted operating points
of section 5.3, T is at most S/2.


7 Clocks
========

The design has three asynchronous input clocks and one generated clock,
listed below. These names are used in the constraints and the sign-off
limits.

============ ============= ================================ ======================================
Clock        Source        Period                           Domain
============ ============= ================================ ======================================
clk_core     pad, south    8.695 ns (115 MHz), 50 ns shift  all logic not listed below
pkt_clk      pad, west     10.0 ns (100 MHz)                ``pkt_capture``, FIFO write side
aud_clk      pad, east     40.69 ns (24.576 MHz)            serializers, bit clock, frame buffer
                                                            read side
tdm_bclk     port          40.69 ns, timed at divide by 1   TDM port timing
============ ============= ================================ ======================================

The bit rate inside the audio domain is an enable, and no internal clock is
divided. With OUT_CFG.DIV = 0 the bit clock leaves as the inverted
``aud_clk`` through ``clock_inv`` and ``clock_mux``. With DIV above 0 it is a
registered divided signal. The constraints time the divide-by-1 setting, which
is the tightest. In shift mode ``clk_core`` runs at 20 MHz, the test clock
muxes feed the packet and audio domains from it, and ``tdm_bclk`` is held low.


8 Crossings
===========

Signals that cross between clock domains do so by one of the schemes below. The data paths of each crossing are bounded to one core period in the
constraints, with hold not checked.

============================ ==================== ===============================================
Crossing                     Direction            Scheme
============================ ==================== ===============================================
character FIFO               pkt_clk to clk_core  8 entries of 10 bits, Gray pointers, 2-flop
                                                  pointer synchronizers in both directions
frame tick                   aud_clk to clk_core  toggle as bit 0 of slot 0 is launched, 2-flop
                                                  synchronizer and edge detect
frame ready                  clk_core to aud_clk  the core's write half, which toggles at each
                                                  completed frame, 2-flop synchronizer
frame buffer half            clk_core to aud_clk  the complement of the synchronized write
                                                  half, taken at each audio frame start and
                                                  on every ``aud_clk`` edge while the output
                                                  path is in reset
OUT_CFG                      clk_core to aud_clk  static, loaded on every ``aud_clk`` edge
                                                  while the output path is in reset and on
                                                  the first edge after the release
SPI inputs, ``mbist_en``     pin to clk_core      2-flop synchronizer, oversampled
resets                       all                  asynchronous assert, release through a
                                                  2-flop ``reset_sync`` in each domain, and
                                                  ``rst_n`` alone through a second one in
                                                  the audio domain
============================ ==================== ===============================================

The core reads one character a cycle at 115 MHz, which is faster than the
100 MHz write rate. The write pointer reaches the reader within 3 core cycles,
so the FIFO holds at most about four characters, and 8 entries cover the
pessimism of the full flag. If the FIFO is full a character is dropped and
counted in ERR_COUNT.PARTIAL, which cannot happen within the clock ranges of
section 7.

The tick is detected at most 3 core cycles after the toggle, one cycle for
the sampling phase and two for the synchronizer. The core's tick edge detector
is held while the output path is in reset and reloaded from the synchronized
level at release. The release therefore makes no tick.

The frame buffer half written by the core is stable from its ``frame_ready``
toggle until it is written again, at least one output frame later. The audio
side reads it only after the toggle has passed the synchronizer, and its
data paths need no synchronizer. Each of the 64 entries has its own clock
gate. Read port j serves entries 8j to 8j + 7 in TDM8 and entries 2j and
2j + 1 in I2S.


9 Resets
========

9.1 Reset Sources
-----------------

The reset pin ``rst_n`` asserts asynchronously everywhere and is released
through a ``reset_sync`` in each domain. Two register bits reset one path
each, and are held while they are 1. The frame-ready synchronizer and the read
half of the frame buffer take ``rst_n`` alone, through a second ``reset_sync``
in the audio domain, so that they keep the half completed most recently
through an output-path reset. MBIST is not a reset. In test mode each
asynchronous reset is the ``rst_n`` pin, through a bypass in ``reset_sync``
made of one ``sg13g2_mux2_1`` cell. CONTROL.PKT_RESET and CONTROL.OUT_RESET
are gated off by ``test_mode`` before their ``reset_sync``, so no shifted
value can reset a domain. The core's registered copy of the output-path reset
resets to 1, which holds the tick edge detector through the release of
``rst_n``.

No port accepts a transfer while the logic behind it is in reset. The port
behaviour in each reset and the first access after it are given in the
Interface document, section 9.

9.2 Effect in Mid-traffic
-------------------------

What each reset does when it is asserted alone while audio is running is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Resets
     - Effect while held
     - At release
   * - ``rst_n``
     - all domains and registers, both frame buffer halves (to zero)
     - all outputs are 0, characters and SPI transactions are ignored, a
       frame in progress is abandoned
     - registers hold their reset values, STATUS reads 0 until the first
       ticks set RECENTRE (section 4.5.4, step 0), the receiver flushes
       without setting STATUS.FORMAT, N reads 0 until the first audio
       packet, all channels are muted until the input frames written
       cover the window (section 6.1),
       the history contents are kept but unused
   * - CONTROL.PKT_RESET
     - ``pkt_clk`` domain, FIFO read side, ``pkt_assembler``,
       ``depacketizer`` and its write queues
     - no character enters the FIFO, a partial packet and a partial input
       frame are discarded without a count, no new samples are written, N
       and PRESENT read 0, so frames continue and every entry is written
       as 0
     - counts as a format change, so the history is flushed, STATUS.FORMAT is
       set and the rate loop re-acquires. N reads 0 until the first audio
       packet after the release. An island already running at the release is
       ignored until ``pkt_island`` rises again.
   * - CONTROL.OUT_RESET
     - ``aud_clk`` domain, serializers, bit clock, frame buffer read ports
     - ``tdm_bclk``, ``tdm_fs`` and ``tdm_sd`` are 0, no frame tick is made,
       a frame running in the core completes, OUT_CFG is copied into the
       audio domain, the read half follows the half completed most recently
     - the core releases the ``aud_clk`` domain once CONTROL.OUT_RESET is
       0, no frame runs and 16 core cycles have passed since the last
       ``frame_ready`` toggle (section 5.2), so a frame that ran at the
       assertion completes first. No tick is made by the release, the first
       audio frame sends the half completed most recently, and the first
       tick starts the next frame in the other half. The rate loop measures
       the output period again, and outside ratio override the frames of the
       first 17 ticks are muted (section 4.5.5).

The registers, the coefficient banks and the SPI port are not affected by the
two register-driven resets, and the host can always clear them. The packet
input registers have no reset and sample the pins during every reset, so that
an island already running at a release is recognized as running.


10 Modes
========

The three modes are set by pins held static during each mode, as listed
below.

======== =========== ========= ========== =================================================
Mode     test_mode   scan_en   mbist_en   Clocks and function
======== =========== ========= ========== =================================================
func     0           0         0          all clocks at the periods of section 7
mbist    0           0         1          all clocks, banks on their BIST pins, the rest of
                                          the core keeps running (section 15)
shift    1           1         0          ``clk_core`` at 20 MHz only, test clock muxes feed
                                          every domain from it
======== =========== ========= ========== =================================================

Scan uses six chains inserted by the flow, balanced to within one flip-flop
and clocked from ``clk_core``. Chain j (0 to 5) shifts in on ``pkt_data[j]``.
Chains 0 to 3 shift out on ``tdm_sd[0]`` to ``tdm_sd[3]``, chain 4 on
``tdm_fs`` and chain 5 on ``sts_irq``, through muxes selected by ``scan_en``.
No chain ends on the first stage of a synchronizer. ``mbist_en`` is
synchronized on ``clk_core`` and may change at any time (section 15.2).


11 Pins and Pads
================

The die has 16 pad positions on each side, 64 in all. The signal pins are
grouped by interface, and the core supply enters only at six VDD and six VSS
pads placed as on the previous board. The remaining positions hold I/O supply
pads. The assignment by side is listed below.

====== ========================================================== ======= ======= ======= =======
Side   Signals                                                    VDD     VSS     IOVDD   IOVSS
====== ========================================================== ======= ======= ======= =======
West   pkt_clk, pkt_island, pkt_data[8:0]                         1       1       2       1
East   aud_clk, tdm_bclk, tdm_fs, tdm_sd[3:0]                     1       1       3       4
North  spi_sck, spi_cs_n, spi_mosi, spi_miso, sts_irq, sts_lock,  2       2       2       2
       sts_bist_done, sts_bist_fail
South  clk_core, rst_n, test_mode, scan_en, mbist_en              2       2       3       4
====== ========================================================== ======= ======= ======= =======

That makes 31 signal pads, 12 core supply pads and 21 I/O supply pads, 10
IOVDD and 11 IOVSS. The east side, whose six TDM outputs switch 10 pF loads,
has seven I/O supply pads, as has the south side. The pad cells are sg13g2_IOPadIn for inputs, sg13g2_IOPadOut16mA for
the TDM outputs and sg13g2_IOPadOut4mA for SPI and status outputs. The
instance names are ``u_pad_<port>`` (``u_pad_<port>_<bit>`` for a bus bit) for
signals and ``u_pad_vdd_<side><n>``, ``u_pad_vss_<side><n>``,
``u_pad_iovdd_<side><n>`` and ``u_pad_iovss_<side><n>`` for supplies, with
side one of n, s, e and w.


12 Floorplan
============

12.1 Arrangement
----------------

The floorplan follows the data flow from west to east. The packet receiver and
depacketizer form a column beside the west pads. The banks stand in two
columns, west (lanes 0 and 1) and east (lanes 2 and 3). Each lane is a
horizontal strip between its two history banks, whose pins face it. The
coefficient strip with ``coef_generator``, ``rate_estimator`` and
``frame_scheduler`` lies between the coefficient banks at mid-height, where it
is nearest to all twelve banks. The frame buffer and serializers form a column
beside the east pads. SPI and registers lie along the north edge, and MBIST,
clock and reset logic along the south edge.

The nine rows of the two bank columns are listed below from south to north.
The macro pins lie on one long edge, and "pins up" means that edge faces
north.

===== =============================== ===============================
Row   West column                     East column
===== =============================== ===============================
1     history bank 0, pins up         history bank 2, pins up
2     lane 0                          lane 2
3     history bank 4, pins down       history bank 6, pins down
4     coefficient bank 0, pins up     coefficient bank 2, pins up
5     coefficient strip               coefficient strip
6     coefficient bank 1, pins down   coefficient bank 3, pins down
7     history bank 1, pins up         history bank 3, pins up
8     lane 1                          lane 3
9     history bank 5, pins down       history bank 7, pins down
===== =============================== ===============================

Banks are placed with a halo, and the channels between banks get soft
placement blockages at their mouths. Each lane is kept in its strip and the
coefficient logic in the coefficient strip by placement regions. Each lane
strip also holds the depacketizer's write queues of its two history banks;
left free, the queue registers spread over the die and their nets overflowed
the channels beside the bank columns (run route3).

12.2 Strip Heights
------------------

A bank is 784.48 x 191.34 um. The strips are sized from their contents at 53%
utilization. The cell areas used are the kit's scan flip-flop
(sg13g2_sdfrbp_1, 68.9 um2), the delay cell used for hold repair
(sg13g2_dlygate4sd3_1, 16.3 um2) and an average of 14 um2 for other logic
cells. Each bank has 204 pin registers (64 read data, 9 address, 64 data, 64
mask and 3 control) and 280 hold cells (two on each of its 140 inputs). These
are estimates. The strip contents are listed below.

============= ================================= ============= ============
Strip         Item                              Count         Cell area
============= ================================= ============= ============
lane          lane logic                        3,000 cells   42,000 um2
lane          pin registers of 2 banks          408           28,130 um2
lane          hold cells of 2 banks             560           9,140 um2
lane          total                                           79,280 um2
coefficient   generator, estimator, scheduler   5,800 cells   81,200 um2
coefficient   pin registers of 4 banks          816           56,260 um2
coefficient   hold cells of 4 banks             1,120         18,290 um2
coefficient   total                                           155,750 um2
============= ================================= ============= ============

A lane strip is one bank wide and needs 79,280 / 0.53 / 784.48 = 190.7 um,
rounded up to 51 rows of 3.78 um, 192.78 um. The coefficient strip spans both
columns and the channel between them, 1,588.96 um, and needs
155,750 / 0.53 / 1,588.96 = 184.9 um, rounded up to 49 rows, 185.22 um.

12.3 Core and Die
-----------------

The core outline follows from the bank stack, the strips and the edge columns.
The figures are listed below. All are estimates.

=================================== ====================================================== ===============
Item                                Derivation                                             Result
=================================== ====================================================== ===============
bank with halo                      (784.48 + 2 x 10) x (191.34 + 2 x 10) um               170,019 um2
twelve banks with halos                                                                    2.040 mm2
bank stack height                   6 x 211.34 + 2 x 192.78 + 185.22 um                    1,838.8 um
west column                         5,500 cells, 77,000 um2 / 0.53 / 1,838.8 um            79.0 um
east column                         147,340 um2 / 0.53 / 1,838.8 um                        151.2 um
core width                          79.0 + 2 x 804.48 + 151.2 um                           1,839.2 um
north strip                         1,500 cells, 21,000 um2 / 0.53 / 1,839.2 um            21.5 um
south strip                         2,500 cells, 35,000 um2 / 0.53 / 1,839.2 um            35.9 um
core height                         1,838.8 + 21.5 + 35.9 um                               1,896.3 um
core, rounded                                                                              1,840 x 1,900 um
logic cell area                     sum of all strips and columns                          0.753 mm2
utilization                         0.753 / (3.496 - 2.040) mm2                            51.7%
=================================== ====================================================== ===============

The east column holds the 1,536 storage flip-flops of the frame buffer as scan
flip-flops (105,910 um2), 2,464 other frame buffer cells at 10 um2 and 1,200
serializer cells. Because the core is rounded up, the utilization of the core left by banks
and halos comes out slightly below 53%. Between the core and the die edge each
side has the core supply ring with its clearance (60 um), the pad cells
(180 um), the bond pads (70 um) and the seal ring with its offset (70 um), 380
um in all. The die is then 1,840 + 760 = 2,600 um wide and 1,900 + 760 = 2,660
um high, 6.92 mm2. Each side has 1,960 um (north and south) or 2,020 um (east
and west) between the corner cells, against 16 x 80 = 1,280 um of pad cells.
The rest is filled with I/O filler cells. The placed outline is recorded in
``runs/`` and checked by the floorplan check in CI.


12.4 Floorplan as Built
-----------------------

The routed layouts depart from the estimates above in three ways, each
forced by a failed global route (records route0 to route1 in ``runs/``).
The rate estimator, measured at about 10,900 cells, sits in the west band
beside the depacketizer and scheduler, outside the coefficient strip,
because its buses overflowed the strip's ends. The lane strips are sized
from a lane content of 82,000 um2 (the lane, 408 pin registers, their hold
cells, the lane's control registers and the BIST compares of its two banks)
and take the logic that feeds only their registers, since flat synthesis
names only registers. The bands around the bank columns share one depth,
chosen so that the placed cells fill 53% of the core left by banks and
halos. Scan muxes, buffer trees and repair add about 11% to the synthesized
cell area by the end of placement, and the floorplan allows for it.

From route6 on, each driven bank input except the two clocks has an
antenna diode (sg13g2_antennanp, 5.44 um2) in the first row of the strip
beside the bank's pins, 282 a bank, placed and fixed before the first
placement, with the rest of that row kept free of logic during placement.
The diodes are strip content: a lane strip carries those of its two
history banks (3,070 um2) and the coefficient strip those of its four banks,
which gives each strip two more rows. The cells that the trees and repairs
add belong to the group of the strip in which they lie, so that
legalization keeps them in the strip (``runs/route6.rst``). In release 1.3
the lane strips also count 3,000 um2 for the bank input logic and repair
cells that they keep at the bank pins (``runs/bank-inputs.rst``). The measured outcome of each layout is listed below,
from its floorplan log and the floorplan check of its placement.

=============================================  ==============================  ==============================  ==============================
Figure                                         route5, release 1.0 and 1.1     route6, release 1.2             release-1.3
=============================================  ==============================  ==============================  ==============================
Synthesized cell area                          1,098,412 um2                   1,098,478 um2                   1,098,478 um2
Lane and coefficient strips                    200.34 um (53 rows)             207.90 um (55 rows)             215.46 um (57 rows)
Band depth                                     136.08 um                       132.3 um                        124.7 um
Core                                           2,001.1 x 2,165.9 um            1,993.9 x 2,181.1 um            1,978.6 x 2,188.6 um
Die                                            2,740 x 2,900 um (7.95 mm2)     2,730 x 2,920 um (7.97 mm2)     2,710 x 2,920 um (7.91 mm2)
Utilization of the core left by banks, halos   52.7%, against 53%              53.5%, against 53%              53.1%, against 53%
Lane strips, placed                            under 70%                       68.0 to 68.3%                   67.4 to 67.7%
=============================================  ==============================  ==============================  ==============================

The die meets the outline goal of the limits, at most 8.0 mm2. The goal is
derived from the placed cell area with the bank input diodes (1,236,240 um2
on route6) at 53% of the core that banks and halos leave, with route6's pad
ring margins. An earlier goal of 7.70 mm2 came from a placement of 1,123,620
um2, made before the per-bank BIST compares, the lane control registers and
the bank input diodes were added.

13 Power Grid
=============

Core supply enters only at the six VDD and six VSS pads. Each supply pad is
strapped on TopMetal1 and TopMetal2 to a core ring on both layers. The kit's
preferred directions set the strap layers. TopMetal1 (0.021 ohm/sq) runs
north to south, toward the four pairs on the north and south edges, and
TopMetal2 (0.0145 ohm/sq) runs east to west. The north-south feed carries most
of the current on the layer with 1.45 times the sheet resistance, which is why the
TopMetal1 straps are the wider ones. Horizontal Metal5 straps cross the banks'
vertical Metal4 supply pins and connect up to TopMetal1, and Metal1
follow-pins feed the standard cell rows.

The static drop is limited to 2% (24 mV) at 1.25 times the virus power. Static
drop scales with current, so the limit is 2 / 1.25 = 1.6% (19.2 mV) at the
virus power that sign-off simulates. The design is flat, and this budget
belongs to the on-die grid from the supply pads in.

The grid is sized from an estimate of the virus power. The twelve banks at
115 MHz and about 75 pJ an access draw 103.5 mW, and the logic is estimated
at 40 mW. That gives 143.5 mW, 120 mA per rail, or 34 mA/mm2 over the core. A
TopMetal1 strap of width w at pitch p, fed from both ends over the core height
H = 1.9 mm, drops at most J p H^2 R_sq / (8 w) = 0.32 mV x p/w. Half of the
19.2 mV is given to these straps, and the rest to the rings, vias and lower
layers, which needs p/w of 29 or less on average. The lane strips lie far
from the east and west pairs, and the banks block Metal1 to Metal4 around
them. The grid is therefore twice as dense over the lanes, with via stacks placed
between the 64-bit bank buses. These figures are estimates. The IR maps of
both rails, before and after the hot-spot work, decide.

The grid as built is listed below. Each crossing of a TopMetal1 strap with a
Metal1 rail drops a via stack through Metal2 to Metal5, so denser TopMetal1
straps cost the lower layers' tracks: 12 um straps on a 60 um pitch left
global routing 27,000 gcell edges short, and 4 um on 45 um nearly doubled
the overflow of 8 um on 90 um. The extra straps lie in the middle of a gap
of the base pattern, so that none comes within the layer's spacing of a
strap of the other net, where the grid generator drops it without a
message. The two rings are 5 um apart, the kit's recommended space
(rule TM2.bR) beside a TopMetal2 line wider than 5 um over a parallel run
of more than 50 um, which the north and south sides of the rings are.

=====================  ==================================================
Item                   As built
=====================  ==================================================
Core ring              TopMetal2 and TopMetal1, 12 um, 5 um apart
TopMetal1 straps       8 um at a 90 um pitch, north to south, and one
                       extra strap of each net over the channel between
                       the bank columns
TopMetal2 straps       6 um at a 90 um pitch, east to west, and one extra
                       strap of each net either side of the middle of each
                       row of lane strips
Bank grids             Metal5, 3 um at a 24 um pitch, to TopMetal1
Pad feeds              two 25 um feeds a supply pad. VSS feeds and the
                       east and west VDD feeds run on TopMetal1 (north and
                       south) or TopMetal2 (east and west) across both
                       rings. The north and south VDD feeds run on
                       TopMetal2 from the pad pin into the outer ring.
=====================  ==================================================

The maps of route4 showed two faults of the earlier grid. Its north and
south VDD feeds started from a TopMetal2 patch over the pad pin that ended
6 um outside the pad. On the north edge the core lies 3 um closer to the
pads, so the patch came 1.6 um from the VDD ring, under the 2 um spacing of
TopMetal2, and the grid generator cut the ring around both north VDD pads.
Those pads then fed nothing, and 45 mA of VDD crossed the coefficient strip
northward. The extra VDD straps of the channel and of lanes 1 and 3 had
also been dropped, because they came within the spacing of a VSS strap.
The feeds are now drawn after the grid, and the extra straps sit in the
gaps. Replacing the power wires of route4's routed database with this grid
and solving with route4's powers gave a worst VDD drop of 5.30 mV against
10.78 mV (an estimate). Sign-off measured the drops listed below at virus
power; the maps are in ``runs/`` (route4 before; route5 and release-1.0
after, with the same figures; release-1.3 on its own layout and power).

======  ==============================  ==============================  ==============================
Rail    route4 (before)                 route5 and release-1.0 (after)  release-1.3
======  ==============================  ==============================  ==============================
VDD     10.78 mV (0.90%), north half,   6.44 mV (0.54%), south edge,    4.87 mV (0.41%), at (1,907,
        step at y = 1,455 um            no step                         733) um
VSS     8.01 mV (0.67%), south half     7.75 mV (0.65%), south edge     6.87 mV (0.57%), at (1,410,
                                                                        714) um
======  ==============================  ==============================  ==============================

The south VSS pads still deliver about half the current of the north ones
in the solver, and the cause was not found in the drawn feeds.

14 Timing Budgets
=================

14.1 Packet Bus
---------------

The packet bus arrives 1.0 to 6.5 ns after ``pkt_clk`` at the pins, in a
10.0 ns period. That leaves 3.5 ns for the data pad, the capture setup and the
0.3 ns setup uncertainty, beyond the clock pad and tree. For hold at the fast
corner, the 1.0 ns must cover the ``pkt_clk`` insertion from its pad to the
capture registers, plus their hold time and the 0.05 ns hold uncertainty. The
capture registers are therefore placed at the west pads, and the ``pkt_clk``
tree is kept under 1 ns of insertion, so that no delay cells are needed on the
data.

14.2 TDM Outputs
----------------

The TDM outputs change on the falling edge of the bit clock and the DSP
samples them on the rising edge, half a bit period later. The data must be
valid at the pins within 40% of the bit period after the falling edge, into
10 pF, which leaves 50% - 40% = 10% of the period as setup at the DSP. The
output delay in the constraints is therefore 10% of the period, 4.07 ns at
the 40.69 ns bit period of DIV = 0. Data and ``tdm_bclk`` leave through the
same type of output pad into the same load, and the pad delay largely cancels.
With DIV above 0 the data and the bit clock are launched by the same
``aud_clk`` edge from registers, and the bit period is at least 81.4 ns.

14.3 SPI
--------

SPI inputs are synchronized and oversampled on ``clk_core``. The rising edge
of SCK passes the input pad and reaches the first synchronizer stage within
the 5.0 ns that the constraints allow. It waits up to one core period for its
sampling edge and passes the second stage at the next edge, and the MISO
register shifts, or loads D31 from the read value, at the edge after that.
Every bit therefore leaves the MISO register at most three core periods after
SCK reaches the first stage. The constraints bound the MISO register's clock
pin to the pin at 8.0 ns, which holds the pad into 5 pF. The two registers lie
on the same clock tree, so the clock skew target of 0.6 ns covers the
difference of their clock arrivals. ``spi_miso`` therefore changes at most
5.0 + 3 x 8.695 + 0.6 + 8.0 = 39.7 ns after the SCK edge at the pin, against
the 50 ns SCK period at 20 MHz, after which the host samples on the next rising
edge. The earliest change is after two core periods and the pad delays, about
20 ns, which is the host's hold margin. A level on SCK must last two core
periods (17.4 ns) to be seen for sure, which sets the minimum high and low
time of SCK at 20 ns.

14.4 Core Clock
---------------

The ``clk_core`` tree has a skew target of 0.6 ns and an insertion delay
target of 3.5 ns from the pad. The flow builds it level by level, so that
every register sees the same count of stages. A trunk of three repeaters runs
from the south pad to the core centre, and an H-tree of four levels feeds 183
taps at the centres of sixteen tiles. Below a tap, cluster buffers drive middle
buffers, which drive leaves of up to eight registers. A clock gate takes the
place of a middle buffer and drives leaves of its own, and a gate whose
registers lie apart is copied, one copy for each group of up to three close
leaves. Delay cells at the roots of early branches then bring every branch
to the latest one. The trunk, H-tree, tap and cluster nets carry a rule of
twice the width and spacing, and the detailed router takes every clock net
ahead of the signal nets.

The budget below is read on release 1.3's routed tree at the slow corner,
from extracted parasitics. Each delay is the median of its stage.

=====================================  =============  ============
Stage                                  Count          Delay, ns
=====================================  =============  ============
pad input, to the first repeater       1              0.14
trunk repeaters (sg13g2_buf_16)        3              0.44
H-tree root and branches (buf_16)      4              0.81
tap (sg13g2_buf_16)                    1              0.20
cluster buffer (sg13g2_buf_16)         1              0.17
middle buffer or clock gate            1              0.18
leaf (sg13g2_buf_8, or buf_4 gated)    1              0.16 to 0.22
delay cells on early branches          1 to 4         0.12 each
total, earliest and latest register                   2.40 to 2.78
=====================================  =============  ============

On release 1.5's tree the skew was 0.40 ns at the slow corner (0.15 ns at
the fast corner). On release 1.6's, laid out by the same flow from the RTL
of this document, it is 0.38 ns at the slow corner (0.22 ns at the fast
corner), which leaves 0.22 ns of the target. Repairs and routing add to the
skew left after the delay cells at the tree stage, since the estimates of
the tree stage read each clock stage up to 0.05 ns slower than extraction,
and not alike on every branch. The tree builder's own trees on this
floorplan had 17 to 21 levels and reached clock gates up to 1.3 ns before
their last register, and they missed both figures at the slow corner
(``runs/clock-tree.rst``).

The tightest core paths are the bank reads. At
the slow corner the macro's clock-to-output is at most 6.6 ns, or 6.93 ns with
the 5% late derate. With the 0.261 ns setup uncertainty and about 0.15 ns of
register setup, 1.35 ns of the 8.695 ns period remain for the wire to the
read-data register (estimate). The bank clock and its read-data registers
share a leaf, which keeps the skew between them small.

14.5 Uncertainty and Derates
----------------------------

The uncertainty of each clock is listed below. Each mode is timed at the
slow corner (1.08 V, 125 C) for setup and at the slow and fast corners for
hold, with 5% on-chip variation on cells and nets.

============ ================== ===============
Clock        Setup uncertainty  Hold
============ ================== ===============
clk_core     0.261 ns (3%)      0.05 ns
clk_core     1.5 ns (shift)     0.05 ns
pkt_clk      0.3 ns (3%)        0.05 ns
aud_clk      1.221 ns (3%)      0.05 ns
tdm_bclk     1.221 ns (3%)      0.05 ns
============ ================== ===============


15 Memory BIST
==============

15.1 Algorithm
--------------

``mbist_controller`` runs March C- on all twelve banks in parallel at the core
clock. The elements are::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

A pass is 10 operations on each of the 512 addresses, 5,120 cycles or
44.5 us. With CONTROL.BIST_PATTERN = 0 the "0" word is all zeros. With
BIST_PATTERN = 1 it is an address-dependent word, so that consecutive words
differ in about half their bits::

    x    = (a * 16'h9E37) mod 2^16             a = 9-bit word address
    P(a) = {x, ~x, {x[7:0], x[15:8]}, x ^ 16'h5A5A}

The concatenation puts x in bits [63:48]. For example, P(1) is
0x9E37_61C8_379E_C46D. The "1" word is the complement of the "0" word. The
March repeats while ``mbist_en`` stays high. CONTROL.BIST_PATTERN is taken
once, when a run starts, and holds for the whole run. BIST_DONE sets after the
last compare of the first complete pass. BIST_FAIL is sticky on any
miscompare. Both clear when a run starts and at ``rst_n``.

Each ``sram_bank`` wrapper compares its own read data. The controller sends
the seed, pattern and invert bits of a read with it, and the wrapper forms the
expected word from them beside the macro and registers one miscompare flag.
The twelve flags are joined in two registered levels, four banks to a group
and then the three groups. Each controller port register still drives the
BIST input registers of all twelve wrappers, but no compare logic lies on a
path from the controller to the banks. The stages of one read are listed below, counted from the cycle in
which the controller's port registers hold it.

====== ===================================================
Cycle  Stage
====== ===================================================
r      controller port registers
r + 1  bank input registers
r + 2  macro access
r + 3  bank read-data register, compare
r + 4  miscompare flag of the bank
r + 5  miscompare flag of its group of four banks
r + 6  miscompare flag of all twelve banks
r + 7  BIST_FAIL, or BIST_DONE after the last read of a pass
====== ===================================================

A miscompare therefore sets BIST_FAIL 7 cycles after its read leaves the
controller, and BIST_DONE follows the last read of the first pass by 7 cycles.
A read still in flight when ``mbist_en`` falls can set BIST_FAIL up to 7
cycles after the last March operation, and BIST_DONE as well if it is the
last read of a pass. A new run starts no earlier than cycle r + 7 of the last
operation of the previous run, in which that read has reached the status, so
BIST_DONE and BIST_FAIL read 0 from the next cycle. If the synchronized
``mbist_en`` rises again before then, the run waits.

The MBIST check on the synthesized netlist gives the figures below, with
``mbist_en`` raised 31.95 us into the run.

============================================== ===============================
Case                                           Status after ``mbist_en`` rose
============================================== ===============================
All banks good                                 ``sts_bist_done`` at 44.63 us
History bank 3, bit 17 of word 300 stuck at 1  ``sts_bist_fail`` at 9.79 us
============================================== ===============================

15.2 Switching the Banks
------------------------

The macro allows no functional access in the cycle before or after a change
of ``A_BIST_EN``. When a run starts, the controller stops functional bank
accesses (the wrappers hold the functional ``A_MEN`` low). At the macro pins
the functional ``A_MEN`` is low for at least one full cycle before
``A_BIST_EN`` rises on all twelve banks. When ``mbist_en`` falls, the
controller finishes the current operation. After a cycle in which the BIST
``A_MEN`` is low, ``A_BIST_EN`` falls, and functional access resumes one
cycle later.

15.3 The Core during MBIST
--------------------------

While MBIST runs, the lanes, scheduler, coefficient generator, serializers and
packet input keep running. Functional bank accesses are suppressed. History
writes are taken from their queues as usual and dropped at the banks. Each bank's read-data register
captures ``A_DOUT`` in each cycle and delivers the BIST read data to whatever
consumes it. The lanes take it as history samples and the coefficient
generator as coefficient words.

The coefficient source in all modes is as follows. With COEF_VALID = 1 the
generator reads the coefficient banks. With COEF_VALID = 0 and MUTE_OFF = 1 it
issues no read and uses the read-data registers as they are, which hold BIST
data during MBIST. With both at 0 all coefficients are 0.

Frames computed during MBIST carry test data. From the start of a run until
the banks are released, every frame buffer entry is written as 0 unless
MUTE_OFF is 1, so that BIST data reach the pins only in test. The condition
is taken with the samples of the last tap, so an entry written up to 6 cycles
after the start keeps its computed value (section 6.1).

At the end of MBIST the coefficient banks hold test data. One pulse at the
end clears CONTROL.COEF_VALID and the frame's copy of it in the same cycle,
sets STATUS.COEF_LOST and flushes the history as a format change. The common
enable of the lanes is therefore 0 from the cycle in which the banks are
released, and no entry is computed from BIST data. A host write that sets COEF_VALID in the same cycle
loses. The output stays muted until the host has reloaded the coefficients
and set COEF_VALID again.


16 Power Virus
==============

The power virus is the testbench run ``+test=virus``, which keeps all lanes,
banks and I/O at full rate. Its activity is the workload of the power and IR
sign-off. Functional traffic reaches only three of the twelve banks in a cycle
(two history reads and a coefficient read). The virus therefore runs in mbist
mode.
The configuration is listed below.

======================== ===================================================
Setting                  Value
======================== ===================================================
``mbist_en``             1, March C- on all twelve banks every cycle
CONTROL.BIST_PATTERN     1, address-dependent words
CONTROL.MUTE_OFF         1
Coefficients             loaded or not
Input                    32-channel 3D Audio Sample stream at full rate
Output                   TDM8 at 96 kHz (OUT_CFG = 0)
======================== ===================================================

With the address-dependent pattern the lanes multiply words that change in
about half their bits from one address to the next, and the coefficient
generator broadcasts them. The multipliers, accumulators and broadcast then
switch as they do with real audio. MUTE_OFF keeps the outputs toggling. At
75 pJ an access, twelve active banks draw about 103.5 mW against about 26 mW
for the three of functional traffic (estimate). The virus must draw more than
the workload run and more than MBIST alone, and the power of each lane must
exceed its power in the workload run.
