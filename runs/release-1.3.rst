===========
release-1.3
===========

Release 1.3 is commit c8f7971. Its RTL and constraints are those of
release 1.2, and its layout flow differs in three ways. The ``clk_core``
tree is the flow's own (``runs/clock-tree.rst``), the bank input drivers and
the logic that feeds only a bank stay in the strip facing the bank pins
(``runs/bank-inputs.rst``), and the lane strips are a row higher for that
logic, which makes the die 2,710 x 2,920 um. The locked outline goal was
re-derived for the bank input diodes to at most 8,000,000 um2. This record
gives the ``make signoff`` run of a clean checkout: how it was run, the
verdict, each check's line, the project's own scripts and what was not
checked.

1 How it was run
================

A clean clone of c8f7971 was made beside the locked limits, with
``build`` linked by hand to an empty folder under ``/var/cache``, and in it::

    make signoff THREADS=8

built every stage from synthesis to the views, ran the whole sign-off with
``--record``, and then the project's clock report, clock table, IR maps,
virus power comparison and the scan, reset, MBIST and virus activity checks
on the final netlist, from 00:26:55 to 01:46:36 UTC on 2026-12-22
(1 h 19 min 41 s). Synthesis to the views took 8 min 39 s, and the sign-off command 42 min. The synthesized
netlist and the floorplan, placement and tree-stage DEFs were identical, by
checksum, to those of the stage-by-stage build of commit 521b5ad made an
hour before (the flow files differ from it only in a comment of
``flow/route.tcl``), whose sign-off had ended SIGNOFF PASS with the same
checks. The commits after c8f7971 change documents, run records and one
comment line of ``scripts/clock_tree.tcl``, which is an input of the tree,
ECO and finish stages, so a build of a later commit reruns those stages
from an unchanged script.

2 Verdict
=========

The sign-off run ended **SIGNOFF PASS**: 29 checks passed, none is open or
failed, ``signoff/pending`` is empty, and frozen, rebuilt, levels, faults
and record had nothing to judge (the record check wrote its 20 figures to
``runs/signoff.csv``). Every project script passed, and ``make signoff``
ended with status 0. Release 1.3 is signed off.

Each check's line is listed below (``runs/release-1.3-signoff.txt`` holds
the log).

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
electrical   PASS    28 of 28; no slew or capacitance pin over in any mode
                     or corner
corners      PASS    15 of 15
slack        PASS    63 of 63; worst setup +0.200 ns (slow corner), worst
                     hold +0.051 ns (fast corner)
coverage     PASS    98.2% lines, 96.9% branches
exceptions   PASS    3 of 3
constrained  PASS    26 of 26
clocks       PASS    21 of 21; clock-pin slew 73.5 ps at most at the typical
                     corner, no pin of 11,671 over 150 ps
sdc          PASS    31 of 31
power        PASS    5 of 5; 119.1 mW at virus activity (typical corner)
ir           PASS    2 of 2; VDD 0.41% (4.87 mV), VSS 0.57% (6.87 mV)
rtl          PASS    7 of 7
routing      PASS    5 of 5; 0 router violations
gatesim      PASS    24 of 24
mutants      PASS    90% general (27 of 30), 95% control (19 of 20)
drc          PASS    3 of 3; 591 rules and density, without the kit's extra
                     rules
lvs          PASS    25 of 25
goals        PASS    2 of 2; die 7.913 mm2 against at most 8.0 mm2, frame
                     1,040 of 1,197 cycles
===========  ======  ==========================================================

3 The Project's Scripts
=======================

=========================  ===================================================================
Script                     Result
=========================  ===================================================================
clock report               PASS: slow 2.399 to 2.784 ns, skew 0.385 ns; fast 1.056 to
                           1.213 ns, skew 0.157 ns (``runs/release-1.3-clock.txt``)
clock table                PASS: arrivals by step, strip, unit and branch, with the paths
                           to the earliest and latest 1% of sinks
                           (``runs/release-1.3-clock-table.txt``)
IR maps                    PASS: VDD 4.87 mV (0.41%), VSS 6.87 mV (0.57%)
                           (``runs/release-1.3-ir-vdd.png``, ``runs/release-1.3-ir-vss.png``)
virus power                PASS: virus 119.141 mW, workload 65.284 mW, MBIST alone
                           83.499 mW; each lane 1.29 to 1.31 times its workload power
                           (``runs/release-1.3-virus-power.txt``)
scan shift                 PASS: six chains, 3,892 shift cycles
four-state reset           PASS: 11 control outputs known from reset on, RTL and final
                           netlist
netlist MBIST              PASS: twelve banks, ``sts_bist_done`` 44.63 us after ``mbist_en``
                           (no back-annotated delays)
virus activity             PASS: all twelve banks enabled in 100% of 2,900 cycles
=========================  ===================================================================

The MBIST runs on the view netlist with the slow and fast corners' SDF are
recorded in ``runs/handoff-mbist.rst``: with good banks ``sts_bist_done``
rose 44.64 us after ``mbist_en`` at the slow corner, and a stuck bit in
history bank 3 raised ``sts_bist_fail`` after 9.79 us.

4 Layout
========

The picture is ``runs/release-1.3-layout.png``. The die is 2,710 x 2,920 um,
and the lane strips hold 67.4 to 67.7% of their rows by the floorplan
check. The first global route of the route stage left 70 tracks of overflow
(release 1.2: 8,398, by the same measure), and the router ended the finish
stage with 0 violations.

5 Compared with Release 1.2
===========================

==============================  ==================================  ==================================
Figure                          release-1.2                         release-1.3
==============================  ==================================  ==================================
sign-off verdict                OPEN, 26 passed                     PASS, 29 passed
slack                           setup +0.210 ns, hold +0.035 ns     setup +0.200 ns, hold +0.051 ns
slew / capacitance, slow        27 / 3 pins                         0 / 0 pins
clock-pin slew, typical         185.13 ps, 14 pins                  73.5 ps, no pin over 150 ps
clk_core skew, insertion        1.108 ns, 2.959 to 4.067 ns         0.385 ns, 2.399 to 2.784 ns
(clock report, slow)
clk_core skew (fast)            0.628 ns                            0.157 ns
IR drop VDD / VSS               0.61% / 0.68%                       0.41% / 0.57%
virus power                     123.0 mW                            119.1 mW
die                             7.972 mm2                           7.913 mm2
mutants, general / control      86.7% / 90%                         90% / 95%
==============================  ==================================  ==================================

6 Not Checked
=============

The kit's extra DRC rules are not part of the sign-off run
(``[decks] extra_rules = false``). A run of them on the whole die of release
1.3's GDS by ``scripts/drc_extra.sh`` had not ended after 2 h 30 min, with
no report (``runs/drc-extra.rst``, section 5). The netlist checks'
deliberately broken inputs ran in CI on the placed netlist, not on the
release's final netlist. No test patterns exist beyond the scan shift and
MBIST runs. The typical and fast corners' SDF were not simulated.
