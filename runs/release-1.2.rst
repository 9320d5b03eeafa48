===========
release-1.2
===========

Release 1.2 is commit 04309b5. Its layout is route6 (``runs/route6.rst``):
the bank input diodes sit in rows of their own from the first placement,
the strips are sized for them, the cells that the trees and repairs add
stay in their strip groups, and the finish stage repairs slew, capacitance
and hold in place. The RTL and constraints are those of release 1.1. This
record gives its ``make signoff`` run: how the build was made, the verdict,
each check's line, the project's own scripts and the time it took.

1 How it was run
================

The build is trial K4 of ``runs/route6.rst``, made in a separate checkout
with ``build`` linked by hand to an empty folder under ``/var/cache``. Its
synthesis was copied from a build of the release 1.1 flow made on the same
machine that day, and its floorplan and placement from trial K3's build,
both made from the same inputs (every stage's content key matched them);
the tree, route, ECO, finish, stream and views stages were built there with
``make ... THREADS=6`` from about 15:33 to 16:19 UTC. The flow files were then
committed unchanged (commits de3d446 to ae58e84) with the pending rows
(04309b5), and in the same checkout::

    make signoff THREADS=6

rebuilt nothing (every stage's content key matched) and ran the whole
sign-off with ``--record``, the clock report, the IR maps, the virus power
comparison and the scan, reset, MBIST and virus activity checks on the
final netlist, from 16:26 to 17:59 UTC on 2026-12-21 (1 h 33 min). No
``make signoff`` from a clean checkout of 04309b5 was run.

2 Verdict
=========

The sign-off run ended **SIGNOFF OPEN**: 26 checks passed, three are open
under ``signoff/pending`` (electrical, clocks, goals), none failed, and
frozen, rebuilt, levels, faults and record had nothing to judge (the record
check wrote its 20 figures to ``runs/signoff.csv``). It took 60 min (3,600
s to the LVS line). Of the project's scripts, the clock report failed and
the IR maps script stopped at its first line, since the machine, rebuilt
that day, had no matplotlib; it was run again by hand on the same sign-off
output once matplotlib was installed, and drew both maps (section 3). The
virus power comparison and the four netlist checks passed. The recipe of
``make signoff`` ended with status 1 (make exited with 2). Release 1.2 is
not signed off.

Each check's line is listed below (``runs/release-1.2-signoff.txt`` holds
the log with the open items' details).

===========  ======  ==========================================================
Check        Result  Figure or first item
===========  ======  ==========================================================
lock         PASS    2 of 2
design       PASS    14 of 14
size         PASS    2 of 2; 45,719 logic cells
placement    PASS    3 of 3
structure    PASS    6 of 6
grid         PASS    11 of 11
bench        PASS    17 of 17; twelve runs, frame 1,040 cycles
antenna      PASS    1 of 1
macros       PASS    7 of 7
crossings    PASS    10 of 10
equiv        PASS    6 of 6
parasitics   PASS    3 of 3
electrical   OPEN    16 of 28; slow corner 27 slew and 3 capacitance pins
                     over, worst history bank 5 ``A_DIN[34]`` 0.678 ns
                     against 0.595 ns; typical 3 slew, fast 6 slew
corners      PASS    15 of 15
slack        PASS    63 of 63; worst setup +0.210 ns (slow corner), worst
                     hold +0.035 ns (fast corner)
coverage     PASS    98.2% lines, 96.9% branches
exceptions   PASS    3 of 3
constrained  PASS    26 of 26
clocks       OPEN    18 of 21; clock-pin slew 185.13 ps at the typical corner,
                     14 of 11,671 pins
sdc          PASS    31 of 31
power        PASS    5 of 5; 123.0 mW at virus activity (typical corner)
ir           PASS    2 of 2; VDD 0.61% (7.35 mV), VSS 0.68% (8.13 mV)
rtl          PASS    7 of 7
routing      PASS    5 of 5; 0 router violations
gatesim      PASS    24 of 24
mutants      PASS    86.7% general (26 of 30), 90% control (18 of 20)
drc          PASS    3 of 3; 591 rules and density, without the kit's extra
                     rules
lvs          PASS    25 of 25
goals        OPEN    die 7.972 mm2 against 7.70 mm2; frame 1,040 of 1,197
                     cycles passed
===========  ======  ==========================================================

3 The Project's Scripts
=======================

=========================  ===================================================================
Script                     Result
=========================  ===================================================================
clock report               FAIL: slow 2.959 to 4.067 ns, skew 1.108 ns; fast 1.322 to
                           1.950 ns, skew 0.628 ns (``runs/release-1.2-clock.txt``)
IR maps                    not run by ``make signoff`` (no matplotlib); run again by hand:
                           VDD 7.35 mV (0.61%), VSS 8.13 mV (0.68%), worst near (1,850,
                           495) um (``runs/release-1.2-ir-vdd.png``,
                           ``runs/release-1.2-ir-vss.png``)
virus power                PASS: virus 123.021 mW, workload 64.476 mW, MBIST alone
                           80.633 mW; each lane 1.35 to 1.38 times its workload power
                           (``runs/release-1.2-virus-power.txt``)
scan shift                 PASS: six chains, 3,892 shift cycles of a 1100 pattern
four-state reset           PASS: 11 control outputs known from reset on, RTL and final
                           netlist
netlist MBIST              PASS: twelve banks, ``sts_bist_done`` 44.63 us after ``mbist_en``
                           (no back-annotated delays)
virus activity             PASS: all twelve banks enabled in 100% of 2,900 cycles
=========================  ===================================================================

4 Layout
========

The picture is ``runs/release-1.2-layout.png``. The die is 2,730 x 2,920 um;
the lane strips are two rows higher than release 1.1's, for the bank
diodes. The router ended the finish stage with 0 violations and the
antenna check with no fault.

5 Hand-off Runs on its Views
============================

The MBIST simulation ran on the release's view netlist with the slow
corner's SDF (``SIM_SDF=max:mbist_tb.dut=.../views/crowley_slow.sdf make
mbist-netlist mbist-netlist-fails NETLIST=.../views/crowley.v``): with good
banks ``sts_bist_done`` rose 44.64 us after ``mbist_en`` and
``sts_bist_fail`` stayed low; with a stuck bit in history bank 3
``sts_bist_fail`` rose 9.80 us after ``mbist_en``. The pin timing and pad
tables of ``doc/integration.rst`` were read from its views with
``scripts/pin_timing.py`` and ``scripts/pinout_tables.py``; the pads moved
with the die.

6 Compared with Release 1.1
===========================

==============================  ==================================  ==================================
Figure                          release-1.1                         release-1.2
==============================  ==================================  ==================================
slack                           setup +0.046 ns, hold +0.030 ns     setup +0.210 ns, hold +0.035 ns
antenna                         1 net                               passed
slew / capacitance, slow        337 / 57 pins                       27 / 3 pins
clock-pin slew, typical         239.54 ps, 109 pins                 185.13 ps, 14 pins
clk_core skew, insertion        2.033 ns, 3.001 to 5.034 ns         1.108 ns, 2.959 to 4.067 ns
(clock report, slow)
clk_core skew (fast)            1.064 ns                            0.628 ns
IR drop VDD / VSS               0.54% / 0.65%                       0.61% / 0.68%
virus power                     122.8 mW                            123.0 mW
die                             7.946 mm2                           7.972 mm2
wire length (sign-off record)   9,103,100 um                        8,186,440 um
sign-off verdict                OPEN, 25 passed                     OPEN, 26 passed
==============================  ==================================  ==================================

7 Not Checked
=============

The kit's extra DRC rules were not run (``[decks] extra_rules = false``).
The netlist checks' deliberately broken inputs ran in CI on the placed
netlist, not on the release's final netlist, except the MBIST stuck bit
above. No test patterns exist beyond the scan shift and MBIST runs. The
typical and fast corners' SDF were not simulated.
