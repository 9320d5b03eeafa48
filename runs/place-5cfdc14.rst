==========================================
Run place-5cfdc14: placed timing met in CI
==========================================

CI's flow ran on commit 5cfdc14 in a clean clone (``bash .ci/run``), through
synthesis, floorplan, placement and the placed-design checks. It is the
first committed netlist whose placed timing meets the period.

1 Synthesis
===========

Clock gates on the large enabled register groups took the count down from
50,012 at place-d9e794d to 44,388 cells, buffers and ties aside (46,728 in
all, ``build/flow/synth/cell_count.txt``). LANES stays 4.

2 Placed timing
===============

Placed timing at the slow corner, ideal clocks, 5% derates and the
specification's uncertainty, is given below by path group
(``build/flow/place/timing.rpt``). TNS is 0.

=====================  ===========  ==========================================
Group                  WNS (ns)     Worst endpoint
=====================  ===========  ==========================================
clk_core               +0.392       coefficient bank 0 read register
asynchronous           +1.535       rate estimator RESET_B (recovery)
pkt_clk                +1.61        packet capture island register
path delay             +2.85        sts_irq
tdm_bclk               +7.63        tdm_sd[1]
aud_clk                +27.96       serializer 3 shift register
=====================  ===========  ==========================================

The worst path is the SRAM's clock-to-output (6.815 ns at the slow corner)
into the read register beside its pins, through one buffer of 0.62 ns that
placement added, against 0.527 ns of setup time. The reset recovery that
limited place-d9e794d now meets by 1.5 ns, because clock gating took some
6,000 cells, many of them reset loads, out of the core. The reset is still a
chain of buffers from repair, which the clock-tree stage has to replace.

3 Checks
========

Utilization of the core left by banks and halos is 55.3% (1,129,776 um2 of
cells over 2,044,275 um2). The chains hold 1,843, 1,843, 1,842, 1,842,
1,842 and 1,842 flops. The placed-design check, the floorplan check and its
broken copy, equivalence with the RTL, early sign-off, and the scan shift,
four-state reset and netlist MBIST checks with their failing inputs all
passed in the same CI run.
