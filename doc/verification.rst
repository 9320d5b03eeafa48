=========================
Crowley-ASRC Verification
=========================

1 Reference Model
=================

The reference model in ``model/`` is a bit-exact Python description of the
Specification and the Interface. It uses plain integers, and each shift,
floor and wrap matches the hardware. The units it covers are listed below.

================== ================================================================
Unit               Bit-exact content
================== ================================================================
BCH                parity, syndrome and single-error correction (Interface 2.4)
packets            Audio Sample and 3D Audio Sample packets as 9-bit characters
depacketizer       input frames, common write index, zero fill, present bits,
                   format changes, channel status (Interface 2.7 to 2.9)
history            ring length, bank and word of each sample (Specification 3.2)
coefficients       T, s, G, p_k, mirror addressing, interpolation, gain, the
                   coefficient words and the loader's writes (Specification 3.4
                   to 4.3)
lanes              48-bit accumulate, rounding and saturation (Specification 4.4)
scheduler          budget, window check and mute rules (Specification 5 and 6)
rate               input timeline, output loop and ratio override of the rate
                   estimator (Specification 4.5)
output             TDM8 and I2S bits for each bit clock (Interface 3)
mbist              March C- sequence and the background P(a) (Specification 15.1)
================== ================================================================

The model also designs the 128-tap, 32-phase prototype and reports the
converter's quality figures, which are given with their command in
``model/README.rst``. It writes the vectors below into ``tests/cases/`` with
``python -m model.gen_cases`` in the build's Python environment
(``model/README.rst``, section 2). The generation uses fixed seeds, and the files
are reproducible.

=================== ===================================================================
File                Content
=================== ===================================================================
prototype.hex       h[0] to h[2047] as 18-bit hex, loaded over SPI by the testbench
coef_sweep.txt      each broadcast coefficient for all 32 phases and fractions up
                    to 31/32 at R = 0.5 and R = 2
frame_cases.txt     about 200 single-channel frames with random samples, ratio and
                    phase, and the expected acc and y
bch_cases.txt       header and subpacket blocks with 0, 1 and 2 errors, and the
                    expected correction and status
packet_stream.txt   a character stream and the input frames it must write
=================== ===================================================================

The unit tests in ``tests/test_model.py`` run under pytest. They check the
BCH properties (single-error syndromes distinct and non-zero, double
errors reported as uncorrectable), packet round trips, mirror symmetry,
the gain above R = 1, saturation, and that no two channels' rings overlap for
any N from 1 to 32. They also regenerate the vectors and compare them with
the committed files.


2 Testbench
===========

2.1 Structure
-------------

The self-checking testbench ``tb/crowley_tb.sv`` (top ``crowley_tb``) is
written from the Specification and the Interface, independently of the RTL.
The design stands once, as ``dut``, and the testbench works at its ports
only. It acts as the HDMI front end, with ``pkt_data`` changing 1.0 to 6.5 ns
after ``pkt_clk``, as the SPI host at 20 MHz, and as a TDM8 and I2S receiver
that samples on the rising edge of ``tdm_bclk``. It loads
``tests/cases/prototype.hex`` as coefficients where a run needs audio.

The testbench carries its own SystemVerilog copy of the arithmetic of the
Specification, sections 4.2 to 4.4. At the start of each run that uses it,
that copy is checked against ``frame_cases.txt`` and ``coef_sweep.txt``, and
the run fails on any difference. Frames under rate tracking are anchored by
reading FRAME_POS and FRAME_FRAC, and frames under ratio override are
predicted from the override values.

Each run is selected by a plusarg, is deterministic for a given ``+seed``,
has a watchdog, and prints ``BENCH PASS`` as its last line only when all
checks passed. A failed check prints ``BENCH FAIL`` with the reason. The runs
are meant to take under 40 s together in Verilator, which the sign-off command
uses.

2.2 Runs
--------

The twelve runs and their checks are listed below. Each run also fails on
any assertion in the RTL (section 3).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks
   * - ``+test=workload``
     - 32 channels of 3D Audio Sample at 48 kHz into TDM8 at 96 kHz, with rate
       tracking, sustained. Each output frame's 32 slots are compared with
       the testbench arithmetic. Prints ``FIGURE frame_cycles N``, the most
       core cycles from a tick to the last frame buffer write, which must be
       at most 1,197, with no overrun. Gives the workload activity for power.
   * - ``+test=virus``
     - The power virus of the Specification, section 16. BIST_FAIL stays 0,
       BIST_DONE sets, and all four ``tdm_sd`` lines keep toggling. Gives the
       activity for power and IR sign-off.
   * - ``+test=bch``
     - Layout 0 and layout 1 Audio Sample packets with single and double bit
       errors in headers and subpackets. BCH_CORRECTED and BCH_UNCORRECTABLE
       counts, corrected audio, and channels kept aligned by zero-filled
       samples.
   * - ``+test=stretch``
     - 8 channels of layout 1 from 192 to 96 kHz (R = 2) and from 192 to
       48 kHz (R = 4), with packets bunched as at HDMI blanking, bit-exact
       under ratio override. Prints each frame length under its own figure
       name (``stretch_cycles_r2``, ``stretch_cycles_r4``), and each frame
       ends before the next tick. Its I2S output at DIV = 3 also holds the
       bit clock check that every run makes after each output-path release:
       four bit periods of ``tdm_bclk`` are each low for half the period and
       high for half, within 0.01 ns (DIV = 2 in ``format``, DIV = 1 in
       ``stretch16``, DIV = 0 elsewhere).
   * - ``+test=stretch16``
     - 16 channels of 3D Audio Sample from 96 to 48 kHz (R = 2), bunched and
       bit-exact under ratio override. Prints ``stretch_cycles_r2_16ch``, and
       each frame ends before the next tick.
   * - ``+test=mirror``
     - Ratio-override sweep of all 32 phases with fractions up to 31/32 at
       R = 0.5 and R = 2, output samples bit-exact.
   * - ``+test=tracking``
     - 2 channels into I2S at 384 kHz with rate tracking. Acquisition and
       LOCK at fin = fout, then the input stepped by 100 ppm and by 1%. LOCK
       must clear after the 1% step and set again. While LOCK is 1, RATIO
       must lie within 1% of fin/fout, and within 0.5% at the last locked
       read after the step. The windows must cover the expected times. LOCK
       sets about 0.79 ms after the start, and again about 1.5 ms (model) to
       1.8 ms (unit run of the RTL estimator) after the 1% step. The run
       starts with 32 channels of 3D Audio Sample at 48 kHz, the four packets
       of each sample in one island, into TDM8 at 96 kHz. RATIO after the
       first acquisition must lie within 2e-4 of fin/fout, taken from the
       bench's own periods, and LOCK must first set within 4.0 ms of the
       first audio packet (Specification, section 4.5.7).
   * - ``+test=format``
     - I2S output with a divided bit clock, a change from 8 channels at
       192 kHz to 32 channels at 48 kHz (muted and counted, never overrun),
       and a switch from 8 to 2 channels in which slots 2 to 7 read zero from
       the second frame. Then 2 channels at 192 kHz into TDM8 at 48 kHz
       under ratio override (R = 4, T = 512), with a prototype of nine points
       that weights taps 0 and 511 only, change to 32 channels of 3D Audio
       Sample 0.3 us after a tick. The frame of that tick must equal the
       testbench arithmetic on the 2-channel window exactly. Last, 3D frames
       of -0x0C_0000 are followed by 2 channels of layout 0 at 768 kHz, all
       0x0C_0000, into I2S at 192 kHz (R = 4) with a flat 64-point
       prototype. Channels 0 and 1 must read the whole window's 24,576 or 0
       in every frame until four frames are audible, so no entry may take a
       sample written before the flush (Specification, section 6.1).
   * - ``+test=spi``
     - Reset value and access type of each register, read-write fields,
       cut transactions, COEF_ADDR stepping, COEF_IGNORED, W1C bits and the
       interrupt, counters from packets, and slots cut by the budget. Every
       change of ``spi_miso`` in a read, D31 included, must come at most
       three ``clk_core`` periods after the SCK rise before it, with SCK at
       eight phases of the core clock and read data of alternating bits.
       This is the part of the 40 ns of the Interface, section 4.3, that
       the RTL sets (Specification, section 14.3).
   * - ``+test=resets``
     - Each reset alone in mid-traffic with an access in the first cycle
       after it (an SPI transaction, a character on the first ``pkt_clk``
       edge, an output frame). The output-path reset released with the tick
       toggle at 1 makes no false tick. Each output-path reset is asserted a
       third into a running frame, and the two are spaced so that one
       release meets an odd count of frames completed since ``rst_n``.
       Every entry of audio frame 0 after each release, read from the
       ``tdm_sd`` pins, must equal the frame of the last tick before the
       reset. The run starts with 32 channels at 48 kHz into TDM8 at 96 kHz
       (R = 0.5, MUTE_OFF, a prototype of h[0] alone, so that every frame
       differs), and clears OUT_RESET twelve times at 13 core cycles before
       to 2 after the last frame buffer write of the frame that ran at the
       assertion. Audio frame 0 must be that frame whole, the next one the
       frame of the first tick after the release, and the bit clock must
       not restart before 16 cycles after the ``frame_ready`` toggle.
       Releases into a shorter output period follow, under ratio override
       with MUTE_OFF and 64 prototype points of 1,024. The output path is
       released into the longer period first, and into the shorter one 800
       to 1,261 cycles after the tick of that release, so that the first
       tick after it takes the gap as its period and runs every slot. With
       32 channels of 3D Audio Sample at 48 kHz, TDM8 at 48 kHz is released
       into 96 kHz ten times at T = 144 to 148. With 8 channels of layout 1
       at 192 kHz, on banks cleared by MBIST, TDM8 at 96 kHz is released
       into I2S at DIV 0 ten times at T = 129 to 136. Audio frames 0 to 3
       after each release must each equal exactly the frame computed by one
       tick. That is the frame of the newest tick that started one or, when
       that frame ended less than 23 cycles before the next tick, the half
       sent before. A tick less than 23 cycles after the last frame buffer
       write of the newest frame starts no frame, and OVERRUN_COUNT and
       STATUS.OVERRUN must count exactly those ticks. Gaps of 22 and 23
       cycles are not judged, because the tick cycles are taken from the
       pins, and each of the two sweeps must judge releases with and without
       an overrun. With
       ``pkt_clk`` stopped in
       mid-traffic the outputs reach zero and STATUS.RECENTRE sets. The run
       ends with the test clocks, which ``+test=testclock`` runs alone. With
       ``aud_clk`` stopped in functional mode the TDM pins hold still. In scan
       capture (``test_mode`` = 1, ``scan_en`` = 0) with ``aud_clk`` and
       ``pkt_clk`` stopped, ``tdm_fs`` is high after every 256th rising
       ``clk_core`` edge from the ``rst_n`` release and changes only on rising
       edges. In scan shift ``tdm_bclk`` stays low.
   * - ``+test=mbist``
     - MBIST passes on all banks with ``mbist_en`` raised in mid-frame, the
       BIST status pins follow, and after MBIST without a reset COEF_VALID
       reads 0, COEF_LOST is set and the output stays muted until the host
       reloads the coefficients. The run goes on with the parts below, which
       ``+test=mbist_mute``, ``+test=mbist_restart``, ``+test=mbist_pattern``
       and ``+test=mbist_reset`` also run alone.

       Mute changes in mid-frame (``mbist_mute``). COEF_VALID is cleared 8
       cycles after and 3, 6, 10 and 16 cycles before slot 0 is written, and
       ``mbist_en`` rises 3 cycles before. An entry written up to 6 cycles
       after the change keeps its value, a later one is 0, and cycles taken
       from the pins are allowed 2 cycles either way. With BIST_PATTERN = 1,
       COEF_VALID = 1 and the channels on, MBIST is then ended three times
       with the synchronized ``mbist_en`` falling 5, 6 and 7 cycles after the
       last tap of slot 0 issues. Every entry of every frame from the first
       one computed in MBIST until COEF_VALID is set again must be 0.

       Restart (``mbist_restart``). ``mbist_en`` is low for 3 ``clk_core``
       cycles, starting 12 to 5 cycles before BIST_DONE would set at the end
       of the first pass. From 24 cycles after the rise, ``sts_bist_done``,
       ``sts_bist_fail`` and the STATUS bits must read 0, and the last new
       run must end with BIST_DONE and no BIST_FAIL.

       Pattern write (``mbist_pattern``). BIST_PATTERN is written from 0 to
       1 in element 2 of the first pass. BIST_FAIL must stay 0 through that
       pass and the next, and the next run must pass.

       Reset in test mode (``mbist_reset``). With BIST_PATTERN = 1, every
       clock is stopped low in one of the 8 cycles before BIST_DONE would set
       at the end of the first pass, each cycle in a run of its own, so that
       the last read is between the controller port registers and the
       status. ``test_mode`` is then raised, ``mbist_en`` lowered and
       ``rst_n`` pulsed with no clock edge. ``sts_bist_done`` and
       ``sts_bist_fail`` must read 0 while ``rst_n`` is low and for 40
       ``clk_core`` cycles after the release.
   * - ``+test=nocoef``
     - No coefficient load at all. ``tdm_sd`` is 0 from reset on. The
       four-state reset check of section 4 covers the same case on the RTL
       and the netlist, where no output may be unknown.


3 Assertions in the RTL
=======================

The RTL carries the assertions below. They are active in all testbench runs
on the RTL.

====================== ========================== =================================================
Module                 Assertion                  Property
====================== ========================== =================================================
``sram_bank``          ``read_write_apart``       a functional read and a functional write never
                                                  meet in one cycle
``frame_scheduler``    ``window_untouched``       no history write lands inside a window being
                                                  read, that is within n0 - T + 1 to n0 of a
                                                  channel of a running frame whose window
                                                  passed the check, unless the frame counted
                                                  no written frames at its start
``frame_scheduler``    ``frame_ends_before_tick`` every frame ends before the next tick is
                                                  detected, unless that tick is counted as an
                                                  overrun
``depacketizer``       queue assertions           no write queue overflows, and a write is
                                                  acknowledged only when pending
====================== ========================== =================================================


4 Project Scripts
=================

The targets that the sign-off command does not measure are checked by short
scripts of the project's own, listed below with their make targets. The
floorplan, scan, reset, MBIST, virus power and TopMetal2 rule checks each
have a failing form as well, a target that runs the check on a deliberately broken input and
passes only when the check fails there. The simulations and the virus power
script exit with a code of their own when they cannot run, so that a broken
setup never passes as the expected failure. The checks marked in CI run in
``make test`` on every landing, on the placed database and netlist of the
flow. The netlist checks take another netlist through ``NETLIST``, and
``make signoff`` runs them on the final netlist (release 1.7:
``runs/release-1.7.rst``, section 5).

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Script
     - Check
     - State
   * - floorplan check (``scripts/check_floorplan.py``)
     - On the placed DEF and the flow settings: utilization of the core left
       by banks and halos near 53%, halos and blockages, pin sides, bank
       columns and orientation, placed density of each lane and coefficient
       strip, six chains balanced within one flip-flop, routing layers,
       strap directions, and Metal4, Metal5 and TopMetal1 vias at each bank.
       It fails on a copy of the DEF with history bank 0 turned away from its
       lane strip.
     - in CI (``test-floorplan``, ``test-floorplan-fails``)
   * - placement check (``flow/checks.tcl``)
     - On the placed database: legal cell placement, twelve banks fixed
       inside the core, on the manufacturing grid and apart, and no
       unconnected supply pin.
     - in CI (``test-place-checks``)
   * - equivalence (``tools/equiv.sh``)
     - The placed netlist is proved equal to the RTL. The pad cells are read
       as buffers in both designs, because the checker takes them as black
       boxes with free outputs, and the held ``scan_en`` would then not reach
       the scan muxes.
     - in CI (``test-equiv``)
   * - scan shift simulation (``tests/scan``)
     - In shift mode at 20 MHz, a repeating 1100 pattern is shifted in on all
       six chains for twice the length of the longest chain, and each scan
       output is compared with its input delayed by the length of its chain.
       Each chain gets the pattern one cycle later than the chain before, so
       that two chains swapped at their ends fail. The chains are taken from
       the list that scan insertion writes. The check passes on the placed
       netlist and fails on a copy in which the scan data pin of one
       flip-flop is tied low, which cuts one chain.
     - in CI (``scan-shift``, ``scan-shift-fails``)
   * - four-state reset check (``tests/reset_x``)
     - The RTL and the netlist are simulated in four states with idle inputs
       and no coefficient load. All eleven outputs (``tdm_bclk``, ``tdm_fs``,
       ``tdm_sd``, ``spi_miso`` and the four status pins) must be known from
       100 ns into the reset until 1,024 ``aud_clk`` cycles after its
       release. It fails on copies of the RTL and the netlist in which the
       BIST_FAIL register has no reset.
     - in CI (``reset-x``, ``reset-x-fails``)
   * - MBIST on the final netlist (``tests/mbist_gate``)
     - With the packet stream of ``tests/cases`` at the input, ``mbist_en``
       is raised in the third output frame while lane 0 reads history bank 0.
       ``sts_bist_done`` must rise and ``sts_bist_fail`` stay 0, and history
       bank 0 must have no functional access in the cycle before, the cycle
       of or the cycle after either change of ``A_BIST_EN``. The failing form
       uses a bank model that reads bit 17 of word 300 of history bank 3 as
       1, and ``sts_bist_fail`` must rise.
     - in CI on the placed netlist (``mbist-netlist``,
       ``mbist-netlist-fails``); on the final netlist in ``make signoff``
   * - clock report
     - ``clk_core`` skew at most 0.6 ns and insertion at most 3.5 ns from the
       pad, from the routed timing.
     - in ``make signoff`` (``scripts/clock_report.py``)
   * - virus power (``scripts/virus_power.py``)
     - From the power reports of the sign-off command: virus power above the
       workload power and above MBIST alone, and each lane's virus power
       above its workload power, with the lanes taken from the lane regions
       of the final DEF. It fails on made-up reports in which the virus draws
       less than the workload.
     - in ``make signoff`` on the final layout (``virus-power``);
       ``virus-power-fails`` written
   * - coefficient generator unit (``tests/coef_unit``)
     - ``coef_generator`` alone, with behavioural coefficient banks loaded
       from the prototype and driven as the scheduler drives it. Every
       broadcast coefficient of the mirror-addressing sweep (all 32 phases
       and fractions at R = 0.5 and R = 2, 393,216 coefficients) must equal
       the model's. The failing form changes one coefficient of the sweep.
     - in CI (``coef-unit``, ``coef-unit-fails``)
   * - virus bank activity (``tests/mbist_gate``)
     - The virus configuration on a netlist: MUTE_OFF and BIST_PATTERN set,
       the 32-channel stream at full rate and ``mbist_en`` high. Each of the
       twelve banks must be enabled in at least 95% of the ``clk_core``
       cycles of a 25 us window, counted at its own clock pin. The failing
       forms tie one bank's BIST enable low or hold ``mbist_en`` low.
     - in CI on the placed netlist (``virus-activity``,
       ``virus-activity-fails``)
   * - IR maps
     - Maps of the static drop on both rails, before and after the hot-spot
       work, from the virus activity.
     - in ``make signoff`` (``scripts/ir_maps.py``)
   * - TopMetal2 rules (``scripts/drc_topmetal2.py``)
     - On the final GDS: the kit's topmetal2 table (TM2.a, TM2.b and the
       recommended TM2.bR) through the kit's runner, and
       ``scripts/tm2_wide_pairs.drc`` for pairs of TopMetal2 lines wider
       than 5 um closer than 5 um over more than 50 um, which the kit's form
       of TM2.bR does not mark with this machine's KLayout. Exit 2 on
       markers, 1 when a deck did not run or a rule is missing from its
       report. Two 12 um lines 5 um apart pass; two 12 um lines 4 um apart,
       and a 3 um line 4 um beside a 12 um one, must end with exit 2 and
       their marker.
     - in ``make signoff`` (``drc-topmetal2``); in CI on generated lines
       (``drc-topmetal2-bars``, ``drc-topmetal2-fails``)


5 Sign-off
==========

Sign-off is the installed ``signoff`` command, configured in
``signoff/crowley.toml`` with the locked limits of
``signoff/crowley.limits.toml``. It runs the testbench on the RTL and on the
netlists, coverage and mutants, equivalence, clock-domain crossings, setup and
hold in each mode at the slow and fast corners with extracted parasitics and
5% OCV, port budgets and skew at the port registers, slew, capacitance and
fanout, placement, routing, antennas, the power grid and static IR drop, and
DRC and LVS with no waiver. The limits that the design adds are listed below.

======================== =========================================================
Limit                    Value
======================== =========================================================
cells                    at most 66,000, twice the estimate
static IR drop           1.6% at the virus power (Specification, section 13)
power workload           ``+test=virus``
routing                  up to TopMetal2
corners                  slow (1.08 V, 125 C), typical, fast (1.32 V, -40 C)
frame cycles             ``bench_frame_cycles`` at most 1,197
======================== =========================================================

Every landing runs ``signoff run signoff/crowley.toml --only lock,design,bench``
in CI, with mutants from the first landing whose testbench passes and coverage
from RTL freeze. CI also runs the flow through global placement, which fails
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply, proves the netlist of that flow equal to the
RTL, runs ``signoff run --early`` on the placed DEF and runs the checks of
section 4 marked in CI. ``make signoff`` rebuilds the design from a clean
checkout to GDS, runs the whole command and the scripts of section 4, and
runs outside CI. The design is signed off when one such run gives
``SIGNOFF PASS`` and the scripts pass. Until then each miss stands in
``signoff/pending`` with its figure.


6 Mutants
=========

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic, and the runs of section 2.2 must catch 26 and 14 of them.
The draw is the same while the RTL is unchanged. Run mutants-cf930c8 is
``signoff run signoff/crowley.toml --only coverage,mutants`` on commit
cf930c8, whose RTL is that of release 1.4. It caught 26 of 30 in the general
draw and 19 of 20 in the control draw, after four mutants had been replaced
as proved equivalent, and took 615 s on 8 threads. Run mutants-0a4f392,
``--only mutants -j 4`` on the RTL of release 1.5, caught the same 26 and
19 in 1,067 s, and the same five mutants survived. The sign-off run of
release 1.6 (``runs/release-1.6.rst``) caught 26 and 19 again, with the
same five survivors. The five survivors are
listed below with the reason why no short run can catch them. The two above
them in the table were survivors up to commit d6cc19f and are now caught.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Check or reason
   * - ``bist_last`` of the MBIST controller never reset
     - Caught by ``mbist_reset``. With the clocks stopped 7 cycles before
       BIST_DONE, the flag of the last read survives the ``rst_n`` pulse and
       ``sts_bist_done`` rises 7 cycles after the release.
   * - ``bist_ren_q`` of history bank 2 never reset
     - Caught by ``mbist_reset``. With the clocks stopped 8, 7 or 6 cycles
       before BIST_DONE, the bank compares its held read data with the reset
       expected word, and ``sts_bist_fail`` rises 6 cycles after the release.
   * - frame-ready synchronizer output of the frame buffer never reset
     - Not reached, see below.
   * - ``frame_complete`` of the scheduler never reset
     - Not reached, see below.
   * - reset term of the coefficient point gate inverted
     - Equivalent, see below.
   * - ``settling`` of the depacketizer forced to 0 when a sample_start
       closes a short 3D frame
     - Equivalent, see below.
   * - bit 22 of the remainder of the rate estimator's divider stuck at 0
     - Not reached by a short run, see below.

The frame-ready synchronizer output and ``frame_complete``, each without its
reset, still take their reset values in functional mode. The ``reset_sync``
of each domain holds the reset for at least one clock edge after the
release, and the register then loads a value formed from registers in reset.
It can differ only after a pulse of ``rst_n`` in test mode with no clock
edge, which ``mbist_reset`` applies. After such a pulse the frame-ready
synchronizer output can hold 1 into the first cycle, in which the read half,
which follows it while the output path is held, takes it. A
``frame_complete`` held at 1 toggles the write half once more, after which
the writer and the reader each use the half that the unchanged design does
not, and the reader can show the half being written. In both cases the
difference lasts until the next audio frame start, about 256 ``clk_core``
cycles after the release in test mode. Both halves are zero after ``rst_n``,
and the only frame that can be written before then is the one of the first
tick, which takes MUTE_OFF = 0 and N = 0 at its start, so every entry it
writes is 0. No output can show either mutant. A copy of the bench that read
inside the design confirmed this for one such pulse each on commit ed98344
(``runs/mutants-ed98344.rst``), before the read half followed the
synchronizer during the output-path reset. It was not repeated on the
present RTL.

The coefficient point gate clocks ``coef_index`` and ``coef_point``. With
its reset term inverted, they load in every cycle out of reset instead of
only with an accepted COEF_DATA write, and their gate stays closed in
reset, where the asynchronous reset clears them in both designs. The
coefficient loader reads them only in a cycle with ``coef_wr`` set, which
follows an accepted write, and both designs load the same values on the
edge of that write. The check's own proof of this does not finish within
its time limit on the whole design.

A sample_start that finds a 3D frame short of packets closes it through the
zero fill and is then decided again, in the cycle after the fill, as a
packet of its own. That decision writes ``settling`` from the packet count
in both branches that it can take (the discard and the start of a frame),
and no logic reads ``settling`` during the fill. The packet count is valid
whenever a frame is open, so the value that the mutant writes is never
read. The check's proof does not finish within its time limit.

The divider's remainder stays below the divisor whenever its quotient is
used, so bit 22 can be set only with a divisor P8 above 2^22, that is an
input frame period above 16,384 core cycles, or an input frame rate below
7.0 kHz. The timeline accepts such a source, but no HDMI audio rate is that
low, and it takes 64 input frames, more than 1.05 million core cycles or
about 20 s of simulation, before the divider sees such a divisor.


7 What Is Not Verified
======================

The points below are not covered by the runs above.

- The rate loop in tracking mode is checked against tolerances on LOCK and
  RATIO, not bit-exactly, because its stamps depend on the cycle timing of
  the crossings. The estimator was compared with the model tick by tick in a
  unit run of 59,820 ticks while it was designed, and that run is not kept
  as a test.
- Operating points outside the Specification, section 5.3, among them the
  DIV settings outside the specified uses of the Interface, section 3.2, and
  ratios held at the clamp.
- Triple and higher bit errors in a BCH block, which can be miscorrected.
- Metastability at the crossings. The crossing check confirms the structure
  of each scheme, and the simulation treats synchronizers as ideal.
- Scan capture, which is not timed as a mode, and the fault coverage of the
  chains. No test patterns are generated.
- The packet domain on its test clock in scan capture. The function behind
  the packet input is not specified in test mode, and no port shows it
  except through the chains.
- The filter's audio quality on the RTL. The model's figures apply because
  the RTL is bit-exact to the model.
- Power at operating points other than the workload and the virus.
- SPI hosts that break the timing of the Interface, section 4.3.
