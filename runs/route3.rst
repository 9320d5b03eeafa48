==========================================================
Run route3: first routed layout of the current RTL, signed
==========================================================

The run took this commit's RTL (last RTL change d857b05) through synthesis,
floorplan, placement, clock trees, routing, ECO, fill and stream with
``make gds``, in ``build/flow``, and then ran the whole
``signoff run signoff/crowley.toml``. The stage scripts changed several
times during the pass. Each change below was decided by a trial whose
figures are given; the trials ran on copies of the stage databases with
probe scripts that are not part of the flow.

1 Clock trees
=============

Figures are the project's clock report (``scripts/clock_report.py``) on the
tree-stage arrivals, slow corner, skew and latest insertion from the
clk_core bond pin over every register and bank clock pin.

=================================================  ==========  ==========  ============
Tree stage trial                                   Skew ns     Latest ns   WNS ns
=================================================  ==========  ==========  ============
banks hung on leaves after the tree (route2 way)   2.290       4.421       n/a
banks in the tree builder's view, bound 0.3 ns     1.406       3.884       n/a
banks in view, bound 0.05 ns                       0.923       4.072       n/a
bank pins traded onto their fullest read leaf      0.623       4.149       -1.510
earliest read leaf, reset synchronizers moved      0.876       3.874       +0.066
slow leaves upsized, far register pins split       0.759       3.738       -0.878
read-data registers moved onto their bank pins     0.683       3.737       +0.464
=================================================  ==========  ==========  ============

The first three rows were measured before repair, the others after the
tree stage's repairs. All ran on the first placement of this RTL; the
grid and queue changes below placed the design anew, and the tree of the
final layout is given in section 4.

* The tree builder's skew bound limits skew spent on purpose. At 0.05 ns it
  balanced hardest; the remaining spread comes from gated branches (it
  reports clk_core reaching a clock gate 1.2 to 1.5 ns before its last
  register).
* Each bank's two clock pins trade places with two registers on the
  earliest of the leaves that drive its read-data registers, so that every
  leaf keeps its load count and the bank is never later than its read-data
  registers.
* 1,180 register clock pins were over 150 ps at the slow corner behind
  size-4 leaf buffers; upsizing and splitting far leaves left a handful.
* Repair had strung up to 13 buffers and inverters out and back over 370 um
  between bank outputs and their read-data registers, and up to 40 between
  the reset synchronizers and their trees (5.3 ns of recovery and of clock
  gate enables fed by the reset). The read-data registers now sit on their
  pins and the synchronizers beside the roots of their trees, which end in
  one root buffer.
* A clock-tree repair after the trades made the whole tree 0.55 ns later
  for 0.03 ns less skew on one placement, and was dropped.

2 Power grid
============

Static drop was estimated with the router's own grid analysis on the placed
design at the slow corner, every cell at 30% activity (179 mW), before any
sign-off figure existed. The grid decides routability as well, because
every TopMetal1 crossing with a Metal1 rail drops a via stack through
Metal2 to Metal5.

=================================================  ======  ======  ===================
Grid trial (TopMetal1 / TopMetal2, width / pitch)  VDD     VSS     Global route short
=================================================  ======  ======  ===================
8 um / 90 um, 6 / 90                               1.99%   1.64%   2,645 edges (1)
8 / 90, 6 / 90, VDD from the TopMetal1 rail (2)    1.27%   1.79%   2,192 edges (1)(3)
12 / 60, 10 / 60                                   1.46%   0.77%   27,482 edges
4 / 45, 10 / 60, VDD from the TopMetal1 rail (2)   0.74%   0.59%   7,362 edges
4 / 45, 6 / 90, VDD from the TopMetal1 rail (2)    0.75%   0.74%   7,908 edges (1)
8 / 90, 6 / 90, VDD from the TopMetal1 rail (2),   n/a     n/a     2 edges (3)
write queues in the lane strips
the same with a TopMetal1 pair over the channel    1.77%   0.97%   n/a
=================================================  ======  ======  ===================

(1) Trial global route on one tree-stage database of the first placement.
(2) The pad's TopMetal1 VDD rail lies behind its VSS rail, and a feed from
it crossed the VSS rail: the routed trial showed twelve VDD-VSS shorts, so
these VDD figures do not stand. (3) Global-route adjustments of 0.5 on
Metal2 and 0.4 on Metal3, as the flow now uses.

The grid as built keeps 8 um TopMetal1 and 6 um TopMetal2 straps at 90 um,
VDD feeds from the TopMetal2 pin, and an extra TopMetal1 pair over the
channel between the bank columns, where the VSS estimate had its worst spot
(19.3 mV, 10.5 mV with the pair).

3 Routing
=========

The first global routes of this RTL failed whatever the grid. The
congestion report showed vertical overflow in the channels beside and
between the bank columns, in the lane rows, and the depacketizer's
write-queue nets (``g_queue[k].g_entry[].stored``) were the most frequent
nets in those gcells: the 1,248 queue registers were free and spread over
the die. With the queue of each history bank placed in that bank's lane
strip, a trial global route left 2 gcell edges short where the same grid
had left 1,019 to 2,645.

Later runs in this pass added a diode at each driven bank input (3,384),
since 162 nets into the banks kept antenna faults that repair could not mend
behind the halo, and the ECO stage now repairs antennas on the detailed
routes and lets the router continue from its wires.

4 Layout
========

The final layout's figures are listed below, from the stage logs in
``build/flow`` and the project's own checks.

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Die / core                                  2,730 x 2,900 um / 1,994 x 2,170 um
Utilization of the core left by banks,      49.2% placed against 53% (floorplan set to
halos (``scripts/check_floorplan.py``)      47%), check passed
Scan chains                                 1,843 / 1,843 / 1,842 x 4 flops
Global route, first call                    3,980 tracks over 115%, 2 gcell edges short
Global route, after hold and antenna        4,479 tracks over 115%, 0 edges short
repair
Hold buffers, global route / ECO            662 / 137
Detailed route, route stage                 31,400 violations at the first iteration,
                                            7 after 12 rounds
ECO stage                                   4 violations; antenna nets 1,008 to 156
Finish stage (nets of the last violations   0 router violations; 46 antenna nets
routed again, jumpers added by the router)
Wire length                                 9,116,257 um
==========================================  ==========================================

The project's clock report on the final extraction
(``build/flow/final/clock_arrivals.txt``, ``runs/route3-clock.txt``):

============  ==============  ========  =====================================
Corner        Insertion (ns)  Skew      Verdict
============  ==============  ========  =====================================
slow          3.017 - 4.276   1.259     fails (0.6 ns skew, 3.5 ns insertion)
fast          1.262 - 1.815   0.553     passes
============  ==============  ========  =====================================

The project's netlist checks on the final netlist
(``make scan-shift reset-x mbist-netlist virus-activity`` and their
``-fails`` targets with ``NETLIST=build/flow/final/crowley.v``) all
passed, and each failed on its bad input:

* scan shift: 6 chains, 3,686 shift cycles of the 1100 pattern, each output
  equal to its input delayed by the chain length; one chain with its scan
  data pin tied low fails.
* four-state reset: all 11 control outputs known from reset on, in the RTL
  and the netlist; a copy with the BIST_FAIL register left without reset
  fails.
* MBIST on the netlist at the 115 MHz period (functional models, no
  back-annotated delays): twelve banks pass, sts_bist_done after 44.61 us;
  a stuck bit in history bank 3 raises sts_bist_fail 9.77 us after
  mbist_en.
* virus bank activity: all twelve banks enabled in 2,900 of 2,900 cycles;
  one bank's enable tied low, and the netlist left in functional mode,
  fail.

5 Sign-off
==========

The whole ``signoff run signoff/crowley.toml`` ran on this layout
(``make signoff``, log ``build/flow/signoff.log``, reports in
``build/signoff/crowley/``); ``runs/route3-signoff.txt`` holds an excerpt. The verdict was SIGNOFF
FAIL: 23 checks passed, and antenna, drc, lvs, slack, clocks, electrical
and record failed. Sign-off counted 69,658 placed cells (1,341,649 um2,
fill aside) and passed its size check.

Passed: lock, design, size, placement, structure, bench (12 runs), grid,
crossings, macros, parasitics, coverage, equiv, corners, constrained, sdc,
exceptions, power, IR drop, rtl, routing (no router violation, open or
short), gate simulation (the twelve runs on the synthesized and the final
netlist, 24 items) and mutants (26 of 30 general, 19 of 20 control).

Failed, each with a row in ``signoff/pending``:

* slack: setup -2.126 ns at the slow corner in func and mbist, 62 of
  24,620 ends missing by 41.2 ns in all, worst from the frame scheduler's
  data pipe to lane 3's operand enable; hold -0.061 ns at nine scan data
  inputs of the register file at the slow corner (three at typical, one at
  fast). The ECO stage ran one round of timing repair with its router
  bounded to 10 minutes, because the router's calls on this database
  stalled at about ten violations.
* electrical: slew over its limit at 801 pins and capacitance at 87 at the
  slow corner. The worst slews are at the bank mask inputs, where one
  half-select register drives 32 mask pins (3.323 ns against 0.595 ns);
  the worst loads are bank read outputs (224 fF against 64 fF at typical).
  No slew repair runs after routing.
* clocks: clock-pin slew at the typical corner up to 227.5 ps against
  150 ps, at 52 of 11,054 pins; the registers on port paths are within the
  limits.
* antenna: 45 nets, most of them clock-tree nets on TopMetal1 (worst ratio
  1,612 against 200).
* drc: the front-end and well decks found nothing. The sign-off counted
  12,012 Seal.l markers (structures outside the seal ring), metal spacing
  markers on Metal1 to TopMetal2 along y = 2,693 to 2,699 um, global
  Metal1 and Metal2 density under 35%, and 38 windows of 800 um under 25%
  Metal1 or Metal2 coverage; it leaves the 931 recommended pad exit length
  markers inside the pad cells out. The kit's seal ring script hands its
  width to the ring's Y extent and its height to the X extent, so the
  ring (``build/flow/final/seal_ring.gds``) came out 2,900 um wide and
  2,730 um high on the 2,730 x 2,900 um die and cut through the north pad
  row. ``flow/seal_ring.py`` now passes the sides swapped, and the ring it
  draws measures 2,730 x 2,900 um; no DRC has run on it yet.
* lvs: wires touching the inner Metal1 of the north pad and filler cells
  along y = 2,694 um, two supply shorts (VDD with IOVDD, VSS with IOVSS)
  and diffusion outside the cells at (1,365, 2,695.7) um, which the same
  seal ring most likely causes; not run again.
* record: the run was made without ``--record``, so ``runs/signoff.csv``
  has no row.

Power on the virus run was 116.6 mW, of which the IR analysis counts
113 mW (it leaves the pads' 3.5 mW out), against 56.4 mW for the workload
and 62.5 mW for MBIST alone; every lane draws 1.35 to 1.37 times its
workload power under the virus (``runs/route3-virus-power.txt``,
``scripts/virus_power.py`` on a separate ``--only power`` run of the same
layout and on ``make virus-power-runs``). The static drop was 0.90% on VDD
(10.7 mV, worst at the channel between the bank columns, north of the
coefficient strip) and 0.66% on VSS (8.0 mV), against 1.6%. The project's
IR maps of both rails are ``runs/route3-ir-vdd.png`` and
``runs/route3-ir-vss.png`` (``scripts/ir_maps.py``). They show the grid
after the one hot-spot change made from the estimate (the channel pair);
no sign-off map exists of the grid before it.
