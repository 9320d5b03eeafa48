======
route6
======

route6 is the layout of the flow after release 1.1: the bank input diodes
are placed in rows of their own with the first placement, the strips are
sized for them, and the cells that the trees and repairs add join the strip
groups in which they lie. The RTL and constraints are release 1.1's. This
record gives the cause that release 1.1's electrical and clock-pin misses
were traced to, the four trials (K, K1, K3 and K4) that led to the flow,
and the figures of each against the release 1.1 flow. Figures marked
"layout tool" come from the stage logs and the layout tool's own timing;
the others are sign-off's (``signoff run ... --only``, each on its own
output folder, or the whole sign-off of section 5).

1 Cause
=======

Release 1.1's routed design had 337 slew and 57 capacitance pins over their
limits at the slow corner and 109 clock pins over 150 ps at the typical
corner. ``runs/route5-trials.rst`` (section 2) traced both to the route
stage's bank input diodes: set at their pins, inside the strips but in no
strip group, they were moved out of the fenced strips by the legalizer
with up to 475 um of cells in their way. Trials R and T of that record kept
them in the strips next to full rows of cells, and the router could not
close the bank pin fields (1,369 to 1,720 violations); trial P emptied one
row by a blockage from the floorplan, which the router closed, but the
diodes, still in no group, moved as before.

The trials below take both lessons together: the diodes get a row of their
own at each bank's pin edge, and they belong to the strip's group. Trial K
then showed a second cause of the same kind (section 3): every cell that
the fanout trees, the clock tree and the repairs add belongs to no group
either, so each legalization also moves such cells out of the strips.

2 Diode Rows (trials K and K1)
==============================

``place_bank_diodes`` in ``flow/place.tcl`` sets one ``sg13g2_antennanp`` at
each of the 282 driven inputs of each bank (the two clocks aside), 3,384 in
all, in the first row beyond the halo on the bank's pin edge, at the site
nearest to its pin or the first free one beside it. The diodes are fixed
in place, join the group of the strip, and the rest of the row is closed to
the placer by blockages between them. The route stage no longer places
diodes at the bank inputs.

Both trials were run at THREADS=8 from the synthesis and floorplan of the
release 1.1 flow, rebuilt for the purpose (the same netlist and floorplan
as release 1.1's).

==========================================  ================================  ================================
Figure                                      release 1.1 flow                  trial K
==========================================  ================================  ================================
cells moved by the route stage's diodes     60,370, up to 475 um              none: no diodes placed there
tree latency, skew (layout tool)            1,584.1 to 2,515.0 ps, 930.9 ps   1,754.4 to 2,473.3 ps, 718.8 ps
tree stage setup, hold (layout tool)        -0.906 ns, +0.034 ns              -0.668 ns, -0.131 ns
hold buffers on global routes               2,853 and 166                     1,268 and 1
setup on global routes, clk_core            -6.930 ns                         -0.524 ns
(layout tool, after hold repair)
router, first and last iteration            39,196 to 1                       27,969 to 0
routed design: slew / capacitance pins      340 / 58                          92 / 20
over, slow corner (sign-off)
routed design: clock pins over 150 ps,      80, worst 218.78 ps               46, worst 241.54 ps
typical corner (sign-off)
ECO stage after its rounds (layout tool)    setup -3.375 ns, hold +0.051 ns,  setup -0.148 ns, hold -0.034 ns,
                                            1,074 pins at or over limits      325 pins at or over limits
finish: antenna reroute                     69 nets to 1 (release 1.1)        20 nets to 0
final design (sign-off)                     slew 337 / cap 57; clock pins     slew 96 / cap 19; clock pins
                                            109, 239.54 ps; antenna 1 net;    54, 241.74 ps; antenna passed;
                                            slack passed (release 1.1)        setup -0.192 ns, hold -0.012 ns
floorplan check                             passed                            failed: lane strips 70.7 to
                                                                              71.0% against 70%
==========================================  ================================  ================================

The release 1.1 flow's routed figures are from its route stage rebuilt on
the same day from the same flow and inputs at the same thread count as
release 1.1's (its router counts, 39,196 to 1, match route5's), judged by
``signoff run --only electrical,clocks``. Trial K's setup miss is the 8 ns
``rst_n`` path to the audio reset synchronizer's test bypass, which crosses
the die through a chain of about fifty buffers; its hold miss is a
coefficient bank's ``A_BIST_DIN[40]`` at the fast corner.

Trial K1 kept the blockages between the diodes through every stage. The
tree stage's read-data registers, moved onto the bank pins, and its hold
buffers then found the rows by the pins packed: hold repair found 4,784
ends and stopped after 387 buffers, and the tree stage ended with hold at
-2.627 ns (layout tool). Trial K and the flow take the blockages away at the
end of the placement stage, once the placer has kept the row free.

3 Strips Sized for the Diodes (trial K3)
========================================

The diodes are strip content, 1,535 um2 a bank, and with them the lane
strips held 70.7 to 71.0% of their area after placement, over the 70% of
the floorplan check (``make check``). The floorplan now adds the diode area
of the banks that face each strip to its content (two banks for a lane
strip, four shared by the two halves of the coefficient strip), which gives
each lane strip two more rows (207.90 um against 200.34 um); the bands
shrink to hold the 53% utilization (132.3 um against 136.1 um), and the die
is 2,730 x 2,920 um (7.972 mm2) against 2,740 x 2,900 um (7.946 mm2). The
floorplan check then passed: lane strips at 68.0 to 68.3%, the core left by
banks and halos at 53.5% placed.

Trial K3 (THREADS=8) built that floorplan. Its tree stage ended with setup
at -3.176 ns (layout tool), on the frame scheduler's ``tap[3]`` register,
and global routes at -3.551 ns; the router ended the route stage with 56
violations. It was stopped in the ECO stage for trial K4.

4 Added Cells in the Strip Groups (trial K4)
============================================

In trial K the legalization after the fanout trees moved cells up to
488 um (746,419 um in all), and the one after the clock tree up to 465 um.
The worst clock pin of trial K, in lane 1, hung on a leaf buffer that
stood outside the lane strip, 250 um from its eight registers inside it.
A buffer that the tree builder or a repair adds belongs to no group, and
the legalizer keeps cells of no group out of a fence; the sign-off
command's help on closing names the same behaviour (section "Clock gates,
trunks and fences").

``join_strip_groups`` in ``flow/clocks.tcl`` adds each placed cell that
belongs to no group and lies inside a strip to that strip's group. The tree
stage calls it before each of its legalizations, the route stage before its
two, and the finish stage before the legalization of its repairs. Trial K4
is trial K3 with this change, from K3's placement, at THREADS=6.

==========================================  ================================  ================================
Figure                                      trial K3                          trial K4
==========================================  ================================  ================================
cells joined to strip groups, tree stage    none                              1,178 and 43
legalization after the fanout trees         378,717 um in all, 487.7 um at    101,201 um in all, 426.5 um at
                                            most                              most
legalization after the clock tree           56,358 um in all, 480.7 um at     22,901 um in all, 59.3 um at
                                            most                              most
tree latency, skew (layout tool)            1,753.4 to 2,327.7 ps, 574.3 ps   1,535.3 to 1,990.9 ps, 455.7 ps
tree stage setup, hold (layout tool)        -3.176 ns, -0.000 ns              +0.088 ns, +0.038 ns
setup on global routes, clk_core            -3.551 ns                         +0.067 ns
(layout tool, after hold repair)
router at the end of the route stage        56 violations                     128 violations
routed design: slew / capacitance pins      not judged                        101 / 13
over, slow corner (sign-off)
ECO stage after its rounds (layout tool)    stopped                           setup +0.265 ns, hold +0.037 ns,
                                                                              289 pins at or over limits
finish: setup repair in place               not run                           kept, router 0
finish: slew and capacitance repair in      not run                           89 nets repaired, 66,436 held;
place (section 5)                                                             739 nets rerouted, router 0: kept
finish: hold repair in place (section 5)    not run                           323 nets rerouted, router 0: kept
finish: antenna faults after the diodes     not run                           none, so no reroute
final design (sign-off, ``--only``)         not run                           slack passed (setup +0.210 ns,
                                                                              hold +0.035 ns); antenna passed;
                                                                              slew 27 / cap 3 pins, slow corner;
                                                                              clock pins 14, 185.13 ps
==========================================  ================================  ================================

5 Repairs in the Finish Stage
=============================

Two repairs were added to the finish stage for trial K4, before it ran,
each built like the existing setup repair in place: the cells that the
repair adds or changes are legalized among the others held fixed, only the
nets on changed cells lose their wires, and the trial is taken back unless
the router ends within 50 violations.

- Slew and capacitance: the signal nets with a pin over its limit in the
  layout tool's report (pads and clock nets aside) are repaired by
  ``repair_design`` with every other signal net held (don't-touch). On
  release 1.0's routed design the same kind of repair left the router
  1,121 to 1,244 violations (``runs/finish-trials.rst``, trials E to G); on
  trial K4 it closed to 0.
- Hold: ``repair_timing -hold`` with 0.03 ns in hand, for the bank input
  that trial K left 0.012 ns short at sign-off.

The antenna reroute of the finish stage became a procedure that runs once
on Metal2 to Metal5 and, for nets still over the ratio, once more on
Metal2 to Metal4 (release 1.1's last fault was on Metal5). Trial K4 had no
antenna fault left for it to act on, so neither reroute ran.

6 The Flow
==========

Trial K4 is the flow from commits de3d446 (diode rows), 30dd964 (strip
sizes), 6a96d10 (strip groups) and ae58e84 (finish stage) on, and its build
is route6. Its whole sign-off is release 1.2 (``runs/release-1.2.rst``).
