=============================
Trials on route5's databases
=============================

The trials below were run from route5's synthesis, placement and tree
databases (commit aa3b0e1's flow, THREADS=8 unless named), to find the cause
of route5's slew, capacitance and clock-pin slew misses, its antenna faults
and its one setup miss, before release 1.0 was built. None of them was
kept except the antenna reroute of the finish stage (commit a86008a). The
figures are from the stage logs and the layout tool's own timing, not from
sign-off.

1 Same flow again
=================

Floorplan, placement and tree stage run again from route5's netlist with the
committed flow gave the same tree as route5's (19 levels, the tree builder's
latency 1,584.1 to 2,515.0 ps, skew 930.9 ps) and the same tree-stage
timing (setup -0.906 ns, hold +0.034 ns, 5,041 hold buffers). The flow
repeats exactly at a fixed thread count, so release 1.0, built by the same
flow on the same RTL, starts from route5's databases.

2 Cause of the displaced cells
==============================

route5's route stage places one antenna diode at each of the 3,384 driven
bank inputs and legalizes them. That legalization moved 60,370 cells, up to
475 um (1,282,752 um in all), measured again on the tree database above.
The cause: each bank's pins face a lane or coefficient strip, and the
strips are regions that fence their groups (``strip_group`` in
``flow/macros.tcl``). A diode set at its pin lies in the strip but belongs
to no group, so the legalizer moves it out of the strip, with every cell in
its way. The stretched nets are those of route5's electrical misses (a
history bank's ``A_DIN`` at 2.577 ns of slew, driven from a moved cell) and
of its clock-pin slew misses (the leaf buffer of ``lane[2].product_sum[9]``
stood 280 um from its eight registers).

Three ways of placing the diodes without moving cells were tried (P, R
and T below).

=======================================  ==============================================  =====================
Trial                                    Figures                                         Outcome
=======================================  ==============================================  =====================
P: one row beside each bank's pin edge   the floorplan changed, so the tree did: 28       stopped; the diodes,
kept empty by a hard blockage from the   levels against 19, bank leaves 4.6 to 5.0 ns     in the strip rows but
floorplan, diodes in that row            against 3.7 to 4.0 ns; tree-stage hold repair   in no group, still
                                         taken back (setup would lose over 5% of the     moved 444.7 um at most
                                         period), hold left -2.721 ns (shift, slow);     (1,153,115 um in all)
                                         6,917 hold buffers on global routes, overflow
                                         23,096 before rerouting; router to 0
                                         violations in 14 minutes
R: each diode in the nearest free        55 cells moved, 9.5 um at most; 2,674 hold       not kept
stretch of a row (up to 62.5 um from     buffers on global routes, overflow 16,772 and
its pin), joined to the group of the     10,151; router left 1,720 violations, most
strip it lands in                        over history bank 3 ("count falls too
                                         slowly"); the ECO stage's routed repair
                                         stopped with an internal error of the layout
                                         tool (index out of bounds in its buffer
                                         sites), also without the reset trial below;
                                         with the diodes taken out of their groups
                                         before that repair, the legalizer moved them
                                         out again and the router began at 85,809
T: each diode beside its pin in the      2,760 cells moved, 28.0 um at most; 2,825 hold   not kept
group of the strip next to the pin       buffers, overflow 16,269 and 8,894; router
                                         left 1,369 violations over the bank pins
=======================================  ==============================================  =====================

A fourth trial kept route5's diodes and repaired what they stretched.

=======================================  ==============================================  =====================
Trial                                    Figures                                         Outcome
=======================================  ==============================================  =====================
W: route5's diodes, then the clock       138 clock drivers over 0.14 ns (estimate), 63    stopped in the ECO
edges sharpened, far clock pins split    resized, 56 leaves split; repair_design          stage
and repair_design before global          resized 1,394 cells and added 1,762 buffers;
routing (THREADS=6)                      slew and capacitance violators from 124 to 31
                                         on the placement estimate; 3,107 hold buffers;
                                         router left 2,585 violations (route5: 1)
=======================================  ==============================================  =====================

The displacement of route4 and route5 thinned the strips beside the bank
pins, and the router closed there; with the cells kept in the strips, the
same pin fields are over capacity for the router. The diodes need room of
their own at each bank mouth (a lower placement density there, or a wider
strip), which a placement change gives, and the tree builder then builds a
different tree (trial P). That work is open; release 1.0 places the diodes
as route5 did.

3 Input-port Setup
==================

route5's whole sign-off reported setup -0.407 ns on "4 of 25830 endpoints"
and named the worst, from ``rst_n`` to the audio reset synchronizer. A
later sign-off timing run on the same final database gave the same worst and
total, and its reports name the four ends: one from ``rst_n``
(-0.407 ns), two from ``pkt_data[1]`` (to a scan data pin of the packet
FIFO, -0.102 ns, and to ``pkt_capture.data_in[1]``, -0.016 ns) and one from
``pkt_island`` to ``pkt_capture.island_in`` (-0.050 ns); route5's record
and README had called all four reset paths. Each path carries delay cells that hold repair added for the shift mode,
where these pins are driven by the tester 1.0 ns after the shift clock
(``constraints/crowley_shift.sdc``) and the registers take the core clock: 1.27 ns on the reset path (two cells on the stretch from the
pad that all reset request gates share), 2.88 ns on the ``pkt_data[1]``
branch and 3.0 ns on ``pkt_island``. The ECO and finish stages leave setup
from the input ports out of their own timing (section 1.5 of the route5
record), so their repairs neither saw these misses nor weighed the padding
against setup. Which stage added each delay cell was not traced.

========================================  =================================================  =====================
Trial                                     Figures                                            Outcome
========================================  =================================================  =====================
S: nets from the reset pad to the         the padding went onto the packet request gate's    not kept
request gates held during the tree        output, which the ``ctrl_pkt_reset`` recovery
stage's hold repair                       path shares: that path fell to -2.215 ns at the
                                          tree stage (route5: -0.906 ns)
ECO 1: the two delay cells on the reset   sign-off ``--only slack`` on the result: reset      fixes the reset path
stretch resized from dlygate4sd3 to       path +0.392 ns, shift-mode hold through them       only
dlygate4sd1 on route5's final database,   +0.311 ns at the slow corner (1.020 ns before);
their nets routed again (0 router         worst hold unchanged (+0.048 ns); the
violations)                               ``pkt_data[1]`` and ``pkt_island`` ends stay
ECO 2: as ECO 1, and the last delay       ``pkt_data[1]`` ends met (+0.146 ns is the next    one end left
cell of the ``pkt_data[1]`` branch        scan-in path); ``pkt_island`` -0.050 ns on one
resized the same way                      end; worst hold unchanged
========================================  =================================================  =====================

The ``pkt_island`` path keeps 3.0 ns of padding (five delay cells and a
buffer) against 6.5 ns of input delay in func; how much of it shift-mode
hold needs at sign-off was not measured, and it was not resized. The
conflict lies in the constraints and the shift clocking: the tester's
inputs may change 1.0 ns after a shift clock edge, and the packet registers
take that edge through the packet clock multiplexer behind the core clock's
pad. A later tester edge for these inputs, or repair that sees func setup
while it pads shift hold, would leave these paths less padding; the first
changes the test interface of the specification, and neither was made. ECO
1 and 2 were not put into the flow.

The layout tool's own view of these paths was measured on route5's final
database. Its extraction gives each port net the bond pad's metal, 1.62 pF
(sign-off: the pad pin's 0.23 pF), which made the ``pkt_island`` path
-1.442 ns: 1.769 ns at the port and 2.362 ns through the pad, where
sign-off has 0.246 ns and 0.798 ns, and 2.838 ns of ``pkt_clk`` latency for
sign-off's 1.139 ns. With ``set_load 0.0`` on the nets of the input ports
after extraction, the same path read -0.068 ns (sign-off -0.050 ns) and
every figure of the path was within 20 ps of sign-off's. That is the
cause of the 1.4 to 2.8 ns that section 1.5 of the route5 record reports,
for which the ECO and finish stages leave setup from the inputs out.

4 Antenna reroute
=================

On route5's ECO database (344 nets over the antenna ratio, 291 of them on
TopMetal1), the nets of the antenna report were routed again on Metal2 to
Metal5: 138 nets were left over the ratio, with 1,047 router violations
after one call of 900 s; diodes and a second router call left 79 nets and
89 router violations. The finish stage now makes that reroute (with two
router calls of 600 s) in a trial that is taken back unless the router
closes and fewer faulty nets remain (``flow/finish.tcl``).

5 Input Ports Timed in the ECO and Finish Stages
================================================

Trial X ran release 1.0's ECO and finish stages again on its routed
database (the same as route5's), with one change in both: in place of the
false path on setup from the input ports, the nets of the input ports get
``set_load 0.0`` after extraction, so that the layout tool times them as
sign-off does (section 3). Its repairs then saw the input paths.

=================================  ==========================================
Figure                             trial X (sign-off ``--only
                                   slack,electrical,clocks`` on its DEF)
=================================  ==========================================
slack                              PASS, 63 of 63 items: setup +0.047 ns
                                   (slow), hold +0.044 ns (fast)
electrical, slow corner            338 slew and 61 capacitance pins over
clock-pin slew, typical corner     222.2 ps, 114 pins over
router violations after finish     44 (the reroute of the last violation
                                   nets did not close)
antenna nets after finish          117
=================================  ==========================================

The input-port change closes every timing path at sign-off, and was not in
release 1.0. The finish stage's setup repair changed more cells with it (324
nets rerouted against 307), and its reroute of the violation nets then
stopped at 44 router violations.

Trial Y ran the finish stage of trial X again on trial X's ECO database,
with two more router calls after the reroute of the violation nets while
violations were left. The reroute then closed (0 violations), only 36 nets
broke the antenna rule before the antenna reroute (release 1.0: 104), and
that reroute was kept (22 nets left, 0 router violations).

=================================  ==========================================  ==========================================
Figure                             release-1.0 (whole sign-off)                trial Y (sign-off ``--only slack,
                                                                               electrical,clocks,antenna,routing``)
=================================  ==========================================  ==========================================
slack                              OPEN: setup -0.407 ns, 4 ends; hold met     PASS, 63 of 63 items
antenna                            103 nets                                    22 nets (16 on TopMetal1, 9 into bank inputs)
electrical, slow corner            349 slew, 55 capacitance pins               339 slew, 58 capacitance pins
clocks                             clock-pin slew 225.15 ps, 110 pins          clock-pin slew 223.56 ps, 120 pins; shift
                                                                               port skew 1.509 ns against 1.5 ns on one
                                                                               of 9,771 port registers
routing                            PASS, 0 router violations                   PASS, 0 router violations
=================================  ==========================================  ==========================================

The flow after release 1.0 takes both changes (``time_input_ports_as_signoff``
in ``flow/eco_lib.tcl``, called by the ECO and finish stages, and the further
router calls in ``flow/finish.tcl``). Release 1.1 is the whole sign-off of
that flow (``runs/release-1.1.rst``): slack passed, and one antenna net was
left.
