===========
release-1.0
===========

Release 1.0 is commit a86008a. This record gives its ``make signoff`` run
from a clean checkout: the verdict, each check's line, the project's own
scripts and the time it took.

1 How it was run
================

The release commit was cloned into an empty folder, ``build`` was linked by
hand to an empty folder under ``/var/cache``, and the test command of the
hand-off was run once::

    git clone <repository> release && cd release && git checkout a86008a
    mkdir -p /var/cache/crowley/build_release && ln -s /var/cache/crowley/build_release build
    make signoff THREADS=8

``make signoff`` rebuilt every stage from the RTL (synthesis, floorplan,
placement, trees, route, ECO, finish, stream with seal ring and fill), built
the hand-off views, ran the whole sign-off with ``--record``, the clock
report and the IR maps, the virus power comparison (two more power runs of
sign-off) and the scan, reset, MBIST and virus activity checks on the final
netlist.

2 Verdict
=========

The sign-off run ended **SIGNOFF OPEN**: 24 checks passed, five are open
under ``signoff/pending`` (antenna, slack, clocks, electrical, goals), none
failed, and frozen, rebuilt, levels, faults and record had nothing to judge
(the record check wrote its 20 figures to ``runs/signoff.csv``). The
project's clock report failed, so the recipe of ``make signoff`` ended with
status 1 (make exited with 2) after 3 h 27 min (12,438 s, from 05:22 to
08:50 UTC on 2026-12-21). Release 1.0 is not signed off.

Each check's line is listed below (``runs/release-1.0-signoff.txt`` holds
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
antenna      OPEN    103 nets over the ratio (99 on TopMetal1, 49 into bank
                     inputs)
grid         PASS    11 of 11
macros       PASS    7 of 7
equiv        PASS    6 of 6
crossings    PASS    10 of 10
coverage     PASS    98.2% lines, 96.9% branches
parasitics   PASS    3 of 3
electrical   OPEN    10 of 28; slow corner 349 slew and 55 capacitance pins
                     over, worst history bank 1 ``A_DIN[57]`` 2.577 ns
corners      PASS    15 of 15
slack        OPEN    61 of 63; setup -0.407 ns at the slow corner in func and
                     mbist, 4 ends; hold met, worst +0.048 ns
exceptions   PASS    3 of 3
clocks       OPEN    18 of 21; clock-pin slew 225.15 ps at the typical corner,
                     110 of 11,671 pins
constrained  PASS    26 of 26
sdc          PASS    31 of 31
power        PASS    5 of 5; 122.7 mW at virus activity (typical corner)
routing      PASS    5 of 5; 0 router violations
ir           PASS    2 of 2; VDD 0.54% (6.44 mV), VSS 0.65% (7.75 mV)
rtl          PASS    7 of 7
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
clock report               FAIL: slow 3.021 to 5.131 ns, skew 2.110 ns; fast 1.348 to
                           2.400 ns, skew 1.052 ns (``runs/release-1.0-clock.txt``)
IR maps                    VDD 6.44 mV (0.54%), VSS 7.75 mV (0.65%)
                           (``runs/release-1.0-ir-vdd.png``, ``runs/release-1.0-ir-vss.png``)
virus power                PASS: virus 122.733 mW, workload 63.839 mW, MBIST alone
                           80.172 mW; each lane 1.37 to 1.40 times its workload power
                           (``runs/release-1.0-virus-power.txt``)
scan shift                 PASS: six chains, 3,892 shift cycles of a 1100 pattern
four-state reset           PASS: 11 control outputs known from reset on, RTL and final
                           netlist
netlist MBIST              PASS: twelve banks, ``sts_bist_done`` 44.63 us after ``mbist_en``
                           (no back-annotated delays)
virus activity             PASS: all twelve banks enabled in 100% of 2,900 cycles
=========================  ===================================================================

4 Layout
========

The layout is route5's: the synthesis netlist, the placed database and the
routed and ECO databases of the release run are byte for byte those of
route5 (same SHA-256 of the DEF files), since the flow repeats exactly at
the same thread count. The finish stage of commit a86008a differs from
route5's by the antenna reroute trial, which was taken back (104 faulty
nets before, 56 after, 42 router violations). The final database is not
route5's: it has 103 antenna nets against 135, 349 slew and 55 capacitance
pins over against 348 and 56, and the same slack within 0.1 ps; where the
taken-back trial left it different was not traced. The picture is
``runs/release-1.0-layout.png``.

5 Hand-off Runs on its Views
============================

The MBIST simulation ran on the release's final netlist with the slow
corner's SDF of ``make views`` (``SIM_SDF=max:mbist_tb.dut=.../crowley_slow.sdf
make mbist-netlist mbist-netlist-fails NETLIST=.../views/crowley.v``): with
good banks ``sts_bist_done`` rose 44.64 us after ``mbist_en`` and
``sts_bist_fail`` stayed low; with a stuck bit in history bank 3
``sts_bist_fail`` rose 9.80 us after ``mbist_en``. The pin timing and pad
tables of ``doc/integration.rst`` were read from its views with
``scripts/pin_timing.py`` and ``scripts/pinout_tables.py``.

6 Not Checked
=============

The kit's extra DRC rules were not run (``[decks] extra_rules = false``).
The netlist checks' deliberately broken inputs ran in CI on the placed
netlist, not on the release's final netlist, except the MBIST stuck bit
above. No test patterns exist beyond the scan shift and MBIST runs.


7 After the Release
===================

The flow after release 1.0 (commit 12dd00a) times the input ports in the
ECO and finish stages as sign-off does and gives the router two more calls
after the finish stage's reroute. Run on this release's routed database
(trials X and Y, ``runs/route5-trials.rst``, section 5), sign-off's slack
and routing checks passed and 22 antenna nets were left. Release 1.1 is
the whole sign-off of that flow (``runs/release-1.1.rst``).
