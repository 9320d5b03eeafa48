================================================
Run route1: first routed layout and its sign-off
================================================

The run took the synthesized netlist of 06:52 (``build/flow/synth/crowley.v``,
commit d9e794d RTL) through floorplan, placement, clock trees, routing, fill
and stream with the stage scripts of this commit, and then ran the whole
``signoff run signoff/crowley.toml``. Its stages were built in
``build/exp5`` (floorplan, place) and ``build/exp6`` (cts, route, final) and
copied to ``build/flow``. Four earlier layouts of the same netlist failed in
routing, and they decided the floorplan changes below.

1 Routing attempts
==================

The first global route of the previous clock-tree database failed. Each
later attempt changed one cause that the congestion map and the router's
messages showed. The figures below are from ``build/<run>/route.log``.

===========  ================================================  ==========================================  =============================
Run          Change                                            Global route                                Detailed route
===========  ================================================  ==========================================  =============================
route0       previous floorplan and tree                       failed, 29% of die over, 1208% at the       not run
                                                               coefficient strip's north edge
exp1         rate estimator out of the coefficient strip,      failed, 19% over, 470%                      not run
             channel 60 to 120 um
exp2         strips sized from the lane content (R13),         failed, 20% over, congestion moved to       not run
             181 um                                            the 121 um bands
exp3         utilization target 0.47 (50% placed)              passed, 34,221 tracks over the adjusted     336,204 rising to 560,924
                                                               capacity; repairs then left 10,402 edges    violations, stopped
                                                               short of free tracks
route1       strip groups take their registers' logic          passed, 18,661 tracks over the adjusted     19,225 to 0 violations in 12
             cones; hold-only repair at global route           capacity, 1 edge short                      iterations
===========  ================================================  ==========================================  =============================

The causes, in the order found:

* The rate estimator (about 11,300 cells) sat in the coefficient strip, and
  6,103 nets had to leave the strip through its ends (GRT-1285).
* Flat synthesis names only registers, so the strip groups held only the pin
  and lane registers. The strips were sized from that area (109.6 um) and the
  lane multipliers were placed in the south band beyond history bank 0. A
  lane 0 multiplier net then crossed the bank with 0.211 pF, and setup read
  -4.9 ns at global route. The groups now take every logic cell whose only
  loads are their own registers (about 2,950 a lane), and the strips are
  sized from the lane content estimate of 75,000 um2.
* At 53% the bands around the bank columns overflowed once the strips had
  their planned height. The floorplan now aims at 47% of the synthesized
  area, which places at 50.3% after scan, inside the 48 to 58% band of the
  floorplan check.
* Setup and slew repair on global routes rerouted every net (GRT-9017) and
  added 3,726 buffers on detoured wires. Only hold is repaired there now.

2 Layout
========

The layout figures are listed below.

========================================  =====================================
Figure                                    Value
========================================  =====================================
Die                                       2740 x 2910 um
Core                                      2001.12 x 2177.28 um
Utilization of the core left by banks     50.3% (check_floorplan.py)
Strip density, lanes / coefficients       41.6 to 41.9% / 22.8%
Router violations after detailed route    0 (``build/exp6/route.log``)
Antenna violations                        0 (``check_antennas``)
Activ / GatPoly, global                   34.8% / 14.0% (limits 35% / 15%)
========================================  =====================================

The Activ and GatPoly densities were measured on the streamed GDS with the
fill of this run. ``flow/activ_fill.py`` now fills inside the seal ring and
packs both fills closer, and route2's stream reached 35.5% and 16.7%.

3 Clock trees
=============

The clock report of ``scripts/clock_report.py`` on the extracted layout
(``runs/route1-clock.txt``) is summarized below. Insertion counts from the
clk_core bond pin, late arrivals, every register and bank clock pin.

============  ==============  ========  ============================
Corner        Insertion (ns)  Skew      Verdict
============  ==============  ========  ============================
slow          1.872 - 3.851   1.978     fails (0.6 ns, 3.5 ns)
fast          0.782 - 1.654   0.873     fails
============  ==============  ========  ============================

Between the first and 99th percentile the slow arrivals span 2.763 to
3.413 ns. The outliers are four registers that the bank step moved onto a
leaf of the packet clock tree (1.87 and 2.3 ns), which the crossing check
also found, and one lane 2 leaf at 3.85 ns.

4 Sign-off
==========

The whole ``signoff run signoff/crowley.toml`` ran on this layout
(``build/flow/signoff_route1.log``, ``build/signoff/crowley/``). Its timing,
per mode and corner from ``timing/MODE/CORNER/sta.tsv``, is given below.

=====================  ===========  ===========  =========  ==============
Mode / corner          Setup (ns)   Hold (ns)    Recovery   Failing ends
=====================  ===========  ===========  =========  ==============
func, mbist / slow     -0.683       -0.121       -3.382     17 / 4 / 624
func, mbist / typ      +1.378       -0.093       +1.191     0 / 5 / 0
func, mbist / fast     +2.024       -0.085       +3.727     0 / 7 / 0
shift / slow           +1.630       -0.121       +24.598    0 / 5 / 0
shift / typ, fast      +3.827       -0.093       +30.034    0 / 5 to 7 / 0
=====================  ===========  ===========  =========  ==============

The worst setup path runs from the MBIST controller's address register to
history bank 3's BIST address register across the die. Recovery fails at
624 registers, with 447.8 ns in all: the core reset leaves its synchronizer
through a chain of 70 cells, because repair cut the long upper wires
of the reset tree into chains of its own.

The failing checks and their causes:

* crossings, gatesim and power: four bank read registers (coefficient bank
  0 bits 1 and 3, history bank 5 bits 4 and 19) were clocked by pkt_clk.
  When the banks were hung on their read-data leaves, the leaf had to hand
  registers to the nearest leaf with room, and that was a leaf of the
  packet clock tree. The final netlist then read wrong bits: the workload
  gave 1,216 output errors, MBIST set sts_bist_fail on good memories, and
  the virus run that power and IR take failed, so neither power nor IR drop
  was measured. ``flow/clocks.tcl`` now moves registers only between leaves
  of one tree, and ``flow/eco.tcl`` moves the four back on this database.
* slack: the recovery and setup misses above.
* clocks: clock pin slew at the typical corner up to 397.6 ps against 150 ps
  (215 of 10,502 pins).
* electrical: slew over its limit at 379 pins and capacitance at 98 in the
  slow corner. Apart from the status and MISO pads into 5 pF (7.224 ns against
  1.2 ns), the rest follow from routing without a slew repair afterwards.

The synthesized netlist also failed the tracking run in gatesim: it is the
netlist of 06:52, older than the bench of the current commit.

5 Not checked here
==================

The DRC, LVS and mutant checks of the sign-off were still running when this
record was written, so their counts and the verdict are not in it. Power and
static IR drop were not measured, because the virus run failed on the final
netlist, and no IR map was drawn. The run used the netlist of 06:52. The RTL
of the current commit is newer, which the rtl check also shows (1,382 RTL
registers without a partner), so ``make`` synthesizes again.
