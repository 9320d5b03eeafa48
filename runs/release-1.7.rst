===========
release-1.7
===========

Release 1.7 is commit aa099cb (dda91ad adds a line to the tools notes). It
mends one fault of release 1.6 in the power grid: the two core rings broke
the kit's recommended TopMetal2 spacing rule TM2.bR. It adds a check of the
kit's TopMetal2 rules, TM2.bR included, to ``make signoff``. The RTL and
the constraints are release 1.6's. This record gives the fault and its
check, then the ``make signoff`` run of a clean checkout: how it was run,
the verdict, each check's line, the project's own scripts and what was not
checked.

1 Fault Mended
==============

The rings lie between the pads and the core, 12 um wide each, TopMetal2 on
the north and south sides and TopMetal1 on the east and west sides
(``flow/pdn.tcl``). They were 4 um apart. On the north and south sides that
is two TopMetal2 lines wider than 5 um side by side along the whole core,
about 2,000 um, where the kit asks 5 um (TM2.bR: the space beside a
TopMetal2 line wider than 5 um, over a parallel run of more than 50 um).
The rule's markers sat in the middle of the two gaps, at (1355.04, 344.66)
and (1355.04, 2577.28). The TopMetal1 sides have no such rule. The rings are
now 5 um apart on both layers, and the outer ring lies 1 um further out.

Sign-off's DRC passed release 1.6's GDS without a marker of it. The kit's
deck checks TM2.bR as a separation between TopMetal2 and the parts of it
wider than 5 um, and with this machine's KLayout (0.30.8) that separation
gives no marker where both lines are wide: run with the recommended rules
on, on two 200 um TopMetal2 lines drawn for the purpose, it marks a 3 um
line 4 um beside a 12 um one, but not two 12 um lines 4 um apart, and on
a79ba39's GDS it gives no TM2.bR marker (below).

``make drc-topmetal2`` (``scripts/drc_topmetal2.py``) runs the kit's
topmetal2 table (TM2.a, TM2.b, TM2.bR) through the kit's runner with the
recommended rules on. It then runs ``scripts/tm2_wide_pairs.drc``, a space
check with the rule's figures on the parts of TopMetal2 wider than 5 um,
whose rule is named TM2.bR.wide. It exits 2 on markers, and 1 when a deck
did not run or a rule is missing from its report. ``make signoff`` runs it
on the final GDS. Two CI tests run it on generated pairs of lines
(``tests/drc/topmetal2_bars.py``). Two 12 um lines 5 um apart pass.
Two 12 um lines 4 um apart give one TM2.bR.wide marker, and a 3 um line
4 um beside a 12 um one gives one TM2.bR marker, each with exit 2.

The check was run on the final GDS of a79ba39 (release 1.6's layout),
rebuilt on this machine with ``make gds THREADS=8`` from a clean build
folder. It ended with exit 2 after 2 min 21 s (1.3 GB), with these
markers::

    TM2.a 0
    TM2.b 0
    TM2.bR 0
    TM2.bR.wide 2 at (1355.04, 2577.28), (1355.04, 344.66)

The same check on this release's GDS is clean (section 5).

The ECO stage keeps signal wires away from the wide supply straps
(``keep_clear_of_wide_straps`` in ``flow/eco_lib.tcl``). It now takes as
wide the straps of the rule's own width, wider than 5 um, in place of
2.5 um. It chose the same 73 straps in both builds, by the stage logs.

2 Layout
========

The ring spacing changed the placement. Before the clean checkout's run, a
working-tree build of the same flow files (``make gds THREADS=8``) passed
sign-off's slack, electrical and crossings checks with setup +0.035 ns and
hold +0.056 ns, and its TopMetal2 check was clean. Its final DEF and
synthesized netlist equal those of the clean checkout's run by checksum.

The picture is ``runs/release-1.7-layout.png``. The die is 2,710 x 2,920 um,
the placed utilization of the core left by banks is 53.7% by the floorplan
check, and the lane strips hold 67.3 to 67.7% of their rows. The first
global route of the route stage left 233 tracks of overflow by its
congestion report (release 1.6: 220, and 220 again in the rebuild of
a79ba39 above), and the router ended the finish stage with 0 violations.

3 How it was run
================

A clean clone of dda91ad was made beside the locked limits, with ``build``
linked by hand to an empty folder under ``/var/cache``, and in it::

    make signoff THREADS=8

built the Python environment and every stage from synthesis to the views,
ran the whole sign-off with ``--record``, and then the project's clock
report, clock table, IR maps, virus power comparison, TopMetal2 rules and
the scan, reset, MBIST and virus activity checks on the final netlist, from
11:25:26 UTC on 2026-12-25 to 13:18:27 UTC (1 h 53 min 1 s). Synthesis to the
views took 19 min 49 s (to 11:45:35), the sign-off command 59 min 4 s (to
12:44:39), and the virus power comparison 30 min 41 s (to 13:15:39). For the first
20 minutes the project's CI tests ran beside it on a second clean clone,
so its times are longer than release 1.6's (1 h 15 min 40 s on another
machine). The commits after dda91ad change documents, comments and run records
only.

4 Verdict
=========

The sign-off run ended **SIGNOFF PASS**: 29 checks passed, none is open or
failed, and frozen, rebuilt, levels, faults and record had nothing to judge
(the record check wrote its 20 figures to ``runs/signoff.csv``).
``signoff/pending`` holds one row, ``drc_extra``, a key of the project's
own for the kit's extra DRC rules, which the sign-off command does not run
(section 7). Every project script passed, and ``make signoff`` ended with
status 0.

Each check's line is listed below (``runs/release-1.7-signoff.txt`` holds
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
parasitics   PASS    3 of 3
electrical   PASS    28 of 28; no slew or capacitance pin over in any mode
                     or corner
corners      PASS    15 of 15
macros       PASS    7 of 7
bench        PASS    17 of 17; twelve runs, frame 1,040 cycles, 105 s in all
slack        PASS    63 of 63; worst setup +0.035 ns (slow corner,
                     ``pkt_data[0]`` to ``u_pkt_capture.data_in[0]``), worst
                     hold +0.056 ns (fast corner, a coefficient bank's
                     ``A_BIST_DIN[54]``)
crossings    PASS    10 of 10
equiv        PASS    6 of 6
constrained  PASS    26 of 26
clocks       PASS    21 of 21; clock-pin slew 70.9 ps at most
exceptions   PASS    3 of 3
sdc          PASS    31 of 31
coverage     PASS    97.9% lines, 96.3% branches
routing      PASS    5 of 5; 0 router violations
power        PASS    5 of 5; 118.2 mW at virus activity (typical corner)
ir           PASS    2 of 2; VDD 0.44% (5.27 mV), VSS 0.57% (6.83 mV)
rtl          PASS    7 of 7
gatesim      PASS    24 of 24
mutants      PASS    86.7% general (26 of 30), 95% control (19 of 20)
lvs          PASS    25 of 25
drc          PASS    3 of 3; main rules and density, without the kit's extra
                     rules
goals        PASS    2 of 2; die 7.913 mm2 against at most 8.0 mm2, frame
                     1,040 of 1,197 cycles
===========  ======  ==========================================================

5 The Project's Scripts
=======================

=========================  ===================================================================
Script                     Result
=========================  ===================================================================
clock report               PASS: slow 2.445 to 2.848 ns, skew 0.402 ns; fast 1.093 to
                           1.247 ns, skew 0.155 ns (``runs/release-1.7-clock.txt``)
clock table                PASS: arrivals by step, strip, unit and branch, with the paths
                           to the earliest and latest 1% of sinks
                           (``runs/release-1.7-clock-table.txt``)
IR maps                    PASS: VDD 5.27 mV (0.44%), VSS 6.83 mV (0.57%)
                           (``runs/release-1.7-ir-vdd.png``, ``runs/release-1.7-ir-vss.png``)
virus power                PASS: virus 118.172 mW, workload 64.338 mW, MBIST alone
                           82.581 mW; each lane 1.285 to 1.305 times its workload power
                           (``runs/release-1.7-virus-power.txt``)
TopMetal2 rules            PASS: TM2.a, TM2.b, TM2.bR and TM2.bR.wide with no marker, in
                           1 min 45 s (``make drc-topmetal2``)
scan shift                 PASS: six chains, 3,890 shift cycles
four-state reset           PASS: 11 control outputs known from reset on, RTL and final
                           netlist
netlist MBIST              PASS: twelve banks, ``sts_bist_done`` 44.63 us after ``mbist_en``
                           (no back-annotated delays)
virus activity             PASS: all twelve banks enabled in 100% of 2,900 cycles
=========================  ===================================================================

6 Compared with Release 1.6
===========================

==============================  ==================================  ==================================
Figure                          release-1.6                         release-1.7
==============================  ==================================  ==================================
sign-off verdict                PASS, 29 passed                     PASS, 29 passed
TopMetal2 rules (TM2.bR)        2 markers (rebuild of a79ba39)      clean
core ring spacing               4 um                                5 um
slack                           setup +0.040 ns, hold +0.032 ns     setup +0.035 ns, hold +0.056 ns
clock-pin slew                  74.1 ps                             70.9 ps
clk_core skew, insertion        0.376 ns, 2.466 to 2.842 ns         0.402 ns, 2.445 to 2.848 ns
(clock report, slow)
clk_core skew (fast)            0.223 ns                            0.155 ns
IR drop VDD / VSS               0.41% / 0.58%                       0.44% / 0.57%
virus power                     118.2 mW                            118.2 mW
logic cells                     45,869                              45,869
movable area after placement    1,212,750 um2                       1,211,148 um2
coverage, lines / branches      97.9% / 96.3%                       97.9% / 96.3%
mutants, general / control      86.7% / 95%                         86.7% / 95%
first global route overflow     220                                 233
bench time in Verilator         57 s                                105 s
==============================  ==================================  ==================================

The worst setup path is again a packet bus input at the west pads
(``pkt_data[0]`` in place of ``pkt_data[2]``), 5 ps closer to its limit;
the cause of its small margin was not traced. The bench time is the sum
that the sign-off command printed. It varies from run to run, and here
the CI tests shared the machine during the build.

7 Not Checked
=============

The kit's extra DRC rules are not part of the sign-off run (``[decks]
extra_rules = false``), and they were not run on this GDS. The fill
(``flow/fill.py``) is unchanged since release 1.4, whose GDS broke the fill
rule GFil.j with 4,529 markers (``runs/drc-extra.rst``, section 6), so this
GDS is taken to break it too, and is not ready to be taken out. Sign-off's
DRC ran the kit's decks with the recommended rules on (its back-end log
prints "RECOMMENDED enabled: true" and runs TM2.bR and Pad.fR_M1 to
Pad.fR_TM2). Pad.fR marked 931 places where a bond pad meets its I/O cell,
around every pad (Pad.fR_M2 563, Pad.fR_M3 to Pad.fR_TM1 64 each,
Pad.fR_TM2 112). Sign-off did not count them, since they lie inside the
kit's cells (the note of its drc line in ``runs/release-1.7-signoff.txt``);
they are open. The netlist checks' deliberately broken inputs ran in CI on
the placed netlist, not on the release's final netlist. The MBIST runs with
the SDF of each corner (``runs/handoff-mbist.rst``, section 12) were made
on release 1.6's views and were not repeated on this release's.
