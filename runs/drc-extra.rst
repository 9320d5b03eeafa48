=========
drc-extra
=========

The kit's KLayout DRC holds a main rule set and a set of extra rules
(``sg13g2_maximal.drc`` in the kit's ``rule_decks`` folder, 272 rules:
latch-up, metal slits, fill, pad, seal ring, device and recommended rules).
Sign-off runs the main rules and the density rules, and on a die of over
10,000 cells leaves the extra ones out (``[decks] extra_rules = false`` in
``signoff/crowley.toml``). Releases 1.0 to 1.2 were signed off without
them. This record gives the first run of the extra rules on release 1.2's
final GDS (``build/flow/final/crowley.gds`` of the build of 04309b5, top
cell ``crowley``).

1 Command
=========

``make drc-extra`` runs ``scripts/drc_extra.sh`` on the final GDS. The
script runs the extra deck alone in KLayout's batch mode, with the switches
that the kit's ``run_drc.py`` passes to it (input, top cell, report, log,
threads and run mode). The recommended rules stay on, as in the kit's
default. The script fails when KLayout exits with an error or leaves no
report or no total, and exits 2 when the report holds markers. The kit's
``run_drc.py`` runs the same deck after its main tables unless it is given
``--disable_extra_rules``, so it was not used, to avoid running the main
rules a second time.

2 Runs
======

The table below lists the two runs. Both ran in deep (hierarchical) mode,
with other jobs using most of the machine's 47 GB and all of its 15 cores.

=====================  ================================  ===============  ================  ===================================
Run                    Input                             Threads          Time              Result
=====================  ================================  ===============  ================  ===================================
whole die              crowley.gds, 178 MB               4                1 h 32 min,       stopped at 11.8 GB, over the
                                                                          stopped           10 GB budget; peak 13.8 GB; no
                                                                                            report
four tiles             quadrants of crowley.gds, 160 um  1 each           over 1 h 10 min,  2.6 GB each, 10.5 GB in all;
                       overlap past each cut                              not ended         no report yet
=====================  ================================  ===============  ================  ===================================

The whole-die run used one core for most of its time (105% of a core over
the run), so its four threads hardly shortened it. Its memory stayed
between 3 and 6 GB, with steps of a few minutes to 10 to 14 GB on some
rules. It was stopped at 1 h 32 min, when it held 11.8 GB. The deck prints
its counts only when it ends, so that run gives no figure for any rule. The
deck's log and the script's output (time stamps cut) end as follows::

    Starting running IHP-SG13G2 Klayout DRC maximum runset on .../crowley.gds
    Loading database to memory is complete.
    Klayout will use 4 thread(s)
    deep mode is enabled for sg13g2_maximal runset.
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:32:31
    Maximum resident set size (kbytes): 13810932
    drc_extra: FAIL, the deck exited 137

The tiles were cut from the GDS with KLayout's ``strmclip`` at x = 1,365 um
and y = 1,460 um, each reaching 160 um past the cut, which is more than the
longest distance in the deck (the 150 um pad width of rule Pad.a1). The
four runs went side by side, one core each. A marker counts in the tile
whose core (the quarter without the overlap) holds its centre. Markers that
touch a cut edge are taken as made by the cut and left out.

3 Results
=========

No rule has a result yet. The whole-die run was stopped before its report,
and the tile runs had not ended 1 h 10 min after their start. From 37 min
on, each of the four had held the same memory for over half an hour at full
use of its core, and a stack trace of one showed KLayout merging a layer's
shapes across the hierarchy for a check. Which rule that is cannot be read
from the deck's output, which it writes only at the end.

The tile runs were left running. Each writes its report, log and counts to
``run_sw``, ``run_se``, ``run_nw`` and ``run_ne`` under its output folder
(``crowley.extra.lyrdb``, ``klayout.log`` and ``counts.txt``), and the
markers of the four are then to be joined by the rule of section 2. Until
then, release 1.2's DRC stands as sign-off's: the main and density rules
clean, the extra rules unknown.

4 Not Checked
=============

On the tiles, rules that take the seal ring or another whole ring as a
closed shape (the Seal rules, and rules that use holes of a ring) see only
pieces of it, and may miss a fault or mark one on a piece. A real marker
that reaches within 1 um of a cut edge is left out with the cut's markers.

5 Release 1.3
=============

The tile runs stopped with their output folders empty (no report, log
count or time), so release 1.2 has no result of the extra rules. The deck
was then run once on the whole die of release 1.3's final GDS (the build
of the stage-by-stage checkout of 521b5ad, whose final DEF is the same as
the clean build of c8f7971), with ``THREADS=4 scripts/drc_extra.sh`` into an
output folder of its own, from 00:11 UTC on 2026-12-22, beside the sign-off
runs. It used one core for most of its time, its
memory grew from 0.6 GB to 14.8 GB, and it had not ended after 2 h 30 min
(02:41 UTC), when it was left running with no report and no count of any
rule. The deck prints its counts only when it ends. The extra rules
therefore have no result on any release. A run that ends needs a machine
kept for it for some hours with about 20 GB to spare, or a tiling that
keeps the rings whole.

6 Release 1.4
=============

The deck ran on the whole die of release 1.4's final GDS (the clean build of
57bf197, copied to an output folder of its own), with
``THREADS=4 scripts/drc_extra.sh``, from 23:55:40 UTC on 2026-12-22, beside
the release's sign-off run. It used one core for most of its time and
**ended after 2 h 51 min** (10,271 s by the deck's log), with a peak of
19.6 GB. It is the first run of the extra rules with a result. The script
exited 2, because the report holds 12,304 markers in 4 rules, listed below.
Every other rule of the deck has none.

===========  =======  =========================================================
Rule         Markers  Text of the deck
===========  =======  =========================================================
GFil.j       4,529    Min. GatPoly:filler extension over Activ:filler (end
                      cap) = 0.18
Pad.d1R      70       Min. recommended Pad to Activ (inside chip area) space
                      = 11.20
Pad.gR       140      Min. recommended TopMetal1 (within dfpad) enclosure of
                      TopVia2 = 1.40
Pad.kR       7,565    TopVia2 under Pad not allowed (recommended)
===========  =======  =========================================================

GFil.j is a rule of the main fill set, not a recommendation, and the
release breaks it. Its markers are edge pairs of zero width along a 3.6 um
edge of an Activ fill square, for example (1,352.4, 128.4) to (1,356.0,
128.4) um, where a GatPoly fill bar ends exactly on the square's edge.
``flow/fill.py`` places the Activ squares (3.6 um at a 4.6 x 4.8 um pitch)
and the GatPoly bars (5.0 x 3.0 um at 5.8 x 3.8 um) on two grids that take
no account of each other, so wherever a bar overlaps a square it must run at
least 0.18 um past the square's edge, and on these grids many end on it or
short of it. The fill is the same in every release since route4, so
release 1.3 and earlier have the same fault, unseen because no run of the
deck ended on them. The mend is in the fill: keep each GatPoly bar clear
of the Activ squares or make it cross them with the 0.18 um end cap, and
hold the GatPoly density of 15% (GFil.g) that the bars were sized for. It
needs a new GDS and a new sign-off run, and was not made here.

The three recommended rules concern the pads. The Pad.gR markers lie in
the coordinates of the bond pad cell (``bondpad_70x70``, for example at
x = 33.77 to 35 um from its centre), whose TopMetal1 encloses its TopVia2
by 1.23 um where 1.4 um is recommended. The Pad.kR markers are TopVia2
squares under the pad openings, as the bond pad cell draws them. The
Pad.d1R markers are Activ edges 8.1 um from pad openings on the east side
(for example at x = 2,564 and 2,572 um), and which cell's Activ they belong
to was not traced. None of the three is a rule of the main set, and the
bond pad and pad cells are the kit's and the platform's, used as they are.
