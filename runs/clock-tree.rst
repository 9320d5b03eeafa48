==========
clock-tree
==========

This record covers the ``clk_core`` tree that replaced the tree builder's
tree after release 1.2: the per-step clock table of release 1.2, the cause
of its late clusters, the trials of the new tree (C to H) on release 1.2's
placement, and the figures of the tree in release 1.3's build. Arrivals are
late arrivals at the slow corner in func, counted from the clock pad's pin,
from ``scripts/clock_tree.tcl`` (one line a tree node, with its wire and
stage delay) and ``scripts/clock_table.py`` (summaries by step, strip, unit
and gated or free branch, and the tree paths to the earliest and latest 1%
of sinks). Tree-stage figures rest on the flow's placement estimates, and
final figures on the flow's extraction.

1 Release 1.2
=============

``runs/release-1.2-clock-table.txt`` holds the table of release 1.2's tree
after its tree stage and on its final database.

=========================  =========  =========  =========  ===========
Step                       Earliest   Median     Latest     Over 3.5 ns
=========================  =========  =========  =========  ===========
tree stage, after repair   3.169      3.437      4.107      3,078
final, extracted           2.988      3.327      4.096      1,570
=========================  =========  =========  =========  ===========

The tree builder's tree had 17 to 21 levels. Its paths ran out and back
between the bank columns (the depacketizer's queue counters went from the
core centre to x = 480 um and back twice), its trunk took eight levels to
reach a clock gate, and each gate drove a tree of four more levels of its
own. The late clusters named in the open items came from two shared
elements:

- Split leaves: ``split_far_leaves`` gave a far leaf a second buffer at the
  middle of its far pins, which put ``clkbuf_far_29`` 1,077 um from the leaf
  that drove it (depacketizer ``queue_count``, 4.107 ns).
- Leaves outside their strip: lane 2's ``acc_sum`` and ``acc_carry`` bits
  hang on ``clkbuf_leaf_3__000894_`` and ``clkbuf_leaf_5__000894_``, below
  lane 2's accumulator gate. Both stand at y = 493 to 501 um, in the channel
  under history bank 2, in no strip group, 260 to 320 um from their six
  registers in the lane 2 strip. They stood there already at the end of the
  tree stage, and the tree stage's ``join_strip_groups`` found no added cell
  inside a strip after the tree (0 cells joined, against 1,178 after the
  fanout trees). The tree builder had therefore legalized its own buffers
  outside the fenced strip, of which they were no member. This leaf also
  gave release 1.2's worst clock pin (185.13 ps).

2 New Tree
==========

``build_core_clock`` in ``flow/clocks.tcl`` builds the tree level by level,
so that every register sees the same count of stages:

- free registers, bank clock pins and the test clock muxes are cut into
  leaves of up to eight pins within 150 um, each with an ``sg13g2_buf_8``
  at its centre, and the leaves into groups of up to eight under a middle
  ``sg13g2_buf_8``;
- a clock gate takes the place of a middle buffer, with its registers on
  ``sg13g2_buf_4`` leaves; a gate whose leaves lie more than 120 um apart is
  copied, one copy at each group of up to three leaves (936 copies of 140
  gates in release 1.3), since the frame buffer's entry gates had registers
  1.4 mm apart;
- cluster buffers (``sg13g2_buf_16``) take up to eight middle buffers and
  gates within 400 um, and hang on the taps of an H-tree of four levels over
  the core, with its root at the core centre;
- a trunk of ``sg13g2_buf_16`` repeaters, one every 450 um, runs from the
  pad to the root.

Buffers are placed at the centre of their loads, moved off a bank and its
halo to the nearest edge, and join the strip group in which they lie before
legalization. After the trees, ``feed_test_clock_mux`` moves each test clock
mux's ``clk_core`` input to the tree net that leads the packet or audio
registers behind it by the mux's own latency, and ``balance_core_clock``
puts a delay cell (``sg13g2_buf_1`` or a ``dlygate4sd`` cell) at the root of
every branch that arrives more than 0.12 ns before the latest register,
working from the root down, in four passes against the first pass's
target. The audio mux's registers and serializer gates get a tree of their
own in the same way, and the tree builder is no longer run.

3 Trials
========

Each trial ran the tree stage on release 1.2's placement at THREADS=6 or 8.
``runs/clock-trials.txt`` holds each trial's table by step. Trials A and B
wrote their first dumps before the fast views were separated into their own
scenes, so their tree figures were read against the wrong library, and
they are left out. The trials' figures, at the slow corner after the tree
stage, are these:

=======  =========================================  ===============  ==============  =================
Trial    Change                                     Balanced, ns     After repair    Setup, hold (ns)
=======  =========================================  ===============  ==============  =================
C        H-tree over the core, gate copies of up    2.709 to 2.985   not finished    not reached
         to three leaves, delay cells against the
         latest register of each pass
D        delay cells against the first pass's       2.607 to 2.850   2.605 to 2.896  -1.245, -2.365
         target                                                                      (audio
                                                                                     serializers,
                                                                                     resets)
E        audio gates on leaves of their own         2.607 to 2.850   2.606 to 2.849  -0.489, +0.085
                                                                                     (packet inputs)
F        test clock muxes fed from the tree after   2.655 to 3.075   2.653 to 3.071  +0.163, +0.008
         balancing
H        muxes fed before balancing, within         2.609 to 2.848   2.607 to 2.866  +0.230, +0.006
         600 um; bank clock pins join a read leaf
         with room instead of trading places
=======  =========================================  ===============  ==============  =================

In trial D the serializer gates of the audio tree drove their registers
with no tree below them, which left hold 2.4 ns short. In trial E the packet
registers, clocked through their mux from a
``clk_core`` leaf in the test modes, came 1.8 ns after the core's, and the
hold buffers that mended shift mode broke packet setup in func.
Feeding the mux from a net 1.25 ns earlier removed both (trial F), but its
1 mm of wire on an H-tree net made that branch 0.2 ns later; in trial H the
feed comes first and the delay cells absorb it. In trial F the bank pins
traded places with read-data registers as before, which sent registers up
to 900 um from their leaves (clock pins up to 375 ps at the slow corner).

4 Release 1.3
=============

Release 1.3's build reran the floorplan and placement, since the lane strips
grew by a row for the bank input logic (``runs/bank-inputs.rst``). Its table
is ``runs/release-1.3-clock-table.txt``.

The table gives the clk_core arrivals in ns after each step.

====================  ========  ======  ========  ======
Step                  Earliest  Median  Latest    Spread
====================  ========  ======  ========  ======
tree built               2.130   2.420     2.880   0.750
leaf drivers sized       2.131   2.420     2.895   0.765
delay cells              2.708   2.808     2.942   0.234
after repair             2.717   2.816     2.974   0.257
routed, extracted        2.362   2.565     2.782   0.420
final, extracted         2.399   2.566     2.784   0.385
====================  ========  ======  ========  ======

At the fast corner the final spread is 0.157 ns (1.056 to 1.213 ns), and the
project's clock report passes at both corners. No clock pin is over 150 ps at
the typical corner (sign-off's clocks check passes). The tree has 1,301 delay
cells (1,110 of them ``sg13g2_buf_1``), and every path to a register passes
one to four of them.

The tree stage's estimates read the clock stages up to 0.05 ns slower than
extraction did on the routed design, most of all on the long nets with the
double rule (trunk, H-tree and taps). The differences do not cancel across
branches, so the spread grew from 0.257 ns after repair to 0.420 ns once
routed. The table below compares the stage delays of the nodes that kept
their driver from the tree stage to the end, by the kind of driver.

====================  ======  ==========  ==========  ===============
Driver                Nodes   Estimate    Extracted   Difference, 10%
                              median, ns  median, ns  to 90%, ns
====================  ======  ==========  ==========  ===============
trunk repeater             3       0.176       0.147  -0.029 to -0.024
H-tree root                2       0.226       0.181  -0.049 to -0.042
H-tree level 3             4       0.230       0.210  -0.021 to -0.016
H-tree level 2             9       0.224       0.213  -0.042 to -0.002
H-tree level 1            31       0.212       0.202  -0.040 to -0.007
tap                      183       0.216       0.202  -0.050 to -0.002
cluster buffer         1,215       0.171       0.170  -0.015 to +0.002
middle buffer            794       0.191       0.185  -0.010 to +0.002
clock gate             1,502       0.182       0.179  -0.018 to +0.006
leaf                   5,489       0.170       0.161  -0.013 to -0.004
leaf behind a gate     5,958       0.233       0.216  -0.032 to -0.005
delay cell             1,301       0.123       0.124  -0.005 to +0.004
====================  ======  ==========  ==========  ===============
