===========
release-1.1
===========

Release 1.1 is commit 48528b0. It carries the flow after release 1.0 (the
ECO and finish stages time the input ports as sign-off does, and the finish
stage gives the router two more calls after its last reroute; commit
12dd00a). This record gives its ``make signoff`` run: how the build was
made, the verdict, each check's line, the project's own scripts and the
time it took.

1 How it was run
================

Commit 527f940 was cloned into an empty folder, ``build`` was linked by
hand to an empty folder under ``/var/cache``, and the test command of the
hand-off was run once::

    git clone <repository> release11 && cd release11      # at 527f940
    mkdir -p /var/cache/crowley/build_r11 && ln -s /var/cache/crowley/build_r11 build
    make signoff THREADS=8

It started at 09:28 UTC on 2026-12-21 and rebuilt every stage from the RTL
(synthesis, floorplan, placement, trees, route, ECO, finish, stream with
seal ring and fill, views) by 11:29. Its sign-off run then stopped the
whole verdict at the slack check: with every timing path met, the check
failed on ``signoff/pending``'s row for slack ("nothing fails under the
pending row crowley:slack: remove the row"). That run was stopped at 11:52,
before the rest of its checks.

The slack row was removed and the antenna, electrical, clocks and goals
rows were given that build's figures (commit 48c0d36); the finish-stage
trial record was added (commit 48528b0). Neither commit changes an input of
any stage. In the same checkout::

    git pull <repository> main                            # to 48528b0
    make signoff THREADS=8

rebuilt nothing (every stage's content key matched), and ran the whole
sign-off with ``--record``, the clock report, the IR maps, the virus power
comparison (two more power runs of sign-off) and the scan, reset, MBIST and
virus activity checks on the final netlist, from 11:52 to 13:26 UTC
(1 h 33 min). The build of release 1.1 is therefore that of a clean
checkout of 527f940, whose flow and sources are those of 48528b0; no
``make signoff`` from a clean checkout of 48528b0 itself was run.

2 Verdict
=========

The sign-off run ended **SIGNOFF OPEN**: 25 checks passed, four are open
under ``signoff/pending`` (antenna, clocks, electrical, goals), none failed,
and frozen, rebuilt, levels, faults and record had nothing to judge (the
record check wrote its 20 figures to ``runs/signoff.csv``). It took 70 min
(4,158 s to the LVS line). The project's clock report failed, so the
recipe of ``make signoff`` ended with status 1 (make exited with 2); the
IR maps, the virus power comparison and the four netlist checks passed.
Release 1.1 is not signed off.

Each check's line is listed below (``runs/release-1.1-signoff.txt`` holds
the log with the open items' details).

===========  ======  ==========================================================
Check        Result  Figure or first item
===========  ======  ==========================================================
lock         PASS    2 of 2
design       PASS    14 of 14
size         PASS    2 of 2; 45,719 logic cells
placement    PASS    3 of 3
structure    PASS    6 of 6
bench        PASS    17 of 17; twelve runs, frame 1,040 cycles
grid         PASS    11 of 11
antenna      OPEN    1 net over the ratio: history bank 1's ``data_q[15]`` on
                     Metal5 at a hold buffer's input, ratio 370.20 against 200
macros       PASS    7 of 7
crossings    PASS    10 of 10
equiv        PASS    6 of 6
parasitics   PASS    3 of 3
electrical   OPEN    10 of 28; slow corner 337 slew and 57 capacitance pins
                     over, worst history bank 1 ``A_DIN[57]`` 2.67 ns
corners      PASS    15 of 15
slack        PASS    63 of 63; worst setup +0.046 ns (slow, func and mbist,
                     ``pkt_data[4]``), worst hold +0.030 ns (fast corner)
coverage     PASS    98.2% lines, 96.9% branches
clocks       OPEN    18 of 21; clock-pin slew 239.54 ps at the typical corner,
                     109 of 11,671 pins; shift-mode port skew 1.432 ns
                     (at most 1.5 ns) passed
constrained  PASS    26 of 26
exceptions   PASS    3 of 3
sdc          PASS    31 of 31
power        PASS    5 of 5; 122.8 mW at virus activity (typical corner)
ir           PASS    2 of 2; VDD 0.54% (6.48 mV), VSS 0.65% (7.74 mV)
rtl          PASS    7 of 7
routing      PASS    5 of 5; 0 router violations
gatesim      PASS    24 of 24
mutants      PASS    86.7% general (26 of 30), 90% control (18 of 20)
drc          PASS    3 of 3; 591 rules and density, without the kit's extra
                     rules
lvs          PASS    25 of 25
goals        OPEN    die 7.946 mm2 against 7.70 mm2; frame 1,040 of 1,197
                     cycles passed
===========  ======  ==========================================================

3 The Project's Scripts
=======================

=========================  ===================================================================
Script                     Result
=========================  ===================================================================
clock report               FAIL: slow 3.001 to 5.034 ns, skew 2.033 ns; fast 1.340 to
                           2.404 ns, skew 1.064 ns (``runs/release-1.1-clock.txt``)
IR maps                    VDD 6.48 mV (0.54%), VSS 7.74 mV (0.65%)
                           (``runs/release-1.1-ir-vdd.png``, ``runs/release-1.1-ir-vss.png``)
virus power                PASS: virus 122.821 mW, workload 63.946 mW, MBIST alone
                           80.270 mW; each lane 1.36 to 1.40 times its workload power
                           (``runs/release-1.1-virus-power.txt``)
scan shift                 PASS: six chains, 3,892 shift cycles of a 1100 pattern
four-state reset           PASS: 11 control outputs known from reset on, RTL and final
                           netlist
netlist MBIST              PASS: twelve banks, ``sts_bist_done`` 44.63 us after ``mbist_en``
                           (no back-annotated delays)
virus activity             PASS: all twelve banks enabled in 100% of 2,900 cycles
=========================  ===================================================================

4 Layout
========

The synthesis netlist and the placed, tree and routed databases of this
build are byte for byte those of release 1.0 (same SHA-256 of the netlist
and DEF files): the flow repeats them exactly at the same thread count, and
they are route5's. The ECO database differs from release 1.0's, since the
ECO stage now times the input ports as sign-off does, and equals that of
trials X and Y (``runs/route5-trials.rst``, section 5). The finish stage
gave the same counts as trial Y's up to its antenna step (setup repair
kept with 43 router violations, 57 nets rerouted to 0 violations); its
antenna reroute then took 69 faulty nets to 1, where trial Y, run at six
threads, took 36 to 22. The picture is ``runs/release-1.1-layout.png``.

5 Hand-off Runs on its Views
============================

The MBIST simulation ran on the release's view netlist with the slow
corner's SDF (``SIM_SDF=max:mbist_tb.dut=.../views/crowley_slow.sdf make
mbist-netlist mbist-netlist-fails NETLIST=.../views/crowley.v``): with good
banks ``sts_bist_done`` rose 44.63 us after ``mbist_en`` and
``sts_bist_fail`` stayed low; with a stuck bit in history bank 3
``sts_bist_fail`` rose 9.79 us after ``mbist_en``. The pin timing and pad
tables of ``doc/integration.rst`` were read from its views with
``scripts/pin_timing.py`` and ``scripts/pinout_tables.py``; the pad tables
equal release 1.0's.

6 Compared with Release 1.0
===========================

==============================  ==================================  ==================================
Figure                          release-1.0                         release-1.1
==============================  ==================================  ==================================
slack                           setup -0.407 ns on 4 input ends;    setup +0.046 ns, hold +0.030 ns:
                                hold +0.048 ns                      passed
antenna                         103 nets                            1 net
slew / capacitance, slow        349 / 55 pins                       337 / 57 pins
clock-pin slew, typical         225.15 ps, 110 pins                 239.54 ps, 109 pins
clk_core skew, insertion        2.110 ns, 3.021 to 5.131 ns         2.033 ns, 3.001 to 5.034 ns
(clock report, slow)
IR drop VDD / VSS               0.54% / 0.65%                       0.54% / 0.65%
virus power                     122.7 mW                            122.8 mW
sign-off verdict                OPEN, 24 passed                     OPEN, 25 passed
==============================  ==================================  ==================================

7 Not Checked
=============

The kit's extra DRC rules were not run (``[decks] extra_rules = false``).
The netlist checks' deliberately broken inputs ran in CI on the placed
netlist, not on the release's final netlist, except the MBIST stuck bit
above. No test patterns exist beyond the scan shift and MBIST runs.

8 After the Release
===================

The trials of ``runs/finish-trials.rst`` tried the slew, capacitance and
clock misses on the routed design and were all taken back at the router.
The flow that followed, route6 (``runs/route6.rst``), moved the bank diodes
into the placement and kept added cells in the strip groups; its build is
release 1.2 (``runs/release-1.2.rst``).
