======================
Crowley-ASRC Interface
======================

1 Ports
=======

The part has 31 signal pins, listed below. Each pin passes through a pad cell
instantiated in ``crowley``. Inputs use sg13g2_IOPadIn, the TDM outputs
sg13g2_IOPadOut16mA and the SPI and status outputs sg13g2_IOPadOut4mA. The
supply pads are listed in the Specification, section 11.

================= ===== ===== ======================================= =================================
Port              Dir   Side  Function                                Timing
================= ===== ===== ======================================= =================================
``clk_core``      in    S     core clock                              8.695 ns, 50 ns in shift
``rst_n``         in    S     reset, active low                       asynchronous assert
``test_mode``     in    S     test clocking and resets                static
``scan_en``       in    S     scan shift enable                       static in each mode
``mbist_en``      in    S     memory BIST run                         asynchronous, synchronized
``pkt_clk``       in    W     forwarded packet clock                  10.0 ns
``pkt_island``    in    W     data-island character strobe            1.0 to 6.5 ns after ``pkt_clk``
``pkt_data[8:0]`` in    W     character, scan in on bits 5 to 0       as ``pkt_island``
``aud_clk``       in    E     audio clock                             40.69 ns
``tdm_bclk``      out   E     bit clock                               section 3.2
``tdm_fs``        out   E     frame sync or word select, scan out 4   falling ``tdm_bclk``
``tdm_sd[3:0]``   out   E     serial data, scan out 0 to 3            falling ``tdm_bclk``
``spi_sck``       in    N     SPI clock                               asynchronous, oversampled
``spi_cs_n``      in    N     SPI chip select, active low             asynchronous, oversampled
``spi_mosi``      in    N     SPI data in                             asynchronous, oversampled
``spi_miso``      out   N     SPI data out                            ``clk_core``, section 4.3
``sts_irq``       out   N     interrupt, active high, scan out 5      ``clk_core``
``sts_lock``      out   N     STATUS.LOCK                             ``clk_core``
``sts_bist_done`` out   N     STATUS.BIST_DONE                        ``clk_core``
``sts_bist_fail`` out   N     STATUS.BIST_FAIL                        ``clk_core``
================= ===== ===== ======================================= =================================

The timing column gives the clock of each pin. The packet inputs are given
against ``pkt_clk`` at the pins. Outputs on ``clk_core`` are asynchronous to
the host.


2 Packet Input
==============

2.1 Character Timing
--------------------

Each rising edge of ``pkt_clk`` with ``pkt_island`` = 1 carries one
data-island character. ``pkt_island`` and ``pkt_data`` change 1.0 to 6.5 ns
after the rising edge of ``pkt_clk`` at the pins and are sampled on the next
rising edge. A rising edge of ``pkt_island`` (0 on the previous edge) starts
an island, and its first character is character 0 of a packet. An island holds
1 to 18 packets of 32 characters, back to back. The input registers sample the
pins during a reset too. An island that is already running when the packet
path leaves reset is therefore ignored until ``pkt_island`` next rises.

2.2 Character Bit Mapping
-------------------------

Character k (0 to 31) of a packet carries bit k of the header and two bits of
each of the four subpackets, as listed below.

============== ========================================
Pin            Content of character k
============== ========================================
pkt_data[8]    header bit k
pkt_data[n]    subpacket n bit 2k, for n = 0 to 3
pkt_data[4+n]  subpacket n bit 2k + 1, for n = 0 to 3
============== ========================================

A packet that does not arrive whole is dropped and counted once in
ERR_COUNT.PARTIAL, in the cases below.

- ``pkt_island`` falls before the 32nd character. The count is made as the
  fall is seen at the capture registers.
- A character meets a full FIFO. The rest of that island is refused, and the
  count is made at once.
- A packet completes while the previous one is still being decoded or waits
  for the depacketizer. The new packet is dropped.
- The characters of a packet stop for 16 ``clk_core`` cycles, which happens
  when ``pkt_clk`` stops. The packet is dropped and counted when ``pkt_clk``
  runs again, and characters that follow without an island start are
  ignored.

2.3 Header and Subpacket Layout
-------------------------------

The header has 32 bits and each subpacket 64, in the layout below.

============ ============== =================================================
Block        Bits           Content
============ ============== =================================================
header       0 to 7         HB0, bit 0 is HB0 bit 0
header       8 to 15        HB1
header       16 to 23       HB2
header       24 to 31       BCH parity
subpacket    8j + i         SBj bit i, for j = 0 to 6
subpacket    56 to 63       BCH parity
============ ============== =================================================

2.4 BCH Code and Correction
---------------------------

The parity is the HDMI BCH code with generator x^8 + x^7 + x^6 + 1, computed
over the data bits in transmission order (bit 0 first), 24 for the header and
56 for a subpacket::

    ecc = 0
    for b in data_bits:
        fb  = (ecc ^ b) & 1
        ecc = (ecc >> 1) ^ (0x83 if fb else 0)
    parity bit i = (ecc >> i) & 1

The syndrome is the parity recomputed over the received data bits, XOR the
received parity. The outcome for each block is as below.

- A zero syndrome means no error.
- A syndrome equal to that of a single-bit error at one of the 32 (header) or
  64 (subpacket) positions means that bit is inverted, and BCH_CORRECTED is
  incremented.
- Any other syndrome makes the block uncorrectable. BCH_UNCORRECTABLE is
  incremented and STATUS.BCH_ERR is set.

The single-error syndromes are distinct and non-zero. No double error has a
zero syndrome or that of a single error, and double errors are therefore
reported as uncorrectable. Three errors can be miscorrected.

A single error in a header parity bit counts as corrected. The decoder
takes one block a cycle, header first, through one syndrome table. A packet
is offered to the depacketizer about 6 ``clk_core`` cycles after its 32nd
character, and the counters count every block of a packet, including those of
a packet whose header is uncorrectable.

A packet with an uncorrectable header is dropped. An uncorrectable subpacket
delivers no samples, and its channels are filled as in section 2.7.

2.5 Packet Types
----------------

The corrected HB0 selects the packet type. 0x02 is Audio Sample and 0x0B is
3D Audio Sample. Other packets are ignored without a count. The header fields
of the two types are listed below.

========= ===================== =========================================
Field     Audio Sample          3D Audio Sample
========= ===================== =========================================
HB1[3:0]  sample_present sp0..3 sample_present sp0..3
HB1[4]    layout                sample_start
HB2[3:0]  sample_flat           sample_flat
HB2[7:4]  B0..B3                B0..B3
========= ===================== =========================================

Subpacket n of both types carries two channels, the first and second of a
pair, as below. A present, correctable subpacket with its sample_flat bit set
writes samples of 0 with V, U, C and P at 0 and B from HB2, and its channels
count as present. An absent or uncorrectable subpacket is not carried,
whatever its sample_flat bit. Bn is the block-start flag of both channels of
subpacket n.

======== ==========================================================
Byte     Content
======== ==========================================================
SB0..SB2 first channel's 24-bit sample, SB0 = bits 7:0
SB3..SB5 second channel's 24-bit sample
SB6      {P2, C2, U2, V2, P1, C1, U1, V1}, bit 0 = V1, bit 7 = P2
======== ==========================================================

2.6 History Word
----------------

Each sample is stored with its flags in the history word of the
Specification, section 3.2.

2.7 Input Frames and Channels
-----------------------------

An input frame is one sample instant of all channels. The stream's channel
count N and the channels carried by each subpacket are as below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Stream
     - N
     - Frames
   * - Audio Sample, layout 0
     - 2
     - Each present subpacket (sp_n = 1) is one frame of channels 0 and 1,
       in the order n = 0 to 3.
   * - Audio Sample, layout 1
     - 8
     - One packet is one frame. Subpacket n carries channels 2n and 2n + 1
       if sp_n = 1.
   * - 3D Audio Sample
     - 8 P
     - P (1 to 4) is the packet count of a 3D sample. A frame starts with a
       packet whose sample_start is 1, and packet j (0 to 3) of the frame
       carries channels 8j + 2n and 8j + 2n + 1 in subpacket n.

P is measured at each sample_start packet as the number of packets since the
previous sample_start, counted up to 4. When the stream enters 3D, the last P
is kept as a provisional value (4 after reset), and N = 8P at once. A
sample_start packet at which the measured count differs from P is a format
change, and P and N then take the measured count.

The first frame after the stream enters 3D, and the first after a change of
P, closes only at the next sample_start. Any other frame closes after its
P-th packet, or at the next sample_start if fewer packets came. The groups of
a closing frame whose packets did not arrive are written as zero. A frame
that closes at a later packet than its own last one, or with zero groups, is
late, and the rate estimator starts no period measurement on it
(Specification, section 4.5.2). Packets
after the P-th of a frame, up to the fourth since the sample_start, are
ignored without a count. A 3D packet after the fourth without sample_start is
dropped and counted in ERR_COUNT.PARTIAL, and so are the following ones until
the next sample_start.

A lost 3D packet (uncorrectable header) closes the open frame at once, with
zeros for the lost packet and the packets after it. The depacketizer then
waits for the next sample_start, and 3D packets before it are dropped without
a count. That sample_start is not used to measure P. A 3D frame still open
when the stream changes to Audio Sample packets is abandoned, and the change
flushes the history.

A completed frame writes N samples at the common write index w, a 16-bit
index that advances by one each frame and wraps. A channel of the frame that
was not carried is written as zero with zero flags. That is the case for an
absent subpacket, an uncorrectable subpacket and a lost packet. In layout 0
an uncorrectable subpacket that is present still makes a frame, of zeros,
while an absent one makes no frame. ERR_COUNT.FILLED counts one for each
sample written as zero because it was not carried, absent subpackets of
layout 1 and 3D frames included. Samples of a present, correctable flat
subpacket are carried and are not counted.

chan_present[c] is 1 for a channel c below N if its sample was carried in
this frame in a correctable subpacket. It is latched for each frame and can
be read in PRESENT. After a lost 3D packet (uncorrectable header) the frame is
completed zero-filled, and the depacketizer waits for the next sample_start.
An Audio Sample packet with an uncorrectable header makes no frame, and all
channels skip that sample instant together. A frame counts as completed for
the rate estimator once all of its samples have left the write queues
(Specification, section 4.5.2).

2.8 Format Changes
------------------

The history is flushed on a format change. That is a change of packet type,
of layout or of the 3D packet count P (section 2.7), the first audio packet
after a reset, the release of ``rst_n`` or of the packet-path reset, and the
end of MBIST. A flush sets the count of written frames to zero, which mutes
all channels until they are refilled (Specification, section 6.1). It also
makes the rate loop re-acquire and sets STATUS.FORMAT. The flush at the
release of ``rst_n`` is the exception and sets no STATUS bit. Two causes in
the same cycle make one flush.

A format change, other than the first audio packet after a reset, moves the
history writes to another ring layout, and the release of the packet-path
reset starts the write index again at 0. If an output frame that started
before the flush is still running, Audio Sample and 3D Audio Sample packets
are discarded until that frame has ended, because their samples could land
in its window. The packet that changes the format is discarded too, and a
sample_start that changes P first closes the frame before it. A discarded
packet writes no sample, is not counted in ERR_COUNT, adds no channel status
bit and does not advance the write index. The BCH corrections of its blocks
are counted as usual, and format changes are still detected. A 3D frame left
open is abandoned, and the stream waits for the next sample_start, which is
not used to measure P. The new stream is muted after the flush in any case
until its frames cover the whole window (Specification, section 6.1), so the
discard costs no audio. The flush at the end of
MBIST keeps the ring layout and the write index, and discards nothing.

STATUS.N reads 0 from a reset of the packet path (``rst_n`` included) until
the first audio packet after it, and every channel is muted meanwhile.

2.9 Channel Status
------------------

The C bits of channels 0 and 1 are collected into two blocks of 192 bits.
Every word written for channel 0 or 1 adds one bit, zero-filled words
included. Bit 0 is the C bit of the frame with B = 1. When a block completes,
registers CS0_0 to CS0_5 (channel 0) or CS1_0 to CS1_5 (channel 1) are
updated, with bit i of the block in word i/32 at bit i mod 32. A B = 1 before
the block is complete starts a new block, and the incomplete one is
discarded. A flush does not restart the collection. A reset of the packet
path clears the CS registers, and the collection then waits for the next
B = 1.


3 Audio Output
==============

3.1 Frame Buffer Halves
-----------------------

The frame buffer has two halves of 32 entries of 24 bits. The core writes the
half that the audio side is not reading and toggles ``frame_ready`` when a
frame completes. At each audio frame start the audio side selects the half
completed most recently. If no frame completed since the previous audio frame
start, it repeats the last half. After ``rst_n`` both halves are zero.

After CONTROL.OUT_RESET is cleared, the output path stays in reset until no
frame runs in the core and ``frame_ready`` has settled, at most one frame
(Specification, sections 5.2 and 9.2). The first audio frame after the
release then sends the half completed most recently whole, and the first
tick starts the next frame in the other half.

3.2 Bit Clock and Rates
-----------------------

OUT_CFG.DIV divides ``aud_clk`` for the bit clock. Each bit period starts
with a falling edge of ``tdm_bclk``, at which ``tdm_fs`` and ``tdm_sd``
change, and the receiver samples them on the rising edge in the middle of the
period. With DIV = 0, ``tdm_bclk`` is ``aud_clk`` inverted, so its falling
edge is the rising edge of ``aud_clk``. With DIV above 0 it is a registered
signal, low in the first half of each bit period and high in the second. The
rates are listed below for the 24.576 MHz audio clock.

===== ============== =========== =========== ================================
DIV   Bit clock      TDM8 fout   I2S fout    Specified use
===== ============== =========== =========== ================================
0     24.576 MHz     96 kHz      384 kHz     TDM8 at 96 kHz
1     12.288 MHz     48 kHz      192 kHz     TDM8 at 48 kHz
2     6.144 MHz      24 kHz      96 kHz      I2S at 96 kHz
3     3.072 MHz      12 kHz      48 kHz      I2S at 48 kHz
===== ============== =========== =========== ================================

fout is aud_clk / (256 x 2^DIV) in TDM8 and aud_clk / (64 x 2^DIV) in I2S.
The other settings run, but lie outside the operating points of the
Specification, section 5.3. A change between DIV = 0 and a divided bit clock
switches ``tdm_bclk`` on a rising edge of ``aud_clk``, so it makes no
glitch.

3.3 TDM8
--------

With OUT_CFG.MODE = 0 a frame has 8 slots of 32 bit clocks. ``tdm_sd[j]``
carries channels 8j to 8j + 7 in slots 0 to 7. Each slot sends its 24-bit
sample MSB first in its first 24 bit clocks, then 8 zero bits. The content of
bit clock n = 32s + b of a frame is listed below.

======================= ================================== ==========
Bit clock               tdm_sd[j]                          tdm_fs
======================= ================================== ==========
b = 0 to 23             bit 23 - b of channel 8j + s       0
b = 24 to 31            0                                  0
n = 255                 0                                  1
======================= ================================== ==========

Bit clock 255 is b = 31 of slot 7, and its row overrides the one above it.
``tdm_fs`` is 1 only in that last bit clock of a frame, the one before the MSB
of slot 0.

3.4 I2S
-------

With OUT_CFG.MODE = 1 a frame has 2 slots of 32 bit clocks. ``tdm_sd[j]``
carries channel 2j in the left slot and 2j + 1 in the right slot. Channels
8 to 31 are not output. ``tdm_fs`` is the word select, 0 for the left slot and
1 for the right, and it changes one bit clock before the slot's MSB. The
content of bit clock n of a frame is listed below.

========== ================================== ==========
Bit clock  tdm_sd[j]                          tdm_fs
========== ================================== ==========
0 to 23    bit 23 - n of channel 2j           0
24 to 30   0                                  0
31         0                                  1
32 to 55   bit 55 - n of channel 2j + 1       1
56 to 62   0                                  1
63         0                                  0
========== ================================== ==========

3.5 Frame Tick
--------------

The audio frame starts at bit clock 0 of the frame, when the serializers
begin the new frame. The audio domain toggles the frame tick as bit 0 of slot
0 is launched, and the tick starts the computation of the next frame in the
core.


4 SPI
=====

4.1 Transaction
---------------

The SPI port works in mode 0 (CPOL 0, CPHA 0), MSB first, with SCK up to
20 MHz. A transaction is ``spi_cs_n`` low, 8 header bits {RW, A[6:0]}, 32 data
bits and ``spi_cs_n`` high. RW = 1 is a read. A write takes effect in the
``clk_core`` cycle after the 40th SCK rising edge is detected. A read samples
the register in the cycle in which the 8th header bit is detected. A transaction cut short by ``spi_cs_n`` going high early has no
effect. SCK edges after the 40th are ignored until ``spi_cs_n`` goes high. ``spi_miso`` is 0 outside the data phase of a read.

4.2 Bit Timing
--------------

The host drives ``spi_mosi`` after each falling SCK edge and samples
``spi_miso`` on each rising edge. The bits on each rising edge are listed
below.

============== ============================ ============================
Rising edge    spi_mosi, sampled            spi_miso, read only
============== ============================ ============================
1              RW                           0
2 to 8         A6 to A0                     0
9 to 40        D31 to D0 (write)            D31 to D0
============== ============================ ============================

``spi_miso`` shows D31 after the 8th rising edge has been detected, and
D(39 - k) after edge k for k = 9 to 39. After the 40th edge it returns to 0.

4.3 Host Timing
---------------

The timing below is measured at the pins. The derivation of the
``spi_miso`` figures is in the Specification, section 14.3.

=============================================== ========= =========
Parameter                                       Min       Max
=============================================== ========= =========
SCK frequency                                             20 MHz
SCK high time                                   20 ns
SCK low time                                    20 ns
``spi_cs_n`` fall to the first SCK rise         20 ns
40th SCK rise to ``spi_cs_n`` rise              20 ns
``spi_cs_n`` high between transactions          100 ns
``spi_mosi`` setup to SCK rise                  5 ns
``spi_mosi`` hold after SCK rise                10 ns
SCK rise to ``spi_miso`` change                 15 ns     40 ns
=============================================== ========= =========


5 Registers
===========

5.1 Access Types
----------------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes, and so
do the unlisted addresses 0x1F to 0x7F. The access types are as below.

====== =====================================================================
Type   Behaviour
====== =====================================================================
RO     read only, writes are ignored
RW     read and write
WO     write only, reads return 0
W1C    read, and writing 1 clears the bit, writing 0 has no effect
CW     read only count, any write clears the whole register
RC     read only, a read that runs to its last data bit clears it
====== =====================================================================

Counts saturate at 0xFFFF.

5.2 Register Map
----------------

The registers are listed below.

========= =================== ====== ============= ==================================================
Address   Name                Access Reset         Content
========= =================== ====== ============= ==================================================
0x00      ID                  RO     0x4352_4F57   constant
0x01      CONTROL             RW     0x0000_0000   section 5.3
0x02      OUT_CFG             RW     0x0000_0000   section 5.4
0x03      STATUS              mixed  0x0000_0000   section 5.5
0x04      IRQ_EN              RW     0x0000_0000   [7:1] enable of STATUS bit i onto ``sts_irq``
0x05      RATIO_OVR           RW     0x1000_0000   [31:0] ratio in Q4.28 for override
0x06      PHASE_OVR           RW     0x0000_0000   [27:0] fraction of t for override
0x07      RATIO               RO     0x1000_0000   [31:0] R of the last frame
0x08      BCH_CORRECTED       CW     0x0000_0000   [15:0] corrected blocks
0x09      BCH_UNCORRECTABLE   CW     0x0000_0000   [15:0] uncorrectable blocks
0x0A      ERR_COUNT           CW     0x0000_0000   [15:0] PARTIAL, [31:16] FILLED
0x0B      OVERRUN_COUNT       CW     0x0000_0000   [15:0] overrun ticks (section 8)
0x0C      MUTE_COUNT          CW     0x0000_0000   [15:0] frames with cut slots
0x0D      COEF_ADDR           RW     0x0000_0000   [10:0] index of the next point
0x0E      COEF_DATA           WO     none          [17:0] point h[COEF_ADDR]
0x0F      FRAME_CYCLES        RC     0x0000_0000   [15:0] longest frame since the last read
0x10-0x15 CS0_0 to CS0_5      RO     0x0000_0000   channel status block of channel 0
0x16-0x1B CS1_0 to CS1_5      RO     0x0000_0000   channel status block of channel 1
0x1C      PRESENT             RO     0x0000_0000   [31:0] chan_present of the newest input frame,
                                                   0 from a packet-path reset until the first
                                                   frame after it
0x1D      FRAME_POS           RO     0x0000_0000   [15:0] n0 of the last frame started
0x1E      FRAME_FRAC          RO     0x0000_0000   [27:0] fraction of t of the last frame started
========= =================== ====== ============= ==================================================

ERR_COUNT.PARTIAL counts dropped partial packets, dropped 3D packets and
characters dropped at a full FIFO. Each field of ERR_COUNT saturates on its
own. RATIO_OVR holds the value written, and the ratio used is clamped to 1/3
to 4. FRAME_CYCLES holds the most ``clk_core`` cycles from the detection of a
tick to the last frame buffer write of its frame, over the frames since the
last read. A read returns the value sampled at the 8th header bit, and when
it completes the register holds the largest update after that sample, or 0.
A read cut short clears nothing. FRAME_POS and FRAME_FRAC let a test anchor
the position of a frame and predict the following ones. RATIO, FRAME_POS and
FRAME_FRAC show the values that the frame latched, which the estimator formed
at the tick before (Specification, section 4.5.4).

5.3 CONTROL
-----------

The CONTROL fields are listed below.

====== ============== =================================================================
Bit    Field          Function
====== ============== =================================================================
0      PKT_RESET      1 holds the packet path in reset
1      OUT_RESET      1 holds the output path in reset, release in section 5.4
2      COEF_VALID     1 when the coefficients are loaded, cleared by hardware at the
                      end of MBIST
3      RATIO_OVR      1 takes R from RATIO_OVR and the phase from PHASE_OVR
4      MUTE_OFF       1 overrides the mute rules, for test
5      BIST_PATTERN   0 solid background, 1 address-dependent words
====== ============== =================================================================

5.4 OUT_CFG
-----------

OUT_CFG holds [0] MODE (0 TDM8, 1 I2S) and [2:1] DIV. The audio domain loads
it on every ``aud_clk`` edge while the output path is in reset, and on the
first edge after the release. A write at other times is stored and read back,
and takes effect at the next output-path reset.

Because the output rate can change under the output-path reset, the release
restarts the rate loop's measurement of the output period (Specification,
section 4.5.4). Outside ratio override the frames started by the first 17
ticks after the release are muted as for a stopped source. Every entry of
those frames is written as 0, and each of them sets STATUS.RECENTRE.
STATUS.LOCK reads 0 from the first tick until the loop locks again. The 17th tick completes the
measurement block, and the frame of the 18th tick is the first computed at
the new ratio. Under ratio override the measurement restarts in the same way
but mutes no frame.

5.5 STATUS
----------

The STATUS fields are listed below with the event that sets each W1C bit.

====== ============== ====== ================================================================
Bit    Field          Access Set by
====== ============== ====== ================================================================
0      LOCK           RO     rate loop locked
1      RECENTRE       W1C    a frame with an invalid window
2      OVERRUN        W1C    an overrun tick (section 8)
3      MUTE_CUT       W1C    a frame with slots cut by the budget
4      BCH_ERR        W1C    an uncorrectable header or subpacket
5      COEF_LOST      W1C    the end of MBIST
6      COEF_IGNORED   W1C    a COEF_DATA write while COEF_VALID = 1
7      FORMAT         W1C    a flush, except the one at the release of ``rst_n``
13:8   N              RO     current channel count, 0 from a packet-path reset until
                             the first audio packet (section 2.8)
14     BIST_DONE      RO     the last compare of the first complete March pass
15     BIST_FAIL      RO     a miscompare, sticky
====== ============== ====== ================================================================


6 Coefficient Load
==================

The host loads the points h[0] to h[2047] of the prototype (Specification,
section 3.4) as signed Q1.17 values, in this order:

1. Clear CONTROL.COEF_VALID.
2. Write COEF_ADDR = 0.
3. Write COEF_DATA 2,048 times with h[0] to h[2047].
4. Set CONTROL.COEF_VALID.

Each COEF_DATA write stores the point at the index COEF_ADDR and increments
COEF_ADDR, which wraps from 2047 to 0. The loader keeps the previous point. A
write at index j of 1 or more writes word j - 1 = {h[j] - h[j-1], h[j-1]} one
cycle after the write takes effect. The write at index 2047 also writes word
2047 = {0, h[2047]} in the cycle after that. A write at index 0 writes no
word. Both bank writes are done well before the next transaction can end. A load must be made in
ascending order from 0, and any other order leaves the words undefined.

COEF_DATA writes while COEF_VALID = 1 are ignored, leave COEF_ADDR unchanged
and set STATUS.COEF_IGNORED. While COEF_VALID = 0 the coefficient generator
does not read the coefficient banks, and all coefficients are 0 unless
MUTE_OFF is 1, when the generator uses its coefficient read data as it stands
(Specification, section 15.3).

A load takes 2,048 transactions of 40 SCK periods and 100 ns of
``spi_cs_n`` high, 2.1 us each at 20 MHz, or 4.3 ms. Coefficients written
during MBIST are lost, and the load must be repeated after it.

CONTROL.COEF_VALID is taken by each frame at its start. If it is cleared in
mid-frame, the generator stops reading at once, and every entry written after
that is muted unless MUTE_OFF is 1 (Specification, section 6.1).


7 Status and Interrupt
======================

``sts_irq`` is the OR over i = 1 to 7 of STATUS bit i AND IRQ_EN bit i. It is
driven from a ``clk_core`` register and follows the STATUS and IRQ_EN bits
within two ``clk_core`` cycles. It stays high until the host clears the bits
that set it or disables them. ``sts_lock``, ``sts_bist_done`` and
``sts_bist_fail`` show STATUS.LOCK, BIST_DONE and BIST_FAIL in the same way.
BIST_FAIL sets 7 ``clk_core`` cycles after the MBIST controller issues the
read that miscompares, and BIST_DONE 7 cycles after the last read of the
first pass (Specification, section 15.1).

A host that polls reads STATUS, clears the bits it has seen by
writing them back as 1, and reads and clears the counters.


8 Concurrent Requests
=====================

The cases in which requests can meet on one address or resource are listed
below with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - History bank write slot and lane read, same bank, same cycle
     - Cannot happen. A write is made only in a cycle with no scheduled read
       of that bank, and waits in its queue until then.
   * - History write of a sample inside a window being read
     - Cannot happen at the operating points. Within one ring layout the ring
       is at least twice the window, and the window check keeps the window L
       samples inside the ring. After a format change or the release of the
       packet-path reset, audio packets are discarded until the frame that
       was running has ended (section 2.8). A frame that starts in the cycle
       of a flush counts no written frames and is muted.
   * - Coefficient loader write and generator read, same bank
     - Cannot happen. The loader writes only while COEF_VALID = 0, and the
       generator does not read then.
   * - COEF_DATA write while COEF_VALID = 1
     - Ignored. COEF_ADDR is unchanged and STATUS.COEF_IGNORED is set.
   * - SPI write setting COEF_VALID while a COEF_DATA bank write is pending
     - Cannot happen. The bank writes complete within 2 cycles of the
       COEF_DATA write, and a transaction lasts at least 40 SCK periods.
   * - CONTROL write clearing COEF_VALID while a frame is running
     - The generator stops reading the coefficient banks at once. An entry
       written up to 6 cycles after COEF_VALID reads 0 keeps its computed
       value, because the condition is taken with the samples of the last
       tap (Specification, section 6.1). Every later entry of the frame is
       muted, unless MUTE_OFF is 1.
   * - SPI transaction when ``rst_n`` asserts
     - The transaction is lost, and its remaining bits after the release have
       no effect (section 9).
   * - SPI transaction during the packet-path or output-path reset
     - Accepted. The SPI port and the registers are not in those resets.
   * - Hardware clear of COEF_VALID at the end of MBIST and a host write
       setting it, same cycle
     - The hardware clear wins, and COEF_VALID reads 0.
   * - W1C write and a new event on the same STATUS bit, same cycle
     - The event wins and the bit stays 1.
   * - CW write and an increment of the same count, same cycle
     - The count becomes 1. The write clears the old count and the coincident
       increment is kept.
   * - Increment of a count at 0xFFFF
     - The count stays at 0xFFFF.
   * - FRAME_CYCLES read and an update, same cycle
     - The read returns the old maximum, and the register restarts from the
       new value.
   * - FRAME_CYCLES updates during a read of it
     - Kept. When the read reaches its last data bit, the register holds the
       largest update since the read sampled it. A read cut short clears
       nothing.
   * - Frame tick while a frame is running, or fewer than 23 core cycles
       after the last frame buffer write of the frame before
     - Overrun. OVERRUN_COUNT is incremented and STATUS.OVERRUN set, a
       running frame completes, no new frame starts, and the serializers
       repeat the last complete half (Specification, sections 5.1 and 5.2).
   * - ``mbist_en`` rising while a frame is running
     - The frame goes on. From the cycle in which functional bank accesses
       stop, the lanes and the generator take BIST read data and history
       writes are dropped. An entry written up to 6 cycles after the run
       starts keeps its computed value (Specification, section 6.1). Every
       later entry is written as 0 until MBIST ends, unless MUTE_OFF is 1.
   * - ``mbist_en`` falling during a March operation
     - The operation completes, and the banks return to functional use as in
       the Specification, section 15.2. The history is flushed, COEF_VALID is
       cleared and STATUS.COEF_LOST is set. No entry is computed from BIST
       data after the banks are released, unless MUTE_OFF is 1.
   * - ``mbist_en`` rising again within 7 cycles of the last March operation
     - The new run waits until the last read of the previous run has reached
       STATUS, 7 cycles after the operation (Specification, section 15.1).
       That read can set BIST_DONE or BIST_FAIL. Both clear when the new run
       starts.
   * - CONTROL write changing BIST_PATTERN during MBIST
     - Stored, and taken at the next run. The running March keeps the pattern
       that it started with.
   * - COEF_DATA write during MBIST
     - The bank write is lost. The load must be repeated after MBIST.
   * - Output-path reset while a frame is running in the core
     - The frame completes and toggles ``frame_ready``. After the release the
       first audio frame sends the half completed most recently. The frames
       of the first ticks after the release are muted outside ratio
       override, as given in section 5.4.
   * - Output-path reset while the tick toggle is 1
     - No tick is made at the release. The first tick is at the first audio
       frame start after the release.
   * - Packet-path reset while a packet is arriving
     - The partial packet and the partial input frame are discarded without a
       count. A packet not yet offered to the depacketizer is discarded too,
       and whether its blocks are counted is free. The release is a format
       change.
   * - ``pkt_island`` falling before the 32nd character
     - The partial packet is dropped and counted in ERR_COUNT.PARTIAL.
   * - A packet completing while the previous one is still held
     - The new packet is dropped and counted in ERR_COUNT.PARTIAL.
   * - A character meeting a full FIFO
     - The packet is dropped and counted once in ERR_COUNT.PARTIAL, and the
       rest of the island is refused.
   * - Full history write queue
     - The depacketizer waits. The packet input keeps running, and the FIFO
       and the packet rules above apply.
   * - Two flush causes in the same cycle
     - One flush.
   * - Flush during the update of a tick
     - The flush acts on the rate loop after that tick's update
       (Specification, section 4.5.5).
   * - RATIO_OVR or PHASE_OVR written while override is on
     - The registers are read in cycle k + 39 of each tick k. A new ratio is
       used in the position update of the next tick that reads it and by
       every frame that starts 40 or more cycles after the write. RATIO shows
       the R of each frame. A new phase is used at the next re-centre.
   * - OUT_CFG written while OUT_RESET = 0
     - Stored, and taken at the next output-path reset. OUT_CFG must not be
       written from the write that clears OUT_RESET until the output path
       has left reset, at most one frame later (section 3.1).


9 Ports in Reset
================

No port accepts a transfer while the logic behind it is in reset. The
behaviour of each port during each reset, and its first access after the
release, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 33

   * - Port
     - ``rst_n`` low
     - PKT_RESET
     - OUT_RESET
     - First access after release
   * - packet input
     - ignored
     - ignored
     - accepted
     - the ``pkt_clk`` domain leaves reset 2 ``pkt_clk`` edges after the
       release. The first character that can be accepted is the one sampled
       on the first edge after that. It starts an island only if
       ``pkt_island`` was 0 on the edge before, which the input registers
       sample during reset too. An island already running is ignored until
       ``pkt_island`` rises again.
   * - SPI
     - ignored
     - accepted
     - accepted
     - a transaction whose first SCK rising edge is detected after the
       release. A ``spi_cs_n`` that is already low at the release is taken as
       the start of a transaction. A transaction that had SCK edges before the
       release cannot reach its 40th bit and has no effect.
   * - TDM outputs
     - 0
     - running
     - 0
     - the first bit period after the ``aud_clk`` domain leaves reset, 2
       ``aud_clk`` edges after the release, is bit clock 0 of a frame. The
       core releases OUT_RESET to that domain once no frame runs and 16
       core cycles after the last frame completed (section 3.1). That
       frame has no frame sync before it, and a receiver aligns on the frame
       sync at its end. With DIV above 0, ``tdm_bclk`` first rises half a bit
       period before the falling edge that opens bit clock 0, with ``tdm_fs``
       and ``tdm_sd`` at 0. After OUT_RESET the first frames computed are
       muted outside ratio override, as given in section 5.4.
   * - status outputs
     - 0
     - running
     - running
     - the first ``clk_core`` cycle after the release
