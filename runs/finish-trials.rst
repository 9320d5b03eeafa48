=====================================
Trials on the finish stage after 1.0
=====================================

The trials below ran the finish stage of the flow after release 1.0 (commit
527f940), with one step added after its setup repair, on trial Y's ECO
database (release 1.0's routed database, through the ECO stage of that
flow; ``runs/route5-trials.rst``, section 5). Release 1.1's ``make
signoff`` built the same ECO database: its finish stage reported the same
counts as trial Y's up to the reroute (324 nets rerouted by the setup
repair, 43 router violations left, 57 nets in them, 0 after the reroute).
The aim was the slew, capacitance and clock misses that trial Y and release
1.0 left. None of the steps was kept. The figures are from the stage logs,
the layout tool's own timing and sign-off's reports on trial Y (``signoff
run --only slack,electrical,clocks,antenna,routing``); each trial ran at
the thread count named.

1 What the misses are
=====================

Read on trial Y's final database and its sign-off reports at the slow
corner:

- Slew and capacitance (339 and 58 pins in sign-off). Most pins are bank
  inputs (history bank 5: 79 pins, bank 7: 68, bank 0: 38, bank 1: 23,
  bank 2: 22). Of the 278 nets that hold an over-limit pin, pad nets
  aside, 266 run more than 200 um from the driver to the furthest pin
  (median 272 um, longest 1,468 um), driven by sg13g2_buf_1, _buf_2 or
  _buf_4 (213 nets), by scan registers (22) or by size-1 inverters (12).
  Some wires are long because the logic is far apart (a frame-scheduler
  gain register's buffer, beside the register, drives lane logic 860 um
  away); some run out to an antenna diode that the ECO stage's repair set
  far from the net where no site was free (history bank 1's ``data_q[27]``
  to a diode 700 um away, coefficient bank 3's ``A_DIN[19]`` to one 800 um
  away).
- Clock-pin slew (120 pins over 150 ps at the typical corner). The pins
  hang on 17 leaves whose buffer (sg13g2_buf_8 on 14, _buf_16 on 3)
  stands 237 to 396 um from the centre of its registers. 448 of the 1,988
  leaves stand more than 200 um from theirs, moved by the legalization of
  the bank input diodes (``runs/route5-trials.rst``, section 2); the
  others still meet the limit.
- Port skew in shift mode (one of 9,771 registers, 1.509 ns against 1.5 ns
  at the slow corner). The register, the depacketizer's
  ``g_status[1].collecting``, is clocked through a scan clock gate
  (sg13g2_slgcp_1) that drives 0.20 pF at 1.27 ns of slew out to its tree
  root; that branch arrives 1.5 ns after the mean. 35 of the 144 clock
  gates stand more than 60 um from their loads, up to 963 um.

2 Trials
========

Each trial's step ran inside a trial of the layout tool that is taken back
unless the router ends with at most 50 violations: every other
signal net held (``set_dont_touch``) while ``repair_design -slew_margin 10
-cap_margin 10`` repaired the nets over a limit, far diodes on those nets
taken off, leaf buffers moved to the centre of their registers, a
sg13g2_buf_16 set beside each clock gate that stands over 60 um from its
loads; then the changed cells legalized among the others held in place,
the nets on changed cells unrouted, an incremental global route and up to
three router calls.

=====  ===========================================  ==================================  ================================
Trial  Step                                         Changes                             Router
=====  ===========================================  ==================================  ================================
E      limit repair; every leaf over 200 um from    194 cells resized, 356 buffers;     overflow 3,598; 2,243, 1,350,
(4)    a sink moved                                 531 leaves; 1,397 nets unrouted     1,121 violations: taken back
F      as E, and clock gate buffers                 as E, and 35 gate buffers;          overflow 4,016; 2,341 ... 1,141:
(3)                                                 1,459 nets                          taken back
G      limit repair; leaves whose worst sink        334 resized, 663 buffers; 35        overflow 2,346; 2,290, 1,438,
(4)    slew at the slow corner is over 0.16 ns      leaves; 35 gate buffers;            1,244: taken back
       moved; clock gate buffers                    1,789 nets
H      G's leaves and gate buffers, no limit        35 leaves, 35 gate buffers;         overflow 312; 870, 624, 551:
(3)    repair                                       116 nets                            taken back
I      gate buffers alone                           35 gate buffers; 70 nets            overflow 274; 463, 119, 64:
(4)                                                                                     taken back
J      G's leaves alone                             35 leaves; 41 nets                  overflow 3; 500, 490: taken back
(3)
I2     as I, with a fourth router call and kept     35 gate buffers; 70 nets            463, 119, 64, 95: kept; the
(6)    at up to 100 violations                                                          finish stage's reroute of the 90
                                                                                        nets in them left 39: stopped
=====  ===========================================  ==================================  ================================

The router's own reading of each stalled call was "the count falls too
slowly" or "no longer falls", with most violations over a history bank
(banks 7, 3 and 0). Trial J shows the cause: 35 leaf buffers moved into
the routed strips, on 41 nets with almost no global overflow, left the
router 490 violations, since every cell set among routed wires beside the
bank pins displaces the wires above it. A repair of these misses on the
routed design does not close; it has to come before routing, from a
placement that leaves the bank mouths room for the diodes and keeps the
cells in their strips (``runs/route5-trials.rst``, section 2).

3 Outline at the Goal
=====================

The outline goal of the limits (7.70 mm2) was derived from an earlier
placement's cell area. The floorplan stage was run again on release 1.1's
synthesis netlist with only its utilization setting changed (THREADS=1 and
2), and the 58% floorplan was placed and checked
(``scripts/check_floorplan.py``):

=======  ====================  ==============  ================================================
Setting  Die (um)              Die area mm2    Outcome
=======  ====================  ==============  ================================================
53%      2,740 x 2,900         7.946           the release's floorplan: 52.7% placed
57%      2,720 x 2,840         7.725           over the goal still
58%      2,710 x 2,820         7.642           within the goal; placed at 56.9% (the check holds
                                               53% within one point) with the lane strips at
                                               75.6 to 75.9% (the check's bar is 70%): 5 checks
                                               failed
=======  ====================  ==============  ================================================

The core's width is set by the bank columns and the channel, and its
height by the banks and strips, so only the bands and strips shrink with
the setting. The final cell area of release 1.1's layout (fill cells
aside, 1,461,956 um2, summed by master from its final database) is half
flip-flops (50.7%, every one a
scan flip-flop with reset), then logic (28.7%), hold cells (7.1%),
repair buffers (6.3%), the clock tree (4.7%), antenna diodes (1.4%) and
ties (1.0%). The goal needs about 8% less placed area at 53%, which the
flip-flops' share leaves no room for without taking scan or reset from
registers; the strips, where the router already stalls beside the bank
pins, would be denser still at 58%.
