===========
release-1.4
===========

Release 1.4 is commit 57bf197. It mends five faults of release 1.3 in the
RTL and the constraints, and its bench checks each of them. The layout flow
and the floorplan are those of release 1.3, and the flow laid the new RTL
out from synthesis. No ECO script or metal patch was written for it, and
none of release 1.3's was left unused, since the flow's own ECO stage
(``flow/eco.tcl``) runs in every build. This record gives the faults and
their checks, then the ``make signoff`` run of a clean checkout: how it was
run, the verdict, each check's line, the project's own scripts and what was
not checked.

1 Faults Mended
===============

Release 1.3 had five faults, each of which needed a change of RTL or
constraints. Each is mended at its cause and has a check in the bench that
fails on the RTL of release 1.3 and passes on that of release 1.4. The
story of each is in the commit named below, and the checks are described in
the Verification document, section 2.2.

================================  ========  ===========  ==================================  ==================================
Fault                             Commit    Bench run    Release 1.3 RTL                     Release 1.4 RTL
================================  ========  ===========  ==================================  ==================================
First audio frame after an        38ab581   resets       frame 0 after the release read the  every entry of frame 0 equal to
output-path reset read from the                          frame of the first tick after it    the frame completed last before
half being written                                       (channel 0 0x00a658 where 0xf23825  the reset
                                                         was due)
tdm_bclk at DIV = 3               39d0f19   stretch      low 40.7 ns, high 284.8 ns          low 162.8 ns, high 162.8 ns
History writes of a new format    afb7149   format       0xfff22e where 0xffe0bb was due;    equal to the 2-channel window
in the window of the running                             two taps took the 3D stream         (throwaway bench of the report's
frame                                                    (780,288 where 786,432 was due in   case: 786,432)
                                                         the report's case)
First acquisition of a 3D stream  fbebff3   tracking     RATIO 0x081E_E9E2 (0.50755) for     RATIO 0x0800_0001 (0.50000) 1.39 ms
1.5% off                                                 0.49999; no LOCK within 4.0 ms      after the first packet; LOCK at
                                                                                             3.875 ms
SPI MISO later than 40 ns         00722f0   spi          D31 33.17 to 34.26 ns after its     every change at most 25.93 ns
                                                         SCK rise, over three core periods   after its SCK rise
================================  ========  ===========  ==================================  ==================================

The first frame after an output-path reset now comes from the half
completed most recently because the frame-ready synchronizer and the read
half take ``rst_n`` alone, through a second ``reset_sync`` in the audio
domain, and the read half follows the synchronizer while the output path is
held. The divided bit clock forms its half point without a carry out of
three bits. After a format change of a running stream, or the release of
the packet-path reset, the depacketizer discards audio packets until the
frame that was running has ended, and a tick in the cycle of a flush
latches a count of 0. A 3D frame that closes at a later packet than its own
last one is marked late, and the rate estimator neither starts nor ends a
period measurement on a late frame. The MISO register loads D31 from the
register file's read value in the cycle of the read, and the constraints of
every mode bound the MISO register's clock pin to the pin at 8.0 ns, so that
SCK to MISO is at most 5.0 + 3 x 8.695 + 0.6 + 8.0 = 39.7 ns
(Specification, section 14.3).

The figures of release 1.3's RTL come from the bench on commit a2b0dd5's RTL
with the new checks. The 3D acquisition was also run on a throwaway bench
for 96 kHz with P = 2 into 48 kHz, where RATIO went from 0x207D_3316
(+1.53%) to 0x1FFF_C94A (-2.4e-5) and the first LOCK came at 2.936 ms,
inside the 0.003 s of the Specification, section 4.5.7. The other rows of
that section's table were not run on the RTL.

2 How it was run
================

A clean clone of 57bf197 was made beside the locked limits, with ``build``
linked by hand to an empty folder under ``/var/cache``, and in it::

    make signoff THREADS=8

built every stage from synthesis to the views, ran the whole sign-off with
``--record``, and then the project's clock report, clock table, IR maps,
virus power comparison and the scan, reset, MBIST and virus activity checks
on the final netlist, from 23:46:43 UTC on 2026-12-22 to 01:06:46 UTC on
2026-12-23 (1 h 20 min 3 s). Synthesis to the views took 9 min 12 s, the
sign-off command 39 min 31 s, and the virus power comparison, which runs
the power analysis on two more activities, 30 min. A run of the kit's extra
DRC rules on one core went on beside it (section 7). A stage-by-stage build of the same RTL and
flow (commit b45e9a1, whose later commits change only the bench and
documents) made an hour before had given the same synthesized netlist and
final DEF, by checksum, and its ``--only slack,electrical,clocks`` run had
passed with the same worst setup and hold slack. The commits after 57bf197
change documents and run records only.

3 Verdict
=========

The sign-off run ended **SIGNOFF PASS**: 29 checks passed, none is open or
failed, ``signoff/pending`` is empty, and frozen, rebuilt, levels, faults
and record had nothing to judge (the record check wrote its 20 figures to
``runs/signoff.csv``). Every project script passed, and ``make signoff``
ended with status 0. The run of the kit's extra DRC rules beside it then
failed on the fill rule GFil.j (section 7), and that miss was listed in
``signoff/pending`` as ``drc_extra`` after the run.

Each check's line is listed below (``runs/release-1.4-signoff.txt`` holds
the log).

===========  ======  ==========================================================
Check        Result  Figure or first item
===========  ======  ==========================================================
lock         PASS    2 of 2
design       PASS    14 of 14
size         PASS    2 of 2; 45,889 logic cells
placement    PASS    3 of 3
structure    PASS    6 of 6
grid         PASS    11 of 11
bench        PASS    17 of 17; twelve runs, frame 1,040 cycles
antenna      PASS    1 of 1
macros       PASS    7 of 7
crossings    PASS    10 of 10
equiv        PASS    6 of 6
parasitics   PASS    3 of 3
electrical   PASS    28 of 28; no slew or capacitance pin over in any mode
                     or corner
corners      PASS    15 of 15
slack        PASS    63 of 63; worst setup +0.100 ns (slow corner,
                     ``pkt_data[1]`` to the FIFO write pointer), worst hold
                     +0.060 ns (fast corner)
coverage     PASS    97.9% lines, 96.2% branches
exceptions   PASS    3 of 3
constrained  PASS    26 of 26
clocks       PASS    21 of 21; clock-pin slew 71.7 ps at most
sdc          PASS    31 of 31
power        PASS    5 of 5; 118.3 mW at virus activity (typical corner)
ir           PASS    2 of 2; VDD 0.41% (4.88 mV), VSS 0.57% (6.87 mV)
rtl          PASS    7 of 7
routing      PASS    5 of 5; 0 router violations
gatesim      PASS    24 of 24
mutants      PASS    86.7% general (26 of 30), 95% control (19 of 20)
drc          PASS    3 of 3; main rules and density, without the kit's extra
                     rules
lvs          PASS    25 of 25
goals        PASS    2 of 2; die 7.913 mm2 against at most 8.0 mm2, frame
                     1,040 of 1,197 cycles
===========  ======  ==========================================================

4 The Project's Scripts
=======================

=========================  ===================================================================
Script                     Result
=========================  ===================================================================
clock report               PASS: slow 2.325 to 2.783 ns, skew 0.458 ns; fast 1.027 to
                           1.206 ns, skew 0.178 ns (``runs/release-1.4-clock.txt``)
clock table                PASS: arrivals by step, strip, unit and branch, with the paths
                           to the earliest and latest 1% of sinks
                           (``runs/release-1.4-clock-table.txt``)
IR maps                    PASS: VDD 4.88 mV (0.41%), VSS 6.87 mV (0.57%)
                           (``runs/release-1.4-ir-vdd.png``, ``runs/release-1.4-ir-vss.png``)
virus power                PASS: virus 118.290 mW, workload 64.342 mW, MBIST alone
                           82.625 mW; each lane 1.28 to 1.31 times its workload power
                           (``runs/release-1.4-virus-power.txt``)
scan shift                 PASS: six chains, 3,884 shift cycles
four-state reset           PASS: 11 control outputs known from reset on, RTL and final
                           netlist
netlist MBIST              PASS: twelve banks, ``sts_bist_done`` 44.63 us after ``mbist_en``
                           (no back-annotated delays)
virus activity             PASS: all twelve banks enabled in 100% of 2,900 cycles
=========================  ===================================================================

The ``clk_core`` skew grew from 0.385 ns to 0.458 ns at the slow corner,
within the 0.6 ns target. The earliest and the latest sinks are both frame
buffer entries, whose clock gates the flow copies per group of leaves. The
MISO register's clock pin reaches the pin in 8.39 to 8.63 ns from the
``clk_core`` port at the slow corner by the views (``scripts/pin_timing.py``),
which the 8.0 ns bound, taken from the register's clock pin, holds in every
mode and corner by the slack check.

5 Layout
========

The picture is ``runs/release-1.4-layout.png``. The die is 2,710 x 2,920 um,
the placed utilization of the core left by banks is 52.7%, and the lane
strips hold 67.2 to 67.6% of their rows by the floorplan check. The first
global route of the route stage left 191 tracks of overflow by its
congestion report (release 1.3: 70), and the router ended the finish stage
with 0 violations.

6 Compared with Release 1.3
===========================

==============================  ==================================  ==================================
Figure                          release-1.3                         release-1.4
==============================  ==================================  ==================================
sign-off verdict                PASS, 29 passed                     PASS, 29 passed
slack                           setup +0.200 ns, hold +0.051 ns     setup +0.100 ns, hold +0.060 ns
clock-pin slew                  73.5 ps                             71.7 ps
clk_core skew, insertion        0.385 ns, 2.399 to 2.784 ns         0.458 ns, 2.325 to 2.783 ns
(clock report, slow)
clk_core skew (fast)            0.157 ns                            0.178 ns
IR drop VDD / VSS               0.41% / 0.57%                       0.41% / 0.57%
virus power                     119.1 mW                            118.3 mW
logic cells                     45,719                              45,889
coverage, lines / branches      98.2% / 96.9%                       97.9% / 96.2%
mutants, general / control      90% / 95%                           86.7% / 95%
bench time in Verilator         43 s                                53 s
==============================  ==================================  ==================================

The general mutant figure is at the bar of 26 of 30. The RTL change drew a
new draw, and its five survivors are listed in the Verification document,
section 6 (run mutants-cf930c8, on the same RTL, gave the same survivors).
The bench grew by 10 s for the new checks, mostly the 4 ms of the first 3D
acquisition in ``tracking``, and is over the 40 s that the sign-off command
advises for its runs together.

7 Not Checked
=============

The kit's extra DRC rules are not part of the sign-off run
(``[decks] extra_rules = false``). A run of them on release 1.4's GDS beside
the sign-off ended after 2 h 51 min with 4,529 markers of GFil.j, a fill
rule that the release breaks, and 7,775 of three recommended pad rules
(``runs/drc-extra.rst``, section 6). The netlist checks'
deliberately broken inputs ran in CI on the placed netlist, not on the
release's final netlist. No test patterns exist beyond the scan shift and
MBIST runs. The typical corner's SDF was not simulated, and the slow and
fast SDF only in the MBIST runs made after this one
(``runs/handoff-mbist.rst``, section 10). The first-LOCK times
of the Specification, section 4.5.7, were checked on the RTL only for
48 kHz with 32 channels into 96 kHz (bench, 3.875 ms) and 96 kHz with 16
channels into 48 kHz (throwaway bench, 2.936 ms).
