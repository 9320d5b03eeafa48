===========
release-1.5
===========

Release 1.5 is commit 0a4f392. It mends two faults of release 1.4 in the
RTL, and its bench checks both. The flow laid the new RTL out from
synthesis, with two changes to its clock stage that the new layout needed
(section 2). No ECO script or metal patch was written for it, and none of
release 1.4's was left unused, since the flow's own ECO stage
(``flow/eco.tcl``) runs in every build. This record gives the faults and
their checks, then the ``make signoff`` run of a clean checkout: how it was
run, the verdict, each check's line, the project's own scripts and what was
not checked.

1 Faults Mended
===============

Each fault is mended at its cause and has a check in the bench that fails
on the RTL of release 1.4 (commit ce97b8e) and passes on that of release
1.5. The story of each is in the commits named below, and the checks are
described in the Verification document, section 2.2.

================================  ===============  ===========  ==================================  ==================================
Fault                             Commits          Bench run    Release 1.4 RTL                     Release 1.5 RTL
================================  ===============  ===========  ==================================  ==================================
First audio frame after an        1430a0e,         resets       11 of 12 releases from 13 cycles    12 of 12 first frames whole and
output-path release torn when     79cdb3d                       before to 2 after the frame's last  equal to the frame that ran at the
the frame that ran at the                                       write give a wrong first frame:     assertion; bit clock restarts 31
assertion completes near it                                     torn (28 or 32 entries wrong),      or 32 core cycles after its last
                                                                the frame before with an overrun,   write
                                                                or 4 entries wrong
First unmuted frame after a       6e52a61          format       the first audible frame (769        the first audible frame (774
format change read samples of                                   frames written) reads 15,360        frames written) reads 24,576, the
the stream before the flush                                     where 24,576 was due                whole window
================================  ===============  ===========  ==================================  ==================================

The core now holds the output-path release. Its output-path reset level,
which also drives the audio domain's reset request, clears only once
CONTROL.OUT_RESET is 0, no frame runs, ``frame_complete`` is low and 16
core cycles have passed since the last completion, more than the 14.0
cycles that ``frame_ready`` takes to reach the audio domain (Specification,
sections 5.2 and 9.2). The serializers then take the half completed last,
and the first tick starts its frame in the other half. The first version of
the mend (1430a0e) released in the cycle of the completion itself, and the
new bench check found channels 0, 8, 16 and 24 of the frame before in 11 of
12 first frames. 79cdb3d adds the ``frame_complete`` term.

A channel is now computed only when the frames written since the flush
reach back over its whole window, at least (w_new - n0) + T of them, in
place of T + D (Specification, section 6.1). The re-centre puts the window D
behind the w_new of its frame, and about R frames more are written by the
next tick, so T + D frames left the oldest taps before the flush.

The figures of release 1.4's RTL come from the bench of release 1.5 on the
RTL of ce97b8e, with seeds 1 to 4, which gave the same figures.

2 Layout Flow
=============

The new RTL changed the mapping of the reset request gates and the
placement, and the first layout of it failed in two ways. Both are mended
in the clock stage (``flow/cts.tcl``, ``flow/clocks.tcl``):

- ``test_mode`` is a case-analysis constant in every mode, so repair never
  saw the slew of its net. Placement repair had left it on single buffers
  that drove 56 to 93 clock gates over 6 to 7 mm, and sign-off's electrical
  check found 402 pins over the slew limit at the slow corner (SCE pins at
  up to 6.935 ns against 2.507 ns). The net now gets a fanout tree held as
  built, after the clock gates have been cloned (4 levels, 141 buffers).
- Synthesis mapped both request gates to a21oi cells, which the removal of
  the reset pin's buffers did not recognize, and the packet path's gate
  stayed beside the reset pad while its synchronizer moved north. The
  request from CONTROL ran 1.5 mm south and back through 65 buffers, and
  the recovery check of ``u_rx_reset_sync`` fell to -0.132 ns (flow report,
  slow corner). Every load of the reset pin's net outside the synchronizers
  is now taken as a request gate, the buffers on its output and on the nets
  from the registers that drive it are removed, and the gate moves with the
  first synchronizer that it drives. The flow's report then gives +1.536 ns
  of worst recovery slack.

3 How it was run
================

A clean clone of 0a4f392 was made beside the locked limits, with ``build``
linked by hand to an empty folder under ``/var/cache``, and in it::

    make signoff THREADS=8

built every stage from synthesis to the views, ran the whole sign-off with
``--record``, and then the project's clock report, clock table, IR maps,
virus power comparison and the scan, reset, MBIST and virus activity checks
on the final netlist, from 06:57:13 UTC on 2026-12-23 to 08:21:37 UTC
(1 h 24 min 24 s). Synthesis to the views took 11 min 42 s, the sign-off
command 44 min, and the virus power comparison, which runs the power
analysis on two more activities, 27 min.

The same command on a clean clone of 16881ee, from 06:19:24 UTC, was
stopped after its crossings check had failed. The audio domain's reset
request now comes from the core's output-path reset level, and the
sign-off configuration still named ``u_core.u_reg_file.ctrl_out_reset`` as
the source of that reset crossing::

    FAIL  crossings    7 of 10 items passed, 218 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry:
            u_core.u_clock_reset.out_reset_core (clk_core) to
            u_core.u_clock_reset.u_aud_reset_sync.release_n (aud_clk).

0a4f392 names the new source in that entry, and changes nothing else. The
21 other checks that had ended by the stop had passed. A
stage-by-stage build of the same RTL and flow in the working tree had given
the same synthesized netlist and final DEF, by checksum, and its ``--only
slack,electrical`` run had passed with setup +0.184 ns and hold +0.047 ns.
The commits after 0a4f392 change documents and run records only.

4 Verdict
=========

The sign-off run ended **SIGNOFF PASS**: 29 checks passed, none is open or
failed, and frozen, rebuilt, levels, faults and record had nothing to judge
(the record check wrote its 20 figures to ``runs/signoff.csv``).
``signoff/pending`` holds one row, ``drc_extra``, a key of the project's
own for the kit's extra DRC rules, which the sign-off command does not run
(section 8). Every project script passed, and ``make signoff`` ended with
status 0.

Each check's line is listed below (``runs/release-1.5-signoff.txt`` holds
the log).

===========  ======  ==========================================================
Check        Result  Figure or first item
===========  ======  ==========================================================
lock         PASS    2 of 2
design       PASS    14 of 14
size         PASS    2 of 2; 45,968 logic cells, 11,661 registers
placement    PASS    3 of 3
structure    PASS    6 of 6
antenna      PASS    1 of 1
grid         PASS    11 of 11
bench        PASS    17 of 17; twelve runs, frame 1,040 cycles
macros       PASS    7 of 7
parasitics   PASS    3 of 3
electrical   PASS    28 of 28; no slew or capacitance pin over in any mode
                     or corner
corners      PASS    15 of 15
equiv        PASS    6 of 6
slack        PASS    63 of 63; worst setup +0.184 ns (slow corner,
                     ``pkt_island`` to ``u_pkt_capture.island_in``), worst
                     hold +0.047 ns (fast corner)
crossings    PASS    10 of 10
coverage     PASS    97.9% lines, 96.3% branches
clocks       PASS    21 of 21; clock-pin slew 74.3 ps at most
sdc          PASS    31 of 31
constrained  PASS    26 of 26
exceptions   PASS    3 of 3
power        PASS    5 of 5; 118.5 mW at virus activity (typical corner)
ir           PASS    2 of 2; VDD 0.41% (4.92 mV), VSS 0.59% (7.04 mV)
routing      PASS    5 of 5; 0 router violations
rtl          PASS    7 of 7
mutants      PASS    86.7% general (26 of 30), 95% control (19 of 20)
gatesim      PASS    24 of 24
drc          PASS    3 of 3; main rules and density, without the kit's extra
                     rules
lvs          PASS    25 of 25
goals        PASS    2 of 2; die 7.913 mm2 against at most 8.0 mm2, frame
                     1,040 of 1,197 cycles
===========  ======  ==========================================================

5 The Project's Scripts
=======================

=========================  ===================================================================
Script                     Result
=========================  ===================================================================
clock report               PASS: slow 2.317 to 2.718 ns, skew 0.401 ns; fast 1.036 to
                           1.190 ns, skew 0.153 ns (``runs/release-1.5-clock.txt``)
clock table                PASS: arrivals by step, strip, unit and branch, with the paths
                           to the earliest and latest 1% of sinks
                           (``runs/release-1.5-clock-table.txt``)
IR maps                    PASS: VDD 4.92 mV (0.41%), VSS 7.04 mV (0.59%)
                           (``runs/release-1.5-ir-vdd.png``, ``runs/release-1.5-ir-vss.png``)
virus power                PASS: virus 118.502 mW, workload 64.518 mW, MBIST alone
                           82.835 mW; each lane 1.28 to 1.31 times its workload power
                           (``runs/release-1.5-virus-power.txt``)
scan shift                 PASS: six chains, 3,888 shift cycles
four-state reset           PASS: 11 control outputs known from reset on, RTL and final
                           netlist
netlist MBIST              PASS: twelve banks, ``sts_bist_done`` 44.63 us after ``mbist_en``
                           (no back-annotated delays)
virus activity             PASS: all twelve banks enabled in 100% of 2,900 cycles
=========================  ===================================================================

The ``clk_core`` skew fell from 0.458 ns to 0.401 ns at the slow corner.
The MISO register's clock pin reaches the pin in 8.40 to 8.75 ns from the
``clk_core`` port at the slow corner by the views (``scripts/pin_timing.py``),
which the 8.0 ns bound, taken from the register's clock pin, holds in every
mode and corner by the slack check.

6 Layout
========

The picture is ``runs/release-1.5-layout.png``. The die is 2,710 x 2,920 um,
the placed utilization of the core left by banks is 52.8%, and the lane
strips hold 67.4 to 67.6% of their rows by the floorplan check. The first
global route of the route stage left 38 tracks of overflow by its congestion
report (release 1.4: 191), and the router ended the finish stage with 0
violations. ``test_mode`` now has a tree of 141 buffers, held as built.

7 Compared with Release 1.4
===========================

==============================  ==================================  ==================================
Figure                          release-1.4                         release-1.5
==============================  ==================================  ==================================
sign-off verdict                PASS, 29 passed                     PASS, 29 passed
slack                           setup +0.100 ns, hold +0.060 ns     setup +0.184 ns, hold +0.047 ns
clock-pin slew                  71.7 ps                             74.3 ps
clk_core skew, insertion        0.458 ns, 2.325 to 2.783 ns         0.401 ns, 2.317 to 2.718 ns
(clock report, slow)
clk_core skew (fast)            0.178 ns                            0.153 ns
IR drop VDD / VSS               0.41% / 0.57%                       0.41% / 0.59%
virus power                     118.3 mW                            118.5 mW
logic cells                     45,889                              45,968
coverage, lines / branches      97.9% / 96.2%                       97.9% / 96.3%
mutants, general / control      86.7% / 95%                         86.7% / 95%
first global route overflow     191                                 38
bench time in Verilator         53 s                                75 s
==============================  ==================================  ==================================

The mutant draw changed with the RTL, and the same five mutants survive
(Verification document, section 6). The bench time is the sum of the runs
that the sign-off command printed. The new checks add 1.85 ms of simulated
time, about 4 s. The sum also varies from run to run on this machine: the
bench of release 1.4, run alone on the new RTL before the checks were added,
took 75 s in all, against 53 s in release 1.4's sign-off run. It is over
the 40 s that the sign-off command advises for its runs together.

8 Not Checked
=============

The kit's extra DRC rules are not part of the sign-off run
(``[decks] extra_rules = false``), and they were not run on release 1.5's
GDS. The fill (``flow/fill.py``) is unchanged since release 1.4, whose GDS
broke the fill rule GFil.j with 4,529 markers (``runs/drc-extra.rst``,
section 6), so release 1.5's GDS is taken to break it too, and is not ready
to be taken out. The netlist checks' deliberately broken inputs ran in CI on
the placed netlist, not on the release's final netlist. No test patterns
exist beyond the scan shift and MBIST runs. The SDF simulations were MBIST
runs only (``runs/handoff-mbist.rst``, section 11), and their timing checks
flagged setup checks in the rate estimator and the packet assembler that
static timing does not show, which were not explained. The first-LOCK times
of the Specification, section 4.5.7, were checked on the RTL only for 48 kHz
with 32 channels into 96 kHz (bench) and 96 kHz with 16 channels into
48 kHz (throwaway bench on release 1.4's RTL).
