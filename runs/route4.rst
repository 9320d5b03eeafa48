======================================================================
Run route4: route3's layout with its seal ring, fill and finish mended
======================================================================

route4 keeps route3's RTL (last RTL change d857b05), floorplan, placement,
clock trees and routes: with the stage scripts of route3 up to routing
and 12 threads, ``make route`` reproduced route3's detailed route exactly
(31,400 violations at the first iteration, 7 after 12 rounds). What
changed is after routing: the ECO stage keeps signal wires 5 um from the
wide TopMetal2 straps before its last router call, the finish stage
reroutes the nets of the last router violations (signal nets below
TopMetal1, clock nets on every layer) and repairs the antenna faults that
this leaves, and the stream step draws the seal ring the right way round
and fills Metal1 and Metal2 (``flow/fill.py``). The whole
``signoff run signoff/crowley.toml --record`` then ran on the result
(section 4).

1 Seal ring and fill on route3's layout
=======================================

A ``signoff run signoff/crowley.toml --only drc,lvs`` ran on route3's
routed layout streamed again with the corrected seal ring and the Metal1
and Metal2 fill of ``flow/fill.py`` (4 um squares at a 4.6 um pitch, 0.6 um
from drawn metal, and 1 um squares in what they leave), with route3's
Activ and GatPoly fill.

* LVS passed (25 of 26 items; the 26th was the pending row that no longer
  had a fault under it). The seal ring was the cause of route3's LVS
  faults and supply shorts.
* DRC: 3 of 5 items passed. The Seal.l and metal spacing markers along the
  north pads were gone. Global densities: Activ 35.28%, GatPoly 14.85%,
  Metal1 43.44%, Metal2 40.61%, Metal3 39.53%, Metal4 39.58%, Metal5
  39.04%, TopMetal1 43.16%, TopMetal2 37.45%; no 800 um window was under
  its coverage minimum. Two items failed: GFil.g (GatPoly 14.85% against
  15%) and TM2.bR (354 markers, 5 um between TopMetal2 lines wider than
  2.5 um over runs of more than 50 um, a recommended rule). For route4 the
  Activ squares grow to 3.6 um and the GatPoly bars to 5.0 x 2.2 um, and
  the ECO stage keeps signal wires 5 um from the wide TopMetal2 straps.
* A first fill of 3 um squares at a 4.2 um pitch, 0.8 um from drawn metal,
  reached 34.46% Metal2 on this stream (a tiled area count, not a DRC
  run), under the 35% that M2.j asks; hence the larger squares.

2 Trials that were not kept
===========================

Each trial below ran on a copy of a stage database, with the stage script
changed as described, in a build folder of its own; none of them is part
of the flow. Figures are from the trial's own log.

2.1 Repair on the routed design
-------------------------------

All on route3's routed database (``build/flow/route/crowley.odb``).

* The router's own repair of routed timing with slew and load repair and
  three rounds, and its clock-tree repair (``-max_slew 0.14 -max_skew
  0.5``): each spent its router budget on the route stage's seven
  TopMetal1 spacing violations over coefficient bank 1, in over 190 router
  calls in 30 minutes, before any repair. Both were stopped.
* One round of slew, load, setup and hold repair by the resizer, with every
  changed cell legalized and every changed net routed again: the slew and
  load repair found 587 slew, 141 fanout and 71 capacitance violations and
  inserted 960 buffers; the setup repair was taken back, because the 8 ns
  bound from ``rst_n`` to the packet reset synchronizer read -2.11 ns in the
  router's timer (route3's sign-off read +0.68 ns on the same path, through
  55 buffers about 100 um apart), and the hold repair at 0.05 ns in hand
  added 947 buffers. 4,236 cells were legalized and 2,342 nets lost their
  wires; the incremental global route left an overflow of 19,201 and
  rerouted the nets around it, and the detailed router started from 41,780
  violations and stood at 17,663 after ten iterations. Stopped.
* The same with the reset pad's 55 chain buffers removed first: the
  repaired reset path read -3.22 ns and the setup repair was taken back
  again; hold repair at 0.03 ns in hand added 1,633 buffers; the
  incremental global route of 1,715 nets left an overflow of 8,397.
  Stopped.
* Larger leaf drivers for the 52 clock pins over 150 ps at the typical
  corner: 3 of the 52 fitted where they stood; legalizing the others with
  every other cell locked moved them up to 212 um, and without locks 2,358
  cells moved and 3,869 nets would need new wires.

2.2 Clock trees
---------------

On route3's placement, the project's clock report on the tree stage's
arrivals (slow corner, latest insertion and skew from the clk_core pad):

=================================================  ==========  ==========
Tree stage trial                                   Latest ns   Skew ns
=================================================  ==========  ==========
route3's settings                                  3.824       0.923
``-distance_between_buffers 400``                  4.059       1.089
``-distance_between_buffers 800``                  3.817       0.629
``-max_slew 0.10``                                 3.844       1.023
``-max_slew 0.14``                                 3.836       1.105
leaf edges aimed at 110 ps, not 140 ps             3.815       0.947
=================================================  ==========  ==========

None brought the insertion under 3.5 ns. Aiming the leaf edges at 110 ps
upsized 495 leaf drivers where 225 had been.

2.3 Ring spacing and strap clearance
------------------------------------

* The core rings stand 4 um apart on TopMetal2, where the kit recommends
  5 um between lines wider than 2.5 um (TM2.bR). With 5 um, placement came
  out different, and the detailed router stopped after 6 rounds with 2,015
  violations (tree aimed at 140 ps) and 2,163 (110 ps); route3's floorplan
  reached 7 after 12 rounds, and did so again when rerun at the same thread
  count. The rings stay 4 um apart.
* Routing obstructions 3.5 um beside each wide TopMetal2 strap, set before
  global routing (on the 5 um rings and the 110 ps tree): 49 gcell edges
  short at the first global route, against 2 without them, and the detailed
  router stopped at 2,464 violations, against 2,163. They are set in the
  ECO stage instead, before its last router call.

3 Layout
========

Figures from the stage logs in ``build/flow``:

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Die / core, utilization, scan chains        as route3: 2,730 x 2,900 um / 1,994 x
                                            2,170 um, 49.2%, 1,843 / 1,843 / 1,842 x 4
Detailed route, route stage                 31,400 violations at the first iteration,
                                            7 after 12 rounds
ECO stage, timing repair                    137 hold buffers; the repair's router
                                            budget (600 s) ended at 674 violations
ECO stage, antennas and strap clearance     antenna nets 1,008 before repair; 73
                                            TopMetal2 straps kept clear; the last
                                            router call went from 2,082 violations
                                            to 63 (mostly TopMetal1 spacing and
                                            Metal5 shorts), 338 antenna nets
Finish stage                                90 nets routed again, 0 router
                                            violations; antenna repair left 0 nets
                                            by the router's own check
Metal fill (stream step)                    0.875 mm2 Metal1 and 1.450 mm2 Metal2
                                            added; Activ and GatPoly in 0.583 mm2
                                            free of cells
==========================================  ==========================================

The first finish of route4 held every rerouted net, clock nets too, to
Metal2-Metal5. A whole sign-off run on it, stopped before DRC and LVS to
make room for the run on the revised finish, read: antenna 3 nets
(reset-tree nets on TopMetal1, ratios up to 207.8 against 200), clocks 115
pins over 150 ps at the typical corner (worst 372.7 ps, a bank's mask
enable register), setup -2.150 ns (81 ends), hold -0.089 ns at slow (16
ends) and -0.129 ns at fast (105 ends), electrical 823 slew and 97
capacitance pins; lock, design, size, placement, structure, grid, bench,
crossings, coverage, equiv, macros, parasitics, corners, sdc, exceptions,
constrained, power, IR, rtl, gatesim and mutants passed. The finish now
leaves clock nets on every layer and repairs the antennas its reroute
leaves; a ``--only slack,clocks,antenna,electrical`` run on the revised
finish read antenna passed, 91 clock pins (worst 235.6 ps), hold -0.091 ns
at slow (28 ends) and -0.028 ns at fast (13 ends), setup -2.181 ns.

The project's clock report on the final extraction
(``build/flow/final/clock_arrivals.txt``, ``runs/route4-clock.txt``):

============  ==============  ========  =====================================
Corner        Insertion (ns)  Skew      Verdict
============  ==============  ========  =====================================
slow          3.046 - 4.396   1.350     fails (0.6 ns skew, 3.5 ns insertion)
fast          1.280 - 1.870   0.590     passes
============  ==============  ========  =====================================

The project's netlist checks on the final netlist
(``make scan-shift reset-x mbist-netlist virus-activity`` and their
``-fails`` targets with ``NETLIST=build/flow/final/crowley.v``) all passed,
and each failed on its bad input, with the same figures as on route3:
scan shift through all six chains (3,686 shift cycles of the 1100 pattern),
all 11 control outputs known from reset on, MBIST at the 115 MHz period on
functional models (sts_bist_done after 44.61 us; a stuck bit in history
bank 3 raises sts_bist_fail 9.77 us after mbist_en), and every bank
enabled in 2,900 of 2,900 virus cycles.

4 Sign-off
==========

``signoff run signoff/crowley.toml --record`` ran whole on route4 (log
``build/flow/signoff.log``, reports in ``build/signoff/crowley/``, excerpt
in ``runs/route4-signoff.txt``); it wrote 20 figures to
``runs/signoff.csv``. Its verdict was SIGNOFF FAIL with 25 checks passed,
slack, clocks and electrical open under their pending rows, and drc
failed on one item only: the pending row of drc had nothing under it. The
DRC found no violation of the kit's rules (global densities: Activ 35.61%,
GatPoly 15.16%, Metal1 43.44%, Metal2 40.61%, Metal3 39.53%, Metal4 39.62%,
Metal5 39.07%, TopMetal1 43.02%, TopMetal2 36.70%), and the row was removed
after the run. No run has been made since with the row removed, other
than a lock and design check of the pending file.

Passed: lock, design, size (69,702 placed cells, 1,341,889 um2), placement,
structure, bench (twelve runs, 1,040-cycle frames), grid, antenna,
macros, crossings, equiv, parasitics, corners, coverage (98.2% lines,
96.7% branches), power, exceptions, constrained, sdc, IR drop, rtl,
routing (no router violation, 9,113,168 um of wire), gate simulation
(24 items), mutants (86.7% general, 95% control), lvs and goals.

Open, each under its row in ``signoff/pending``:

* slack: setup -2.181 ns at the slow corner in func and mbist (81 of
  24,620 ends, worst the MBIST comparator's expect pattern to its mismatch
  register); hold -0.091 ns at slow (28 ends), -0.055 ns at typical (24)
  and -0.028 ns at fast (13), at register file and scan data inputs.
* electrical: slew over the limit at 829 pins and capacitance at 92 at the
  slow corner; worst the bank mask inputs of history bank 2 (3.389 ns
  against 0.595 ns) and bank read outputs (197.9 fF against 64 fF at the
  fast corner).
* clocks: clock-pin slew at the typical corner up to 235.6 ps against
  150 ps, at 91 of 11,054 pins.

Power on the virus run was 117.0 mW (3.5 mW of it in the pads), against
56.7 mW for the workload and 62.8 mW for MBIST alone; every lane draws 1.35
to 1.37 times its workload power under the virus
(``runs/route4-virus-power.txt``). The static drop was 0.90% on VDD
(10.78 mV, worst at (1,371.6, 1,587.1) um, in the channel between the bank
columns) and 0.67% on VSS (8.01 mV, at (1,781.0, 495.2) um), against 1.6%;
the maps are ``runs/route4-ir-vdd.png`` and ``runs/route4-ir-vss.png``
(``scripts/ir_maps.py``).
