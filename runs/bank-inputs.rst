===========
bank-inputs
===========

Release 1.2 left 27 pins over their slew limit and 3 over their capacitance
limit at the slow corner, and 6 over the slew limit at the fast corner. This
record traces each of them to its driver, names the cause, and gives the
flow change that followed and its trial build, run from release 1.2's
synthesis and floorplan.

1 Cause
=======

A bank's input pins lie in its halo, which has no rows, between the bank
and the strip that faces the pins. A repair that buffers a bank input or
pads it for hold adds its cell at the pin, outside the strip and in no
strip group. The repair's own legalization then puts the cell on the first
free row outside every fence, which is beyond the bank. History bank 5's
pins lie at its bottom edge (y = 2,215.1 um), and ``rebuffer139580``, which
drives ``A_DIN[34]``, stands in the first row above its top edge and halo
(2,419.2 um). The net runs from the register in the strip over the bank to
that cell, and back over the bank to the pin. The tree stage's repairs,
which added most of these cells, left ``join_strip_groups`` no cell to
join and the legalization after them nothing to move, since their cells
were already placed there. Of the 25 bank pins over the slew limit, every
driver stood outside the strip, 217 to 641 um from its pin, with 217 to
308 fF of load. Sizing does not help, because the slew at the far end of
such a wire is set by its resistance. The finish stage's limit repair gave
such nets ``sg13g2_buf_16`` drivers, and all six pins over the limit at the
fast corner are driven by them.

The five ``A_BIST_DIN`` pins have a second cause. The floorplan's strip
groups take the logic cones of their registers, but not logic that feeds a
bank input alone, so the BIST data gates (``xor2``, ``xnor2`` and ``inv``)
are placed outside the fenced strip, beyond the bank, like the repair cells.
``bank_diode_1253``, one of the two standard-cell pins over the default
2.507 ns limit, is on the net of such a gate (``_038281_``, 267 um from it).

The capacitance pins and the other standard-cell pin share the first cause.
``load_slew107712`` and history bank 7's ``data_q[25]`` drive hold cells
placed beyond history bank 7 (310 and 281 um away), the second one on the
scan path to a frame scheduler register there. ``_046615_/B1`` is driven by
a buffer of the placement stage's repair that was left beyond history bank
7, 953 um from its load. Coefficient bank 1's ``bist_seed_q[13]`` drives four
loads up to 413 um away in the channel and the strip, and was not traced
further.

The flow's own extraction gives these nets about 0.06 ns less slew than
sign-off's at the slow corner (0.614 against 0.678 ns at history bank 5's
``A_DIN[34]``), so the finish stage's limit repair found several of them
under the limit. With sign-off's parasitics the trace's slews agree with
sign-off's to within 0.003 ns.

2 Trace of Release 1.2
======================

``scripts/bank_input_trace.tcl`` reads a database and the parasitics of one
corner, takes the pins over a limit from a sign-off run's reports, and
writes for each pin its driver, the driver's distance to the pin, the net's
pin and wire capacitance, the antenna diodes on the net, the delay cells on
the net or just upstream, the driver's input slew, the distance of the
register or gate that feeds the chain, and whether the driver is in the
strip group and region of the bank. Release 1.2 was traced with
sign-off's parasitics of each corner::

    make bank-inputs BUILD=/tmp/trace TRACE_DB=$K4/flow/final/crowley.odb \
        TRACE_SIGNOFF=$K4/signoff/crowley \
        TRACE_SPEF_slow=$K4/signoff/crowley/parasitics/slow_1p08V_125C.spef \
        TRACE_SPEF_fast=$K4/signoff/crowley/parasitics/fast_1p32V_m40C.spef

Two of its lines, the worst bank pin and a BIST data pin, in short:

.. code-block:: text

    u_core.g_history[5].u_bank.u_sram/A_DIN[34]  slew slow 0.595 0.678 0.678 rebuffer139580 sg13g2_buf_4
        220 3.6 261.6 0.083 119 0 no/outside sg13g2_buf_4<sg13g2_dlygate4sd3_1<sg13g2_buf_1<sg13g2_sdfrbpq_1
    u_core.g_history[2].u_bank.u_sram/A_BIST_DIN[32]  slew slow 0.595 0.627 0.630 rebuffer115239 sg13g2_buf_4
        241 2.5 242.6 0.273 237 1 no/outside sg13g2_buf_4<sg13g2_xor2_1

The pins fall into four groups, summed up in the table below. Distance is
from the driver to the pin (Manhattan), load is pin and wire capacitance,
and "in strip" means the driver is a member of the bank's strip group and
lies in its region.

==========================================  ============  =================  ==========  ========  ============  ========
Group                                       Slow / fast   Driver             Distance    Load      Delay cells   In strip
                                            pins          um                 fF
==========================================  ============  =================  ==========  ========  ============  ========
Register-fed bank inputs (``A_DIN``,        20 / 4        repair buffer      217 to 641  217 to    upstream on   none
``A_ADDR``, ``A_MEN``, ``A_REN``,                         (``buf_4``,                    302       17 of 20
``A_BIST_ADDR``, ``A_BIST_MEN``,                          ``buf_16``)
``A_BIST_WEN``, ``A_BIST_REN``)
BIST data inputs (``A_BIST_DIN``) and       6 / 2         repair buffer or   225 to 275  196 to    none          none
``bank_diode_1253``                                       BIST gate                      308
Capacitance: ``load_slew107712/X``,         3 / 0         driver in strip,   281 to 413  314 to    on the load   yes
``data_q[25]/Q``, ``bist_seed_q[13]/Q``                   load beyond bank               319       (two)
Standard-cell input ``_046615_/B1``         1 / 0         placement repair   953         543       none          none
                                                          buffer
==========================================  ============  =================  ==========  ========  ============  ========

Each pin at the slow corner is listed below. Sign-off gives the pin's slew
in ns, or its load for the three outputs, whose driver is their own cell
and whose distance is that of the farthest load. "Delay" tells whether a
delay cell drives the net or lies just upstream, "In slew" is the driver's
own input slew in ns, and "Source um" is the distance from the register or
gate that feeds the chain to the pin.

===============================  ========  ===============  =========  ===  ======  =======  ======  ========  =======  =========  ========
Pin                              Sign-off  Driver           Master     um   Pin fF  Wire fF  Diodes  Delay     In slew  Source um  In strip
===============================  ========  ===============  =========  ===  ======  =======  ======  ========  =======  =========  ========
history 5 A_DIN[34]              0.678     rebuffer139580   buf_4      220  3.6     261.6    0       upstream  0.083    119        no
history 3 A_BIST_REN             0.669     load_slew170814  buf_16     641  3.8     298.6    0       upstream  0.186    126        no
history 2 A_BIST_ADDR[6]         0.659     rebuffer139857   buf_4      252  12.0    232.2    0       upstream  0.035    73         no
history 7 A_ADDR[3]              0.655     rebuffer139721   buf_4      229  8.3     245.4    0       upstream  0.042    225        no
history 5 A_BIST_ADDR[6]         0.653     hold130286       buf_4      258  12.0    241.4    0       upstream  0.091    41         no
history 7 A_BIST_DIN[22]         0.651     load_slew170912  buf_16     275  2.5     306.0    1       -         0.031    363        no
history 5 A_BIST_ADDR[4]         0.649     rebuffer139702   buf_4      222  5.1     251.2    0       upstream  0.051    50         no
history 0 A_BIST_ADDR[2]         0.649     rebuffer139457   buf_4      236  6.6     248.1    0       upstream  0.049    67         no
history 2 A_BIST_DIN[19]         0.645     load_slew142337  buf_4      225  2.5     244.1    1       -         0.600    556        no
history 5 A_BIST_MEN             0.638     load_slew142205  buf_4      249  3.0     238.9    0       -         0.087    52         no
history 7 A_DIN[33]              0.637     rebuffer140073   buf_4      232  3.6     232.5    0       upstream  0.067    418        no
history 2 A_BIST_MEN             0.635     rebuffer139584   buf_4      244  3.0     263.5    0       upstream  0.081    53         no
history 5 A_MEN                  0.632     load_slew142206  buf_4      220  3.0     239.1    0       -         0.100    52         no
history 2 A_ADDR[8]              0.630     rebuffer139654   buf_4      274  7.7     244.0    0       upstream  0.054    237        no
history 2 A_BIST_WEN             0.629     rebuffer139599   buf_4      231  3.1     232.9    0       upstream  0.077    179        no
history 2 A_BIST_DIN[32]         0.627     rebuffer115239   buf_4      241  2.5     242.6    1       -         0.273    237        no
history 5 A_DIN[28]              0.622     rebuffer139827   buf_4      222  3.6     236.6    0       -         0.078    441        no
history 0 A_BIST_DIN[34]         0.620     load_slew142306  buf_4      232  2.3     246.4    0       -         0.069    240        no
history 0 A_DIN[38]              0.619     rebuffer139646   buf_4      227  3.6     229.9    0       upstream  0.065    89         no
history 0 A_MEN                  0.619     rebuffer139417   buf_4      222  3.0     241.0    0       upstream  0.064    95         no
history 2 A_ADDR[5]              0.617     load_slew142227  buf_4      217  9.6     237.6    0       upstream  0.078    229        no
history 0 A_BIST_REN             0.609     rebuffer139589   buf_4      226  3.8     212.9    0       upstream  0.066    191        no
history 2 A_BIST_ADDR[1]         0.608     rebuffer139669   buf_4      235  5.1     237.0    0       upstream  0.079    40         no
history 0 A_BIST_MEN             0.601     rebuffer139416   buf_4      223  3.0     233.8    0       upstream  0.057    67         no
_046615_/B1                      2.512     load_slew109314  buf_2      953  2.5     540.4    0       -         0.464    1214       no
history 0 A_BIST_DIN[35]         0.597     rebuffer123332   buf_4      239  2.5     232.7    1       -         0.091    422        no
bank_diode_1253/A                2.509     _038281_         xnor2_1    267  4.1     191.5    1       -         0.286    -          no
load_slew107712/X                319.5 fF  itself           buf_1      310  1.6     317.0    1       -         0.376    196        yes
history 7 data_q[25]/Q           317.2 fF  itself           sdfrbpq_1  281  2.7     314.3    0       -         0.080    -          yes
coefficient 1 bist_seed_q[13]/Q  315.8 fF  itself           sdfrbpq_1  413  9.6     304.7    0       -         0.767    -          yes
===============================  ========  ===============  =========  ===  ======  =======  ======  ========  =======  =========  ========

The six pins over the limit at the fast corner (0.380 ns) are these.

========================  ========  ===============  ======  ===  ======  =======  ======  ========  =======  =========  ========
Pin                       Sign-off  Driver           Master  um   Pin fF  Wire fF  Diodes  Delay     In slew  Source um  In strip
========================  ========  ===============  ======  ===  ======  =======  ======  ========  =======  =========  ========
history 3 A_BIST_REN      0.482     load_slew170814  buf_16  641  3.9     234.6    0       upstream  0.079    126        no
history 7 A_BIST_DIN[22]  0.468     load_slew170912  buf_16  275  2.8     240.4    1       -         0.014    363        no
history 2 A_BIST_REN      0.403     load_slew170818  buf_16  314  3.9     251.1    0       upstream  0.022    204        no
history 2 A_DIN[29]       0.394     load_slew170863  buf_16  295  3.9     247.3    0       -         0.018    474        no
history 7 A_REN           0.383     load_slew170813  buf_16  302  3.9     253.1    0       upstream  0.018    31         no
history 7 A_BIST_DIN[28]  0.383     load_slew170903  buf_16  315  2.8     223.7    1       -         0.015    318        no
========================  ========  ===============  ======  ===  ======  =======  ======  ========  =======  =========  ========

Section 4 gives each pin again, against the trial.

3 Fix
=====

``flow/pin_fields.tcl`` finds, for each bank, the strip that its input
pins face, and holds two procedures.

- ``claim_bank_cones``, at the placement stage before the first placement:
  each strip takes the ungrouped logic that feeds only the banks facing it
  (its own cells and that logic), traced back to the first register, bank,
  pad or constant. It took 142 or 143 cells into each lane strip and 285
  into the coefficient strip (about 1,500 um2 a lane strip).
- ``return_pin_drivers``: each buffer, inverter and delay cell between a
  bank input and a source in the facing strip that lies outside that strip
  joins the strip's group and is moved toward the pin, the pin's driver to
  within 50 um of it and the rest of the chain halfway to the source. A cell
  with a load elsewhere stays. It runs after each repair of the placement
  stage, at the start of the route stage and after its hold repair, and in
  the finish stage's legalization of its repairs.

Trial A set every moved cell halfway between source and pin. It left seven
bank inputs over the slew limit on the global routes, each driven by a
delay cell with up to 230 um of wire to its pin, so the pin's driver now
goes to within 50 um of the pin (trial B).

The tree stage adds most of these cells, but it is not changed here, so
the route stage returns them. For the tree stage to keep them in the strips
itself, ``flow/cts.tcl`` needs ``source flow/pin_fields.tcl`` after line 8
(``source flow/clocks.tcl``) and ``return_pin_drivers`` after line 105 (the
last ``repair_design``, before ``join_strip_groups``), and ``CTS_INPUTS``
in the Makefile needs ``flow/pin_fields.tcl``. The route stage's call then
finds little to do.

4 Trial
=======

Both trials were built with ``make place cts route eco finish THREADS=4`` in
``/var/cache/crowley/bp_build``, from release 1.2's synthesis and floorplan
(their content keys matched), while another tree-stage run used about 10 GB
on the same machine. Trial A (commit d9d90d5) ran place to ECO in 9 min 27 s
at a peak of 11.4 GB. Trial B (commit 1376dbb, the flow as committed) ran
place to finish in 9 min 50 s at a peak of 11.5 GB: placement 36 s, tree
stage 5 min 40 s, route 1 min 28 s, ECO 1 min 22 s, finish 36 s. Its
placement equals trial A's; its tree stage does not, since that stage does
not repeat exactly from run to run. Sign-off judged trial B's final design
with ``signoff run signoff/crowley.toml --only electrical,slack`` (1 min 25
s), ``--only clocks,antenna,routing`` (6 min 2 s, 4.3 GB) and ``--only
placement,structure`` (20 s).

The figures of each stage follow. Those marked "layout tool" come from the
stage reports, with the flow's own parasitics; the pin counts leave out pads
and ports.

=============================================  ======================  ======================  ======================
Figure                                         release 1.2             trial A                 trial B
=============================================  ======================  ======================  ======================
floorplan check, lane strips placed            68.0 to 68.3%, pass     69.7 to 70.1%, fail     69.7 to 70.1%, fail
                                                                       (lane 1)                (lane 1)
tree stage setup, hold (layout tool)           +0.088 ns, +0.038 ns    -0.063 ns, +0.015 ns    -0.686 ns (``rst_n``
                                                                                               path), +0.058 ns
route stage: drivers returned, start and       none                    2,790 and 248           2,694 and 122
after hold repair
hold buffers on global routes                  845 and 4               3,755                   2,042
global routes: bank inputs over slew           not reported            7                       0 (1 bank output over
(layout tool)                                                                                  capacitance)
global routes: clk_core setup, hold            +0.067 ns, -0.121 ns    +0.303 ns, +0.011 ns    +0.241 ns, +0.011 ns
(layout tool)
router at the end of the route stage           128                     0                       0
routed and extracted, before the ECO           84 (74 bank) / 8        1 (1 bank) / 0          0 / 0
rounds: slew / capacitance pins over
after the ECO rounds: slew / capacitance       88 (77 bank) / 10       1 (1 bank) / 0          0 / 0
pins over
after the ECO rounds: clk_core setup, hold     +0.650 ns, +0.038 ns    +0.431 ns, +0.052 ns    +0.541 ns, +0.050 ns
(layout tool)
finish: limit repair                           89 nets repaired        not run                 0 nets to repair
finish: hold repair                            323 nets rerouted       not run                 286 nets rerouted,
                                                                                               router 0
sign-off: slew / capacitance pins over,        27 / 3                  not run                 0 / 0
slow corner
sign-off: slew pins over, fast corner          6                       not run                 0
sign-off: worst setup, worst hold              +0.210 ns, +0.035 ns    not run                 +0.056 ns, +0.026 ns
sign-off: clock pins over 150 ps, typical      14, 185.13 ps           not run                 11, 188.42 ps
corner
sign-off: antenna, routing, placement,         pass                    not run                 pass
structure
design area with banks                         3,261,834 um2           not measured            3,245,918 um2
delay cells in the final netlist               4,009                   not measured            4,410
=============================================  ======================  ======================  ======================

Sign-off's lines on trial B follow. The electrical check fails only on its
pending row, under which nothing fails any more.

.. code-block:: text

    FAIL  electrical   28 of 29 items passed, 84 s
            fail pending/*: nothing fails under the pending row crowley:electrical: remove the row
    PASS  slack        63 of 63 items passed, 84 s
    pass setup/func/slow_1p08V_125C | 0.055728 ns (at least 0), pkt_data[7] to u_core.u_pkt_capture.data_in[7]$_DFF_P_/D
    pass hold/func/fast_1p32V_m40C | 0.025844 ns (at least 0), u_core.g_history[7].u_bank.data_q[19]$_DFF_PN0_/Q to u_core.g_history[7].u_bank.u_sram/A_DIN[51]

The table below gives each pin of release 1.2's list at the slow corner,
traced on both designs with sign-off's parasitics (``TRACE_PINS`` lists the
pins). The figure is slew in ns, or load in fF for the three outputs.
``load_slew107712`` is no longer in the design.

===============================  ==============  ===  ===  =====  =============  ===  ===  =====
Pin                              Release 1.2     um   fF   Slew   Trial B        um   fF   Slew
===============================  ==============  ===  ===  =====  =============  ===  ===  =====
history 5 A_DIN[34]              buf_4           220  265  0.678  dlygate4sd3_1  37   8    0.115
history 3 A_BIST_REN             buf_16          641  302  0.669  buf_8          36   8    0.042
history 2 A_BIST_ADDR[6]         buf_4           252  244  0.658  buf_2          35   44   0.211
history 7 A_ADDR[3]              buf_4           229  254  0.655  buf_4          54   17   0.077
history 5 A_BIST_ADDR[6]         buf_4           258  253  0.654  buf_8          25   15   0.048
history 7 A_BIST_DIN[22]         buf_16          275  308  0.653  inv_2          17   6    0.209
history 5 A_BIST_ADDR[4]         buf_4           222  256  0.649  buf_1          68   17   0.162
history 0 A_BIST_ADDR[2]         buf_4           236  255  0.649  buf_4          61   19   0.074
history 2 A_BIST_DIN[19]         buf_4           225  247  0.648  buf_4          40   9    0.057
history 5 A_BIST_MEN             buf_4           249  242  0.639  buf_4          42   10   0.059
history 7 A_DIN[33]              buf_4           232  236  0.637  buf_8          394  122  0.169
history 2 A_BIST_MEN             buf_4           244  266  0.635  buf_1          40   8    0.090
history 5 A_MEN                  buf_4           220  242  0.633  buf_4          145  75   0.193
history 2 A_ADDR[8]              buf_4           274  252  0.631  buf_4          172  38   0.115
history 2 A_BIST_WEN             buf_4           231  236  0.631  buf_4          63   13   0.064
history 2 A_BIST_DIN[32]         buf_4           241  245  0.630  buf_4          47   13   0.064
history 5 A_DIN[28]              buf_4           222  240  0.621  buf_2          107  28   0.157
history 0 A_BIST_DIN[34]         buf_4           232  249  0.621  xor2_1         27   7    0.216
history 0 A_DIN[38]              buf_4           227  234  0.619  buf_4          65   14   0.066
history 0 A_MEN                  buf_4           222  244  0.620  buf_4          34   8    0.055
history 2 A_ADDR[5]              buf_4           217  247  0.618  buf_4          53   19   0.075
history 0 A_BIST_REN             buf_4           226  217  0.610  buf_4          54   15   0.068
history 2 A_BIST_ADDR[1]         buf_4           235  242  0.609  buf_4          56   16   0.069
history 0 A_BIST_MEN             buf_4           223  237  0.602  buf_4          58   11   0.061
_046615_/B1                      buf_2           953  543  2.514  sdfrbpq_1      202  42   0.283
history 0 A_BIST_DIN[35]         buf_4           239  235  0.600  buf_2          44   38   0.188
bank_diode_1253/A                xnor2_1         267  196  2.535  buf_8          85   85   0.091
load_slew107712/X                buf_1           310  319  318.6  -              -    -    -
history 7 data_q[25]/Q           sdfrbpq_1       281  317  317.0  sdfrbpq_1      77   19   18.7
coefficient 1 bist_seed_q[13]/Q  sdfrbpq_1       413  314  314.3  sdfrbpq_1      94   24   23.7
===============================  ==============  ===  ===  =====  =============  ===  ===  =====

The six fast-corner pins went from 0.383 to 0.482 ns to 0.018 to 0.139 ns.

5 Open
======

- The floorplan check fails on lane strip 1 at 70.1% (bar 70%), and the
  other lane strips stand at 69.7 to 69.9%, against 68.0 to 68.3% on
  release 1.2. The claimed BIST gates and the returned repair cells are
  strip content that the floorplan does not count; it sizes the strips for
  the diodes, and would need to count this logic the same way.
- Hold margin at sign-off fell from +0.035 to +0.026 ns, at history bank 7's
  ``A_DIN[51]`` at the fast corner. The route stage's hold repair adds more
  delay cells than before (2,042 against 845), since the returned cells no
  longer delay their paths with wire over the banks. Setup fell from +0.210
  to +0.056 ns on the packet bus input ``pkt_data[7]``, a path that the
  placement change moved and that the banks do not touch.
- The tree stage still places its repair cells beyond the banks until the
  two lines of section 3 are added to ``flow/cts.tcl``. The ECO stage's
  routed repair legalizes on its own and is not followed by a return; on
  trial B it left no bank input over a limit.
- The scan path of ``data_q[25]`` and the loads of ``bist_seed_q[13]`` were
  not traced; both are under their limit on trial B.
- Trial B went through sign-off's electrical, slack, clocks, antenna,
  routing, placement and structure checks only. No stream, views or whole sign-off run was made, and
  the pending row ``crowley:electrical`` stays until a release build shows
  the same.

6 In Release 1.3
================

Release 1.3 carries the fix with the tree stage's call of
``return_pin_drivers`` after its last repair, and with 3,000 um2 a lane
strip counted for the logic that the strips now keep
(``flow/floorplan.tcl``). The lane strips grew by a row, the floorplan check
passed with the lane strips at 67.4 to 67.7%, and the whole sign-off found
no slew or capacitance pin over its limit in any mode or corner. Hold ended
at +0.051 ns and setup at +0.200 ns (``runs/release-1.3.rst``).
