======
route5
======

route5 is the first layout of the changed RTL (commits 3b41bec and 1cff3b1)
on the floorplan at 53% utilization, with the corrected power grid, the
calibrated wire estimates and the new ECO stage. It was built with ``make
gds THREADS=8`` from a clean build folder and signed off with ``make
signoff``.

1 Causes and Fixes
==================

1.1 Setup paths of route4
-------------------------

route4's worst setup paths at the slow corner were the MBIST compare
(``expect_pattern`` to ``mismatch``, -2.181 ns), the frame scheduler's
``needed_q`` to ``channel_on_q`` (-2.050 ns) and ``data_pipe`` to each lane's
``op_enable`` (-1.951 ns). Each started at one register and ran across the
die behind weak buffers: one ``sg13g2_buf_1`` inserted for capacitance
drove 503 fF and took 2.42 ns. The RTL now forms the expected word and the
compare in each bank wrapper, registers the per-channel terms of the frame
setup a cycle earlier, sends the lane controls from registers with each lane
decoding its own enable, and drives the bank mask pins from eight register
copies. The review of the change found five faults (design review rows M1 to
M5), which were fixed and are covered by new parts of ``+test=mbist``.

1.2 Wire estimates
------------------

The wire capacitance that placement and global routing assumed was compared
with the sign-off extraction of route4's routed nets (``report_net`` on every
97th signal net of two pins or more).

================================  ======  ==============  ===============
Estimate                          Nets    Wire cap, fF    Extracted / est.
================================  ======  ==============  ===============
placement, platform values        586     11,122          1.54
placement, nets over 150 fF       30      n/a             1.48 (median)
global routes, platform values    657     14,284          1.32
================================  ======  ==============  ===============

The placement estimate now takes 1.5 times and the global-route estimate 1.3
times the platform's capacitance (``flow/setup.tcl``). Wire resistance was
not compared. The vias also get the technology LEF's resistance, which the
platform's file had lowered tenfold.

1.3 Read-data nets
------------------

Of route4's 770 nets from bank outputs to read-data registers, 18 ran to a
buffer 150 to 470 um away, inserted by later repairs and legalized out of the
full rows at the bank edge (up to 198 fF on the pin against 64 fF). On
route5's first tree (trial B below) such buffers put the read paths at
-2.312 ns. The nets are now marked do-not-touch once the registers sit on
their pins.

1.4 Power grid
--------------

On route4 both north VDD pads fed nothing: their feed patches came 1.62 um
from the VDD ring, under the 2 um spacing of TopMetal2, and the grid
generator cut the ring around them. 45 mA of VDD then crossed the
coefficient strip northward, which gave the step in the VDD map at y = 1,455
um (enlarged by the solver's mesh, which has no resistor across the middle
of 19 of the 22 VDD straps) and the VDD worst spot of 10.78 mV among 117
clock buffers at the ends of the channel. The extra VDD straps of the
channel and of lanes 1 and 3 had been dropped beside VSS straps. The north
and south VDD feeds are now drawn into the ring after the grid, and the
extra straps sit in the gaps of the base pattern. With the power wires of
route4 replaced by the new grid, the sign-off solver on route4's powers gave
5.30 mV on VDD (estimate); VSS stayed at 7.99 mV, limited by the two south
VSS pads, which deliver half the current of the north ones for a cause not
found in the drawn feeds.

1.5 ECO stage
-------------

route4's ECO stage made one bounded round of the router's own timing
repair with slew repair left out. A stage that repaired in place instead,
legalized only new and resized cells and routed again only the nets on
changed cells, took route4's routed setup from -1.397 to -0.775 ns and its
limit report from 914 to 148 lines, but left the router at 1,160
violations. On route5's routed database (one violation after the route
stage) it resized 1,027 cells and added 1,408 buffers for 944 slew, 106
fanout and 46 capacitance misses, took setup from -0.812 to -0.383 ns,
added 1,075 hold buffers for 282 ends, and changed 3,681 cells on 5,780
nets. The router stopped at 2,354 violations (892 TopMetal1 spacing, 773 on
Metal5), most in the channel between the bank columns at the north lane
strips and over history bank 3, and the finish stage's reroute of those nets
below TopMetal1 stood at 7,418 after five iterations. That stage was
dropped. The ECO stage now makes up to three rounds of the router's own
repair of limits, setup and hold (``repair_routed_timing``), each routed and
taken back if it ends worse.

In both forms, setup from input ports is left out of the stage's own
timing: the layout tool's extraction gives each port-to-pad net about 1.6 pF
(sign-off: 0.23 pF) and adds 1.8 ns of clock latency to the rst_n input
delay, and setup repair on route4 took back all its changes behind these
paths.

2 Trials Not Kept
=================

The trials below were made on the way and not kept.

===========================  =================================================  ================================
Trial                        Figures                                            Outcome
===========================  =================================================  ================================
A, first 53% floorplan       placed 54.7% (1,220,307 um2): growth from          placement growth set to 1.11
                             synthesis 11%, not 7%
B, 53% with new RTL          tree: setup -2.312 ns at read-data registers;      read-data nets do-not-touch;
                             global route overflow 17,337 after hold repair,    stopped for the review fixes
                             router 27,584 to 1,710 in four iterations
D, diodes at the tree stage  bank input diodes placed before the tree           not kept; the route stage keeps
                             stage's repairs (cells moved up to 490 um,         its diodes
                             then repaired): tree setup -0.245 ns, but the
                             router stopped at 1,889 violations and the ECO
                             stage's rounds left setup -2.616 ns, hold
                             -0.165 ns and 1,364 violations
ECO with limit repair        router's routed repair with slew and               internal error of the layout
                             capacitance repair                                 tool; limits left out
slew repair in the finish    repair_design in place in a trial: 2,469 cells     taken back
                             changed on 3,768 nets, router 2,398 then 2,031
                             violations
finish, changed nets below   the finish stage's setup repair with its nets      stopped for time before the
TopMetal1                    kept on Metal2 to Metal5, for the antenna faults   antenna check; not kept
                             of section 4: router 117, then 83 violations
tree built at slow corner    tree builder: 3.05 to 3.95 ns, skew 0.90 ns        not kept
tree with inverters          skew 1.56 ns                                       not kept
tree, full NDR, 300 um       3.79 to 4.79 ns                                    not kept
repair_clock_tree after      slow skew 0.84 to 0.94 ns, insertion up            not kept
cloned clock gates           no gate cloned, tree unchanged                     not kept
trunk and H-tree, 16 tiles   2 repeaters and 15 H-tree buffers from the pad,    not kept
                             tree builder below the tiles and gates: 2.54 to
                             5.38 ns, skew 2.84 ns, since neither the tiles
                             nor the gated branches are balanced against each
                             other below the taps
===========================  =================================================  ================================

None of the six tree trials brought ``clk_core`` at the slow corner within
0.6 ns of skew and 3.5 ns of insertion; the budget of specification section
14.4 asks for a trunk that the flow does not build yet.

3 Layout
========

route5 was built stage by stage with ``THREADS=8``; the ECO stage and the
finish stage were run again on the saved routed database as they changed
(section 1.5), and the finish stage that built the final database is the
committed one. The figures below come from the stage logs.

=====================================  ===================================
Figure                                 route5
=====================================  ===================================
Synthesized cells, buffers and ties    45,795
aside
Placed utilization of the core left    52.7% (1,208,806 um2)
by banks and halos
Die, core                              2,740 x 2,900 um, 2,001 x 2,166 um
Tree (flow's estimate, slow)           clk_core setup +0.154 ns
Route stage                            3,384 bank input diodes, 3,019
                                       hold buffers on global routes,
                                       router 39,196 to 1 violation
ECO stage                              hold -0.281 to +0.048 ns, setup
                                       -3.379 ns left
Finish stage                           setup repair in place kept (35
                                       ends, 65 resized, 129 buffers,
                                       router 49 violations), then 0
                                       violations; 136 antenna nets left
Flow's own timing at the end           setup +0.371 ns (slow, input ports
                                       left out), hold -0.008 ns (fast)
=====================================  ===================================

The layout picture is ``runs/route5-layout.png``.

4 Sign-off
==========

The whole sign-off run (``signoff run signoff/crowley.toml --record``,
excerpt in ``runs/route5-signoff.txt``, figures in ``runs/signoff.csv``)
ended SIGNOFF FAIL with 23 checks passed. Its open and failed checks are
listed below with route4's figures beside them.

=====================  =========================================  ===========================================
Check                  route4                                     route5
=====================  =========================================  ===========================================
slack, setup           -2.181 ns, 81 ends (slow, func and mbist)  -0.407 ns, 4 ends (slow, func and mbist),
                                                                  all from input ports (see the correction
                                                                  below); every register path met
slack, hold            -0.091 ns slow, -0.028 ns fast             met, worst +0.048 ns (fast)
electrical             829 slew, 92 capacitance pins (slow)       348 slew, 56 capacitance pins (slow)
clocks, pin slew       235.6 ps, 91 pins (typical)                225.2 ps, 110 pins (typical)
antenna                0 nets                                     135 nets
drc                    no violation                               GFil.g: GatPoly 14.94% against 15%
lvs                    clean                                      clean
goals                  not a goal then                            die 7.946 mm2 against 7.70 mm2
=====================  =========================================  ===========================================

Correction: the four setup ends were first read as all from ``rst_n``. A
later sign-off timing run on the same final database (same slack figures,
worst and total) gives one from ``rst_n`` to the audio reset
synchronizer (-0.407 ns), two from ``pkt_data[1]`` (-0.102 ns and
-0.016 ns) and one from ``pkt_island`` (-0.050 ns); see
``runs/route5-trials.rst``, section 3.

The other checks passed: lock, design, size, structure, placement, bench
(twelve runs), grid, crossings, macros, equiv, coverage (lines 98.2%,
branches 96.9%), parasitics, corners, exceptions, constrained, sdc, power
(122.7 mW at virus activity), IR (0.54% VDD, 0.65% VSS), rtl, gate
simulation (24 runs), routing (no router violation) and mutants (86.7%
general, 90% control). The mutants that survive are listed in the run's
log: a synchronizer stage and four registers that no test resets in
mid-run (``u_ready_sync``, ``bist_last``, ``bist_ren_q``,
``frame_complete``), an inverted reset term in the coefficient point gate
of the register file, and a stuck bit in the divider's remainder. They have
no better test yet.

The own scripts on route5 gave the results below.

==============================  =============================================================
Script                          Result
==============================  =============================================================
clock report                    FAIL: slow 3.021 to 5.139 ns, skew 2.117 ns; fast 1.348 to
                                2.403 ns, skew 1.055 ns (``runs/route5-clock.txt``)
IR maps                         VDD 6.44 mV (0.54%), VSS 7.75 mV (0.65%)
                                (``runs/route5-ir-vdd.png``, ``runs/route5-ir-vss.png``)
virus power                     PASS: virus 122.7 mW, workload 63.8 mW, MBIST alone 80.2 mW,
                                each lane 1.37 to 1.40 times its workload power
                                (``runs/route5-virus-power.txt``)
scan shift, final netlist       PASS: six chains, 3,892 shift cycles
four-state reset                PASS: 11 control outputs known from reset on
netlist MBIST                   PASS: twelve banks, done 44.63 us after ``mbist_en``
virus bank activity             PASS: all twelve banks enabled in 100% of 2,900 cycles
==============================  =============================================================

The GatPoly fill was then made denser (bars of 5.0 x 3.0 um at 5.8 x 3.8 um
in ``flow/fill.py``), which raised the global GatPoly density from 14.94% to
15.11% as measured on the two GDS files. drc and lvs were run again on the
new GDS (``signoff run signoff/crowley.toml --only drc,lvs``): LVS passed
and GFil.g passed, but 58,772 GatPoly fill shapes lay off the 5 nm grid,
because the fill script truncated the 3.8 um pitch to 3,799 nm. The pitch is
now rounded, and drc alone was run on the stream filled again
(``--only drc``): DRC passed, with the global GatPoly density at 15.10%
as measured on that stream. LVS was not run again on it, since the fill
layers are not part of LVS; it passed on both earlier streams.

5 Not Checked
=============

The netlist checks' deliberately broken inputs were not run on route5's
netlist (they run in CI on the placed netlist). The MBIST simulation with
slow-corner delays was not made again on route5. The input-port paths are
timed only by sign-off, since the layout tool's own view of them is off by
1.4 to 2.8 ns.
