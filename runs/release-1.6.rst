===========
release-1.6
===========

Release 1.6 is commit 4ef8f62. It mends one fault of release 1.5 in the
RTL, and its bench checks it. The flow laid the new RTL out from synthesis,
with four changes to its clock stage that the new layout needed (section 2).
No ECO script or metal patch was written for it, and none of an earlier
release is left unused, since the flow's own ECO stage (``flow/eco.tcl``)
runs in every build. This record gives the fault and its check, then the
``make signoff`` run of a clean checkout: how it was run, the verdict, each
check's line, the project's own scripts and what was not checked.

1 Fault Mended
==============

A frame can run past its budget. The first frame after an output-path
release takes the gap across the reset as its period, and an override ratio
beyond the input limit or I2S at DIV 0 or 1 gives frames longer than the
period less 24 cycles. Such a frame could complete within the frame-ready
crossing before an audio frame start. The serializers then repeated the
last complete half, and the next tick, finding no frame running, started
its frame in ``write_half``, which the completion had just toggled to that
same half. The audio frame then carried entries of two frames.

A tick that comes fewer than 23 cycles after the cycle of the last frame
buffer write of the frame before is now an overrun (Specification, sections
5.1 and 5.2). No frame starts, OVERRUN_COUNT and STATUS.OVERRUN count it,
and the next tick starts its frame in the half that the serializers are not
sending. The bound is the crossing account of section 5.2 (22.7 cycles). A
frame within its budget ends at least 23 cycles before the next tick, so
operation at the points of section 5.3 is unchanged. ``frame_running``
follows a frame start rather than every tick, so an overrun tick that
starts no frame makes no packet discard.

The check is in the resets run. Its checks were written from the
Specification by someone other than the RTL's author. Two sweeps of ten
releases each release the output path into a shorter period under ratio
override. 32 channels of 3D Audio Sample at 48 kHz go from TDM8 at 48 kHz
into 96 kHz at T = 144 to 148, and 8 channels of layout 1 at 192 kHz go
from TDM8 at 96 kHz into I2S at DIV 0 at T = 129 to 136. Audio frames 0 to
3 after each release must each be one computed frame, whole, and
OVERRUN_COUNT and STATUS.OVERRUN must count exactly the ticks that come
fewer than 23 cycles after the last write. Gaps of 22 and 23 cycles, taken
at the pins, are not judged. The results with seeds 1 to 4, which gave the
same figures, are listed below.

=====================  ==========================================  ==========================================
Figure                 Release 1.5 RTL (fd79b0f)                   Release 1.6 RTL
=====================  ==========================================  ==========================================
resets run             fails, 51 errors                            passes
audio frame 1 torn     12 of 20 releases (every release at T =     none
                       146 and 147, and at T = 134 to 136 with
                       channels 5 and 7 at the zeros of tick 2)
overrun count          0 where 1 was due in 13 judged releases     as due in every judged release
frames sent after      ticks 0, -, 2, 3 at T = 146 and 147         ticks 0, 0, 1, 3 at T = 134 to 136 and
each release                                                       146 to 148; 0, 1, 1, 3 at T = 133 and
                                                                   145; 0, 1, 2, 3 at T = 129 and 144
=====================  ==========================================  ==========================================

The first error on release 1.5's RTL reads::

    TDM8 48 to 96 kHz, T 146, released 1240 cycles after tick 0: audio
    frame 1 after the release is torn, channels 0 to 31 match the frames of
    ticks 00222222 00000222 00000022 00002222

The resets run now takes 3.4 ms of simulated time instead of 1.7 ms, about
3 s more in Verilator.

2 Layout Flow
=============

The new RTL changed the placement, and its first layout failed sign-off's
slack and electrical checks. Two more failures showed as the first were
mended. Each run was ``make THREADS=8 finish`` in the working tree with
``signoff run --only slack,electrical,crossings``. The four mends are in
the clock stage (``flow/cts.tcl``, ``flow/clocks.tcl``):

- The packet path's request gate drives the rx synchronizer in the core
  and the ``pkt_clk`` one at the west pads. Moved beside the first, the
  reset pin's request ran 2.7 mm north and 2.9 mm back (setup -1.111 ns to
  the ``pkt_clk`` synchronizer's bypass mux, recovery -0.633 ns). A trial
  that placed the gate between its sources and synchronizers left the
  CONTROL register's request on 50 repair buffers round the banks
  (recovery -1.480 ns), and was not kept. The gate is now copied so that
  each synchronizer has its own, which moves with it.
- Synthesis inverts the reset pin once for both request gates, and
  placement left that inverter 1.9 mm from the pad (``rst_n`` to the bypass
  mux 8.084 ns against the 8.0 ns bound). Inverters on the pin's net now
  move beside the pad.
- Placement had put the ``mbist_en`` synchronizer 2.9 mm from its pad on
  an unbuffered net (1.243 ns at the pad's output, against 1.2 ns). Both
  stages of each input pin's synchronizer now move beside the pad.
- Placement repair had put inverter pairs on read-data nets, which the
  buffer removal at the bank outputs left. One sat 390 um from its pin
  (74.5 fF on a coefficient bank's ``A_DOUT[34]``, against 64 fF), and moved
  onto the pin, the legalizer left another 355 um away (65.2 fF). Pairs whose
  only load is the read-data register are now taken out (14 inverters).

The last working-tree layout passed slack, electrical and crossings with
setup +0.040 ns and hold +0.032 ns, and its final DEF and synthesized
netlist equal those of the clean checkout's run by checksum.

3 How it was run
================

A clean clone of 4ef8f62 was made beside the locked limits, with ``build``
linked by hand to an empty folder under ``/var/cache``, and in it::

    make signoff THREADS=8

built every stage from synthesis to the views, ran the whole sign-off with
``--record``, and then the project's clock report, clock table, IR maps,
virus power comparison and the scan, reset, MBIST and virus activity checks
on the final netlist, from 13:29:28 UTC on 2026-12-23 to 14:45:08 UTC
(1 h 15 min 40 s). Synthesis to the views took 11 min 27 s, the sign-off
command 37 min 36 s, and the virus power comparison 26 min. The make log
interleaved the lines of the virus power table, so
``runs/release-1.6-virus-power.txt`` holds the table printed again by the
same script from the same three reports after the run. The commits after
4ef8f62 change documents and run records only.

4 Verdict
=========

The sign-off run ended **SIGNOFF PASS**: 29 checks passed, none is open or
failed, and frozen, rebuilt, levels, faults and record had nothing to judge
(the record check wrote its 20 figures to ``runs/signoff.csv``).
``signoff/pending`` holds one row, ``drc_extra``, a key of the project's
own for the kit's extra DRC rules, which the sign-off command does not run
(section 8). Every project script passed, and ``make signoff`` ended with
status 0.

Each check's line is listed below (``runs/release-1.6-signoff.txt`` holds
the log).

===========  ======  ==========================================================
Check        Result  Figure or first item
===========  ======  ==========================================================
lock         PASS    2 of 2
design       PASS    14 of 14
size         PASS    2 of 2; 45,869 logic cells, 11,666 registers
placement    PASS    3 of 3
structure    PASS    6 of 6
antenna      PASS    1 of 1
grid         PASS    11 of 11
bench        PASS    17 of 17; twelve runs, frame 1,040 cycles, 57 s in all
parasitics   PASS    3 of 3
electrical   PASS    28 of 28; no slew or capacitance pin over in any mode
                     or corner
corners      PASS    15 of 15
macros       PASS    7 of 7
slack        PASS    63 of 63; worst setup +0.040 ns (slow corner,
                     ``pkt_data[2]`` to ``u_pkt_capture.data_in[2]``), worst
                     hold +0.032 ns (fast corner, a coefficient bank's
                     ``A_BM[16]``)
crossings    PASS    10 of 10
equiv        PASS    6 of 6
clocks       PASS    21 of 21; clock-pin slew 74.1 ps at most
sdc          PASS    31 of 31
constrained  PASS    26 of 26
exceptions   PASS    3 of 3
coverage     PASS    97.9% lines, 96.3% branches
power        PASS    5 of 5; 118.2 mW at virus activity (typical corner)
routing      PASS    5 of 5; 0 router violations
ir           PASS    2 of 2; VDD 0.41% (4.89 mV), VSS 0.58% (6.97 mV)
rtl          PASS    7 of 7
drc          PASS    3 of 3; main rules and density, without the kit's extra
                     rules
lvs          PASS    25 of 25
mutants      PASS    86.7% general (26 of 30), 95% control (19 of 20)
gatesim      PASS    24 of 24
goals        PASS    2 of 2; die 7.913 mm2 against at most 8.0 mm2, frame
                     1,040 of 1,197 cycles
===========  ======  ==========================================================

5 The Project's Scripts
=======================

=========================  ===================================================================
Script                     Result
=========================  ===================================================================
clock report               PASS: slow 2.466 to 2.842 ns, skew 0.376 ns; fast 1.087 to
                           1.310 ns, skew 0.223 ns (``runs/release-1.6-clock.txt``)
clock table                PASS: arrivals by step, strip, unit and branch, with the paths
                           to the earliest and latest 1% of sinks
                           (``runs/release-1.6-clock-table.txt``)
IR maps                    PASS: VDD 4.89 mV (0.41%), VSS 6.97 mV (0.58%)
                           (``runs/release-1.6-ir-vdd.png``, ``runs/release-1.6-ir-vss.png``)
virus power                PASS: virus 118.228 mW, workload 64.452 mW, MBIST alone
                           82.689 mW; each lane 1.28 to 1.30 times its workload power
                           (``runs/release-1.6-virus-power.txt``)
scan shift                 PASS: six chains, 3,890 shift cycles
four-state reset           PASS: 11 control outputs known from reset on, RTL and final
                           netlist
netlist MBIST              PASS: twelve banks, ``sts_bist_done`` 44.63 us after ``mbist_en``
                           (no back-annotated delays)
virus activity             PASS: all twelve banks enabled in 100% of 2,900 cycles
=========================  ===================================================================

The MBIST check was also run with the SDF of each corner on the views of
this run (``runs/handoff-mbist.rst``, section 12): done at 44.63 to
44.64 us and a stuck bit caught at 9.78 to 9.79 us at every corner.

6 Layout
========

The picture is ``runs/release-1.6-layout.png``. The die is 2,710 x 2,920 um,
the placed utilization of the core left by banks is 53.8% by the floorplan
check, and the lane strips hold 67.3 to 67.7% of their rows. The first
global route of the route stage left 220 tracks of overflow by its
congestion report (release 1.5: 38), and the router ended the finish stage
with 0 violations.

7 Compared with Release 1.5
===========================

==============================  ==================================  ==================================
Figure                          release-1.5                         release-1.6
==============================  ==================================  ==================================
sign-off verdict                PASS, 29 passed                     PASS, 29 passed
slack                           setup +0.184 ns, hold +0.047 ns     setup +0.040 ns, hold +0.032 ns
clock-pin slew                  74.3 ps                             74.1 ps
clk_core skew, insertion        0.401 ns, 2.317 to 2.718 ns         0.376 ns, 2.466 to 2.842 ns
(clock report, slow)
clk_core skew (fast)            0.153 ns                            0.223 ns
IR drop VDD / VSS               0.41% / 0.59%                       0.41% / 0.58%
virus power                     118.5 mW                            118.2 mW
logic cells                     45,968                              45,869
coverage, lines / branches      97.9% / 96.3%                       97.9% / 96.3%
mutants, general / control      86.7% / 95%                         86.7% / 95%
first global route overflow     38                                  220
bench time in Verilator         75 s                                57 s
==============================  ==================================  ==================================

The worst setup path is a packet bus input, whose margin is set by the pad
and the ``pkt_clk`` tree at the west pads. It fell from 0.184 ns to
0.040 ns, and the cause was not traced. The bench time is the sum that the
sign-off command printed, and it varies from run to run on this machine.
The new checks add 1.7 ms of simulated time, about 3 s.

8 Not Checked
=============

The kit's extra DRC rules are not part of the sign-off run
(``[decks] extra_rules = false``), and they were not run on release 1.6's
GDS. The fill (``flow/fill.py``) is unchanged since release 1.4, whose GDS
broke the fill rule GFil.j with 4,529 markers (``runs/drc-extra.rst``,
section 6), so release 1.6's GDS is taken to break it too, and is not ready
to be taken out. The netlist checks' deliberately broken inputs ran in CI on
the placed netlist, not on the release's final netlist. No test patterns
exist beyond the scan shift and MBIST runs. The SDF simulations were MBIST
runs only, and their timing checks flagged setup checks at the frame
scheduler's ``written[5]`` and the rate estimator that static timing does
not show, which were not explained. The first-LOCK times of the
Specification, section 4.5.7, were checked on the RTL only for two rows.
