===================================================
Run place-640b422: routable floorplan, placed in CI
===================================================

CI ran on commit 640b422 in a clean clone (``bash .ci/run``, 23 minutes, 16
checks passed, none failed). The commit carries the floorplan that first
routed (route1): the rate estimator outside the coefficient strip, strips
sized from their content, strip groups that take the logic of their
registers, and a floorplan setting of 47%. This run shows what that
floorplan gives for the current RTL at placement.

1 Floorplan and placement
=========================

The figures below come from ``build/flow/floorplan/floorplan.log``,
``build/flow/place/timing.rpt`` and the floorplan check.

=============================================  ==================================
Figure                                         Value
=============================================  ==================================
Cells, buffers and ties aside                  44,388
Die / core                                     2,730 x 2,900 um / 1,993.9 x 2,169.7 um
Utilization of the core left by banks, halos   49.2% (setting 47%, target 53%)
Scan chains                                    1,843 / 1,843 / 1,842 x 4
=============================================  ==================================

Placed timing at the slow corner, ideal clocks, 5% derates and the
specification's uncertainty, is given below by path group. TNS is 0.

=====================  ===========  ==========================================
Group                  WNS (ns)     Worst endpoint
=====================  ===========  ==========================================
clk_core               +0.85        history bank 4 read register
asynchronous           +1.27        history bank 1 BIST seed (recovery)
pkt_clk                +1.28        character FIFO word
path delay             +1.36        sts_lock
tdm_bclk               +7.95        tdm_fs
aud_clk                +30.63       serializer 2 shift register
=====================  ===========  ==========================================

2 Utilization against the target
================================

The floorplan aims 6 points under the specification's 53% because at 53%
the bands around the bank columns overflowed in global routing (route1
record). The floorplan check used to judge the placed figure against the
floorplan's own setting; it now judges it against the specification's 53%
with its 5-point band, and 49.2% passes within that band. The utilization
target is therefore met only within the check's band, 3.8 points low.
