==========================================
Run place-d9e794d: first committed netlist
==========================================

The run took the RTL of commit d9e794d through synthesis, floorplan and
placement with ``make synth floorplan place THREADS=8`` in a clean checkout,
then ran the placed-design checks of CI. It decided the lane count, showed
that the reset distribution limits placed timing, and found a supply fault in
the scan stitching.

1 Cell count and lane count
===========================

Synthesis reported the counts below (``build/flow/synth/cell_count.txt``).

=====================================  ========
Item                                   Count
=====================================  ========
Cells, buffers and ties aside          50,012
All cells                              53,069
Registers                              10,495
Pads / macros                          64 / 12
=====================================  ========

Every count seen for the full RTL was above the 33,000-cell estimate, from
45,494 to 50,012 as the RTL changed. LANES is therefore 4, the lowest value
that the frame deadline admits, since larger values only add cells. The
rate estimator is the largest departure from the estimates (about 11,300
cells against 2,000), because of its smoothed input timeline.

2 Placed timing
===============

Placed timing at the slow corner, ideal clocks, 5% derates and the
specification's uncertainty, is given below by path group
(``build/flow/place/timing.rpt``).

=====================  ===========  ==================================
Group                  WNS (ns)     Worst endpoint
=====================  ===========  ==================================
asynchronous           -1.317       rate estimator RESET_B (recovery)
clk_core               +0.11        coefficient bank read register
pkt_clk                +1.47        packet capture register
tdm_bclk               +8.08        tdm_sd[1]
=====================  ===========  ==================================

TNS is -435.6 ns, all of it recovery at the reset pins. The reset leaves the
core's reset synchronizer as one net of some 10,000 loads, which repair
builds as a long chain of buffers. Every data path meets, so the reset
distribution, not the RTL, sets placed WNS. A buffer tree built for the
reset net as a clock-like net is the fix that follows.

3 Placed-design checks
======================

``flow/checks.tcl`` failed its first run with twelve faults: the six scan
output muxes that stitching inserts had no supply connection. Placement now
runs ``global_connect`` after stitching, and the check then passed. The
floorplan check passed every item (utilization of the core left by banks and
halos 56.6%, strips 45 to 46%, chains 1,750 / 1,749 x 5), and fails as
intended on the copy with history bank 0 turned away from its strip.

Equivalence of the placed netlist with the RTL first failed, because the
checker frees the outputs of pad cells, so the held scan_en did not reach the
scan muxes. With the pads read as buffers in both designs the proof passed in
about ten seconds.

4 Not run
=========

Clock trees, routing, sign-off timing with parasitics, power and IR drop
were not run on this netlist.
