====
Runs
====

The table below lists every run that decided something, newest last. WNS and
TNS are the slow corner's setup figures in ns, hold is the worst hold slack
in ns where a clock tree exists, DRC counts the router's violations, and
area is the placed standard-cell area.
Each name links a record in this folder.

=====================  ==========  ========  =========  ======  ========  =====  =============  ==========================================
Run                    Stage       WNS       TNS        Hold    Overflow  DRC    Cell area um2  Decided
=====================  ==========  ========  =========  ======  ========  =====  =============  ==========================================
place-d9e794d          placement   -1.317    -435.6     n/a     n/a       n/a    1,176,216      LANES = 4; reset tree sets WNS; scan mux supplies
function-e0e2667       bench       n/a       n/a        n/a     n/a       n/a    n/a            12 of 12 runs pass; coverage 98.1%/96.6%; mutants 21/30
place-5cfdc14          placement   +0.392    0.0        n/a     n/a       n/a    1,129,776      clock gates: 44,388 cells, recovery met
mutants-2db17d1        bench       n/a       n/a        n/a     n/a       n/a    n/a            mutants 25/30 general, 19/20 control
route0                 global rt   n/a       n/a        n/a     29% over  n/a    n/a            previous floorplan does not route
exp3                   detailed    n/a       n/a        n/a     34,221    561k+  n/a            47% target; repairs on global routes crowd it
route1                 sign-off    -3.382    -447.8     -0.121  18,661    0      1,164,502      strip groups take logic cones; banks' stray leaf
route2                 detailed    -2.824    n/a        +0.026  20,956    0      1,164,502      held reset trees meet recovery; one clock domain
place-640b422          placement   +0.849    0.0        n/a     n/a       n/a    1,123,620      routable floorplan at 49.2%; CI 16 of 16 pass
cts trials             tree        -1.810    n/a        +0.003  n/a       n/a    n/a            banks in the tree's view, traded onto the
                                                                                                earliest read leaf; registers on bank pins
grid and route trials  global rt   n/a       n/a        n/a     27,482    n/a    n/a            dense TopMetal1 straps block Metal2 to 5;
                                                                edges                           write queues into the lane strips
route3                 sign-off    -2.126    -41.2      -0.061  0 short   0      1,334,537      first layout of this RTL through sign-off;
                                                                                                IR 0.90% / 0.66%; see route3.rst
route4                 sign-off    -2.181    -46.9      -0.091  0 short   0      1,341,889      seal ring and fill: LVS clean, density met;
                                                                                                strap clearance; see route4.rst
route5                 sign-off    -0.407    -0.57      met     8,841     0      1,208,806      53% floorplan, RTL timing changes, VDD
                                                                                                feeds; setup repaired in place; see route5.rst
route5 trials          route       n/a       n/a        n/a     8,894 to  1,369  n/a            cause of the moved cells: diodes outside
                                                                23,096    to                    their strip group; input ports misread by
                                                                          2,585                 the layout tool; see route5-trials.rst
release-1.0            sign-off    -0.407    -0.57      met     8,841     0      1,208,806      make signoff from a clean checkout of
                                                                                                a86008a: SIGNOFF OPEN (24 passed), clock
                                                                                                report FAIL; see release-1.0.rst
trial X                sign-off    +0.047    0.0        +0.044  8,841     44     n/a            input port nets at sign-off's load in the
                       slack                                                                    ECO and finish: slack passes, router does
                                                                                                not close; see route5-trials.rst
finish trials          detailed    n/a       n/a        n/a     3 to      64 to  n/a            limit repair, leaf moves and clock gate
                                                                4,016     1,244                 buffers on the routed design: all taken
                                                                                                back at the router; see finish-trials.rst
floorplan 58%          placement   n/a       n/a        n/a     n/a       n/a    1,187,238      die within the outline goal needs 58%:
                                                                                                56.9% placed, strips 75.7%; see
                                                                                                finish-trials.rst
release-1.1            sign-off    +0.046    0.0        +0.030  8,841     0      1,208,806      make signoff on 48528b0 (build of a clean
                                                                                                checkout of 527f940): SIGNOFF OPEN (25
                                                                                                passed), clock report FAIL; see
                                                                                                release-1.1.rst
trial K                sign-off    -0.192    -0.192     -0.012  22,055    0      n/a            bank diodes in rows of their own from the
                       --only                                                                   placement: slew/cap 96/19, clock pins 54,
                                                                                                antenna passed; lane strips 70.7 to 71.0%
                                                                                                fail the floorplan check; see route6.rst
trial K3               tree        -3.176    n/a        -0.000  21,299    56     1,236,240      strips two rows higher for the diodes:
                                                                                                floorplan check passes; stopped in ECO
trial K4 (route6)      sign-off    +0.210    0.0        +0.035  8,398     0      1,236,240      added cells join the strip groups; finish
                       --only                                                                   repairs limits and hold in place: slew/cap
                                                                                                27/3, clock pins 14; see route6.rst
release-1.2            sign-off    +0.210    0.0        +0.035  8,398     0      1,236,240      make signoff THREADS=6 on 04309b5 (route6's
                                                                                                build): SIGNOFF OPEN (26 passed), clock
                                                                                                report FAIL; see release-1.2.rst
bank-inputs trial B    sign-off    +0.056    0.0        +0.026  n/a       0      1,210,037      bank input drivers kept in the strips that
                       --only                                                                   face the pins: slew/cap 0/0 at every
                                                                                                corner; lane strips 69.7 to 70.1% fail
                                                                                                the floorplan check; see bank-inputs.rst
mutants-ed98344        bench       n/a       n/a        n/a     n/a       n/a    n/a            mutants 27/30 general, 19/20 control:
                                                                                                rst_n in test mode with clocks stopped;
                                                                                                see mutants-ed98344.rst
drc-extra              DRC         n/a       n/a        n/a     n/a       n/a    n/a            kit's extra rules on release 1.2's GDS:
                       (extra)                                                                  whole die over its memory budget, tiles
                                                                                                not ended; see drc-extra.rst
clock trials C to H    tree        +0.230    n/a        +0.006  n/a       n/a    n/a            own clk_core tree on release 1.2's
                                                                                                placement: slow 2.607 to 2.866 ns at
                                                                                                the tree stage (trial H); see
                                                                                                clock-tree.rst
release-1.3            sign-off    +0.200    0.0        +0.051  70        0      1,215,708      make signoff THREADS=8 on a clean
                                                                                                checkout of c8f7971: SIGNOFF PASS
                                                                                                (29 passed); clock skew 0.385 ns; see
                                                                                                release-1.3.rst
drc-extra 1.3          DRC         n/a       n/a        n/a     n/a       n/a    n/a            kit's extra rules on release 1.3's GDS,
                       (extra)                                                                  whole die: not ended after 2 h 30 min
                                                                                                (14.8 GB), no report; see drc-extra.rst
mutants-cf930c8        bench       n/a       n/a        n/a     n/a       n/a    n/a            RTL of release 1.4: coverage 97.9%/96.2%,
                                                                                                mutants 26/30 general, 19/20 control;
                                                                                                see verification document, section 6
release-1.4            sign-off    +0.100    0.0        +0.060  191       0      1,189,212      make signoff THREADS=8 on a clean
                                                                                                checkout of 57bf197: SIGNOFF PASS
                                                                                                (29 passed); five faults mended; see
                                                                                                release-1.4.rst
drc-extra 1.4          DRC         n/a       n/a        n/a     n/a       n/a    n/a            kit's extra rules on release 1.4's GDS,
                       (extra)                                                                  whole die: ended in 2 h 51 min, 4,529
                                                                                                GFil.j fill markers and 7,775 on
                                                                                                recommended pad rules; see drc-extra.rst
mutants-0a4f392        bench       n/a       n/a        n/a     n/a       n/a    n/a            RTL of release 1.5: mutants 26/30
                                                                                                general, 19/20 control, same five
                                                                                                survivors; see verification document,
                                                                                                section 6
release-1.5            sign-off    +0.184    0.0        +0.047  38        0      1,191,703      make signoff THREADS=8 on a clean
                                                                                                checkout of 0a4f392: SIGNOFF PASS
                                                                                                (29 passed); two faults mended, test_mode
                                                                                                tree; see release-1.5.rst
release-1.6            sign-off    +0.040    0.0        +0.032  220       0      1,212,750      make signoff THREADS=8 on a clean
                                                                                                checkout of 4ef8f62: SIGNOFF PASS
                                                                                                (29 passed); overrun rule after a late
                                                                                                completion, request gate per
                                                                                                synchronizer; see release-1.6.rst
signoff-d52d70a        sign-off    +0.040    0.0        +0.032  220       0      1,212,750      make signoff THREADS=8 on a clean
                                                                                                checkout of d52d70a, whose python3 had
                                                                                                no matplotlib: Python environment made
                                                                                                first, SIGNOFF PASS (29 passed), every
                                                                                                figure as release 1.6; see
                                                                                                signoff-d52d70a.rst
release-1.7            sign-off    +0.035    0.0        +0.056  233       0      1,211,148      make signoff THREADS=8 on a clean
                                                                                                checkout of dda91ad: SIGNOFF PASS
                                                                                                (29 passed); core rings 5 um apart
                                                                                                (TM2.bR), TopMetal2 rules clean; see
                                                                                                release-1.7.rst
=====================  ==========  ========  =========  ======  ========  =====  =============  ==========================================

Overflow is the global router's total, in tracks over capacity. Through
release 1.1 it is the figure that the router printed at its incremental
reroute after the hold repair. The route stage logs of trials K and K4 print
no such figure, so from trial K on the column gives the total of the
stage's first global route. That is the sum of the congestion figures in
the stage's congestion report (``build/flow/route/congestion.rpt``), and a
verbose rerun of the same global route on each tree-stage database printed
the same totals. The two measures do not compare: trial K3 printed 8,752 at
the incremental reroute against 21,299 for its first global route, and the
release 1.1 flow, rebuilt for route6, had a first global route of 25,844
where it printed 8,841 at the incremental reroute. Route6's last global
route, after hold repair and antenna diodes, ends at 9,837 by its
congestion report. Trial X kept release 1.0's routed database, which is
route5's. The areas of releases 1.4 and 1.5 are the movable instance area
that detailed placement reports at the placement stage.

Earlier bring-up runs of the flow on intermediate RTL, before it was
committed, moved placed WNS from -2.508 ns (reset and scan_en built by the
placer as buffer chains) through -0.290 ns (repair left to repair_design)
and -0.131 ns (scan chains start on packet-domain flops) to +0.576 ns, and a
first clock-tree run reached setup +0.032 ns and hold +0.099 ns with
clk_core skew of 0.72 ns. Those netlists are not in the history, so the
figures are not repeatable from a commit.
