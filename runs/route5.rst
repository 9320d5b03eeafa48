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

The ECO stage resizes and buffers in place on extracted parasitics, with
slow clock leaves sharpened first, legalizes only new and resized cells, and
removes the wires of the nets on changed cells before an incremental route.
On route4's routed database it took setup from -1.397 to -0.775 ns, cut the
limit report from 914 to 148 lines and met hold, but the router stopped at
1,160 violations (420 of them TopMetal1 spacing over coefficient bank 1,
where route4's own route had ended with seven). Setup from input ports is
left out of the stage's own timing: the layout tool's extraction gives each
port-to-pad net about 1.6 pF (sign-off: 0.23 pF) and adds 1.8 ns of clock
latency to the rst_n input delay, and setup repair on route4 took back all
its changes behind these paths.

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
