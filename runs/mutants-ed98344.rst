====================================================
Run mutants-ed98344: reset in test mode during MBIST
====================================================

The sign-off command's mutant check ran alone on commit ed98344 with
``signoff run signoff/crowley.toml --only mutants`` on 15 cores. That commit
adds the ``mbist_reset`` part to the mbist run, an ``rst_n`` pulse in test
mode with every clock stopped in one of the 8 cycles before BIST_DONE of an
MBIST pass (Verification, section 2.2). The RTL is that of release 1.2, so
the draw is the same.

1 Cause
=======

Six mutants survived in release 1.2. Four were registers that had lost
their reset. In functional mode such a register loads its reset value on the
first clock edge of the reset synchronizer's hold, so no run that resets
through the synchronizers can see it. In test mode ``rst_n`` reaches every
register directly, and a pulse with the clocks stopped leaves such a
register at its old value. The bench had no such pulse.

2 Result
========

The check passed in 545 s, against its bars of 26 of 30 and 14 of 20. The
report ends with the lines below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 545 s
           note: survivor 1 (all): rtl/sync_cell.sv:18: u_core.u_frame_buffer.u_ready_sync.q is never reset
           note: survivor 7 (all): rtl/reg_file.sv:207: '!rst_n' inverted in 'coef_accept || !rst_n', in the logic of u_core.u_reg_file.u_point_gate.enable
           note: survivor 19 (all): rtl/seq_divider.sv:55: bit 22 of the value after 'if (!trial[DEN_BITS]) begin' stuck at 0, in the logic of u_core.u_rate_estimator.u_divider.remainder (Yosys's $mux, pin Y, bit 22 of 24)
           note: survivor 111 (control): rtl/frame_scheduler.sv:525: u_core.u_frame_scheduler.frame_complete is never reset

Mutant 11 (``bist_last`` of the MBIST controller) and mutant 98
(``bist_ren_q`` of history bank 2) are now caught by the mbist run, with
these first errors:

.. code-block:: text

   rst_n in test mode 7 cycles before BIST_DONE: sts_bist_done 1 sts_bist_fail 0 after clk_core edge 7 of the release
   rst_n in test mode 8 cycles before BIST_DONE: sts_bist_done 0 sts_bist_fail 1 after clk_core edge 6 of the release

The same check ran just after on a checkout of commit d6cc19f, whose RTL and
bench are those of release 1.2, on the same machine. Its figures are the
ones before in the table below.

=============================  ==================  ==================
Figure                         d6cc19f             ed98344
=============================  ==================  ==================
general draw caught            26 of 30 (86.7%)    27 of 30 (90.0%)
control draw caught            18 of 20 (90.0%)    19 of 20 (95.0%)
survivors                      6                   4
mutant check, wall time        627 s               545 s
mutant check, CPU time         2,796 s             2,654 s
mbist run, simulated time      3.50 ms             3.93 ms
mbist run, CPU time            6.0 s               7.1 s
=============================  ==================  ==================

The check is shorter although the mbist run is longer, because each
survivor waits about a minute for a proof that does not finish, and two
fewer survive.

The four survivors left change no output in a short run. The reasons are
given in the Verification document, section 6. For the two registers without
reset that stay, a copy of the bench was run by hand on the RTL with and
without each mutant. It set a bit clock divided by 2, stopped every clock
where the register held 1, pulsed ``rst_n`` in test mode and listed all
output pins for 3,000 ``clk_core`` cycles. Inside the design the read half
select (frame-ready synchronizer) and the write half (``frame_complete``)
differed from the first cycle, and the listings were the same, with
``tdm_sd`` at 0 throughout. That copy reads inside the design, which the
bench may not, and was not kept.

3 Test command
==============

``make test THREADS=8`` then ran on the same bench, in a ``build`` folder
that started empty, and passed 18 of 18 checks in 673 s. Its function
checks took 476 s, of which the mutant check took 475 s with the same four
survivors. Coverage stayed at 98.2% of lines and 96.9% of branches, and the
twelve bench runs took 42 s in all, over the command's 40 s guide as in
release 1.2 (56 s there).

4 Not checked
=============

The sign-off command's gate-level runs were not repeated. The new part
alone (``+test=mbist_reset``) was run by hand on the placed netlist that the
test command built, in the four-state simulator with the kit's cell models,
and passed with the same 8 pulses and no error in 10 s. It has not run on a
routed netlist. The test command ran on this machine and not through
``.ci/run`` on a clean clone.
