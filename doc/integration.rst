========================
Crowley-ASRC Integration
========================

Crowley-ASRC is a complete die of 2,710 x 2,920 um (release-1.7) with its
own pad ring, seal ring and fill. It takes decoded HDMI data-island
characters on a 9-bit bus with a forwarded clock, converts up to 32 audio
channels to the rate of the audio clock and sends them on four TDM8 or I2S
lines. A host configures it over SPI. The core runs from 1.2 V (1.08 to
1.32 V over the timed corners) and the pads from 3.3 V.

Every figure below names the run it comes from. release-1.7 is the
``make signoff`` run of release 1.7 (``runs/release-1.7.rst``), and
release-1.6 that of release 1.6 (``runs/release-1.6.rst``). Figures
taken from its views were read with ``scripts/pin_timing.py`` and
``scripts/pinout_tables.py``. Its sign-off ended SIGNOFF PASS, and what is
left open is listed in section 11.


1 Pinout
========

The die has 16 pad positions on each side, 64 in all: 31 signal pads, 12
core supply pads and 21 I/O supply pads. Positions are numbered from south
to north on the west and east sides, and from west to east on the north and
south sides. Every pad cell has a 70 x 70 um bond pad outside it, and the
coordinates are those of the bond pad centre, from the lower left corner of
the die. The pins of the abstract view lie on TopMetal2 over the bond pads.
The tables are written by ``scripts/pinout_tables.py`` from the
``crowley_pads.txt`` that ``make views`` wrote for release-1.7. The pads
keep the order and names of release 1.1, and their positions follow the die
of 2,710 x 2,920 um.

The west side carries the packet bus, listed below.

=====  =================  ====================  ==========  ==========
Pad    Net                Cell                  x (um)      y (um)
=====  =================  ====================  ==========  ==========
W1     IOVDD              sg13g2_IOPadIOVdd          105.0       391.0
W2     ``pkt_data[0]``    sg13g2_IOPadIn             105.0       534.0
W3     ``pkt_data[1]``    sg13g2_IOPadIn             105.0       676.0
W4     ``pkt_data[2]``    sg13g2_IOPadIn             105.0       819.0
W5     ``pkt_data[3]``    sg13g2_IOPadIn             105.0       961.0
W6     VDD                sg13g2_IOPadVdd            105.0     1,104.0
W7     ``pkt_data[4]``    sg13g2_IOPadIn             105.0     1,246.0
W8     ``pkt_clk``        sg13g2_IOPadIn             105.0     1,389.0
W9     ``pkt_island``     sg13g2_IOPadIn             105.0     1,531.0
W10    VSS                sg13g2_IOPadVss            105.0     1,674.0
W11    ``pkt_data[5]``    sg13g2_IOPadIn             105.0     1,816.0
W12    ``pkt_data[6]``    sg13g2_IOPadIn             105.0     1,959.0
W13    ``pkt_data[7]``    sg13g2_IOPadIn             105.0     2,101.0
W14    ``pkt_data[8]``    sg13g2_IOPadIn             105.0     2,244.0
W15    IOVSS              sg13g2_IOPadIOVss          105.0     2,386.0
W16    IOVDD              sg13g2_IOPadIOVdd          105.0     2,529.0
=====  =================  ====================  ==========  ==========

The north side carries SPI and the status outputs, listed below.

=====  =================  ====================  ==========  ==========
Pad    Net                Cell                  x (um)      y (um)
=====  =================  ====================  ==========  ==========
N1     IOVDD              sg13g2_IOPadIOVdd          385.0     2,815.0
N2     ``spi_sck``        sg13g2_IOPadIn             514.0     2,815.0
N3     ``spi_cs_n``       sg13g2_IOPadIn             643.0     2,815.0
N4     VDD                sg13g2_IOPadVdd            773.0     2,815.0
N5     ``spi_mosi``       sg13g2_IOPadIn             902.0     2,815.0
N6     ``spi_miso``       sg13g2_IOPadOut4mA       1,032.0     2,815.0
N7     VSS                sg13g2_IOPadVss          1,161.0     2,815.0
N8     IOVSS              sg13g2_IOPadIOVss        1,290.0     2,815.0
N9     IOVDD              sg13g2_IOPadIOVdd        1,420.0     2,815.0
N10    VDD                sg13g2_IOPadVdd          1,549.0     2,815.0
N11    ``sts_irq``        sg13g2_IOPadOut4mA       1,678.0     2,815.0
N12    ``sts_lock``       sg13g2_IOPadOut4mA       1,808.0     2,815.0
N13    VSS                sg13g2_IOPadVss          1,937.0     2,815.0
N14    ``sts_bist_done``  sg13g2_IOPadOut4mA       2,067.0     2,815.0
N15    ``sts_bist_fail``  sg13g2_IOPadOut4mA       2,196.0     2,815.0
N16    IOVSS              sg13g2_IOPadIOVss        2,325.0     2,815.0
=====  =================  ====================  ==========  ==========

The east side carries the audio clock and the TDM outputs, listed below.

=====  =================  ====================  ==========  ==========
Pad    Net                Cell                  x (um)      y (um)
=====  =================  ====================  ==========  ==========
E1     IOVSS              sg13g2_IOPadIOVss        2,605.0       391.0
E2     IOVDD              sg13g2_IOPadIOVdd        2,605.0       534.0
E3     ``tdm_sd[0]``      sg13g2_IOPadOut16mA      2,605.0       676.0
E4     IOVSS              sg13g2_IOPadIOVss        2,605.0       819.0
E5     ``tdm_sd[1]``      sg13g2_IOPadOut16mA      2,605.0       961.0
E6     VDD                sg13g2_IOPadVdd          2,605.0     1,104.0
E7     ``aud_clk``        sg13g2_IOPadIn           2,605.0     1,246.0
E8     ``tdm_bclk``       sg13g2_IOPadOut16mA      2,605.0     1,389.0
E9     ``tdm_fs``         sg13g2_IOPadOut16mA      2,605.0     1,531.0
E10    VSS                sg13g2_IOPadVss          2,605.0     1,674.0
E11    ``tdm_sd[2]``      sg13g2_IOPadOut16mA      2,605.0     1,816.0
E12    IOVDD              sg13g2_IOPadIOVdd        2,605.0     1,959.0
E13    ``tdm_sd[3]``      sg13g2_IOPadOut16mA      2,605.0     2,101.0
E14    IOVSS              sg13g2_IOPadIOVss        2,605.0     2,244.0
E15    IOVDD              sg13g2_IOPadIOVdd        2,605.0     2,386.0
E16    IOVSS              sg13g2_IOPadIOVss        2,605.0     2,529.0
=====  =================  ====================  ==========  ==========

The south side carries the core clock, reset and test pins, listed below.

=====  =================  ====================  ==========  ==========
Pad    Net                Cell                  x (um)      y (um)
=====  =================  ====================  ==========  ==========
S1     IOVSS              sg13g2_IOPadIOVss          385.0       105.0
S2     IOVDD              sg13g2_IOPadIOVdd          514.0       105.0
S3     ``mbist_en``       sg13g2_IOPadIn             643.0       105.0
S4     VDD                sg13g2_IOPadVdd            773.0       105.0
S5     VSS                sg13g2_IOPadVss            902.0       105.0
S6     IOVSS              sg13g2_IOPadIOVss        1,032.0       105.0
S7     ``test_mode``      sg13g2_IOPadIn           1,161.0       105.0
S8     ``clk_core``       sg13g2_IOPadIn           1,290.0       105.0
S9     ``rst_n``          sg13g2_IOPadIn           1,420.0       105.0
S10    ``scan_en``        sg13g2_IOPadIn           1,549.0       105.0
S11    IOVDD              sg13g2_IOPadIOVdd        1,678.0       105.0
S12    VDD                sg13g2_IOPadVdd          1,808.0       105.0
S13    VSS                sg13g2_IOPadVss          1,937.0       105.0
S14    IOVSS              sg13g2_IOPadIOVss        2,067.0       105.0
S15    IOVDD              sg13g2_IOPadIOVdd        2,196.0       105.0
S16    IOVSS              sg13g2_IOPadIOVss        2,325.0       105.0
=====  =================  ====================  ==========  ==========

The function of each signal pin is given in the Interface, section 1. The
pad instance of a signal is ``u_pad_<port>`` (``u_pad_<port>_<bit>`` for a
bus bit), and a supply pad is ``u_pad_<supply>_<side><n>``.


2 Supplies
==========

2.1 Supply Pads
---------------

The supply pads are counted below.

=========== ====================== ======= ===============================================
Supply      Pad cell               Count   Placement
=========== ====================== ======= ===============================================
VDD, core   sg13g2_IOPadVdd        6       2 north, 2 south, 1 east, 1 west
VSS, core   sg13g2_IOPadVss        6       2 north, 2 south, 1 east, 1 west
IOVDD       sg13g2_IOPadIOVdd      10      2 west, 3 east, 2 north, 3 south
IOVSS       sg13g2_IOPadIOVss      11      1 west, 4 east, 2 north, 4 south
=========== ====================== ======= ===============================================

The core supply enters only at the twelve core pads, placed as on the
previous board. All twelve must be bonded, because the IR drop budget
(Specification, section 13) assumes current in all of them. The east side,
whose six TDM outputs switch 10 pF each, has seven I/O supply pads, and so
has the south side.

2.2 Core Current
----------------

The core power of release-1.7 comes from the sign-off power analysis at
the typical corner (``runs/release-1.7.rst``). The virus run is sign-off's
own power check, and the workload and MBIST runs are the virus power
comparison of ``make signoff``, which repeats the same analysis on the
activity of the other two testbench runs. Each analysis also gives the
share of the 64 pad cells, which is 3.477 mW in the virus run, 3.411 mW in
the workload run and 3.107 mW in the MBIST run. The core power below is
each run's total without that share. Each rail carries the core power
divided by 1.2 V. Sign-off reports no current per pad, so the per-pad
figure assumes an equal share over the six pads of a rail. The real share
follows the grid and has not been measured.

The core currents are listed below.

============================== =========== ================ ================ ===========
Activity                       Core power  Current per rail Per core pad     Run
============================== =========== ================ ================ ===========
power virus (``+test=virus``)  114.7 mW    95.6 mA          15.9 mA          release-1.7
1.25 x virus, IR design point  143.4 mW    119.5 mA         19.9 mA          release-1.7
workload (``+test=workload``)  60.9 mW     50.8 mA          8.5 mA           release-1.7
MBIST alone (``+test=mbist``)  79.5 mW     66.2 mA          11.0 mA          release-1.7
============================== =========== ================ ================ ===========

The static drop at virus power was 0.44% on VDD (5.27 mV) and 0.57% on VSS
(6.83 mV) on release-1.7, against 1.6% at virus power. Drop scales with
current, so at 1.25 times the virus it is 0.55% and 0.71%, against the 2%
limit. The analysis leaves the pads' own 3.5 mW out.

2.3 I/O Current
---------------

The pad cells' own power in the virus run is the 3.5 mW above
(release-1.7). The board loads come on top and are not in any run. A 10 pF
TDM line at 3.3 V draws C x V x f from IOVDD: 0.81 mA for ``tdm_bclk`` at
24.576 MHz and at most 0.41 mA for each data line, which changes at most
once a bit. The six TDM lines therefore draw at most about 2.9 mA
(estimate).


3 Clocks
========

The three clocks come from outside and are asynchronous to each other. Their
sources are listed below.

=========== ================== =============================================================
Clock       Frequency          Source
=========== ================== =============================================================
clk_core    115 MHz            board oscillator, south pad. 20 MHz from the tester in shift.
pkt_clk     100 MHz            forwarded by the HDMI front end with the character bus
aud_clk     24.576 MHz         audio clock of the system, shared with the DSP
=========== ================== =============================================================

``clk_core`` must run whenever the part is used, because registers, SPI and
the packet receiver work on it. ``pkt_clk`` may stop, for example when the
source is unplugged, and the mute rules then handle the missing samples.
``aud_clk`` sets the output rate, and the DSP must take ``tdm_bclk`` and
``tdm_fs`` from the part. No clock frequency is checked by the part.

The insertion delay of each clock from its pin to the registers, pad
included, is listed below. The figures are the release-1.7 timing models'
clock tree paths (section 9) at 0.12 ns input transition, over rising and
falling edges (``scripts/pin_timing.py``).

=========== ===================== ===================== =====================
Clock       Slow (ns)             Typical (ns)          Fast (ns)
=========== ===================== ===================== =====================
clk_core    2.34 to 3.38          1.47 to 2.16          0.97 to 1.45
pkt_clk     0.80 to 1.54          0.52 to 1.02          0.35 to 0.70
aud_clk     1.34 to 2.42          0.80 to 1.50          0.49 to 0.97
=========== ===================== ===================== =====================

The clock report of ``make signoff``, which takes the late arrival at
every register and bank clock pin from the ``clk_core`` port, finds the
tree at 2.45 to 2.85 ns at the slow corner (skew 0.402 ns) and at 1.093 to
1.247 ns at the fast corner (skew 0.155 ns) on release-1.7, within the
targets of 3.5 ns and 0.6 ns.


4 Timing at the Pins
====================

4.1 Constraints by Mode
-----------------------

The die is timed against the board conditions below, which are those of
``constraints/`` and of the SDC views. Every input is driven by an
sg13g2_buf_4 in the constraints, and the derates are 5% early and late on
cells and nets.

=================== ========================== ============================== ==============================
Interface           Pins                       func and mbist                 shift
=================== ========================== ============================== ==============================
core clock          ``clk_core``               8.695 ns, uncertainty 0.261    50 ns, uncertainty 1.5 ns
                                               ns setup, 0.05 ns hold         setup, 0.05 ns hold
packet bus          ``pkt_data[8:0]``,         1.0 to 6.5 ns after            scan in on ``pkt_data[5:0]``,
                    ``pkt_island``             ``pkt_clk`` rises (10.0 ns)    the others from the tester,
                                                                              1.0 to 10.0 ns after
                                                                              ``clk_core`` rises
TDM                 ``tdm_sd[3:0]``,           valid from 4.07 ns before      scan out on ``tdm_sd[3:0]``
                    ``tdm_fs``                 the rising ``tdm_bclk`` until  and ``tdm_fs``, valid from
                                               it (10% of 40.69 ns), 10 pF    10.0 ns before the rising
                                                                              ``clk_core`` until it
SPI inputs          ``spi_sck``, ``spi_cs_n``, at most 5.0 ns from the pin    as func
                    ``spi_mosi``               to the synchronizer, no hold
SPI output, status  ``spi_miso``, ``sts_*``    at most 8.0 ns (``spi_miso``)  ``sts_irq`` is scan out 5 (as
                                               and 10.0 ns (``sts_*``) from   TDM), the others as func
                                               the register, 5 pF, no hold
reset               ``rst_n``                  assertion reaches every flop   1.0 to 10.0 ns after
                                               within 8.0 ns, release         ``clk_core`` rises, timed as
                                               synchronized                   recovery and removal
=================== ========================== ============================== ==============================

``tdm_bclk`` is timed as the inverted ``aud_clk`` (OUT_CFG.DIV = 0), the
tightest setting. In shift, ``pkt_clk`` and ``aud_clk`` are held low and
``tdm_bclk`` stays low.

4.2 Figures of the Die
----------------------

The figures below are read from the release-1.7 timing models (section 9)
by ``scripts/pin_timing.py``, at 0.12 ns input and clock transition, 10 pF
on the TDM lines and 5 pF on SPI and status. Each is the worst over the pins
of the group and over rising and falling data, or the range over them. A
negative hold time means that the data may change before the clock edge.

============================================= ============ ============ ============
Figure                                        Slow         Typical      Fast
============================================= ============ ============ ============
packet bus setup before ``pkt_clk`` rises     3.08 ns      1.95 ns      1.30 ns
packet bus hold after ``pkt_clk`` rises       -1.62 ns     -1.00 ns     -0.67 ns
``aud_clk`` rise to ``tdm_sd``, ``tdm_fs``    6.23 to      3.60 to      2.34 to
                                              7.40 ns      4.47 ns      2.98 ns
``aud_clk`` rise to ``tdm_bclk`` fall         6.21 to      3.57 to      2.31 to
                                              6.27 ns      3.61 ns      2.34 ns
``clk_core`` rise to ``spi_miso``             8.82 to      5.25 to      3.48 to
                                              9.01 ns      5.55 ns      3.74 ns
``clk_core`` rise to ``sts_*``                8.57 to      5.10 to      3.39 to
                                              9.89 ns      6.05 ns      4.03 ns
scan in setup before ``clk_core`` rises       1.08 ns      0.69 ns      0.47 ns
scan in hold after ``clk_core`` rises         0.65 ns      0.43 ns      0.28 ns
``clk_core`` rise to scan out                 7.80 to      4.58 to      2.98 to
                                              11.49 ns     7.01 ns      4.64 ns
============================================= ============ ============ ============

The packet bus window of 1.0 to 6.5 ns after ``pkt_clk`` leaves
10.0 - 6.5 - 3.08 = 0.42 ns of setup margin at the slow corner, of which the
constraints' uncertainty takes 0.3 ns. Sign-off finds every packet path
met, and the worst setup path of the die at the slow corner is a packet
input (``pkt_data[0]`` to its input register), met by 0.035 ns
(release-1.7). Hold has 1.0 + 0.67 = 1.67 ns of margin at the fast corner.
The TDM data change between 0.04 ns before and 1.19 ns after the falling
``tdm_bclk`` at the pins at the slow corner, and between 0.00 ns and
0.67 ns after at the fast corner
(from the two clock to output ranges above), against the 16.3 ns (40% of
the bit period) that the DSP allows. The SPI and status pins are
asynchronous to the host, whose timing is in the Interface, section 4.3.
The ``spi_miso`` figures above sit inside the 8.0 ns bound of the MISO
register's clock pin to the pin, which with the 5.0 ns input bound and
three core periods keeps SCK to MISO within 40 ns (Specification,
section 14.3).


5 Reset
=======

``rst_n`` resets all domains asynchronously and may be asserted at any time.
Each domain leaves reset two edges of its own clock after ``rst_n`` rises, so
``clk_core`` must run at the release, and the packet and audio domains leave
reset when their clocks run. Hold ``rst_n`` low for at least 100 ns. The
history memory is not cleared by a reset, but no channel is output until it
has been refilled. STATUS reads 0 until the first ticks set RECENTRE
(Specification, section 4.5.4, step 0).

The packet-path and output-path resets are register bits, set and cleared by
the host over SPI (Interface, section 5.3). They let the host restart the
receiver after a source change, and change the output format, without a full
reset. What each reset does alone, with audio running, is summarized below.
The full rules are in the Specification, section 9.2, and the behaviour of
each port and its first access after the release in the Interface, section 9.

==================== ================================= =================================== =====================================
Reset                Domain                            While held                          At release
==================== ================================= =================================== =====================================
``rst_n``            every domain and register         all outputs 0, characters and SPI   registers at reset values, all
                                                       ignored                             channels muted until refilled
CONTROL.PKT_RESET    ``pkt_clk`` domain, FIFO read     no samples written, N reads 0,      a format change: history flushed,
                     side, assembler, depacketizer     frames go on with zero entries      STATUS.FORMAT set, loop re-acquires
CONTROL.OUT_RESET    ``aud_clk`` domain, serializers,  ``tdm_bclk``, ``tdm_fs`` and        held until no frame runs (at most
                     bit clock, frame buffer read side ``tdm_sd`` are 0, OUT_CFG loaded    one frame), first frame sends the
                                                                                           last completed half, first 17
                                                                                           ticks muted outside ratio override
==================== ================================= =================================== =====================================

The registers, the coefficient banks and the SPI port are not affected by the
two register resets, so the host can always clear them.


6 Bring-up Sequence
===================

After power-up the host brings the part into operation with the steps below.

1. Start ``clk_core`` and ``aud_clk``, hold ``rst_n`` low for at least
   100 ns and release it.
2. Read ID (0x4352_4F57) to check the SPI link.
3. Write CONTROL = 0x0000_0002 (OUT_RESET), so that the output path is held
   while it is configured.
4. Write COEF_ADDR = 0, then COEF_DATA 2,048 times with h[0] to h[2047]
   (Interface, section 6). This takes about 4.3 ms at 20 MHz.
5. Write CONTROL = 0x0000_0006 (OUT_RESET and COEF_VALID).
6. Write OUT_CFG with the output format and divider.
7. Write CONTROL = 0x0000_0004 (COEF_VALID), which releases the output path.
8. Write IRQ_EN with the events the host wants to see, for example 0x0000_00FE.

Audio reaches the pins once the input frames written since the flush cover
the window, about T + D + R of them (Specification, section 6.1), and the rate
loop has acquired. The loop's input timeline needs one frame plus 64 frame
periods before its first measurement. For 32 channels at 48 kHz that is about
193 input frames (4 ms) and 1.3 ms. LOCK and
``sts_lock`` follow when the filtered error is small and the timeline is clean
or, with packets bunched by video lines, has narrowed to gear 8. In the
reference model LOCK sets 0.004 s after the start for an evenly timed 48 kHz
source into 96 kHz and 0.172 s with 1080p60 line bunching (Specification,
section 4.5.7). A change of source format needs no host action, because the
part flushes its history and re-acquires by itself.


7 SPI
=====

The SPI port works in mode 0 (CPOL 0, CPHA 0), MSB first, with SCK up to
20 MHz. A transaction is ``spi_cs_n`` low, 8 header bits {RW, A[6:0]}, 32
data bits and ``spi_cs_n`` high, 40 SCK cycles in all. RW = 1 is a read, and
``spi_miso`` carries D31 to D0 on rising edges 9 to 40. All three inputs are
oversampled on ``clk_core``, which must run. A transaction cut short by
``spi_cs_n`` has no effect. The bit timing and the host timing (SCK high and
low at least 20 ns, ``spi_miso`` changing 15 to 40 ns after the rising SCK) are
given in the Interface, section 4, and the register map in the Interface,
section 5.2.


8 Test
======

8.1 Mode Pins
-------------

The test modes are set by static pins, as listed below. The pins must be
held for the whole of a mode, and ``test_mode``, ``scan_en`` and ``mbist_en``
must be tied low on a board that does not test the part.

======== =========== ========= ========== ==============================================
Mode     test_mode   scan_en   mbist_en   Use
======== =========== ========= ========== ==============================================
func     0           0         0          normal operation
mbist    0           0         1          memory test at speed
shift    1           1         0          scan shift at 20 MHz on ``clk_core``
======== =========== ========= ========== ==============================================

8.2 Scan
--------

The six scan chains shift on ``clk_core`` at 20 MHz (50 ns period). During
shift ``test_mode`` = 1, ``scan_en`` = 1, ``mbist_en`` = 0, ``rst_n`` = 1, and
``pkt_clk`` and ``aud_clk`` are held low, because the test clock muxes feed
every domain from ``clk_core``. The tester drives the scan inputs 1.0 to
10.0 ns after the rising ``clk_core`` and samples the scan outputs at least
10.0 ns before the next one. A capture cycle is one ``clk_core`` period at
the shift rate with ``test_mode`` = 1 and ``scan_en`` = 0. In test mode each
asynchronous reset is ``rst_n`` alone, and the register-driven resets are off.

The chains are listed below, from the placement stage's chain report of
release-1.7 (11,666 scan flip-flops).

====== ================== ================= ========
Chain  Scan in            Scan out          Flops
====== ================== ================= ========
0      ``pkt_data[0]``    ``tdm_sd[0]``     1,945
1      ``pkt_data[1]``    ``tdm_sd[1]``     1,945
2      ``pkt_data[2]``    ``tdm_sd[2]``     1,944
3      ``pkt_data[3]``    ``tdm_sd[3]``     1,944
4      ``pkt_data[4]``    ``tdm_fs``        1,944
5      ``pkt_data[5]``    ``sts_irq``       1,944
====== ================== ================= ========

A full load takes 1,945 shift cycles, 97.3 us at 20 MHz. The scan shift
simulation of the release-1.7 final netlist passed through all six chains
(``make scan-shift``, 3,890 cycles of a 1100 pattern). No test patterns are
delivered, and the capture cycle has not been simulated.

8.3 Memory BIST
---------------

MBIST runs March C- on all twelve banks in parallel on ``clk_core``, while
the rest of the core keeps running. The protocol is as follows.

1. With ``test_mode`` = 0 and ``scan_en`` = 0, raise ``mbist_en``. It is
   synchronized, so it may rise at any time, also in mid-frame.
2. Wait for ``sts_bist_done``. One pass is 5,120 cycles, 44.5 us at 115 MHz.
3. Read ``sts_bist_fail``, or STATUS over SPI.
4. Lower ``mbist_en``, and reload the coefficients before audio is needed.

The outcome bits are listed below. Both clear at the next rising
``mbist_en`` and at ``rst_n``.

=================== ============== ===================================================
Pin                 STATUS bit     Meaning
=================== ============== ===================================================
``sts_bist_done``   14 BIST_DONE   the first complete March pass has ended
``sts_bist_fail``   15 BIST_FAIL   a miscompare in any bank, sticky
none                5 COEF_LOST    set at the end of MBIST, with COEF_VALID cleared
=================== ============== ===================================================

On the release-1.6 view netlist with each corner's delays (SDF of ``make
views``, late delays at the slow and typical corners, early ones at the
fast corner), ``sts_bist_done`` rose 44.63 to 44.64 us after ``mbist_en``
with good banks, and ``sts_bist_fail`` stayed low. A stuck bit in history
bank 3 raised ``sts_bist_fail`` 9.78 to 9.79 us after ``mbist_en`` at every
corner (``runs/handoff-mbist.rst``, section 12, which also holds the earlier
layouts). These SDF runs were not repeated on release-1.7's views; the
MBIST simulation of release-1.7's final netlist without back-annotated
delays raised ``sts_bist_done`` 44.63 us after ``mbist_en``.
MBIST destroys the coefficients and the history. While it runs, every frame
buffer entry is written as 0 unless CONTROL.MUTE_OFF is 1, so the outputs
carry test data only when a test sets MUTE_OFF.

8.4 Power Virus
---------------

The power virus is the testbench run ``+test=virus``. It keeps every lane,
bank and output at full rate and gives the activity for IR sign-off. The
same state can be set up on a tester or a board as follows: a 32-channel 3D
Audio Sample stream at full rate on the packet bus, OUT_CFG = 0 (TDM8 at
96 kHz), CONTROL.BIST_PATTERN = 1 and MUTE_OFF = 1, and ``mbist_en`` = 1, so
that all twelve banks are accessed in every cycle. On release-1.7 it drew
118.172 mW with the pads, against 64.338 mW for the workload and 82.581 mW
for MBIST alone (section 2.2). The netlist simulation of that state on
release-1.7 found all twelve banks enabled in 100% of 2,900 cycles
(``make virus-activity``).


9 Hand-off Views
================

``make views`` builds the views below from the final database into
``build/flow/views/``, after the GDS step. Each corner's timing models are
written in a layout session of their own, with only that corner's
libraries loaded. The views are not kept in the repository.

======================== ==========================================================================
File                     Content
======================== ==========================================================================
crowley.gds              the routed die with seal ring and fill, a copy of the GDS step's stream
crowley.lef              abstract of the die: outline, the 31 signal and 4 supply pins on the
                         TopMetal2 bond pads, and every layer obstructed over the die
crowley_pads.txt         pad list: net, cell, instance and bond pad centre
crowley.v                final netlist with scan chains and pad cells
crowley_pg.v             the same netlist with supply pins
crowley_<corner>.spef    parasitics of the final layout, corner slow, typ or fast
crowley_<corner>.sdf     delays at each corner, written with the func constraints
crowley_<mode>_<c>.lib   timing model of the die, mode func, mbist or shift, at each corner
crowley_<mode>.sdc       constraints of each mode as the layout tool reads them, clocks propagated
views.sha256             checksums of all the files above
======================== ==========================================================================

The parasitics are extracted again by the views step with the kit's rules
and the via resistances of the technology LEF, as sign-off does. The kit's
rules hold one model, so the typical file is that extraction, and the slow
and fast files are the same extraction with capacitance scaled by 1.12 and
0.88 in their header, as sign-off scales them. The timing models leave out
path exceptions that have ``-through`` or ``-to`` (the layout tool warns of
this), so they can be tighter than the die. Their voltage map gives IOVDD
the corner's core voltage (1.08, 1.20 or 1.32 V in release-1.7's models),
and the pads in fact run from 3.3 V. The tools that build each view are
listed in ``tools/README.rst``.


10 What the Part Does Not Check
===============================

The part trusts its environment in the points below. A system that cannot
keep to them must check them itself.

- Clock frequencies. No clock is monitored. A ``clk_core`` far below 115 MHz
  overruns the frames, and a wrong ``aud_clk`` gives a wrong output rate.
- Packet contents beyond the BCH code. Three bit errors in a block can be
  miscorrected. Packets other than Audio Sample and 3D Audio Sample are
  ignored, and the channel status is stored but not interpreted.
- The input rate. Streams beyond 1,536 ksamples/s, or ratios outside 1/3 to
  4, are not refused. Frames that do not fit are muted and counted.
- Sample flags. V, U, C and P are stored with each sample but do not mute it.
- The coefficient load. The loader does not check the order of the points or
  that all 2,048 were written. COEF_VALID means only what the host set.
- The SPI timing. A host that breaks the timing of the Interface, section 4.3
  can make the part read wrong bits, and no error is reported.
- Output format changes. OUT_CFG takes effect only under the output-path
  reset, and a write at other times waits without notice.
- Static test pins. A glitch on ``test_mode`` or ``scan_en`` in operation
  changes clocks and resets.


11 Open Items
=============

The sign-off run of release 1.7 ended SIGNOFF PASS with 29 checks passed,
and ``signoff/pending`` holds only the project's own ``drc_extra`` row
(``runs/release-1.7.rst``). Timing is met in every mode and corner (worst
setup +0.035 ns at the slow corner, worst hold +0.056 ns at the fast
corner). No pin is over its slew or capacitance limit at any corner,
clock-pin slew reaches 70.9 ps against 150 ps at the typical corner, and
the antenna check passes. The die of 7.91 mm2 meets the outline goal of at
most 8.00 mm2, which was derived again from the placed cell area with the
bank input diodes. The clock report, the virus power comparison, the kit's
TopMetal2 rules with the recommended rule TM2.bR (the core rings are 5 um
apart) and the scan, reset, MBIST and virus activity checks of ``make
signoff`` passed as well. The two items below are open; the first stands in
``signoff/pending``.

- Sign-off's DRC ran the kit's main and density rules without its extra
  rules. Their run on release 1.4's GDS found 4,529 markers of GFil.j, a
  fill rule (GatPoly fill bars end within 0.18 um of Activ fill edges), and
  7,775 of three recommended pad rules (``runs/drc-extra.rst``, section 6).
  Releases 1.5 to 1.7 have the same fill and were not run with those rules.
  The fill must be mended before the GDS is taken out.
- Sign-off's DRC runs the kit's recommended rules. Pad.fR marks 931
  places where a bond pad meets its I/O cell, around every pad (Pad.fR_M2
  563, Pad.fR_M3 to Pad.fR_TM1 64 each, Pad.fR_TM2 112). Sign-off does not
  count them, since they lie inside the kit's cells, and they are open.
  The kit's form of TM2.bR does not mark two wide lines, so ``make
  drc-topmetal2`` checks those as well.
