==================
signoff-d52d70a
==================

This run is ``make signoff`` of commit d52d70a, which adds the Python
environment of the build (``requirements.txt``, the ``python-env`` goal of
the Makefile). It was run on a clean checkout on a machine whose ``python3``
has NumPy and klayout but no matplotlib, the case in which ``make signoff``
of 573ea1c stopped before building anything. The RTL, the constraints and
the layout flow are those of release 1.6 (commit 4ef8f62).

1 How it was run
================

A clean clone of d52d70a was made beside the locked limits, with ``build``
linked by hand to an empty folder under ``/var/cache``, and in it::

    make signoff THREADS=8

ran from 05:21:41 UTC on 2026-12-24 to 06:53:11 UTC (1 h 31 min 30 s). Its
first step made ``build/python`` from ``requirements.txt`` in 17 s (to
05:21:58). Synthesis to the views then took 13 min 56 s (to 05:35:54), the
sign-off command 47 min 44 s (to 06:23:38), and the IR maps, the virus power
comparison and the netlist checks the rest. The same steps took 1 h 15 min
40 s for release 1.6 on the machine of that run (``runs/release-1.6.rst``,
section 3); this machine is a different one, and the bench alone took 78 s
here against 57 s there.

2 Verdict
=========

The sign-off run ended **SIGNOFF PASS**: 29 checks passed, none is open or
failed, and frozen, rebuilt, levels, faults and record had nothing to judge
(``runs/signoff-d52d70a-signoff.txt`` holds each check's line). The record
check wrote its 20 figures to ``runs/signoff.csv``, and the file was left
byte for byte as release 1.6 had left it. ``signoff/pending`` holds the one
row ``drc_extra``, as in release 1.6. Every project script passed, and
``make signoff`` ended with status 0.

3 Comparison With Release 1.6
=============================

Every figure read from this run equals release 1.6's:

===========================  ==================================================
Figure                       This run and release 1.6
===========================  ==================================================
setup, hold                  +0.040 ns (slow corner, ``pkt_data[2]``),
                             +0.032 ns (fast corner)
cells                        45,869 logic cells, 11,666 registers
power at virus activity      118.228 mW (typical corner); workload 64.452 mW,
                             MBIST alone 82.689 mW
IR drop                      VDD 0.41% (4.89 mV), VSS 0.58% (6.97 mV)
clock report                 slow 2.466 to 2.842 ns, skew 0.376 ns; fast
                             1.087 to 1.310 ns, skew 0.223 ns
clock-pin slew               74.1 ps
coverage                     97.9% lines, 96.3% branches
mutants                      26 of 30 general, 19 of 20 control
scan shift                   six chains, 3,890 shift cycles
netlist MBIST                ``sts_bist_done`` after 44.63 us
===========================  ==================================================

The clock report and the clock table equal ``runs/release-1.6-clock.txt``
and ``runs/release-1.6-clock-table.txt`` below their headers, and the IR
maps drawn in the new environment and the layout picture of the final DEF
(``scripts/layout_picture.tcl``) equal ``runs/release-1.6-ir-vdd.png``,
``runs/release-1.6-ir-vss.png`` and ``runs/release-1.6-layout.png`` by
checksum, so no new pictures are kept.

4 Not Checked
=============

The final DEF, netlist and GDS of release 1.6's run were on the machine of
that run and were not compared with this run's. The kit's extra DRC rules
were not run (the ``drc_extra`` row). ``make signoff`` was not run on a
machine without access to the package index, where making the environment
fails: ``make python-env`` with a version that the index does not have
stopped with pip's message and status 2, before anything else.
