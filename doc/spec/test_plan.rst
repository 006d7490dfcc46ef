Test plan
---------

The top-level testbench drives all four inputs with reduced rasters, a behavioural
SDRAM and bridge, and a host model that speaks the packet format. The bit-exact model
is its reference for every output pixel. Each test below has the name it is run by.
A test marked exists is written, and one marked planned does not exist yet. This
document records no results, which are in the run output and the unit READMEs. Pass
criteria are the rules and figures of the sections above and of the interface
document, which the tests do not restate.

Every top-level test checks every output pair against the model and checks that
every register request and upload gets exactly one answer. The tests are run by
``tb/run_tests.py``, which builds the testbench once for each simulated PLL phase
(SIM_PROC_PHASE 0 and 1) and runs the CI list or, outside CI, the full list, each
test with the phase its entry names.

Video and raster tests
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Checks
     - Status
   * - co_timed, co_timed_phase1
     - four co-timed inputs with each PLL phase
     - every output pair against the model, SAV at one distance from the reference on
       all four outputs, every SDRAM port moving exactly one base layer in each of its
       measured frames
     - exists
   * - co_timed_stalls
     - as co_timed for 30 frames, with the bridge stalling 30% of the time
     - as co_timed, and every register answer arrives
     - exists, outside CI
   * - checker_must_fail
     - the output checker fed a deliberately wrong model result
     - the run fails
     - exists
   * - line_numbers_must_fail, answer_address_must_fail
     - co_timed with a fault planted in the line-number check or in the check of
       the address that an answer names
     - the run fails with that check's own message
     - exists
   * - sdram_trcd_must_fail, sdram_read_early_must_fail
     - co_timed with the SDRAM model needing one more clock of tRCD, or driving read
       data 3 ns after the clock edge
     - the run fails with the model's command check or with wrong pixels
     - exists
   * - sdram_count_must_fail
     - co_timed with the SDRAM model leaving one beat of every frame of port 0 out of
       its count
     - the run fails on the beat count of port 0
     - exists
   * - offset_clocks
     - each input clock offset from the reference by a different amount within 100 ppm,
       inputs co-timed at the start
     - every channel locks, D is the same on every co-timed channel, outputs match the
       model
     - exists
   * - drifting_input
     - one input drifts until its fill leaves the keep bounds, then is brought back
     - only that output goes black, output timing is kept, it recovers within the
       recovery bound
     - exists
   * - pulled_input_clock_stop
     - one input clock stops in mid-frame and returns
     - only that output is black, recovery within two frames, no shifted picture
     - exists
   * - pulled_input_clock_running
     - one input's words are replaced by blanking with the clock running, then restored
     - as pulled_input_clock_stop
     - exists
   * - corrupted_timing_codes
     - single-bit errors in XYZ, two-bit errors, codes missing for fewer and for more
       lines than VIN_CONTROL allows
     - single-bit codes corrected and counted, two-bit codes counted, flywheel bridges
       the gap, a longer gap gives lost and recovery
     - exists
   * - input_59_94
     - one input whose line phase drifts nine clocks in eight lines, as a 59.94 Hz feed
       does at full size
     - that channel never locks and shows no picture
     - exists
   * - accept_window_edges
     - one input one clock inside and one input one clock outside the accept window
     - each stays in one state, locked and searching, for the whole run
     - exists
   * - accept_window_upper_edge
     - as accept_window_edges at the window's upper edge, fills 880 and 881, on a
       raster of 128 active samples a line so that a frame holds enough pairs
     - as accept_window_edges
     - exists
   * - channel_enable
     - CH_CONTROL bit 0 cleared on a locked channel and set again four frames later
     - lost and black from the output unit's next frame flag, the other outputs
       unchanged, the picture back within the recovery bound and then matching the
       model
     - exists
   * - force_black, force_black_mid_frame
     - CH_CONTROL bit 3 set and later cleared on a locked channel, the write reaching the
       channel in the output's vertical blanking or in the middle of its active lines
     - black pairs on that output from its next frame flag on and the picture back from
       the frame flag after the clear, statistics and base layer carried through the
       black frames, the other outputs unchanged
     - exists
   * - proc_phase_parity
     - co_timed and co_timed_phase1 compared
     - the same SAV position and latency with both proc clock phases
     - exists
   * - output_parity
     - both PLL phases, the reference pulse moved by one vout cycle with the PLL locked,
       vout reset alone, proc reset alone
     - SAV position in vout cycles from the reference pulse is the same in every case,
       Cb is first after SAV, REF_REALIGNS counts each alignment
     - exists
   * - tb_vin_decode
     - unit testbench of the decoder: acquisition, one-bit correction of SAV and EAV,
       bridged lines, damaged code on the first active line, lost preambles, correction
       off
     - as the video README states, and its fault run fails
     - exists
   * - tb_vin_lock
     - unit testbench of one input path: co-timed lock, pulled clock, lost codes, vin
       reset, proc reset, timing jump, fill 96 locks and 95 does not, a feed nine clocks
       per eight lines off
     - every locked pair against its source, and its fault run fails
     - exists
   * - tb_video_output
     - unit testbench of the output: both proc phases, a phase flip, a one-cycle pulse
       move, vout and proc resets
     - latency from the pulse to the first SAV the same in every case, Cb first after
       SAV, and its fault run fails
     - exists
   * - horizontal_ramp, horizontal_ramp_release_1_2_must_fail
     - grey ramps of about one loop step a sample across the reduced raster, PQ and HLG
     - outputs match the model, and the last frames are within one code of the reference
       on 99% of their pixels. The same run against a model built with the release 1.2
       horizontal loop fails
     - exists
   * - latency_full_size
     - full-length Verilator run at 1920 x 1080, co-timed inputs
     - D is within eight lines and the same on every channel, rates as stated
     - exists, outside CI

Host-link tests
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Checks
     - Status
   * - malformed_descriptors
     - bad sync, bad header check, length over the type's maximum, wrong length for the
       type, bad payload check, unknown type or queue, descriptor words out of rule
     - each failed packet dropped, counted and answered as the host link section says,
       the following packet answered, nothing committed
     - exists
   * - truncated_upload_traffic
     - a 1032-word upload cut after 200 words, followed by 90 register requests
     - every request answered, the table not committed
     - exists
   * - truncated_upload_single_read
     - a 1032-word upload cut after 200 words, followed by one register read and nothing
       else
     - the read is answered after RX_TIMEOUT, the upload fails with cause 3
     - exists
   * - range_table_bounds
     - uploads with abs(phi) = 193 at one entry, and with phi = 1 at d = 577
     - each load broken and its commit rejected, the live table unchanged
     - exists
   * - range_slope_upload, range_slope_registers
     - range tables that keep the other rules of the range table bounds and rise by 8
       once, over the curve queue and by register, and one that falls by 8 once
     - each load that rises by 8 broken from that entry and its commit rejected, the live
       table and the picture unchanged, then the fall of 8 and the steepest tables that
       the rule accepts taken and shown
     - exists
   * - range_swap_before_frame, range_swap_mid_line, range_copy_bound_must_fail
     - a range commit landing just before a processing frame start, or in the middle of an
       active line
     - the live half flips at the next frame start with the swap pending, and the base
       layer takes the table at the frame start at which the swap stops pending, at least
       one frame later and within the frames of the 4,998-clock copy and two more,
       bit-exact to the model. A bound worked out from a copy of 1,000 clocks fails
     - exists
   * - tb_reg_cdc
     - unit testbench of one register crossing: target reset pulses of 1 to 40 ns at
       200 phases of a write, host reset pulses at 120 phases, a stopped target clock,
       a slow target
     - every write acts at most once and is answered once, and its planted fault fails
     - exists
   * - tb_host_link
     - unit testbench of the host link through a bridge model: failed packets, uploads,
       load and commit rules, a read behind a truncated upload, interrupts, statistics
       with a stalling bridge, range bounds, proc and host resets in a copy, domain reset
     - as the host-link README states, and its planted faults fail
     - exists
   * - bridge_pins
     - bridge traffic in both directions with turnarounds
     - pin-level bus rules of the bridge, no contention, every word taken once
     - exists
   * - interrupts
     - causes raised from every domain, cleared in every order, one cause raised in the
       clock of a clear
     - one interrupt packet per arming, none lost, none with an empty bitmap
     - exists
   * - i2c_no_acknowledge
     - an I2C command to an address that no device answers
     - I2C_STATUS shows no acknowledge and the master returns to idle
     - exists

Reset tests
~~~~~~~~~~~

Every domain's reset is tested alone, in mid-traffic (video running on all channels,
register requests in flight and an upload in progress), followed by a register access
in the first cycle after the reset ends.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Checks
     - Status
   * - reset_vin0 to reset_vin3
     - DOMAIN_RESET bit of one input, in mid-frame (CI runs vin0 and vin3, one with
       each PLL phase)
     - only that output black, recovery within two frames, no shift, VIN registers at
       their reset values
     - exists
   * - reset_proc
     - DOMAIN_RESET bit 0 in mid-frame, with an upload's commit pending
     - outputs black, the pending swap and partial load discarded, the live tables
       kept, every channel recovers with the same latency
     - exists
   * - reset_vout
     - DOMAIN_RESET bit 1 in mid-frame
     - outputs return aligned to the reference with the same latency, locks kept
     - exists
   * - reset_sdram
     - DOMAIN_RESET bit 2 during row transfers
     - base valid cleared on every channel, global curve until a new base is written,
       video uninterrupted
     - exists
   * - reset_host
     - reset of the host domain during register traffic and a curve-queue copy
     - video and live tables unchanged, DOMAIN_RESET released, the partial load
       discarded
     - exists
   * - first_access_after_reset
     - a register access in the first cycle after each of the resets above ends
     - answered with outcome 0 or 3, and outcome 2 never for an access that did not act
     - exists for vin and proc inside reset_vin0, reset_vin3 and reset_proc, and as
       first_access_after_reset_vout, first_access_after_reset_sdram and
       first_access_after_reset_host
   * - table_parity_resets
     - host, proc and sdram resets each alone after an odd number of commits on one
       channel
     - every channel keeps the table of its last performed swap, the other channels'
       video unchanged
     - exists
   * - proc_reset_during_copy_entries, proc_reset_during_copy_commit,
       proc_reset_during_copy_after
     - a proc reset during the entry writes, between commit and frame start, and
       after the frame start
     - the last acknowledged table stays live, the status descriptor gives result 4,
       4 and 0 as the resets section says, with the right live half
     - exists
   * - vin_register_near_timeout
     - a VIN_CONTROL write while that input's clock is pulled, with the clock returning
       about when the request is cut off
     - answered exactly once, acts at most once
     - exists

The protocol models' counterexamples are directed tests too. At unit level,
tb_reg_cdc sweeps the reset phases of C1 to C4 and tb_host_link runs C5, C5 with a
reset and C6, and both exist. At the top level they are host_reset_then_write (C1),
proc_reset_read_in_flight (C2), proc_reset_every_phase (C3),
vin0_reset_write_in_flight (C4), upload_with_register_writes (C5),
upload_with_register_writes_reset (C5 with reset) and host_reset_during_copy (C6), all
existing, with the stimulus and checks that the formal README gives.

SDRAM tests
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Checks
     - Status
   * - refresh_contention
     - grants withheld from each reader restart until all eight ports request, on a
       raster of 128 active samples a line, so that the round after the writers'
       third rows serves a base-layer writer last, over ten frames
     - round-robin order, a writer served last in a round with a refresh inside it,
       SDRAM model contents match the model's base layers, no deadline miss,
       SDRAM_MAX_WAIT within the worst-case wait
     - exists
   * - row_handshake_cool_down
     - grants withheld so that row transfers finish across a writer frame flag or a
       reader restart, one processing clock later at each try
     - some event falls between a transfer's done and the crossing's ready, every
       port still moves rows, base layers and pictures match the model afterwards
     - exists
   * - sdram_deadline_miss
     - the SDRAM model stalls one transfer past its deadline
     - SDRAM_MISSES counts it, port_error raised for a frame, base valid cleared
     - exists
   * - tb_sdram case_all_eight, case_reset, case_misses
     - unit testbench of the controller with its own SDRAM model
     - as the SDRAM README states
     - exists

Model, synthesis and flow
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test or run
     - Checks
     - Status
   * - model report, every case of tests/cases/cases.txt
     - 99% of pixels within one 10-bit code of the reference, misses listed, hue drift
       reported, R1 steps followed within the report's stated samples
     - exists
   * - model report on a corrupted table
     - the report fails
     - exists
   * - development sweep (make -C model report-sweep)
     - 99% within one code on every horizontal ramp of tests/cases/sweep.txt, misses
       listed
     - exists, 65 of 648 cases listed as misses on the release 1.2 model
   * - held-out ramp set (make -C model report-heldout)
     - 99% within one code on every case of tests/cases/heldout.txt, run once the fix
       of the horizontal residual is frozen
     - exists, not run
   * - ramp_sets.py --check on changed copies of both lists
     - the check fails
     - exists
   * - tb_base (cases r1_steps, r2_ramps), tb_linearize, tb_stats, tb_tone, tb_gamut
     - bit-exact unit outputs against the model's unit functions
     - exists
   * - make -C formal model, make -C formal planted
     - both protocol models pass, each planted bug is caught
     - exists
   * - make -C pins check
     - every pin legal, every bad table rejected
     - exists
   * - per-unit synthesis report (make -C flow units)
     - multipliers and block RAMs per unit against the resources section
     - exists
   * - netlist smoke test (make -C sim netlist-smoke)
     - the reduced-raster smoke test passes on the synthesized netlist
     - exists, outside CI
   * - four-state run of sim/, with its planted-unknown run
     - a short Icarus run shows no unknown value on any control output after reset,
       and the planted run fails
     - exists
   * - coverage (make -C tb coverage)
     - the testbench covers 90% of the RTL's lines
     - exists
   * - planted faults of tools/faults
     - every fault drawn into a copy of the design, the constraints or the flow settings
       is caught by the check its row names
     - exists
   * - routed runs on four seeds
     - every clock meets setup and hold on the committed seed and on one of three
       others, the loop slack on its own line, every crossing within its bound, the
       floorplan counts against the routed utilization
     - exists (make -C flow seeds), outside CI
