====================================================
Run handoff-mbist: MBIST on route4's final netlist
====================================================

The netlist MBIST check ran on the final netlist of route4 at the 115 MHz
core period, first on functional models as in CI and then with the delays
of the route4 views annotated. The testbench (``tests/mbist_gate``) runs the
packet stream until lane 0 reads history bank 0, raises ``mbist_en`` in mid
read, waits for ``sts_bist_done`` and watches ``sts_bist_fail``. The failing
variant reads bit 17 of word 300 of history bank 3 as stuck at 1.

1 Commands
==========

The functional runs are the CI targets on the final netlist::

    make mbist-netlist mbist-netlist-fails NETLIST=build/flow/final/crowley.v

The simulator takes SDF (``-sdf``). With ``SIM_SDF`` set, the simulation
script passes it and turns the specify blocks on, with every timing check
reported and none turned into unknowns. The annotated runs used the views'
netlist, which is the same file as the final one, and the views' SDF,
written with the func constraints from each corner's extraction::

    make views
    SIM_SDF=max:mbist_tb.dut=$PWD/build/flow/views/crowley_typ.sdf \
        make mbist-netlist mbist-netlist-fails NETLIST=build/flow/views/crowley.v

The slow corner ran with its ``max`` delays and the fast corner with its
``min`` delays. The tests' targets were not changed, since ``NETLIST``
already points them at any netlist.

2 Results
=========

Every SDF cell of the 63,974 matched, all 224,672 IOPATH and 202,822 timing
check entries were applied, and 31 INTERCONNECT entries to the bond pads,
which have no timing model, were not. The times are from the rise of
``mbist_en``. The results are listed below.

=====================  ===========  ==============  ==============  ============  =====================
Delays                 Banks        ``mbist_en``    Done after      Fail after    Verdict
=====================  ===========  ==============  ==============  ============  =====================
none (functional)      good         31,949.5 ns     44.61 us        none          pass
none (functional)      bit stuck    31,949.5 ns     44.61 us        9.77 us       fails, as it must
typical, max           good         31,954.4 ns     44.61 us        none          pass
typical, max           bit stuck    31,954.4 ns     44.61 us        9.76 us       fails, as it must
fast, min              good         31,952.5 ns     44.61 us        none          pass
slow, max              good         31,957.7 ns     44.62 us        4.56 us       false fail
=====================  ===========  ==============  ==============  ============  =====================

Done comes 5,131 core cycles after ``mbist_en``: the 5,120 of one March
pass and the synchronizer and bank switch. The injected fault is found at
the first read of word 300 in the second March element, 1,112 cycles into
the pass.

At the slow corner the good banks raise ``sts_bist_fail`` 4.56 us after
``mbist_en``::

    MBIST FAIL: sts_bist_fail rose at 36518.9 ns, 4.56 us after mbist_en

This is the open setup miss of route4 (``signoff/pending``, slack): the
slow corner misses by up to 2.181 ns in func and mbist, worst from the
MBIST comparator's expect pattern to its mismatch register. A late arrival
of that size lands after the capturing edge, so no timing check flags it,
and the mismatch register takes a wrong compare one cycle later. The
typical and fast corners meet setup in sign-off, and their runs pass.

3 Timing Checks
===============

The timing checks, each reported with its time, instance and shortfall
beside the simulation log, are counted below. Those before the reset
release at 400 ns come from the settling of the unknown start state and
are left out.

=============  ===================  ===================================================
Delays         After release        Where
=============  ===================  ===================================================
typical, max   8 setup              3 at first synchronizer stages of the character
                                    FIFO pointers, 5 at ``u_assembler.sub_shift[0][19]``
fast, min      10 setup             4 at a FIFO pointer synchronizer, 5 at
                                    ``u_assembler.char_data[2]``, 1 at a serializer
                                    shift bit
slow, max      1,230 setup          1,160 at the lanes' ``op_sample`` registers, which
                                    take bank read data, 48 at history bank 0's inputs,
                                    4 at a bank read register, 18 at crossings
=============  ===================  ===================================================

No check was flagged on the MBIST controller at any corner. The
synchronizer stages are expected, since they sample asynchronous data. The
assembler and serializer registers sit behind the qualified crossings of the
character FIFO and the frame buffer, but their violations (short by 7 to
63 ps, in a pattern that beats with ``pkt_clk``) have not been traced to the
value that the registers take, and stay unchecked.

4 Not Covered
=============

The slow-corner run with the stuck bit ran as well, but its verdict tells
nothing, since the good banks already fail there. Hold was simulated at the
fast corner's early delays only, and no run was made with notifiers turning
a violation into an unknown. The kit's flip-flop models carry an extra
0.1 ns on every output in the checks' model copy, which the annotated runs
keep.

5 route5
========

The runs were made again on route5's final netlist with the SDF of ``make
views`` on route5, after the MBIST compare moved beside the banks. The
results are listed below.

=====================  ===========  ==============  ==============  ============  ==========================
Delays                 Banks        ``mbist_en``    Done after      Fail after    Verdict
=====================  ===========  ==============  ==============  ============  ==========================
typical, max           bit stuck    31,954.2 ns     44.63 us        9.78 us       fails, as it must
slow, max              good         31,957.1 ns     44.64 us        none          no false fail; see below
slow, max              bit stuck    31,957.1 ns     44.64 us        9.80 us       fails, as it must
=====================  ===========  ==============  ==============  ============  ==========================

The false fail of route4 at the slow corner is gone. With slow-corner
delays the bench first stopped both runs at another of its checks:
``A_BIST_EN`` of history bank 0 changed four times instead of twice, one
change next to a functional access at 17.9 ns, before the reset release at
400 ns, while the unknown start state settled. The two slow rows above were
first read from a copy of the bench, outside the repository, that looks at
``sts_bist_fail`` first. The bench now counts changes of ``A_BIST_EN`` from
the reset release on. With it, the runs below were made.

=========================  ===========  ==============  ============  =========================
Netlist, delays            Banks        Done after      Fail after    Verdict
=========================  ===========  ==============  ============  =========================
route5 placed, none        good         44.63 us        none          MBIST PASS
route5 placed, none        bit stuck    44.63 us        9.79 us       fails, as it must
route5 final, slow, max    good         44.64 us        none          MBIST PASS
route5 final, slow, max    bit stuck    44.64 us        9.80 us       fails, as it must
=========================  ===========  ==============  ============  =========================

The commands were ``make mbist-netlist mbist-netlist-fails`` and, for the
annotated runs, the same with ``SIM_SDF=max:mbist_tb.dut=$PWD/build/flow/views/crowley_slow.sdf``
and ``NETLIST=build/flow/views/crowley.v`` after ``make views`` on route5.
The fast corner was not run again on route5.

6 release-1.0
=============

The same runs on release 1.0's views (``make signoff`` on a clean checkout
of a86008a) gave the figures below. The run without delays is the netlist
MBIST check that ``make signoff`` makes on the final netlist; the annotated
runs used ``SIM_SDF=max:mbist_tb.dut=.../views/crowley_slow.sdf`` and
``NETLIST=.../views/crowley.v``.

=========================  ===========  ==============  ============  =========================
Netlist, delays            Banks        Done after      Fail after    Verdict
=========================  ===========  ==============  ============  =========================
release-1.0 final, none    good         44.63 us        none          MBIST PASS
release-1.0 final, slow    good         44.64 us        none          MBIST PASS
release-1.0 final, slow    bit stuck    44.64 us        9.80 us       fails, as it must
=========================  ===========  ==============  ============  =========================

The typical and fast corners were not run on release 1.0.

7 release-1.1
=============

The same runs on release 1.1's views (``runs/release-1.1.rst``, section 5).
The run without delays is the netlist MBIST check of its ``make signoff``;
the annotated runs used ``SIM_SDF=max:mbist_tb.dut=.../views/crowley_slow.sdf``
and ``NETLIST=.../views/crowley.v``. The done time of the stuck-bit run was
not taken from its log before the build folder was removed.

=========================  ===========  ==============  ============  =========================
Netlist, delays            Banks        Done after      Fail after    Verdict
=========================  ===========  ==============  ============  =========================
release-1.1 final, none    good         44.63 us        none          MBIST PASS
release-1.1 final, slow    good         44.63 us        none          MBIST PASS
release-1.1 final, slow    bit stuck    not recorded    9.79 us       fails, as it must
=========================  ===========  ==============  ============  =========================

The typical and fast corners were not run on release 1.1.

8 release-1.2
=============

The same runs on release 1.2's views (``runs/release-1.2.rst``, section 5).
The run without delays is the netlist MBIST check of its ``make signoff``;
the annotated runs used ``SIM_SDF=max:mbist_tb.dut=.../views/crowley_slow.sdf``
and ``NETLIST=.../views/crowley.v``.

=========================  ===========  ==============  ============  =========================
Netlist, delays            Banks        Done after      Fail after    Verdict
=========================  ===========  ==============  ============  =========================
release-1.2 final, none    good         44.63 us        none          MBIST PASS
release-1.2 final, slow    good         44.64 us        none          MBIST PASS
release-1.2 final, slow    bit stuck    44.64 us        9.80 us       fails, as it must
=========================  ===========  ==============  ============  =========================

The typical and fast corners were not run on release 1.2.

9 release-1.3
=============

The same runs were made on release 1.3's views (``runs/release-1.3.rst``).
The run without delays is the netlist MBIST check of its ``make signoff``.
The annotated runs were ``make mbist-netlist mbist-netlist-fails`` with
``SIM_SDF=max:mbist_tb.dut=.../views/crowley_slow.sdf`` and
``NETLIST=.../views/crowley.v``, and ``make mbist-netlist`` with
``SIM_SDF=min:mbist_tb.dut=.../views/crowley_fast.sdf`` for the fast
corner's early delays. The views' netlist is the same file as the final
one. All 66,514 SDF cells matched, and all 231,205 IOPATH and 222,961
timing check entries were applied. As before, the 31 INTERCONNECT entries to
the bond pads were not. The results are listed below.

=========================  ===========  ==============  ============  =========================
Netlist, delays            Banks        Done after      Fail after    Verdict
=========================  ===========  ==============  ============  =========================
release-1.3 final, none    good         44.63 us        none          MBIST PASS
release-1.3 final, slow    good         44.64 us        none          MBIST PASS
release-1.3 final, slow    bit stuck    44.64 us        9.79 us       fails, as it must
release-1.3 final, fast    good         44.63 us        none          MBIST PASS
=========================  ===========  ==============  ============  =========================

The timing checks after the reset release at 400 ns were all setup checks
at first synchronizer stages, 21 at the slow corner and 9 at the fast
corner. They lie on the character FIFO's read and write pointer
synchronizers and on the SCK synchronizer of the SPI port, and none is on
the MBIST controller or a bank. No hold check was flagged after the release
at either corner. The typical corner, and the stuck bit at the fast
corner, were not run on release 1.3.

10 release-1.4
==============

The same runs were made on release 1.4's views (``runs/release-1.4.rst``),
in the build of its clean checkout, after its ``make signoff``. The run
without delays is the netlist MBIST check of that ``make signoff``. All
66,522 SDF cells matched, and all 231,048 IOPATH and 221,791 timing check
entries were applied. The 31 INTERCONNECT entries to the bond pads were
not. The results are listed below.

=========================  ===========  ==============  ============  =========================
Netlist, delays            Banks        Done after      Fail after    Verdict
=========================  ===========  ==============  ============  =========================
release-1.4 final, none    good         44.63 us        none          MBIST PASS
release-1.4 final, slow    good         44.64 us        none          MBIST PASS
release-1.4 final, slow    bit stuck    44.64 us        9.79 us       fails, as it must
release-1.4 final, fast    good         44.63 us        none          MBIST PASS
=========================  ===========  ==============  ============  =========================

In the stuck-bit run at the slow corner, the timing checks after the reset
release at 400 ns were 12 setup checks, all at the character FIFO's read
and write pointer synchronizers, and none is on the MBIST controller or a
bank. The fast corner's run flagged no timing check. The slow good-bank
run shares its output folder with the fast run, which replaced its list of
timing checks, so that list was not read. The typical corner, and the stuck
bit at the fast corner, were not run.

11 release-1.5
==============

The same runs were made on release 1.5's views, taken from the clean
checkout of 16881ee (``runs/release-1.5.rst``, section 3), whose view
netlist and three SDF files are those of the release run by checksum, and
for the first time at the typical corner and with
the stuck bit at every corner. Each run had an output folder of its own. All
66,804 SDF cells matched, and all 231,286 IOPATH and 221,341 timing check
entries were applied. The 31 INTERCONNECT entries to the bond pads were
not. The results are listed below.

=========================  ===========  ==============  ============  =========================
Netlist, delays            Banks        Done after      Fail after    Verdict
=========================  ===========  ==============  ============  =========================
release-1.5 views, slow    good         44.64 us        none          MBIST PASS
release-1.5 views, slow    bit stuck    44.64 us        9.79 us       fails, as it must
release-1.5 views, typ     good         44.63 us        none          MBIST PASS
release-1.5 views, typ     bit stuck    44.63 us        9.78 us       fails, as it must
release-1.5 views, fast    good         44.63 us        none          MBIST PASS
release-1.5 views, fast    bit stuck    44.63 us        9.79 us       fails, as it must
=========================  ===========  ==============  ============  =========================

The timing checks, which are reported and never turn values unknown,
flagged setup checks after the reset release at 400 ns in each corner, all
before ``mbist_en`` rose at 31.95 us, while the packet stream ran. At the
slow corner 24 were at the character FIFO's pointer synchronizers, which
sample an asynchronous clock domain, and 4 at ``snap_period[8]`` of the rate
estimator. At the typical corner 8 were at the packet assembler's
``sub_shift[3][0]``, 7 at the FIFO and 2 in the rate estimator
(``u_reciprocal.remainder[20]``, ``jitter[22]``), and at the fast corner 2
at ``jitter[22]``. Each flagged the data changing 0.14 to 0.33 ns before the
clock edge, while static timing of the same layout gives those pins 2.2 to
8.2 ns of setup slack at the slow and fast corners. These flags were not
explained. They were not seen on release 1.4, where only the slow corner's
list was read.

12 release-1.6
==============

The same runs were made on release 1.6's views, taken from the build of its
clean checkout (``runs/release-1.6.rst``) while its sign-off ran, each run
in an output folder of its own. All 67,571 SDF cells matched, and all
232,234 IOPATH and 221,296 timing check entries were applied. The 31
INTERCONNECT entries to the bond pads were not. The results are listed
below.

=========================  ===========  ==============  ============  =========================
Netlist, delays            Banks        Done after      Fail after    Verdict
=========================  ===========  ==============  ============  =========================
release-1.6 views, slow    good         44.64 us        none          MBIST PASS
release-1.6 views, slow    bit stuck    44.64 us        9.79 us       fails, as it must
release-1.6 views, typ     good         44.63 us        none          MBIST PASS
release-1.6 views, typ     bit stuck    44.63 us        9.78 us       fails, as it must
release-1.6 views, fast    good         44.63 us        none          MBIST PASS
release-1.6 views, fast    bit stuck    44.63 us        9.79 us       fails, as it must
=========================  ===========  ==============  ============  =========================

The timing checks again flagged setup checks after the reset release at
400 ns and before ``mbist_en`` rose, while the packet stream ran, the same
in the good-bank and stuck-bit runs of each corner. At the slow corner 18
were at the character FIFO's pointer synchronizers, one at the frame tick
synchronizer, 6 at ``written[5]`` of the frame scheduler and one at
``u_reciprocal.remainder[8]`` of the rate estimator. At the typical corner
7 were at the FIFO, 8 at ``written[5]`` and 4 at ``remainder[8]``, and at
the fast corner 5 at the FIFO and 4 at ``written[5]``. The flags at
``written[5]`` at the slow corner come every 200 ns, 23 core periods or
20 ``pkt_clk`` periods of the bench, each 8 ps less short than the one
before (48 to 8 ps). These flags were not explained.
