==========================
Crowley-ASRC Design Review
==========================

1 Findings
==========

The architecture was reviewed against the requirements before design
work began. Each finding below was shown with a concrete failing case, and the
design was fixed before the RTL was written. Rows R1 to R13 come from the first
review and rows S1 to S4 from a second review of the fixed design. Sections
named in the table are those of the Specification unless the Interface is
named. Testbench runs are named by their plusarg (Verification, section 2.2).
A covering check marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 16 channels from 96 to 48 kHz, or 8 channels from 192 to 96 kHz, read
       a 256-tap window from a 256-sample ring. A sample arriving during the
       frame overwrote the oldest tap. At R = 4 each slot read the ring
       twice.
     - high
     - Each ring is 8,192/N' samples, at most 1,024, which is at least twice
       the window at all admitted operating points (sections 3.2 and 5.3).
     - ``+test=stretch`` (8 channels from 192 kHz into 96 and 48 kHz) and
       ``+test=stretch16`` (16 channels from 96 to 48 kHz), both with bunched
       packets and each frame bit-exact. The assertion ``window_untouched`` in
       ``frame_scheduler``.
   * - R2
     - The frame length was fixed at 32/LANES slots. 8 channels from 192
       to 96 kHz ran 8 slots of 256 taps, 2,048 cycles against 1,197.
     - high
     - The scheduler runs ceil(N/4) slots, with N and R latched at the tick
       (section 5.1).
     - The frame length figures of ``+test=stretch`` and
       ``+test=stretch16``. The assertion ``frame_ends_before_tick`` in
       ``frame_scheduler``.
   * - R3
     - A tick could find a frame running. A change from 8 channels at 192 kHz
       to 32 channels at 48 kHz left R near 2 with N = 32 (2,048 cycles). An
       output-path reset released with the tick toggle at 1 made a false tick.
     - high
     - Slots that do not fit the budget are muted and counted. A tick during
       a frame is an overrun and the serializers repeat the last half. The
       tick detector is reloaded at the release (sections 5.1, 5.2 and 8).
     - ``+test=format`` for the format change. ``+test=resets`` for the
       output-path reset with the toggle at 1.
   * - R4
     - With the source unplugged or the packet path in reset, the phase kept
       advancing, and after 16 frames the lanes read samples 256 periods old,
       a 187.5 Hz buzz on all channels.
     - high
     - Each frame the window is checked against the newest sample, and a
       source silent for 8 input periods makes it invalid. An invalid window
       mutes the frame, re-centres the phase and sets STATUS.RECENTRE
       (section 6.2).
     - ``+test=resets`` with ``pkt_clk`` stopped in mid-traffic.
   * - R5
     - After a switch from 8 to 2 channels, slots 2 to 7 alternated between
       two stale values. After reset the outputs carried unloaded
       coefficients and unwritten history, X in a four-state simulation.
     - high
     - A channel is output only with valid coefficients, the channel present
       and enough history written, and all other entries are written as 0
       (section 6.1). Both frame buffer halves reset to 0.
     - ``+test=format`` for the switch to 2 channels. ``+test=nocoef`` for
       the outputs after reset. The four-state reset check on the RTL and the
       placed netlist (``make reset-x``, Verification, section 4).
   * - R6
     - Mirrored taps interpolated the wrong way. Tap 100 at phase 5 with
       fraction 0.5 needs h(889.5) but read h(890.5), and position 4,095 read
       word -1.
     - high
     - The second half reads word 4094 - i with fraction 256 - f, position
       4,095 gives (1 - f)h[0], and word 2047 holds a zero difference
       (section 3.5).
     - ``+test=mirror``, all 32 phases with fractions up to 31/32 at R = 0.5
       and R = 2, output samples against the reference. The unit test of
       ``coef_generator`` (``coef-unit``), every broadcast coefficient of the
       same sweep, 393,216 in all, against the model's vectors.
   * - R7
     - Counting the bank wrappers, the rule of the cell count nearest 33,000
       picked 3 lanes, which need 1,408 cycles for a 32-channel 96 kHz frame
       and read all eight banks from each lane.
     - high
     - LANES is chosen within 4 to 6 with the wrappers counted, and any value
       but 4 brings a bank crossbar and a new floorplan (section 2.1).
     - ``+test=workload`` frame cycles. The CI floorplan check
       (``scripts/check_floorplan.py``) of lane and bank placement, and the
       placement check ``flow/checks.tcl`` of the twelve banks. The cell
       counts of run place-d9e794d in ``runs/``, all above 33,000 at 4
       lanes.
   * - R8
     - At R = 0.5 half the windows start on an odd sample and span 65 words
       against 64 read slots. A lane stalls or a read meets a write.
     - medium
     - The first word is read in the last cycle of the previous slot, when
       that bank is idle, and each cycle without a read is a write slot
       (section 3.3).
     - The assertion ``read_write_apart`` in ``sram_bank`` during
       ``+test=workload`` and ``+test=virus``.
   * - R9
     - In shift mode a 1 shifted through CONTROL.OUT_RESET reset the audio
       domain and cleared the chain contents passing through it.
     - high
     - In test mode each asynchronous reset is ``rst_n`` through a bypass in
       ``reset_sync``, and the register-driven resets are gated off (section
       9.1).
     - The scan shift simulation (``make scan-shift``), a repeating 1100
       pattern through all six chains for twice the chain length. It passes
       on the placed netlist and fails on a copy with one chain cut
       (``make scan-shift-fails``). The same run on the final netlist,
       planned.
   * - R10
     - A logic-driven ``A_BIST_CLK`` left the BIST inputs unclocked for timing.
       Switching ``A_BIST_EN`` from a pin while lanes read broke the macro's
       rule of no access in the cycle before or after.
     - medium
     - ``A_BIST_CLK`` is tied to the net of ``A_CLK``, and the controller
       switches ``A_BIST_EN`` after a cycle with functional ``A_MEN`` low
       (sections 3.1 and 15.2).
     - ``+test=mbist`` with ``mbist_en`` raised in mid-frame. The MBIST
       check on the placed netlist (``make mbist-netlist``), with
       ``mbist_en`` raised while lane 0 reads history bank 0. It also fails
       on a functional access of that bank in the cycle before, the cycle of
       or the cycle after a change of ``A_BIST_EN``. Its failing form has a
       stuck bit in history bank 3 (``make mbist-netlist-fails``). The run
       on the final netlist and sign-off timing in mode mbist, planned.
   * - R11
     - Functional traffic reaches 3 of the 12 banks in a cycle, about 24 mW
       against 103 mW for all twelve. IR would be signed off near 60% of
       the virus power that the requirements define.
     - high
     - The virus runs in mbist mode, with March C- on all twelve banks while
       the scheduler, lanes, serializers and packet input run at full rate
       (section 16).
     - ``+test=virus``. The virus bank-activity check on the netlist
       (``virus-activity``), in which every bank is enabled in at least 95%
       of the cycles. The virus power script (``scripts/virus_power.py``),
       written and shown to fail on made-up reports in which the virus draws
       less than the workload. Its run on a routed layout, planned.
   * - R12
     - The kit has TopMetal1 vertical and TopMetal2 horizontal. The
       planned north-south TopMetal2 straps would have been laid east-west,
       with the north-south feed on the layer of 1.45 times the sheet
       resistance.
     - high
     - TopMetal1 runs north to south and is the wider strap layer, TopMetal2
       runs east to west, and the Metal5 bank straps connect up to TopMetal1
       (section 13).
     - The CI floorplan check of strap directions and of the Metal4, Metal5
       and TopMetal1 vias at each bank. The supply connection check of
       ``flow/checks.tcl``. The IR maps of both rails, planned.
   * - R13
     - A 150 um lane strip (117,700 um2) had to hold the lane, 408 pin
       registers and about 550 hold cells, 71,000 to 80,000 um2, which is
       60 to 78% before halos.
     - medium
     - Strip heights are derived from their contents at 53%, 192.78 um for a
       lane strip, with the hold cells in the budget (section 12.2).
     - The CI floorplan check of placed density in each strip.
   * - S1
     - In the virus the March data are one word for 512 addresses. The
       multipliers, accumulators and broadcast barely switched, and the mute
       rules kept ``tdm_sd`` low. IR would miss most of the lane current.
     - high
     - The virus uses address-dependent BIST words (BIST_PATTERN = 1) with
       MUTE_OFF = 1, and each lane must draw more in the virus than in the
       workload (sections 15.1 and 16).
     - ``+test=virus``, which checks that all four ``tdm_sd`` lines toggle.
       The per-lane comparison of the virus power script, written and not
       yet run on a routed layout.
   * - S2
     - Re-centring to L = 8 samples behind the newest sample left no margin.
       At 48 to 96 kHz the next frame had a distance of 7.5, and a healthy
       source with normal packet jitter kept muting frames.
     - high
     - The phase is re-centred to D = (S - T)/2, the middle of the valid
       range, and audio returns once the frames written cover the window,
       about T + D + R of them (sections 6.1 and 6.2).
     - ``+test=stretch`` and ``+test=stretch16`` with bunched packets, and
       ``+test=workload``, each frame bit-exact.
   * - S3
     - An uncorrectable subpacket dropped two channels' samples, and those
       rings fell one sample behind the others for good. A lost 3D packet
       could shift later packets into the wrong channels.
     - high
     - One write index is shared by all channels and advances once per input
       frame. Samples not carried are written as zero, and a lost 3D packet
       completes its frame with zeros (Interface, section 2.7).
     - ``+test=bch``, channel alignment after double errors.
   * - S4
     - MBIST overwrote the coefficients while COEF_VALID stayed 1. After 136
       new samples the channels unmuted with zero coefficients, silent with no
       error reported.
     - medium
     - The end of MBIST clears COEF_VALID, sets STATUS.COEF_LOST and flushes
       the history, and audio returns only after the host reloads the
       coefficients (section 15.3).
     - ``+test=mbist``, audio after MBIST without a reset.

1.1 Rate Estimator Change
-------------------------

The rate estimator of section 4.5 was later rebuilt around a smoothed input
timeline with gears, a ratio with 16 extra fraction bits, a ratio taken from
the measured periods at each acquisition, a lock rule on the filtered error
and a stopped-source rule. Each frame uses the t and R formed at the tick
before. The change was reviewed under the same rules. Cases that need many
ticks were worked by evaluating the equations of section 4.5 tick by tick,
with each sample of a bunched source stamped at the end of its video line as
in section 4.5.7. Register widths, the ranges of both divisions, the ends of
the ratio range, the format change between 8 channels at 192 kHz and 32
channels at 48 kHz, a packet-path reset and an MBIST run in mid-stream, the
override and a 1% step in gear 8 or 9 gave no fault beyond those listed
below. The fixes are made in the model, the specification and the RTL. Each
failing case is a model test that failed before its fix, and the estimator
RTL matched the model tick by tick in a unit testbench on the cases of E2 to
E7 and a normal line-bunched run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A source stops with 32 channels at 48 kHz into 96 kHz (S = 256,
       T = 128, D = 64). E is a stamp difference modulo 2^32 cycles, so
       2^31 cycles (18.67 s) after the last predicted stamp it turns
       negative and ``stopped`` clears. u stays saturated, q = n - 8, and
       the loop re-acquires every 20 ticks at distances of 64 to 72, all
       valid. Evaluated over 20 s, every frame from 18.77 s on is unmuted,
       a 4.8 kHz buzz from stale history for 18.7 s in every 37.3 s.
     - high
     - ``stopped`` is formed from ``idle``, a count of cycles since the last
       take that saturates at 2^20 - 1, above the largest limit of 8 P8
       (section 4.5.4, step 0). It stays set until a frame is taken. The
       RTL needs no 2^31-cycle run, because the stamp no longer enters the
       rule and the count cannot wrap.
     - ``test_forty_second_stop_stays_stopped``. ``+test=stop`` with
       ``stamp`` forced to 2^31 cycles after the last frame, planned.
   * - E2
     - The same stream pauses for 10 ms, sends 20 frames and stops. The
       first frame after the pause has \|d\| >= 4 periods and restarts the
       timeline, which then holds 20 of the 64 frames it needs and stays in
       MEASURE, where ``stopped`` is never formed. No flush occurs, and more
       than T + D frames have been written. t advances by R = 0.5 a tick,
       the distance falls from 64 to 8 and the frame is re-centred.
       8,516 of the next 8,590 frames are unmuted, an 835 Hz buzz from 57
       stale samples for as long as the source is silent.
     - high
     - The rule of E1 applies in every stage but EMPTY, with the P of the
       last run, which a restart keeps. After a flush the count of written
       frames mutes these frames.
     - ``test_burst_after_pause_is_muted_when_source_stops``. ``+test=stop``
       with a burst of 20 frames between two stops, planned.
   * - E3
     - 2 channels at 192 kHz into 48 kHz over 1080p24, whose line of
       37.04 us (4,259 cycles) holds 7.1 input periods. RUN starts from
       the stamp of one frame. If that frame is the last of its line, the
       next one is stamped a line later and d = +5.7 periods. If it is the
       first, the rest of the line follows about 37 cycles apart and d
       reaches -4.2 periods at the sixth frame. Both exceed the restart
       limit of 4 periods. In 20 of 40 start phases the timeline restarts
       about 2,840 times a second, LOCK never sets, and the timeline runs
       at 5% of ticks, which leaves E2 open. With 720p50 lines (5.1
       periods) 8 of 40 phases restart once.
     - high
     - The restart limit is 16 periods (\|d\| >= P >> 4, section 4.5.3).
       No start phase restarts at 720p50 or 1080p24 with 192 kHz, and the
       figures of section 4.5.7 are unchanged.
     - ``test_192k_source_on_long_lines_keeps_its_timeline`` (10 start
       phases each). The 192 to 48 kHz rows of the model's quality run.
       ``+test=workload`` with 192 kHz bunched at 1080p24, planned.
   * - E4
     - The loop target is the D of each frame, which follows the parity of
       T. At exactly 2:1 (16 channels from 96 to 48 kHz, or 8 channels
       from 192 to 96 kHz) R sits on 0x2000_0000, and T toggles between 256
       and 257 with the last bits of the integrator. D toggles by one
       sample, e steps by one sample, and t slews over about 128 ticks.
       With 1080p60 lines at 0 ppm, over the second half of a 1 s run, T
       changes 2 and 21 times and t jitters by 0.47 and 0.51 sample rms,
       against 0.012 with a fixed target. An acquisition also uses the D
       of the frame that ran the old R. Leaving override with
       RATIO_OVR = 2 on 8 channels from 192 to 48 kHz sets t = q - 384,
       the next frame runs T = 512 with D = 256, and the next tick sees
       e = 132 and re-acquires. The unmuted output skips 128 input
       samples one frame after the leaving jump.
     - medium
     - The estimator holds its own target DL = floor((S - T(R)) / 2),
       formed from the channel count and the R of each acquisition (section
       4.5.4, step 6). The window check keeps the D of each frame. The
       estimator takes ``chan_count`` for S.
     - ``test_exact_two_to_one_keeps_its_distance`` (t within 0.02 sample
       rms) and ``test_acquisition_takes_distance_from_new_ratio``. The
       96 to 48 kHz rows of the model's quality run. ``+test=override``
       leaving at a ratio other than the measured one, planned.
   * - E5
     - The t formed at tick k is used by the frame of tick k + 1, but an
       acquisition sets t = q - D, the target of the frame of tick k. The
       first tracking tick therefore sees e = R, which is 4 samples at
       R = 4. First LOCK with an even source comes at 9.5 ms for 8
       channels from 192 to 48 kHz and at 17.8 ms for 16 channels from 96
       to 48 kHz, against 2.1 ms and 2.9 ms with the step added.
     - low
     - The acquisition sets t = q - DL + R with the new R. First LOCK with
       an even source is now at 2.1 ms for R = 4 and 2.9 ms for R = 2.
     - ``test_first_lock_at_large_ratio``. The first-LOCK figures of the
       model's quality run at R = 2 and R = 4.
   * - E6
     - ``count`` is 6 bits wide and holds 0 to 63, so it never reaches the
       64 that ends MEASURE. Built as tabulated, the timeline never runs.
     - low
     - An error of the table only. The RTL keeps ``count`` in 6 bits and
       ends MEASURE at the frame that finds 63, so it counts 64 frames. The
       rule is now stated modulo 64 (section 4.5.3), and the model keeps the
       count in 6 bits.
     - ``test_frame_count_fits_six_bits`` and
       ``test_timeline_measures_period_over_64_frames``. A check that
       STATUS.LOCK sets in ``+test=workload``, planned.
   * - E7
     - 8 channels at 48 kHz, with the output changed from 96 to 48 kHz by
       OUT_CFG.DIV under a 10 us output-path reset. ``span`` still holds
       16 periods at 96 kHz, and the block that contains the reset mixes
       both rates. e grows by 0.5 sample a tick, the loop re-acquires 18
       ticks after the release with a span of 29,899 (R = 0.78), and only
       71 ticks after it with 38,333 (R = 1.000). For 1.5 ms the unmuted
       output runs at a wrong ratio with two position jumps.
     - low
     - The output-path reset clears ``span_valid``, and the first tick
       after the release only starts a block. Until the block is complete
       ``stopped`` mutes the frames and the loop does not acquire. The 17th
       tick takes R from the new span, and the 18th frame is the first at
       the new ratio (section 4.5.5). The estimator takes the output-path
       reset.
     - ``test_output_rate_change_under_output_reset``. ``+test=resets``
       with a change of OUT_CFG.DIV under the output-path reset, planned.

1.2 MBIST Compare and Lane Control Change
-----------------------------------------

The MBIST compare was later moved into the bank wrappers, which form the
expected word and register one miscompare flag each, joined 12-3-1 in
registers, so BIST_DONE and BIST_FAIL set two cycles later. The scheduler now
sends the lane controls one cycle ahead of the samples, each lane registers
them and decodes its own enable, the channel terms of the frame setup are
registered a cycle earlier, and the half select of each bank is registered in
eight copies. The change was reviewed under the same rules, with cases run in
RTL simulation, some of them as testbench cases added for the review, and the
MBIST check on the synthesized netlist. The read stages of section 15.1 match
the RTL. A bit flipped in word 511 of bank 11 before the last read of a pass
sets BIST_DONE and BIST_FAIL in the same cycle, 7 cycles after the read is
issued, and a fault in word 0 of bank 0 sets BIST_FAIL 7 cycles after the
first read. The netlist check gives the figures of section 15.1 (44.63 us and
9.79 us). MBIST started in mid-frame, the eight half-select registers on
eight ``A_BM`` pins each in the synthesized netlist, one-half history writes
in bit-exact runs, ``+test=resets`` and the budget (1,040 frame cycles at 32
channels against 1,173) were checked in these runs. MBIST under ``rst_n``, the equality of the
channel terms registered a cycle earlier with the old ones, and the channel
on flags across a frame boundary were worked through the RTL. The flags
change only in the check cycle of the frame setup, at least 9 cycles after
the lanes register the last control of the previous frame. None of these
gave a fault beyond those listed below. Each fix is described in its row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The synchronized ``mbist_en`` falls in the cycle that issues the last
       read of a March pass and rises again 1 to 5 cycles later. The rising
       edge clears BIST_DONE and BIST_FAIL, and the read still in the compare
       stages then sets BIST_DONE 7 cycles after it was issued. With a bit
       flipped in that word of history bank 5 it also sets BIST_FAIL. 100
       cycles into the new run, whose first pass takes 5,120, both read 1.
       The two added stages widen this window by two cycles. Section 15.1
       names only BIST_FAIL as set after ``mbist_en`` falls, although
       BIST_DONE can be set too.
     - low
     - Fixed. A count loaded with 7 in every March cycle must have run out
       before the controller leaves OFF, so a new run starts in cycle r + 7
       of the last operation at the earliest. BIST_DONE and BIST_FAIL clear
       as the run enters STOP, not at the rising ``mbist_en``. The bank hold
       rises with the start of the run, so that a request that ends within
       the wait drops no history writes. Section 15.1 says that a read in
       flight can also set BIST_DONE, and Interface section 8 gives the
       case.
     - ``+test=mbist`` (part ``mbist_restart``): ``mbist_en`` low for 3
       ``clk_core`` cycles from 12 to 5 cycles before BIST_DONE, eight
       tries. Failed on the RTL before the fix, passes after it.
   * - M2
     - 2 channels at 768 kHz with R = 2 in override, COEF_VALID = 1,
       MUTE_OFF = 0, BIST_PATTERN = 1, channels unmuted and MBIST running in
       mid-stream. The synchronized ``mbist_en`` falls 6 cycles after the last
       tap of slot 0 issues. In the cycle in which the controller's hold
       falls, COEF_VALID already reads 0 after the end pulse, but the frame's
       copy of it (``coef_ok``) falls one cycle later, so the common enable
       is 1 in the sample cycle of that tap. Lane 0 writes entry 0 as
       0xDCC735, a sum of BIST words, against sections 6.1 and 15.3. The RTL
       before the change writes the same word, and keeping the common enable
       in the sample cycle keeps the fault. At 32 channels about 8 of the
       1,198 cycles of a frame hold a last tap.
     - medium
     - Fixed. The end pulse that clears COEF_VALID also clears ``coef_ok`` in
       the same cycle, ahead of a frame start, so the common enable is 0 from
       the cycle in which the hold falls. Section 15.3 states it.
     - ``+test=mbist`` with BIST_PATTERN = 1, ending MBIST at a last tap
       and checking every frame buffer write after the fall of ``mbist_en``
       for 0. Part ``mbist_mute`` of ``+test=mbist``; failed on the RTL
       before the fix (0x26169e in frame 428), passes after it.
   * - M3
     - Sections 6.1 and 15.3 and the rows of Interface section 8 for a
       COEF_VALID clear in mid-frame and for a rising ``mbist_en`` mute
       every entry written after the change. The common enable is taken in
       the sample cycle of the channel's last tap, 6 cycles before the write
       (section 2.3). With COEF_VALID reading 0 from the cycle after lane 0
       holds the controls of a last tap, entry 0 is written as 0xF4A8AC 5
       cycles later. With the synchronized ``mbist_en`` rising
       in the sample cycle of that tap, the same word is written 6 cycles
       after the rise. The values are correct output samples.
     - low
     - Fixed in the documents. Sections 6.1 and 15.3 and the Interface
       rows state that the conditions are taken with the samples of the
       last tap, so an entry written up to 6 cycles after the change keeps
       its value.
     - Part ``mbist_mute`` of ``+test=mbist`` checks the muted entries with
       that allowance, bit-exact. It fails with the allowance set to 0.
   * - M4
     - CONTROL.BIST_PATTERN is written during a run. The pattern goes to the
       banks with every operation, so reads after the write compare the new
       pattern with words written under the old one. With good memories and
       the pattern changed at the start of element 2, BIST_FAIL sets on the
       first read of that element. Interface section 8 gives no outcome for
       this case.
     - low
     - Fixed. The controller's pattern register loads only as a run enters
       STOP and holds for the run. Section 15.1 states it, and Interface
       section 8 lists a write during MBIST as taking effect at the next
       run.
     - ``+test=mbist`` (part ``mbist_pattern``): BIST_PATTERN written 1,600
       cycles into a pass. Failed on the RTL before the fix, passes after
       it.
   * - M5
     - Section 15.1 says that no path runs from one register to all twelve
       banks. Each controller port register (``bist_seed``,
       ``bist_invert`` and the others) still drives the BIST input registers
       of all twelve wrappers. The change removed the expected word and its
       compare from that fan-out, not the fan-out itself.
     - low
     - Fixed in the wording. Section 15.1 says that each port register
       still drives all twelve wrappers and that no compare logic lies on a
       path from the controller to the banks.
     - None needed.
