========================
Crowley-ASRC Integration
========================

1 Supplies and Pads
===================

Crowley-ASRC is a complete die with its own pad ring of 64 positions, 16 on
each side. The core runs from a 1.2 V supply (1.08 to 1.32 V over the timed
corners) and the pads from 3.3 V. The supply pads are listed below.

=========== ====================== ======= ===============================================
Supply      Pad cell               Count   Placement
=========== ====================== ======= ===============================================
VDD, core   sg13g2_IOPadVdd        6       2 north, 2 south, 1 east, 1 west
VSS, core   sg13g2_IOPadVss        6       2 north, 2 south, 1 east, 1 west
IOVDD       sg13g2_IOPadIOVdd      10      2 west, 3 east, 2 north, 3 south
IOVSS       sg13g2_IOPadIOVss      11      1 west, 4 east, 2 north, 4 south
=========== ====================== ======= ===============================================

The core supply enters only at the twelve core pads, which are placed as on
the previous board. All twelve core supply pads must be bonded, because the IR drop
budget (Specification, section 13) assumes current in all of them. The east
side, whose six TDM outputs switch 10 pF each, has seven I/O supply pads, and
so has the south side. The signal pins by side are in the Specification,
section 11, and the bond pads are 70 x 70 um.


2 Clocks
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


3 Reset Sequencing
==================

``rst_n`` resets all domains asynchronously and may be asserted at any time.
Each domain leaves reset two edges of its own clock after ``rst_n`` rises, so
``clk_core`` must run at the release, and the packet and audio domains leave
reset when their clocks run. Hold ``rst_n`` low for at least 100 ns. The
history memory is not cleared by a reset, but no channel is output until it
has been refilled. STATUS reads 0 after the reset.

The packet-path and output-path resets are register bits, set and cleared by
the host over SPI (Interface, section 5.3). They let the host restart the
receiver after a source change, and change the output format, without a full
reset.


4 Bring-up Sequence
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

Audio reaches the pins once T + D input frames have been written
(Specification, section 6.1) and the rate loop has acquired. The loop's input
timeline needs one frame plus 64 frame periods before its first measurement.
For 32 channels at 48 kHz that is 192 input frames (4 ms) and 1.3 ms. LOCK and
``sts_lock`` follow when the filtered error is small and the timeline is clean
or, with packets bunched by video lines, has narrowed to gear 8. In the
reference model LOCK sets 0.004 s after the start for an evenly timed 48 kHz
source into 96 kHz and 0.172 s with 1080p60 line bunching (Specification,
section 4.5.7). A change of source format needs no host action, because the
part flushes its history and re-acquires by itself.


5 Test Modes and Pins
=====================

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

For scan, six chains shift in on ``pkt_data[5:0]`` and out on ``tdm_sd[3:0]``,
``tdm_fs`` and ``sts_irq`` (Specification, section 10). In test mode each
domain is clocked from ``clk_core`` and reset by ``rst_n`` alone. The capture
cycle is applied with ``test_mode`` = 1 and ``scan_en`` = 0 at the shift
period.

For MBIST, raise ``mbist_en``, wait for ``sts_bist_done`` (one pass of 5,120
cycles, 44.5 us at 115 MHz) and read ``sts_bist_fail``. Lowering
``mbist_en`` ends the test. MBIST destroys the coefficients and the history,
so COEF_VALID is cleared and STATUS.COEF_LOST is set, and the host must
reload the coefficients before audio returns. While MBIST runs, every frame
buffer entry is written as 0 unless CONTROL.MUTE_OFF is 1, so the outputs
carry test data only when a test sets MUTE_OFF.


6 Hand-off Views
================

The Makefile builds the views below from a clean checkout. None of them is
kept in the repository.

=================== =================================================================
View                Content
=================== =================================================================
GDS                 the routed die with seal ring and fill, DRC and LVS clean
LEF                 the die outline and its pads, for the package and board tools
Liberty             timing models at the slow, typical and fast corners
Netlist             the final Verilog netlist with scan chains and pad cells
SPEF                parasitics extracted from the final layout
SDC                 one file for each mode, func, mbist and shift
=================== =================================================================

The timing and power figures that the views give are listed in ``runs/``.
The tool that makes each view is listed in ``tools/README.rst``.


7 What the Part Does Not Check
==============================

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
