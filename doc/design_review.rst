Design review
=============

The plan was reviewed against the requirements before any design work, by working
concrete cases through it and recomputing its budgets. R1 to R13 are the faults that
review showed, each with its failing case. R14 to R16 came from a second reading of
the plan against the requirements, with nothing run. R17 to R21 came from the same
kind of review of the output peak and soft roll-off, before its design, and R22 to R26
from a review of the plan for headroom and accuracy over the register range, checked
against the numerics document before the residual fix was specified. R27 to R32 came
from a review of the plan for accuracy on ramps of every width and slope and the block
RAMs to pay for it, before the horizontal loop state was chosen. A test marked exists is written,
and one marked planned does not exist yet. The table records no results, which are in
the run output and the unit READMEs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The first recursion form put the range weight on the update, so it held its old
       level across a strong edge. A 4-stop step was still not followed after 100
       half-resolution samples.
     - high
     - Edge-preserving form y = x - a w(abs(d)) d, carried as the residual
       e[n] = phi(dx[n] + e[n-1]).
     - model report cases r1_step_1.2, r1_step_1.8, r1_step_4, and tb_base case
       r1_steps against the model (exist)
   * - R2
     - A limit on the loop input that was not exact. A ramp of 20 codes a sample into a
       1000-code step drifted the state by 780 codes in 200 samples, and a falling ramp
       wrapped the index and reversed the sign.
     - high
     - dx limited at plus or minus 769 (PHI_W + PHI_M + 1) outside the loop, index
       within plus or minus 961, uploaded tables checked against both bounds.
     - model report cases r2_rise, r2_fall, tb_base case r2_ramps against the model,
       and range_table_bounds (exist)
   * - R3
     - proc is vout divided by two, and its parity against the reference pulse is
       random at each PLL lock. Output timing moved by a sample between power-ups, or
       Cb and Cr swapped after SAV.
     - high
     - The output unit records the parity and adds one vout cycle when needed.
     - tb_video_output, output_parity (exist)
   * - R4
     - The multiplier estimates counted one pixel per clock. At two pixels a clock a
       24-bit fixed linear format needed 164 of 156 multipliers.
     - high
     - LF15 with an 11-bit mantissa operand, fixed coefficients as shift-and-add, 108
       multipliers derived and 104 synthesized, counted per unit.
     - per-unit synthesis report, make -C flow units (exists)
   * - R5
     - Equal horizontal bands left channel 3 with no multiplier row. Multipliers exist
       only in rows R10, R34 and R58.
     - medium
     - Regions drawn from the site map with per-region counts, each channel's
       multipliers moved up one row so that channel 3 takes the right part of R58.
       The released run is placed without them, for the reasons in the
       specification's Regions section.
     - routed seeds 1 and 2 with and without the regions in the release 1.0 run
       record, and the unit placement of the released seed in the hand-off (exist)
   * - R6
     - A one-row writer buffer is overwritten. A writer served last of eight waits
       about 26 us, and the next row starts arriving after about 1 us.
     - medium
     - Two-row writer buffer, with a deadline of one row period.
     - tb_sdram case_all_eight, and refresh_contention at the top level, which
       withholds the grants from each reader restart until all eight ports request,
       so that every such round serves a writer last (exist)
   * - R7
     - The input FIFO was re-aligned only while the input clock was absent. After a vin
       reset in mid-traffic the channel stayed black or showed a shifted picture.
     - high
     - Every entry to searching holds both pointers at zero and restarts them at the
       input's and the processing frame starts.
     - tb_vin_lock with vin reset, proc reset and a pulled clock, reset_vin0 to
       reset_vin3, reset_proc, pulled_input_clock_running, pulled_input_clock_stop
       (exist)
   * - R8
     - Toggled slot and table indices split when one side was reset alone. A host
       reset after an odd number of uploads put up to four channels on a stale or
       half-written table.
     - high
     - No state in a toggle's parity across a reset. The table's user owns the live
       index, the host writes only the idle half, slot indices return to zero at each
       frame start.
     - table_parity_resets, host_link.m in make -C formal model (exist)
   * - R9
     - Lock at one frame start inside one window let a 59.94 Hz feed lock about every
       40 s and flash partial frames, and an input at the window edge alternated
       between locked and black.
     - high
     - Lock needs a line phase that held still while searching and a fill inside an
       accept window 64 pairs narrower than the keep bounds. Valid flags clear on
       drift.
     - tb_vin_lock with fill 96 and 95 and a feed nine clocks per eight lines off,
       input_59_94, accept_window_edges (exist)
   * - R10
     - Trusting a header's length let a truncated 1,024-word upload swallow about 90
       following register requests and commit headers as table entries.
     - medium
     - Per-type maximum length, payload check, whole-packet check before commit, hunt
       resumed after the failed header.
     - tb_host_link failed packets, truncated_upload_traffic, malformed_descriptors
       (exist)
   * - R11
     - A register request that timed out could still complete later, so a retry acted
       twice or a stale acknowledge answered the next request.
     - medium
     - Requests only while the target's ready is high, held until the acknowledge,
       answered outcome unknown when a reset cuts them off, no retry.
     - tb_reg_cdc and reg_cdc.m in make -C formal model, vin_register_near_timeout,
       first_access_after_reset for every domain (exist)
   * - R12
     - Precision sized from the wrong end. A 24-bit fixed format over 10,000 cd/m2
       truncates BT.1886 codes 67 and 68 to PQ black.
     - medium
     - Formats derived from both limits, rounded, with a 10-bit mantissa.
     - model report cases near_black and highlights (exist)
   * - R13
     - The plan reserved four bottom-edge pins of banks 3 and 6 that the package does
       not have.
     - low
     - Sentence removed from the plan.
     - make -C pins check (exists)
   * - R14
     - A truncated upload followed by a single register read and no other traffic.
       The receiver took the read as upload payload and waited for the rest, so the
       read was never answered.
     - medium
     - A partly received packet fails after RX_TIMEOUT host clocks without a word, and
       the hunt resumes after its header, which finds the buffered read.
     - tb_host_link truncated upload, truncated_upload_single_read (exist)
   * - R15
     - Output parity measured only at PLL lock. A reference that moved by one vout
       cycle with the PLL locked, or a vout or proc reset alone, left the old
       compensation, and the outputs moved by a sample.
     - high
     - Parity recorded again at every origin of the output raster, that is every frame
       and every alignment to a reference pulse.
     - tb_video_output, with both proc phases, a phase flip, a one-cycle pulse move and
       each reset alone, and output_parity at the top level (exist)
   * - R16
     - A processing reset during a curve-queue table copy. Without a rule the
       channel could be left on a partial table or on a swap the host never saw.
     - high
     - The proc reset discards a pending swap and a partial load, the live index has no
       reset, and the queue reports the live half it reads afterwards. The last
       acknowledged table stays live.
     - tb_host_link proc reset in a copy and after the commit, host_link.m in make -C
       formal model, proc_reset_during_copy_entries, proc_reset_during_copy_commit,
       proc_reset_during_copy_after (exist)
   * - R17
     - Roll-off on with the target and the ceiling both at 1,000 cd/m2. The curve
       lifted a frame's peak base to 2.300 stops and the roll-off then showed it at
       about 2.06 stops (847 cd/m2, PQ code 707 where 723 was meant), so
       CH_TARGET_PEAK no longer said where the peak base goes.
     - medium
     - The slope aims the peak base at the level that the roll-off maps onto the
       target, with the target held W/16 below the ceiling. The reset values of the
       output peak and width put the target below the roll-off's start, so the enable
       alone moves nothing.
     - top-level rolloff_enable_alone (peak base at CH_TARGET_PEAK within one code,
       RTL against model) and the model report's ro_ cases (model against
       reference) (exist)
   * - R18
     - A BT.1886 code 65 pixel on the dark side of an edge at a contrast gain of 2 gave
       out = -43,950, and out - S = -45,281 wrapped in 16 bits to +20,255, so the pixel
       was shown white at 1,000 cd/m2. Every gain from 0x160 to 0x304 wraps on this
       case.
     - high
     - out and out - S carried in 21 bits, and (out - S) / W saturated at the end of the
       roll-off table.
     - top-level rolloff_dark_edge at widths 1/8 and 4 stops, and the model report's
       ro_dark_edge_w0 and ro_dark_edge_w5 (exist)
   * - R19
     - HLG with the register ceiling at 4,000 cd/m2. The tone unit bent towards 4,000
       (S = 2,000) while the gamut unit clamped at 1,000, so every level from 1,000 to
       2,000 cd/m2 came out as one flat white, the hard clip the change was meant to
       remove.
     - medium
     - Both units work from the effective ceiling, the lower of the register and the
       transfer's peak.
     - top-level rolloff_ceiling_above_transfer, HLG with the register above its peak
       and PQ with writes above its peak stored at it (Y' never falls along the ramp and
       the levels above P keep at least two codes, against the model) (exists)
   * - R20
     - The tone and gamut units latched at frame flags 22 clocks apart. A write between
       them made one frame bend towards 4,000 cd/m2 and limit at 600, so every pixel
       above 600 showed grey at 600, a frame the model cannot make.
     - medium
     - The enable, transfer bit, P and W are latched once at the tone unit's flag and
       carried to the gamut unit, which loads them at its own flag.
     - top-level rolloff_write_window, writes between the two flags and in mid-frame,
       every frame whole against the model (exists)
   * - R21
     - A saturated red limited to 1,000 cd/m2 beside a white at 1,000 cd/m2 in one 4:2:2
       pair. The averaged Cr lets a receiver rebuild the white's R at 1,510 to 2,280
       cd/m2, so the ceiling held inside the gamut unit but not at the pins.
     - low
     - The bound is stated where it holds, R'G'B' at the gamut unit's output and Y' at
       the pins, and the 4:2:2 effect is written in the numerics.
     - top-level rolloff_saturated_highlight with assertions on the gamut output and on
       Y' at the pins (exists)
   * - R22
     - The first plan contracted the one range table (phi(1) from 1 to 0). On skin_full
       at 1,920 x 1,080 with CH_KNEE_MAX at -1.5 stops the shade gives 0.49 to 0.70 loop
       steps a quarter row, so the vertical pass reads s = 1. It locked e at 1 before and
       at 0 after, against 3r in the reference, and the causal-only vertical pass has no
       second pass to cancel it. The bright band gains one step (about 12 LOG16), 2.2 to
       2.5 PQ codes at a slope of 2.88 on about 5% of the frame.
     - high
     - The horizontal passes read the table rounded to loop steps and held inside
       abs(d), where the two passes cancel ramp bias, and the vertical pass carries a
       1/8-LOG16 residual with interpolation on the fine table. The reference is
       unchanged.
     - register corners skin.knee_max_mid, vramp.knee_max_mid, vramp_hlg.knee_max_mid and
       the slope_limit cases at 1,920 x 1,080 (make -C model report-corners), with
       reduced copies in CI; unit cases flat_after_edge and vertical_ramp with their
       planted tables; top-level flat_after_edge (exist)
   * - R23
     - Release 1.1 sits at 67,351 LUT sites against release 1.0's 63,178, where every
       seed routed. Moving flip-flop delay lines into LUT RAM adds LUT sites, 144
       multipliers against 104 upper-half sites leave at least 40 in R58, and the one
       trial with RAM and multiplier regions lost proc_clk about 8 MHz, so the first
       list of levers could not find the 4,200 sites.
     - high
     - Aim at release 1.0's fill, count every lever in LUT sites and R58 use before
       building it, start with the numerics of linearize and gamut, and count the fixed
       products' home both ways.
     - lever table in doc/spec/resources.rst (Headroom levers, exists); before-and-after
       LUT sites, R58 use and router time per seed in the release 1.2 record, all four
       seeds routed within the hour (planned)
   * - R24
     - The register corners would have run on the reduced rasters of the case list (16
       to 64 lines). At 512 x 64 the skin shade is 8 to 12 loop steps a quarter row, so
       entry 1 is never read vertically and R22 cannot show. The ramp cases vary along
       the line only, where the two passes cancel, so a check of the rule against them
       could not fail.
     - high
     - The corner set runs at 1,080 lines outside CI with a vertical ramp pattern, and CI
       runs reduced copies.
     - make -C model report-corners and model/REPORT_CORNERS.md, whose release 1.1
       column misses 20 of 66 corners (exists); the full-height figures in the release
       record (planned)
   * - R25
     - The contraction rule exempted d = 0 and the bounds allow phi(0) up to 192. A table
       with phi(0) = 1 and phi(1) = 0 passes both, and on a flat area e runs 0, 1, 0, 1,
       which leaves a half step in h and a one-step ripple with an eight-line period in
       the vertical pass.
     - medium
     - The rule is phi(0) = 0 and abs(phi(d)) <= 8 abs(d) - 1 LOG16 elsewhere, checked
       at upload with entry 1024 included, answered result 2 or outcome 4.
     - top-level range_contraction_upload and range_contraction_registers (phi(0) = 1 and
       an entry at 8 abs(d), each rejected with the live table unchanged and the next
       good load taken); the model self-test and bad_table_test.sh (exist)
   * - R26
     - CH_CONTROL resets with the roll-off off, so corners of CH_OUTPUT_PEAK and
       CH_ROLLOFF_WIDTH taken at reset are bit-exact to the reset case and test nothing.
       The settings that drive the slope to its limit of 3 and a low ceiling where the
       roll-off acts on nearly every pixel were never run.
     - medium
     - The roll-off enable is a corner of its own, the ceiling and width corners run with
       it on in PQ and HLG, the slope-limit combination is a case, and the corner target
       fails a corner that is bit-exact to its reset twin.
     - register corners highlights.ro_enable, sat.ro_high_narrow, sat.ro_high_wide,
       skin.ro_low_narrow, skin.ro_low_wide (lowest ceiling, widest width) and the
       slope_limit cases, each in PQ and HLG; top-level steep_flat_tables with the
       roll-off on one channel (exist)
   * - R27
     - The first plan read a fine entry phi(s) at the output of each pass and kept the
       loop state in whole steps. On a ramp of one step a sample with the default table
       every e in {1, 2, 3, 4} is a fixed point of the causal pass against the
       reference's 3, and the anti-causal band is its mirror. With the passes at 4 and
       -1 h is 1.5 steps off, and the fine read-out (phi(5) = 3.75, phi(-2) = -1.5) only
       brings that to 1.125 steps, about one HLG code at a tone slope of 1.
     - high
     - The loop state is LOG16 (1/8 step), from a fine table for abs(s) < 32 steps and a
       coarse one beyond, with no product in the loop and its DP16KD and loop delay
       counted before it was built.
     - development sweep and held-out set (make ramps, model/REPORT_SWEEP.md and
       model/REPORT_HELDOUT.md), with the grey HLG ramps 576 wide at codes 300 to 700
       and 960 wide among the sweep's cases; top-level horizontal_ramp against the model
       with its must-fail run on a model with the release 1.2 loop (exist)
   * - R28
     - The upload rule allowed abs(phi(d)) up to 8 abs(d) - 1, so a table of slope near 1
       was accepted, and on a ramp of one step a sample every e from 0 to the bound is a
       fixed point whatever the state's resolution.
     - high
     - The rise rule phi(d) - phi(d - 1) <= 7 LOG16 bounds the slope at 7/8, and a table
       that breaks it is rejected at upload with the live table unchanged.
     - held-out cases with the steepest accepted table; top-level range_slope_upload and
       range_slope_registers, a table rising by 8 once rejected with the live table
       unchanged (exist)
   * - R29
     - One DP16KD pair shared by both horizontal passes has both ports reading the live
       half through active video, so the host-clock write of the idle half has no port,
       and a mux between the loop address and a write address adds a LUT level to the
       loop.
     - high
     - The host writes only the vertical pass's table. After a commit the base layer
       copies the new half into the horizontal tables on the causal pass's port in its
       idle clocks, with the write address in the loop's offset register and the table
       output cleared, so no mux sits on the loop address. The swap waits for the copy.
     - unit cases table_swap, swap_reset and copy_end_reset with the write-slot
       assertion and its slot-fails plant; top-level range_swap_before_frame and
       range_swap_mid_line against the model (exist); loop slack of every seed in the
       release record (planned, two seeds of a1af707 in runs/ramp-fix-seeds.md)
   * - R30
     - Register corners drawn at random for the held-out set can leave out the pairings
       that set the worst error, the steepest accepted range table and the slope-limit
       combination on a gentle ramp.
     - medium
     - Those corners are put in by rule, crossed with drawn ramp widths and spans, and the
       rest is drawn.
     - tests/cases/heldout.txt, committed at 50e7f16 before the fix, and its run after
       the fix was frozen at 968c89b (exists)
   * - R31
     - Eight free DP16KD counted for the whole device can all sit in the lower half, so
       the input FIFOs of channels 0 and 1 would still get no site near their pins.
     - medium
     - Free sites are counted per floorplan region, and each input FIFO's block RAMs are
       placed by constraint near its input.
     - FIFO regions in flow/regions.csv with two bad tables that floorplan-check must
       refuse (exist); each FIFO block RAM fixed to a site of its region and
       ``flow/fifo_sites.py`` failing a routed run with one elsewhere, seen to fail on
       made-up placements in ``make -C flow fifo-sites-test`` (exists); floorplan table
       of free DP16KD per region and every seed's vin clocks in the release record
       (planned)
   * - R32
     - Saturating dx at plus or minus (W + M) lets a true s of W + 5 read a nonzero entry
       at W.
     - low
     - The saturation is at W + M + 1 loop steps (6152 LOG16), as in the vertical pass.
     - model self-test at the clamp (exists)
