=================================================
Run route2: held reset trees and one clock domain
=================================================

The run repeated route1 from its placement (``build/exp5/place``) with the
clock-tree stage of this commit, in ``build/exp8``. It decided that the
fanout trees must be held as built, and it checked the fix of the bank
leaves. Its figures come from the router's own extraction
(``extract_parasitics`` with the platform's rules). No sign-off ran on it,
because the whole run on route1 still held the machine.

1 Changes from route1
=====================

Two changes were made, each from a failure of route1.

* The scan enable and reset trees are set dont_touch once built, and their
  upper levels use ``sg13g2_buf_16``. In route1 repair had cut the long
  upper wires of the reset tree into a chain of 70 cells, and 624 registers
  missed recovery by up to 3.382 ns.
* Registers that make room on a bank's leaf move only to leaves of the core
  clock tree, and the packet tree is built before the banks are hung.

2 Results
=========

The figures below compare the two layouts. Route1's timing is the
sign-off's, route2's the router's extraction
(``build/exp8/route/crowley.odb``, before the ECO stage).

===================================  ===================  ===================
Figure                               route1               route2
===================================  ===================  ===================
Global route, tracks over adjusted   18,661               20,956
capacity / edges short of tracks     1                    0
Router violations, first / last      19,225 / 0           20,191 / 0
Recovery, core reset, slow           -3.382 ns, 624 ends  met
Reset pin to the rx and pkt          not listed           -2.824 ns
synchronizers (max_delay 8 ns)
clk_core setup, slow                 -0.683 ns            -0.384 ns
Hold, all scenes                     -0.121 ns            +0.026 ns
Registers on the wrong clock         4                    0
clk_core insertion, slow             1.872 - 3.851 ns     1.897 - 3.627 ns
clk_core skew, slow / fast           1.978 / 0.873 ns     1.729 / 0.758 ns
===================================  ===================  ===================

The clock figures are from the final database after the ECO stage
(``runs/route2-clock.txt``). The earliest slow arrival in route2 (1.897 ns)
is coefficient bank 0's read register bit 1, one of the registers that now
moves to the nearest core leaf with room.

3 Open
======

The ECO stage (``flow/eco.tcl``, ``build/exp8/eco/eco.rpt``) then left
hold at +0.055 ns in every scene, the router clean and no antenna fault,
and setup at -2.707 ns on the reset pin's path to the rx and pkt
synchronizers, which runs through the request gates in about 10.7 ns
against 8 ns. Its clock repair found 344 clock pins over a limit and clock
edges up to 499.4 ps at the slow corner, and it closed neither. The packet
capture path read -1.46 ns before the ECO. Sign-off, IR drop, DRC and LVS
were not run on this layout.
