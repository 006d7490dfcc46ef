# Top-level testbench

The testbench runs `itm_top` in Verilator with its own models on every pin. Four video
sources send reduced-raster 4:2:2 frames with EAV, SAV, line numbers and CRC words on
their own 148.5 MHz clocks. An SDR SDRAM model sits on the SDRAM pins and a 245-style
bridge model on the USB pins, fed by a host model in C++ that speaks the packet format.
Each output is captured on its forwarded clock, parsed line by line, and every active
pair is compared with the bit-exact channel model (`model/itm_model.h`) for the input
frame it came from. The host programs the reduced raster through the link at start, as
the specification requires after every processing reset.

| File | Contents |
|---|---|
| `tb_top.sv` | clocks, reference pulse, video sources, device, output capture, models |
| `tb_tests.svh` | register map, host tasks, bring-up and every scenario |
| `sdram_model.sv` | 256 Mbit x16 SDR SDRAM with command and timing checks |
| `usb_bridge.sv` | bridge bus: RXF_N, TXE_N, read and write strobes, output enable |
| `tb_dpi.sv`, `tb_dpi.cpp` | DPI functions between the harness and the C++ side |
| `video_model.h`, `video_model.cpp` | sources, the testbench's own patterns, output checkers, SDRAM contents |
| `host_model.h`, `host_model.cpp` | packet framing, requests, answer and interrupt checks |
| `run_tests.py` | runs a set of scenarios in parallel, one line each and a summary |
| `coverage_report.py` | merges the coverage files and prints RTL line coverage |

## Running

```
make -C tb test                # both builds side by side, then the CI set, five minutes on four cores
make -C tb full                # CI set plus long runs, outside CI
make -C tb coverage            # line-coverage build, CI set, per-file report
make -C tb test SOURCE=head    # build from the last commit instead of the checkout
make -C tb init-wait           # sdram_miss_interrupt with the 200 us SDRAM power-up wait, both phases, outside CI (listed miss)
```

Builds go to `build/tb/` (or `BUILD_DIR=...`) and use at most four cores (`JOBS=...`). `SOURCE=head` extracts `rtl/` and
`model/` of `HEAD` (or of `COMMIT=...`) into `build/tb/head`, so files that are being
edited in the checkout do not enter the run. A single scenario runs as
`build/tb/phase0/Vtb_top +test=NAME` from the tree it was built from. Logs are in
`build/tb/logs/`. For a closer look, `+trace_pulses`, `+trace_sdram` and `+trace_grants`
print the reference pulses, SDRAM commands and arbitration rounds, and the environment
variable `TB_TRACE` prints SAV times and a map of the mismatching pairs. Two binaries
are built, with `SIM_PROC_PHASE` 0 and 1, and a third with line coverage. The objects of
the first are linked once more with a model library built with `-DITM_RELEASE_1_2_LOOP`
into `build/tb/release_1_2/Vtb_top`, which `make -C tb release-1.2-loop` runs alone.

## How a frame is judged

A source builds its lines in the layout of the output line in the video README: EAV in
words 0 to 3, line number in 4 and 5, CRC in 6 and 7, SAV in the last four blanking
words, then the active words Y0 Cb, Y1 Cr. Its position is a function of time
(sample = round((t - origin) / period)), so a stopped clock resumes at the place the
input would have reached. A co-timed source puts sample 0 of line 0 on the vin edge
nearest the reference pulse. Frame content cycles through seven model patterns (skin
texture, bars, hue chart, diagonal, highlights, near black, colour ramps), offset by
the channel number, so a frame or channel swap cannot match by accident. Channel 1 runs
HLG, channel 2 a contrast gain of 1.5 and a chroma gain of 1.5, channel 3 without local
contrast.

The output checker hunts for an EAV, then expects every word of every line at its
place: both code words with correct protection bits and V, the line number one higher
than the last, the CRC of each of Y and C, blanking words, and black active words in
vertical blanking. An output frame is the active pairs of lines V_START to
V_START + V_ACTIVE - 1. It is matched with the latest input frame whose first active
word left the source at least 100 samples before the output frame's first active word.
That choice is unique while the latency lies between 100 samples and one frame, and the
accept window keeps it near 1240 samples at the reduced raster.

Each output has its own `itm::Channel`. Every output frame is run through it with the
input frame, so statistics and the base layer carry from frame to frame exactly as in
the numerics document. In normal operation a frame must equal the model's locked frame
pair for pair, and a black frame is a mismatch. Around a disturbance (bring-up, a pulled
input, a reset) the scenario relaxes that output. A relaxed frame may then be any of
locked, locked with an SDRAM error, or unlocked, and a frame that matches none (a lock
lost in mid-frame) is skipped. The checker keeps every model state that is consistent
with what it has seen, and later strict frames decide between them. A scenario can also let a
relaxed frame be a locked frame that follows a loss between two frames
(`tb_checker_loss_between_frames`). The model has no such frame, so the checker runs an
unlocked frame just before it, which clears both valid flags without a black frame. The
kinds of every model state that matched a frame are kept (`tb_checker_kinds`), so a test
can require that a frame fits one kind and no other. A table upload that
the scenario expects to commit branches the states the same way, once per frame, until
the scenario settles it against the live half that CH_STATUS reports.

The checker also records the SAV position of the first active line in vout cycles from
the reference pulse, and the latency from each input frame to its output frame.

## Models

The SDRAM model checks every command against the -7 figures of the specification in
clocks (tRCD, tRP, tRAS, tRC, tRFC, tRRD, tWR, tMRD), that a refresh or mode register load
finds every bank idle, the order precharge all, eight refreshes, mode register 0x037,
that no row is activated before that, that refreshes keep within eight intervals of
7.81 us, and that the data bus is never driven from both ends (through the drive
enables of the device's data pads). Reads return beats CAS latency 3 after the READ,
driven 5.4 ns (tAC) after the edge from a forked process, because an intra-assignment
delay longer than the clock period took effect one period early in Verilator 5.046. A
precharge cuts a burst only in its own bank, and a READ that cuts a read burst lets its
last CAS latency beats through.

The bridge model gives a word to the FPGA at every edge where RD_N and RXF_N are both low,
and takes one at every edge where WR_N and TXE_N are both low. It drives the bus whenever
OE_N is low and flags RD_N without OE_N, WR_N with OE_N, contention, a written word with
byte enables other than 11, and usb_siwu_n or usb_reset_n low. `+usb_stall=P` deasserts
RXF_N and TXE_N in P percent of the clocks.

The host model frames requests with the CRC-16 of the interface document and checks every
packet from the FPGA: sync, header check, length rule of its type, payload check, a tag
that belongs to an open request, one answer per request, the echoed address (except on
outcome 5, whose own packet could not be trusted), and an interrupt bitmap that is never
empty. A request that a spoiled packet carries and that must be dropped silently fails
the run if it is answered. At the end every request that expects an answer must have
one.

## Tests

Every test ends with `PASS name` or `FAIL name: ...`, and `run_tests.py` ends with
`N passed, N failed`. Unless it says otherwise, a test brings the device up with four
co-timed inputs and compares every output frame strictly once all channels are locked.

| Test | Stimulus | Checks beyond the frame comparison |
|---|---|---|
| co_timed, co_timed_phase1 | both values of SIM_PROC_PHASE | one SAV position and one latency on all outputs, latency within eight full-size lines, SDRAM registers clean, every SDRAM port moving exactly one base layer in each frame it is measured over |
| proc_phase_parity | the two runs above | same SAV position and latency in both |
| output_parity | reference pulse moved by one vout cycle | same SAV position, REF_STATUS parity flipped, REF_REALIGNS one higher |
| offset_clocks | inputs at +100, -100, +60 and -35 ppm | one SAV position on all outputs |
| refresh_contention | 128 active samples a line (`+h_active=128`), ten frames with the grants withheld from each reader restart until all eight ports request | round-robin order in every all-eight round, every hold ending with all eight requesting, a round with a writer served last and one with a refresh inside it as well, SDRAM_MISSES 0, SDRAM_MAX_WAIT within 3445, both base-layer buffers against the model's stored base |
| pulled_input_clock_stop | vin1 clock stopped for 1.5 frames | other outputs unchanged, picture back within two frames, then strict again |
| pulled_input_clock_running | vin2 words blanked for 1.5 frames | as above |
| drifting_input | vin0 1.5% slow until unlocked, then co-timed again | only output 0 black, recovery within two frames |
| input_59_94 | vin3 drifting 9 proc clocks in 8 lines | never locked, never a picture |
| corrupted_timing_codes | single-bit and two-bit XYZ errors on SAV and EAV, codes missing for 2 lines, then for 10 | picture unchanged through the first three, VIN_CORRECTED and VIN_UNCORRECTABLE count each, the 10-line gap unlocks and recovers within two frames |
| malformed_descriptors | bad sync, header check, over-length, wrong length, payload check, unknown type, unknown queue, bad descriptor words | SCRATCH unchanged, answer or silence per kind, PKT_DROPPED and PKT_LAST_ERROR |
| truncated_upload_single_read | 1032-word upload cut after 200 words, one read | read answered, upload result 1, PKT_LAST_ERROR 3, nothing committed |
| truncated_upload_traffic | the same with 90 reads | every read answered |
| range_table_bounds | range uploads with abs(phi) = 1537 at d = 300, and phi = 1 at d = 577 | result 2, live half and pending bit unchanged |
| reset_vin0, reset_vin3 | DOMAIN_RESET of one input in mid-frame | first access after the release answered 0 or 3, VIN registers at reset values, recovery within two frames |
| reset_proc | DOMAIN_RESET bit 0 in mid-frame | first access answered 0 or 3, every output back within two frames, same SAV position and latency |
| reset_vout | DOMAIN_RESET bit 1 in mid-frame | lock lights stay on, same SAV position and latency |
| reset_sdram | DOMAIN_RESET bit 2 during row transfers | no output goes black, SDRAM registers clean afterwards |
| reset_host | host reset during an upload, with vin2 held in reset | DOMAIN_RESET released, vin2 recovers, channel 3 curve not swapped |
| proc_reset_during_copy_entries, _commit, _after | proc reset during the entry writes, between commit and frame start, after the swap | result 4, 4 or 0, 0 with D3 equal to the live half, picture follows the live table |
| table_parity_resets | one curve commit on channel 0, then sdram, proc and host resets in turn | the uploaded curve stays live and in the picture after each, the host reset with every output compared |
| vin0_reset_write_in_flight | VIN_CONTROL write, vin0 clock stopped in the clock its register port takes the request | the write answered 2, a read while stopped 3, the first read after the clock returns 0, recovery within two frames |
| vin_register_near_timeout | VIN_CONTROL write issued while vin0's clock is stopped, the clock back from 0.24 us before to 0.24 us after the moment the clock monitor cuts the request, in 40 ns steps | one answer each, 0 without a cut and 0 or 2 with one, at most one act at vin0's register port and one for an answer 0, VIN_CONTROL showing the write only if it acted after the last vin0 reset, both outcomes seen over the sweep, recovery within two frames |
| accept_window_edges | inputs 1 and 2 moved late from co-timed until their frame-start fills are 96 and 95 pairs, one pair inside and one outside the accept window | those fills at eight frame starts in a row, input 1 locked and input 2 searching at each, no entry to searching on input 1, light 1 on and light 2 off throughout, output 2 black, outputs 0, 1 and 3 compared |
| accept_window_upper_edge | 128 active samples a line (1024 pairs a frame), inputs 1 and 2 moved early until their frame-start fills are 880 and 881 pairs | as accept_window_edges |
| decoder_lock_edges, decoder_lock_edges_phase1 | both values of SIM_PROC_PHASE. The words of inputs 1 and 2 blanked for one frame and back after the EAV of lines V_START - 2 and V_START - 1 of one frame, so that the third SAV falls on the first active line of input 1 and on the line after it on input 2, then the moves of accept_window_edges on the same inputs | before and after the restarts one SAV position and a latency of 1230 samples on all outputs. Each decoder unlocked and locked again on the line of its third SAV, a frame flag on the first pair of input 1's acquiring frame, none on input 2's 480 pairs before its next frame, 512 pairs between the first two flags, the first picture on both outputs from the frame after the acquiring one, CH_LOCK_EVENTS one higher, the co-timed fill again and a line length of 160 in VIN_STATUS. Then the checks of accept_window_edges, and the same SAV position and latency on both phases (decoder_lock_phase_parity) |
| sdram_deadline_miss | the controller's grants withheld for 8520 SDRAM clocks | SDRAM_MISSES equal to the transfers whose port_done came 7920 or more clocks after their request, SDRAM_STATUS bit 8 and IRQ_STATUS bit 8 set, port_error rising at the first passed deadline and still high after six frames, base valid clear on every channel, four frames compared strictly against the model without a base layer |
| host_reset_then_write (C1) | host-link reset, the host PLL's lock dropped for one host clock, one host clock after a CH_CONTRAST_GAIN write is issued, a second write waiting in the bridge | each write acting at most once at the proc port, the second answered 0 or 3 and acting exactly when answered 0, no access that no request asked for, every output compared throughout |
| proc_reset_read_in_flight (C2) | proc reset synchronizer input held for 1 or 2 proc clocks, 0 to 9 proc clocks after a CH_STATUS read is issued | answer 0 or 2, at most one act and one for an answer 0, the next read (V_TOTAL, once DOMAIN_READY bit 0 is back) answered 0 with 1125, pictures back within two frames of the registers being written again |
| proc_reset_every_phase (C3) | proc reset synchronizer input held for one proc clock, at 20 host-clock phases from about 9 before to 10 after the issue of a write, a CH_CONTROL read queued behind the write | write answered 0, 2 or 3 and acting once, at most once or never, the read answered with its own data, every proc access belonging to a request that was sent, recovery as in C2 |
| upload_with_register_writes (C5) | writes to entries 0, 5 and 1023 of channel 0's curve and a commit, sent right behind a curve upload | each answered 4 before the upload's status, upload result 0 with the new live half in D3 and CH_STATUS, exactly 1024 entry writes in order at the proc port, picture following the uploaded curve |
| upload_with_register_writes_reset (C5 with reset) | proc reset for 1 us after 300 entries of a copy, then a write of the next entry and a commit | upload result 4, both writes answered 4, live half unchanged with no swap pending, recovery as in C2 |
| host_reset_during_copy (C6) | host reset for 1 us after 300 entries of a copy, then a write of the next entry and a commit | both answered 4, live half unchanged with no swap pending, every output compared throughout |
| force_black | CH_CONTROL bit 3 set on channel 1, then cleared, each write reaching the proc port in the output's vertical blanking | black pairs from the output unit's next frame flag on and the picture from the flag after the clear, both compared with the model, which goes on computing statistics and base layer while black. CH_STATUS locked with base and statistics valid while black, the SDRAM holding the model's base of the last black frame, the other outputs never black, one SAV position and latency |
| force_black_mid_frame | the same with each write reaching the proc port in the middle of the output's active lines | as force_black, so the frame in which the write lands must stay as it was |
| channel_enable | CH_CONTROL bit 0 cleared on locked channel 1 and set again four frames later, each write reaching the proc port in the output's vertical blanking | the output frame before the unit's next frame flag a picture and every frame from it black, CH_STATUS lost and light 1 off while disabled with the other lights on, picture back within two frames of the enable and then strict, CH_LOCK_EVENTS one higher, base and statistics valid again, the other outputs never black or skipped, one SAV position and latency |
| row_handshake_cool_down | the controller's grants withheld for about 600 proc clocks before channel 0's writer frame flag and 880 before its reader restart, released so that channel 0's transfer is done from 10 clocks before to 1 after the event, one clock later at each of 12 tries | at least one writer frame flag and one reader restart on any channel while its crossing is between done and ready, then every output strict, base valid on every channel, both SDRAM buffers against the model, SDRAM_MISSES 0 |
| first_access_after_reset_vout, first_access_after_reset_sdram | a read of REF_REALIGNS or SDRAM_MAX_WAIT with a read of REF_STATUS or SDRAM_STATUS queued behind it, and the domain's reset synchronizer input held for one clock at 16 host clocks from 6 before to 9 after the first read's issue, each try 1 us after a reference pulse | both reads answered 0, 2 or 3 with at most one act, one act for 0 and none for 3, no access while the domain is in reset, data of the register as it was when the read acted (0 after the release), a request still held in the first clock after the release answered 2 and never acting after it, at least one such try and one read acting after a release, then every output compared, same SAV position and latency, SDRAM registers clean |
| first_access_after_reset_host | host reset during a curve copy on channel 3 (forced for 1 us), then during a vout read in flight (host PLL lock dropped for one host clock), a write and a read of SCRATCH and reads of REF_REALIGNS, SDRAM_STATUS, CH_CONTROL and DOMAIN_RESET queued in the bridge during each reset | a word waiting at the bridge in the first host clock after the release, no bridge read in reset, the host requests answered 0 and SCRATCH reading the new write, the target reads answered 0 with their values (one act) or 3 (none), the cut read and upload never answered, channel 3's curve not swapped, every output compared throughout |
| interrupts | lock changes with IRQ_MASK set | one packet per arming, none after a clear with no cause, one for a pulled input with its bit |
| i2c_no_acknowledge | I2C write and read to an absent device | busy clears, no-acknowledge bit set |
| bridge_pins | bring-up | usb_siwu_n and usb_reset_n never low after reset_n |
| rolloff_enable_alone (R17) | 128 x 32 active (`+h_active=128 +v_active=32 +v_total=40`), CH_CONTROL bit 4 set with every other register at reset, PQ on channels 0 and 2, HLG on 1 and 3, local contrast off on 2 and 3, an 8 x 8 white block on dark grey at a different place on each channel | the knee at -3072 and the peak at 0, a pixel whose base and log luminance both equal the peak, its Y' within one code of the grey code of CH_TARGET_PEAK (2355) with PQ and of 2292 with HLG, and with PQ the aim at 2355 and the frame identical to the model's with the roll-off off |
| rolloff_dark_edge (R18) | code 65 blocks of 2, 4 and 8 pixels and a dark band in white, CH_CONTRAST_GAIN 0x200, widths 1/8 and 4 stops, ceilings 1,000 cd/m2 and the transfer's peak | the model's darkest level more than 2^15 below S on every channel, every code 65 pixel shown at code 64 or 65 |
| rolloff_ceiling_above_transfer (R19) | grey ramps from codes 650 to 720 up to white, CH_OUTPUT_PEAK 0x7FFF and 6000 (PQ), 4404 and 5757 (HLG), CH_KNEE_MAX -3072, targets above the ceiling | the ceiling equal to the transfer's peak, Y' never falling along any row, at least four columns whose level before the roll-off lies above P, and those columns showing at least two codes |
| rolloff_write_window (R20) | CH_OUTPUT_PEAK, CH_CONTROL bit 4, bit 1 and CH_ROLLOFF_WIDTH written so that they reach the proc port between the tone and gamut frame flags, and CH_OUTPUT_PEAK and bit 4 in the middle of the active lines, on every channel | each write landing where it was aimed, every frame compared, SAV position and latency |
| rolloff_saturated_highlight (R21) | a chart of saturated colours in groups of five pixels beside white, so one pair of each group holds both, ceilings of 143, 203, 600 and 1,000 cd/m2, chroma gains up to 0x700 | no encoded component at the gamut unit's output above E'(P) of the frame, no Y' at the pins above 64 + rnd(224256 E'(P), 24), none in the model either, and the model's largest component within two of E'(P) |
| rolloff_limits | CH_OUTPUT_PEAK at -2048 and 5757, a target above the ceiling, 4 stops of width under a 600 cd/m2 ceiling, then out-of-range writes in traffic | VERSION 0x00010100, the read-back of six CH_OUTPUT_PEAK, five CH_ROLLOFF_WIDTH and one CH_CONTROL write (saturated, bits 31:16 and the unused bits ignored), every frame compared |
| rolloff_input_return | input 1's clock stopped and input 2's words blanked for 1.5 frames, roll-off on with ceilings of 400 and 600 cd/m2 | picture back within two frames, the first picture after the return the model's first locked frame (global curve, no statistics, no base) with pixels rolled off, the next one a full frame |
| rolloff_proc_reset | DOMAIN_RESET bit 0 in mid-frame with the roll-off on, then a reset of one proc clock at 14 host-clock phases from 6 before to 7 after the issue of a read of CH_OUTPUT_PEAK, a read of CH_ROLLOFF_WIDTH queued behind | as first_access_after_reset with the reset values 0x167D and 3 after the release, then CH_CONTROL 0x5, CH_OUTPUT_PEAK 0x167D, CH_ROLLOFF_WIDTH 3 and CH_ROLLOFF_COUNT 0 on every channel, recovery as in C2 |
| rolloff_count | the default patterns with a different ceiling, width and target on each channel, channel 3 with the roll-off off for the first four rounds | in each of eight rounds one channel's read reaching the proc port 40 proc clocks after a tone frame flag, after the count is taken (300 in the last four rounds) and the other three right behind it, every CH_ROLLOFF_COUNT equal to the model's count of the frame that flag ended, 0 with the roll-off off |
| curve_upload_model | a curve steepened by a quarter and the range table halved uploaded over the curve queue to channel 0 (roll-off on), the raised curve and the halved range table to channel 1 (roll-off off) | each upload result 0 with the new live half, and every frame of every output compared with the model given the same tables |
| range_contraction_upload | over the curve queue to channel 1, the default range table with phi(0) = 1 and with entry 1025 (d = 1) at 8, then the default halved with entry 1025 at 7 | each broken table answered result 2 with the old live half in D3, CH_STATUS showing that half with no swap pending, the picture still the model's with the old table, the good table answered 0 with the new live half and shown from its swap on |
| range_contraction_registers | the same two broken tables written entry by entry through CH_RANGE of channel 2, then the default raised by half and held to 8 abs(d) - 1, which breaks the rise rule, then that table held to the rise rule as well, from entry 0 | every entry before the one that breaks a rule (1024, 1025, then 978) answered 0, that entry and every later one 4, CH_TABLE_COMMIT answered 4, live half and picture unchanged, the good load committed with outcome 0, its swap no longer pending within the bound of the copy, and the table shown |
| flat_after_edge | 64 x 64 active (`+v_active=64 +v_total=72`), a block 0.4 or 1 stop off a flat area and one 1 to 3 codes off it, both over the top eight rows, the tone slope at 3000 or 3072 on every channel | a slope of at least 3000 on every channel and every frame equal to the model |
| steep_flat_tables | tables written by the generator at build time: curve gain 2.0 and range table a = 7/8, sigma 0.5 stop to channel 0 (roll-off on, 1,000 cd/m2), curve gain 0.5 and a = 1/2, sigma 1.5 stops to channel 3 (roll-off off) | each upload answered 0 with the new live half, each output following its new tables, four more frames of every output compared |
| range_slope_upload | over the curve queue to channel 1, the default raised by 3 for d from 40 to 80 (a rise of 8 at d = 40), the default raised by half and 8 abs(d) - 1 up to d = 7, then the default lowered by 5 for d from 166 to 250 (a fall of 8 at d = 166) to channel 0 and the raised table held to the rise rule to channel 1 | the three tables that rise by 8 as in range_contraction_upload, the fall of 8 and the held table each answered 0 with the new live half and shown |
| range_slope_registers | the table with a rise of 8 at d = 40 written through CH_RANGE of channel 2 to 30 entries past it, then the default with 7 abs(d) up to d = 7 from entry 0 | as range_contraction_registers, the first entry answered 4 being 1064 |
| horizontal_ramp | grey ramps across the 64 active samples: codes 480 to 510 with PQ on channel 0, 480 to 520, 500 to 540 and 600 to 650 with HLG on channels 1 to 3 | every frame equal to the model, and 99% of the pixels of the last frame of each output, shown and of the model, within one code of the reference |
| range_swap_before_frame, range_swap_mid_line | a range table uploaded without its commit to channel 1 or 2, then CH_TABLE_COMMIT landing at the proc port 1 to 16 proc clocks before a processing frame start or in the middle of an active line in the middle of the frame, CH_STATUS read 200 proc clocks after each frame start | the commit landing where it was aimed, the live half flipped with the swap pending at the first frame start after it, the pending bit clear from a frame start at least two after it and within the bound of the copy, the model's frame that took the commit being the one whose base began at that frame start, and the picture following the new table |
| sdram_miss_interrupt | power-up and a reset_n pulse with no video, IRQ_STATUS read before any write, an sdram reset with no traffic and one in mid-traffic, the grants withheld for 8520 SDRAM clocks, IRQ_STATUS bit 8 cleared, the grants withheld again inside the error hold, then an sdram reset inside the hold | IRQ_STATUS bit 8, SDRAM_MISSES and SDRAM_STATUS bit 8 clear after power-up, the pulse and each sdram reset, bit 8 set by each stall, SDRAM_MISSES equal to the late transfers of both stalls, port_error held across the second stall with no new rise |
| loss_in_blanking | 128 x 16 active in 160 x 30 lines with V_START 8 (`+h_active=128 +v_total=30 +v_start=8`), local contrast on every channel, input 3 without the near_black pattern, VIN_CONTROL of input 3 at 0x01, the SAV of blanking line 1 of input 3 replaced by blanking words, then of each line up to 7, a few frames apart | the decoder and the channel unlocked and CH_LOCK_EVENTS one higher for each loss, the first output frame whose flag finds channel 3 locked again matching only the model's global-curve frame and the next only a fully processed one, every frame of outputs 0 to 2 fully processed |
| horizontal_ramp_release_1_2_must_fail | horizontal_ramp against the model built with the release 1.2 horizontal loop (`build/tb/release_1_2`) | must fail with frames that differ from the model |
| range_copy_bound_must_fail | range_slope_registers with `+range_copy_clocks=1000`, which shortens the copy that the swap waits for to a bound of 4 frames | must fail with the range swap still pending |
| checker_must_fail | model output changed in one pair | must fail with a picture mismatch |
| line_numbers_must_fail | checker expects every line number one higher | must fail on a line number |
| answer_address_must_fail | host expects every answer address one higher | must fail on an answer address |
| sdram_trcd_must_fail | SDRAM model requires tRCD of 4 clocks | must fail on that check |
| sdram_read_early_must_fail | read data driven 3 ns after the edge | must fail with a picture mismatch |
| sdram_count_must_fail | SDRAM model leaves the first beat of every frame of port 0 out of its count (`+sdram_drop_beat`) | must fail on the beat count of port 0 |
| NAME_must_fail for the 38 tests named in `WRONG_EXPECTATION` of `run_tests.py` | the test with `+expect_wrong`, which turns one of its expectations wrong | must fail on that check, whose message `run_tests.py` looks for |

`make -C tb full` adds `co_timed_stalls` (30% bridge stalls over 30 frames),
`latency_full_size` (the co-timed run at 2200 x 1125 for three compared frames, about
half an hour) and `sdram_deadline_miss_hold`. That one is sdram_deadline_miss followed
by the whole error hold, about three minutes. port_error must fall 2,227,500 clocks
(within -2 and +4) after the last passed deadline, every base valid must return, and the
outputs are compared strictly again.

The SDRAM bytes that `co_timed` prints are counted by port. A port is a bank and a
direction, and its frame begins with its burst to quarter row 0. Each port is counted over
as many whole frames as the rate window, from the frame under way when output 0's window
opens, and each of those frames must move exactly H_ACTIVE / 4 x V_ACTIVE / 4 beats. At
b9b28b2 the bytes were counted between two frame ends of output 0, and
`latency_full_size` printed 2,073,598. A run with every burst logged showed that window
opening and closing inside the burst of quarter row 0 of channel 0's reader (port 1,
bank 0, SDRAM rows 0 and 512), and since the testbench's SDRAM clock (half period
3741.115 ps) slides 2.47 ns a frame late against the video clocks, the model counted
column 99 of that burst 0.12 ns before the window opened at 99,949,012.68 ns and 2.35 ns
after it closed at 116,615,677.53 ns. Every burst of that run moved 480 beats and every
port frame its 270 rows in order, so no beat was lost or repeated in the RTL and no
output frame was affected. At 3af721b (release 1.0, latency 1216) the same logging put
the window 94 ns earlier in the same burst, 3.1 ns after the edge of column 86, so the
slide kept every beat on its side. Counted by port on top of b9b28b2, the case prints
2,073,600 with every other line of its log unchanged, and `sdram_count_must_fail` fails
with 63 beats where 64 are due in each frame of port 0.

In the accept-window test the fill at a frame start falls by one pair for every two
samples of delay while active pairs arrive, and stays level through horizontal
blanking, where it is a whole number of lines (32 pairs at the reduced raster). From
each input's co-timed fill the test steps up to the end of its level and then down whole
lines to the level of 96, whose last sample is the latest input that still locks. With
a co-timed fill of 223 that is 638 samples late for fill 96 and 640 for fill 95. The
fills it then reads must be exactly these, so a wrong offset fails the test instead of
testing the wrong thing.

In the force-black tests the model takes the new CH_CONTROL at the first frame flag of
channel 1's output unit after the write reaches the proc port, because the output unit
is where force black is used. Each write is issued so that it lands either in the
output's vertical blanking (lines 16 to 23 after the flag) or in the middle of its
active lines, and a write landing outside the window it aims at fails the test.

The upper edge needs a frame of more than 881 active pairs, so that test runs with 128
active samples a line. Moving an input early raises its fill by one pair every two
samples while its active pairs arrive, and not at all across horizontal blanking. A
co-timed input with a fill of 415 is in the middle of a line, so a fill of 880 is 465
pairs and seven blankings of 32 samples away, 1154 samples early, and 881 is 1156.

decoder_lock_edges restarts inputs 1 and 2 without moving them. Their words are blanked
for one frame, so the decoder unlocks after the four bridged lines that VIN_CONTROL
allows at reset. The words come back at sample 8 of line V_START - 2 on input 1 and of
V_START - 1 on input 2, after that line's EAV, line number and CRC, so the first code
the decoder sees is that line's SAV and the third is on line V_START or V_START + 1.
The lock state machine arms the FIFO's writer only once it has seen the codes locked,
which is after the first pair of the acquiring frame, so the writer starts at the next
frame on both inputs and their outputs cannot tell the two cases apart. The test
therefore reads the frame flag and the pairs where the FIFO takes them, and at the pins
it requires the first picture to come from the frame after the acquiring one, with the
fill that the input had before. Under `+expect_wrong` each input is judged by the rule
of the other, the first picture is expected from the acquiring frame, the inside input
of the accept window is expected to stay searching, and every figure that the test
compares is expected one higher, so each of its checks fails in that run.

In refresh_contention the grants are withheld (`grant_take` forced low) from each
reader restart until all eight ports request, and released four SDRAM clocks later. At
128 active samples the writers' last-row requests rise 148 SDRAM clocks after the
readers' first, and the last transfers before the restart are the writers' third rows,
so the round starts after port 6 and runs 1, 3, 5, 7, 0, 2, 4, 6 with port 6 (writer 3)
last. A frame of 3456 SDRAM clocks moves the refresh tick 324 clocks against the round
each frame (modulo 1044), so the test's ten frames put it at ten phases no more than
180 clocks apart, and at least one falls in the 253 clocks between the all-eight clock
and the round's last grant (bursts of 32 words start 33 clocks apart).

Without the hold no round at a frame end serves a writer last. The readers are served
1, 3, 5, 7 from their restart, port 7 asks for its next row 53 clocks after its burst
starts, and by then port 1's second burst has begun, so all eight request together
only after port 1 and the round ends on it. The engine takes its next grant during the
running burst, so the test accepts as the first port of a round any round-robin
successor of the last burst's port among the requests of a clock since that burst, and
requires the other seven in slot order after it.

In row_handshake_cool_down the transfer's done is the proc-side `done` of channel 0's
crossing, and a frame event falls in the cool-down when the crossing has no transfer
waiting and `ready` is still low, because its busy and acknowledge levels have not yet
read low.
The first try of each kind releases the grants 300 proc clocks before the event and
measures when channel 0's done follows (35 clocks for the writer and 21 for the reader
at 64 active samples). The holds stay far below the deadline, so nothing counts as a miss,
but reader rows can arrive after their line starts, and the outputs are relaxed until
the tries are over.

A fresh register request cannot reach a target in the first clock after the target's
reset ends, because the target's ready must first cross to the host and the request
back. What the target can see in that clock is a request held from before the reset.
The vout and sdram tests therefore sweep the reset across the first read's issue, so
that some tries leave the request held at the release, and the read queued behind it
is the first fresh access. At a host reset the port is the bridge, and requests queued
in the bridge during the reset leave a word waiting there in the first clock after it.

## Roll-off tests

The tone unit latches the transfer, local contrast and roll-off bits of CH_CONTROL and
the other picture registers at its frame flag (`base_bus.r.frame` in `itm_channel`), and
the gamut unit loads the roll-off settings from the tone unit's copy at its own flag, 29
proc clocks later. The model latches once per frame, so the roll-off tests set
`follow_writes`, and every write to a channel register seen at the proc port then
reaches that channel's model at the next tone frame flag (`tone_watch`). Enable and
force black still go at the output unit's flag, as in the force-black tests. A register
word reaches the model as the register file stores it (`stored_control`,
`stored_output_peak` and `stored_rolloff_width` of the model), and a processing reset
returns the model's registers to their reset values. The checker keeps the last matched
frame with the model's state before it, so a test can read its settings and pixels, run
it again with another CH_CONTROL, or read the model's roll-off count.

Three of the testbench's own patterns (`test_pattern` in `video_model.cpp`) serve the
roll-off tests, and each pair of them carries the rounded mean of its two pixels' chroma:

- `peak_block` is an 8 x 8 white block on grey 4 to 6 stops darker. The block covers two
  by two quarter samples, so its middle 4 x 4 pixels get a base exactly at white, and the
  step is larger than the 2.6 stops beyond which the range table is zero, so no residual
  crosses it. At 128 x 32 active the highlight share of 1311/65536 is 81 pixels, more
  than the block's 64, so the knee falls to CH_KNEE_MIN (-3072), three stops under the
  peak, where the default curve is exactly linear.
- `dark_notches` has code 65 blocks of 2, 4 and 8 pixels and a dark band in white. The
  smallest blocks give the deepest levels, from -44,762 to -46,169 at a contrast gain
  of 2 in the run below.
- `saturated_pairs` has eight groups of eight pixels (red, green, blue, cyan, magenta,
  yellow, orange, white), five of the colour and three white, in four bands of level and
  saturation.

The expected code of rolloff_enable_alone comes from the numerics rather than from the
model's pixel. A white pixel given the gain G leaves the gain step as exactly the LF15
value of G, so a peak base shown at level T has the Y' code of a grey pixel of that LF15
value (`level_code`). The target is 2355 with PQ, where S is 4733, and 2292 with HLG,
held W/16 under the ceiling of 2356.

In rolloff_ceiling_above_transfer a hard clip at P would show every column whose level
before the roll-off lies above P at one code. The test therefore asserts that Y' never
falls from one column to the next on any row, and that those columns show at least two
codes.

rolloff_saturated_highlight reads the encoded components of the gamut unit
(`gamut_expansion.signal`, E'16 of both pixels of a pair) at every proc clock once the
settings have been in place for two frames, blanking pairs included, since the clamp of
the chroma limit applies to them too. E'(P) is the model's encode of a grey pixel at the
frame's LF15 ceiling. The bound at the pins is checked by the output checker on every
matched frame of every test, but only this test asserts it.

rolloff_count takes the model's counts just before a tone frame flag, when the output
checker has already judged the frame that the flag ends, and reads every channel's
register after the flag. A change of the checker's frame count during the reads fails
the test. A read reaches the proc port 0.366 us (27 proc clocks) after it is queued, so
each round measures where its first read landed and fails if that is more than nine
clocks from its aim.

rolloff_write_window measures the time from queueing a write to its arrival at the proc
port once, with the link idle, and then issues each write so that it arrives 14 proc
clocks after a tone frame flag (the last two aim at 24 and 4), or 640 proc clocks after
it, half-way down the active lines. A write that lands outside the window it aims at
fails the test. Under `+expect_wrong` the model takes each write at once, as if it acted
in the frame in which it lands.

## Range table and base-layer tests

A range table reaches the picture one frame after its swap, because the tone unit uses
the base that the previous frame stored. The checker's state that takes a range commit
therefore matches the swap frame whether or not the device took the table, and only the
strict frames after `tb_checker_settle` tell the two apart. Each of these tests compares
at least three frames after settling.

The testbench's pattern `edge_blocks` has a block of `block` stops (columns 8 to 23) and
one of `weak` codes off the flat area (columns 40 to 55), both over the top eight rows
of a flat area of `flat` stops. The step of the strong block lies inside the range
table's reach, so the residual that crosses its edges decays over the flat area to its
right and below it.

The two contraction tests send tables that break the third rule of the range table
bounds. phi(0) = 1 breaks it alone and holds the vertical residual on a flat area at 19/8
LOG16, and an entry 1025 of 8 breaks it and the rise rule. The channel under
test shows a block a stop under white with CH_KNEE_MAX at -1024, so its flat area lies a
stop above the knee, where the curve is linear and a base error reaches the output times
the slope. Before each upload the test runs the last input frame through the model for
three frames with the broken table live and requires that some pair changes, so that the
unchanged picture after the rejection does show that the live table is the old one. The
register test writes the first broken load to its end, so that its commit is refused for
the broken rule alone, and the second to 30 entries past the one that breaks it. It
requires every entry after the break to be answered 4 as well, which is how we read
"leaves the load broken until it restarts at entry 0". Writes go out 128 at a time
without waiting for each answer. Under `+expect_wrong` the offending entry is sent one
LOG16 inside the rule (0 at entry 1024, 7 at entry 1025), so the device takes the table
and the rejection that the test expects does not come. The register test's run then ends
after the first load, and steep_flat_tables' after its first table, to keep the time of
those runs down.

flat_after_edge aims the slope at its limit. With the roll-off on at 1,000 cd/m2, one
stop wide and the target at the ceiling, the aimed level is 3090, and CH_KNEE_MAX one
stop under the frame's peak gives den = 1024, so the slope is held at 3072. Channel 3
does this a stop lower, with the knee held at -2048 under a peak of -1024, and channel 2
has the roll-off off with a target of 3000, which it reaches. Each flat area lies at
least half a stop above its knee. In the horizontal passes a residual of 39 loop steps,
which a one-stop edge leaves, reaches zero in eleven samples. In the vertical pass it
falls by about a quarter a quarter row, so the weak block's residual dies out over the
14 quarter rows below it and the strong block's is still a few LOG16 in the last row.
Under `+expect_wrong` the model is first offered a table whose entries for abs(d) up to 7
are 8 abs(d) - 1, the slowest end of a decay that the contraction rule allows, and must
refuse it for the rise rule. It then takes 7 abs(d) there, the slowest that the rise
rule allows, which differs from the default only once a residual is under eight loop
steps.

The slope tests send tables that keep the three other rules of the range table bounds
and rise by 8 once. A single entry moved by a few LOG16 is seldom read by the loop, so
the table with a rise of 8 moves a run of 41 entries up by 3, and only the differences at
the two ends of the run change. A fall of any size is accepted, so a run of 85 entries
moved down by 5 from d = 166, a fall of 8, must be taken and shown. It lies where the
default falls, and a step of 1.5 stops (channel 0) reaches it, while the contraction
picture reaches the run at d = 40. The first entry that breaks a rule is worked out by
the testbench from the rules themselves (`range_rule_break` in `host_model.cpp`), not by
the model. Under `+expect_wrong` the first table rises by 7 at d = 40, so the device
takes it.

horizontal_ramp puts grey ramps of 30 to 50 codes across the 64 active samples, about one
loop step a sample, where the release 1.2 loop settled its two horizontal passes at
opposite ends of a band of fixed points. Besides the frame comparison it judges the last
matched frame of each output against the double-precision reference run for three frames
on the same input, as the model report does. The four ramps were chosen from the model
report (`build/model/itm_report` on each ramp as a 64 x 16 case with the registers of its
channel, model of a1af707 with and without `-DITM_RELEASE_1_2_LOOP`), as ramps that the
release 1.2 loop misses and the present one meets:

| Output | Ramp | Release 1.2 loop | Present loop |
|---|---|---|---|
| 0 (PQ) | codes 480 to 510 | 98.958% | 100.000% |
| 1 (HLG) | codes 480 to 520 | 81.250% | 100.000% |
| 2 (HLG, contrast 1.5) | codes 500 to 540 | 95.833% | 100.000% |
| 3 (HLG) | codes 600 to 650 | 88.542% | 100.000% |

With the release 1.2 RTL and the release 1.2 library (RTL of 52a619e and the present
testbench), every frame matched and 98.4, 71.8, 93.7 and 82.8% of the pixels of the last
frames were within one code. On the RTL of a1af707 every frame matches the model and
100.0% of the pixels of every output are within one code, while the release 1.2 library
(`horizontal_ramp_release_1_2_must_fail`) fails with four frames of every output that
differ from the model.

The swap tests upload a table without its commit and write CH_TABLE_COMMIT so that it
lands where it is aimed, from the lead of a CH_CONTROL write measured with the link idle.
The checker branches on the commit at every output frame, and the branch that survives
`tb_checker_settle` names the output frame whose base first used the new table. The
testbench records every processing frame start (`raster.frame` in `itm_top`) and maps
that output frame to the latest frame start before its first active word, which is
exact because the output follows the processing raster by less than a frame. Under
`+expect_wrong` the test expects the table to be used from the frame start at which the
live half flipped, as if the base layer needed no copy.

A range swap waits for the base layer's copy of the new half, 4,998 free clocks of its
causal pass. A free clock has no pair in it or in the two clocks before, so the 64 x 16
raster (160 x 24 total) has 16 x 46 + 8 x 80 = 1,376 of them a frame and the copy ends in
the fourth frame after the flip. Every test that commits a range table by register
therefore reads CH_STATUS once a frame until the swap is no longer pending, and fails
once ceil(4998 / free clocks) + 3 frames (7 here) have passed. On the RTL of a1af707
both swap tests see the live half flip at the first frame start after the commit and
the swap stop pending at the fifth, four frames after the flip, and the base takes the
new table at that fifth frame start. range_contraction_registers and range_slope_registers
read CH_STATUS just after each reference pulse, and both saw the swap clear at the sixth
read, one before the bound, which gives one frame for the flip, one for the base layer's
frame flag after the copy and one for the read's lag behind the reference pulse. `range_copy_bound_must_fail` runs range_slope_registers with the copy
taken as 1,000 clocks, a bound of 4 frames, and must fail on it. An upload over the curve
queue needs no such wait, because the queue answers only once the swap is no longer
pending.

The generated tables of steep_flat_tables are written by `tools/tables/gen_tables.py`
(`--phi A SIGMA_STOPS` and `--curve GAIN`) into `build/tb/tables/` when the binaries are
built, and each binary reads them from `tables/` beside its own folder. They are not
committed. A missing or malformed file is an error of the run.

## Results

At commit 616f8d7 (`make -C tb test SOURCE=head`), 33 of 34 pass. The CI set runs in
about a minute on four cores. With both builds side by side, `make -C tb test` took five
minutes on the loaded shared machine. Line coverage of
the RTL over the CI set (`make -C tb coverage`) was 95.3%, 2908 of 3051 lines, at
908eafb, before the last three tests were added. The lowest files are `reg_cdc.sv`
(76.9%), `const_mult.sv` (78.6%), `host_link.sv` (82.1%) and `sdram_regs.sv` (84.7%).

Two runs of the full set were made by hand at 7f38bca. `latency_full_size` passed: all
four outputs matched the model on eight 1920 x 1080 frames, D was 1240 samples (0.56 of
a line) on every channel, SAV came 91718 vout cycles after the reference pulse, the
longest gap between refreshes was 11.49 us, and the run took 28 minutes at 109 us of
simulated time per second. `co_timed_stalls` passed with 32 frames compared on each
output.

| Miss | Reason |
|---|---|
| force_black_mid_frame: the frame in which the write lands changes | A write of CH_CONTROL bit 3 blacks the output from the next pair on, so the frame in which it lands is half black after a set and half picture after a clear. The interface requires a picture register to act from the unit's next frame flag. The black select of the output unit takes force black without latching it at the frame flag. |
| refresh_contention: no round with a writer served last | With co-timed channels every all-eight round ends on the port whose burst came just before it, and at these rasters that is always a reader (rounds run 3, 5, 7, 0, 2, 4, 6, 1 after reader 1). Steering the arbiter through a hook upset the round instead, so the case of the design review's R6 is reached only by the SDRAM unit testbench. Order, contents, misses and the longest wait are checked. |

At commit 2d75dd0 (both builds made with `SOURCE=head COMMIT=2d75dd0`, then the CI set
with three jobs), 51 of 52 pass, refresh_contention being the listed miss. The nine
tests from vin_register_near_timeout to host_reset_during_copy all pass, and each of
their `_must_fail` runs fails on the check that its wrong expectation aims at. The CI
set grew from 34 to 52 runs and took 79 s on three cores. `sdram_deadline_miss_hold`
passed once by hand, at the RTL of a few commits earlier, in 165 s.

| Test | What the run showed |
|---|---|
| accept_window_edges | co-timed fills 224 (phase 1) and 223 (phase 0), inputs 640 and 642 samples late with phase 1, fills 96 and 95 at all eight frame starts |
| vin_register_near_timeout | the monitor cut the request 0.905 us after the clock stopped. Returns up to 0.785 us gave answer 0 with one act, 0.825 and 0.865 us gave answer 2 with one act (the monitor still reset vin0 after the clock was back, so VIN_CONTROL read 0x41), and from 0.905 us on answer 2 with no act |
| sdram_deadline_miss | all eight ports late, SDRAM_MISSES 8, none within two clocks of the deadline. In the long run port_error fell 2,227,502 clocks after the last passed deadline |
| host_reset_then_write | the first write never acted, the second was answered 0 and acted once |
| proc_reset_read_in_flight | with proc phase 1, phases 0 to 6 answered 2 (0 or 1 act) and 7 to 9 answered 0 (1 act), every next read 0 with 1125 |
| proc_reset_every_phase | the write issued 31 host clocks after its first word left the bridge. Resets before the issue gave 3 and no act, resets 0 to 8 clocks after it gave 2 with 0 or 1 act, the last gave 0 |
| upload_with_register_writes | the four register writes were answered 4 after all 1024 entries were copied and before the upload's status |
| upload_with_register_writes_reset, host_reset_during_copy | the copy stopped after entry 299, entry 300 and the commit answered 4 |

The force-black and first-access tests were added at 6f1b983. With the RTL and model
of 9478743 (both builds made with `SOURCE=head`, then the CI set with three jobs), 60
of 62 runs pass, refresh_contention and force_black_mid_frame being the listed misses,
and each of the five new `_must_fail` runs fails on its own check. The set took 93 s
on three cores with the machine at a load of 13. Planted fault F007 now goes to
force_black, which catches it: with the fault the forced output showed the picture in
every frame that should have been black (`output 1 frame after the set is X`).

Line coverage over the CI set (`make -C tb coverage`, RTL of 03c0937) was 94.5%, 3022
of 3197 lines. The lowest files are `const_mult.sv` (5.5%, 4 of 73 lines), `host_link.sv`
(84.6%) and `host_i2c.sv` (87.5%), and `reg_cdc.sv` is now at 100%.

| Test | What the run showed |
|---|---|
| force_black | both writes reached the proc port 17.4 lines after the output frame flag, frames P B B B around the set and B P P around the clear |
| force_black_mid_frame | both writes landed 6.4 lines after the flag. The frame of the set had 288 of 512 pairs black from row 7 on, and the frame of the clear had 289 pairs of picture from row 6 on, where the model keeps both frames as they were |
| first_access_after_reset_vout | the first read issued 32 host clocks after it was queued. Resets 6 to 1 clocks before the issue gave 3 and no act, resets 0 to 3 clocks after it left the request held at the release and gave 2 (no act for 0 and 1, an act before the reset for 2 and 3), 4 gave 2 after an act, 5 to 9 gave 0 with REF_REALIGNS 1. Every second read acted after the release and read 0 |
| first_access_after_reset_sdram | issue 34 host clocks after queueing. The request was held at the release for resets from 1 clock before to 2 after the issue, all answered 2. A reset 3 clocks after gave 2 after an act, later ones gave 0 with SDRAM_MAX_WAIT as in traffic (59 or 127), and every SDRAM_STATUS read after the release had bit 0 clear |
| first_access_after_reset_host | the first word was taken 3 host clocks after the forced reset ended and 2 after the lock-drop reset, and every queued request was answered 0 with its data. No bridge read in reset, channel 3's curve not swapped |

With the RTL and model of 6db7b6c (`make -C tb test SOURCE=head`, four jobs), all 68
runs and proc_phase_parity pass, and known_misses.txt is empty. refresh_contention now
reaches its case, and accept_window_upper_edge, channel_enable and
row_handshake_cool_down are new. Each of the four `_must_fail` runs fails on the check
its wrong expectation aims at. Run again at c48b50a, after the SDRAM arbiter was
rebuilt, 67 of 69 pass. The two misses are first_access_after_reset_vout and its
wrong-expectation run, which serializer_load_phase stops (listed), and the new tests
pass with both PLL phases.

| Test | What the run showed |
|---|---|
| refresh_contention | five all-eight rounds, each after reader 7's burst and each running 1, 3, 5, 7, 0, 2, 4, 6 with writer 6 last, two of them with a refresh inside. SDRAM_MAX_WAIT within 3445 and no miss |
| accept_window_upper_edge | co-timed fill 415 on both inputs, moved 1154 and 1156 samples early, fills 880 and 881 at all eight frame starts |
| channel_enable | both writes reached the proc port 17.4 lines after the output frame flag, frames P B B B B from the disable, picture back 1.28 frames after the enable |
| row_handshake_cool_down | channel 0's transfer done 35 proc clocks after the release for the writer and 21 for the reader. Writer frame flags fell in a cool-down 3 times on channel 0 and 2 on channel 1, reader restarts 2 times each on channels 0 and 1 |

The two coverage figures of `const_mult.sv` are both right for their RTL. The 78.6% of
908eafb was measured on the first version of the file, a plain tree of registered adds.
Since 3f92fa8 the tree's shape comes from constant functions (`digit_mask`,
`leaf_code`, `node_bound` and the rest), which Verilator evaluates at elaboration. It
still places a line point in each of their lines, and 69 of the 73 points are there,
so no simulation can reach them. Of the runtime lines, 144 and 168 to 170 are reached.
Line 171 (`sum <= right - left`) cannot be, because the leaves are ordered positive
first, so a node whose left half is all negative has a right half that is all negative
or absent. `coverage_report.py` counts the function lines like any other, which costs
the RTL total about two points.

Line coverage over the CI set (`make -C tb coverage`, RTL of 83f14dc, where the 46 runs
that must pass did) was 94.6%, 3083 of 3258 lines. The lowest files are `const_mult.sv`
(5.5%), `host_link.sv` (84.6%) and `host_i2c.sv` (87.5%). The crossing of the row
handshake is at 98.2% and the row writer, row reader and arbiter at 100%.

In the release run at 3af721b (`runs/release-1.0.md`) the CI set passed 69 of 69 and
the full set 72 of 72, and line coverage was 94.7%, 3114 of 3289 lines. `co_timed` now
prints the rates that the release reads. Each output's rate is its compared active pairs
over the processing clocks between two of its frame ends, counted as half the vout
clocks at its pin so that the netlist harness can run it too. The SDRAM bytes are the
model's unmasked data beats over the same window of output 0. At the CI raster they read
0.2667 pairs per processing clock (64 x 16 of 160 x 24) and 1,024 bytes a frame, and at
2200 x 1125 they read 0.8378 and 2,073,600.

The roll-off tests were first run on the roll-off RTL and model before they were
committed (`make -C tb test`, four jobs), where 88 of 89 runs and proc_phase_parity
passed. The ten new tests and their ten `_must_fail` runs took 73 s of run time
together, about 20 s of the set at four jobs, whose wall time the two time-limited
`_must_fail` runs of about 110 s still set. Every existing test kept its result, and each
new `_must_fail` run failed on the check that its wrong expectation aims at. The one
failure, rolloff_count, read the count before the tone unit had taken it under the
wording the interface had then. The interface now says that the count is taken when the
frame flag leaves the unit, 29 clocks after the flag where the unit latches its
registers, and the test reads 40 clocks after that flag. On the RTL of ebe8df6 with this
testbench all 89 runs and proc_phase_parity passed (latency 1230).

| Test | What the run showed |
|---|---|
| rolloff_enable_alone | with PQ the aim stayed at 2355 (slope 785) and the peak base showed at code 723, the code due, with no pair changed by the roll-off. With HLG the aim was 3090 (slope 1030) and the peak base showed at code 934, the code of 2292, with 44 and 32 pairs changed |
| rolloff_dark_edge | darkest levels -44,762 to -46,169, 43,022 to 47,928 below S, and 228 to 276 code 65 pixels a channel, all shown at 64 or 65 |
| rolloff_ceiling_above_transfer | 11 to 29 columns above P before the roll-off, shown over ranges of 6 to 21 codes between 910 and 936 under limits of 940 (PQ) and 939 (HLG), Y' never falling |
| rolloff_write_window | a write reached the proc port 0.427 us after it was queued. The window writes landed 12 to 14 proc clocks after the tone frame flag (the two others at 25 and 2), the mid-frame ones at 638 to 640, and every frame matched |
| rolloff_saturated_highlight | E'(P) of 35,702, 49,144, 45,631 and 65,474. The largest encoded component at the gamut output equalled E'(P) on every channel and none exceeded it, and no Y' at the pins exceeded its code (541, 721, 674, 939) |
| rolloff_input_return | both outputs ran B P P from the return. The first picture was the model's global-curve frame, with 464 and 232 pixels rolled off |
| rolloff_proc_reset | the first read issued 32 host clocks after it was queued. Resets 6 to 3 and 1 host clocks before the issue gave 3 with no act. At 2 before and from the issue on, the request was held at the release and answered 2, acting before the reset from 3 clocks after the issue on. Every width read acted after the release and read 3 |
| rolloff_count | in the first run, reads 9 or 10 proc clocks after the tone frame flag returned the frame before the last complete one (928 where the model counted 0, 5 for 248, 72 for 1024), since the count is taken 29 clocks after the flag. Reads at 40 and 300 clocks match the model on every channel |
| curve_upload_model | the four uploads answered result 0 with live half 1, and every frame matched the model with the uploaded tables |

The four base-layer tests were first run at 532a285 with the model, RTL and testbench
of the residual fix in the checkout, not yet committed (`make -C tb test`, four jobs).
The CI set passed 96 of 97 runs with proc_phase_parity, refresh_contention being the
listed miss, in 3 min 11 s on a machine at a load of 12. The four tests and their
`_must_fail` runs took 90 s of run time together (12, 25, 7 and 15 s, and 13, 9, 6 and
3 s), about 23 s of the set at four jobs, whose wall time the two time-limited
`_must_fail` runs of about 125 s still set. Each new `_must_fail` run failed on the
check that its wrong expectation aims at.

| Test | What the run showed |
|---|---|
| range_contraction_upload | live tables with phi(0) = 1 and with entry 1025 at 8 would have changed 191 and 242 of the 512 pairs. Both uploads answered result 2 with D3 0, CH_STATUS 0xdf0e after each, and the halved table answered 0 with live half 1 |
| range_contraction_registers | 131 and 228 pairs would have changed. The first entry answered 4 was 1024 and then 1025, with none answered 0 after it, both commits answered 4, and the good load went live (CH_STATUS 0xe02e). 2048 writes took 1050 us |
| flat_after_edge | slopes 3072, 3072, 3000 and 3072. In the last quarter row the base was at the flat level in the eight quarter columns away from the strong block and 1 to 7 LOG16 off it below the block |
| steep_flat_tables | the four uploads answered result 0 with live half 1, and every frame matched the model with the generated tables |

refresh_contention was moved to its grant hold on the RTL of 6e92ac4, where the vertical
pass had grown from 6 to 12 stages and no natural round served a writer last any more.
With the hold the CI set (`make -C tb test`, four jobs) passed 90 of 90, and
known_misses.txt is empty again. The clock figures above come from
`+test=refresh_contention +h_active=128 +trace_requests` on the same tree, with and
without `+no_hold`.

| Run | What it showed |
|---|---|
| refresh_contention | ten all-eight rounds, each after port 6 and each running 1, 3, 5, 7, 0, 2, 4, 6, three with a refresh inside. SDRAM_MAX_WAIT 272 and no miss |
| refresh_contention_must_fail | failed on `3 all-eight rounds served a writer last with a refresh inside` alone |
| `+no_hold` | ten rounds, each after port 1 and ending on it, so no writer served last |
| `+hold_limit=100` | every hold released before the writers requested, `all eight ports not requesting 100 clocks after 10 reader restarts`, and no writer served last |

decoder_lock_edges was first run on the RTL of fae841f, where the decoder loads its
line counts and flags a clock after the line start, and on that of aa1dace before it
(`make -C tb binaries`, the second with `SOURCE=head COMMIT=aa1dace`). Both gave the same figures on both phases, and
accept_window_edges, accept_window_upper_edge, co_timed and co_timed_phase1 kept theirs.
On fae841f the CI set passed 114 of 114 runs with both parity lines in 9 min 8 s at four
jobs, where the three new runs took 18, 16 and 15 s. A copy of the fae841f tree whose
decoder loads `first_line` from the unregistered `frame_start`, built apart as
`phase-planted` builds its copy, failed the test at the decoder and at the pins. On the
RTL of 653e162, whose decoder also takes `acquire` off the output position, the CI set of
the release 1.5 run passed 116 of 116 with the same figures on both phases.

| Run | What it showed |
|---|---|
| decoder_lock_edges, decoder_lock_edges_phase1 | SAV 1964 and latency 1230 on every output before and after the restarts. Input 1 locked on line 4 of frame 8 and flagged that line's first pair, input 2 locked on line 5 and sent 480 pairs before its first flag on line 4 of frame 9, and both had 512 pairs from the first flag to the next. Both first pictures were of frame 9, 1.43 and 1.38 frames after the words came back. Co-timed fills 223 (phase 0) and 224 (phase 1), the inputs moved 638 and 640 samples late with phase 0 and 640 and 642 with phase 1, fills 96 and 95 at all eight frame starts |
| decoder_lock_edges_must_fail | 18 failed checks, every check of the test failing once |
| first_line from `frame_start` | the words came back in frame 9, input 1 flagged first at frame 11 after 1024 pairs and input 2 not within two frames, and the first pictures were of frames 11 and 12 where 10 was due. 4 failed checks |

## Found while bringing the testbench up

- The first SDRAM model dropped a write beat when a precharge of another bank fell on it,
  and the last two beats of a read burst when the next READ cut it. Both showed as
  wrong base-layer columns at the right edge of the picture and were model faults.
- Before c828bdf, usb_reset_n was low for four host clocks after reset_n rose.
- At 8d614f8~1 every active pair was wrong after a vout reset alone while the SAV stayed
  in place. It passes at 55258f2.
- With the simulation PLL models, the controller read correctly with the read data driven
  3.9 to 13 ns after the edge and failed at 3.0 and 15 ns. The SDRAM README gives 4.0
  to 11.2 ns.
- The first proc_reset_read_in_flight forced DOMAIN_RESET's output and left the proc
  domain in reset for good, because a released variable keeps its forced value until it
  is next assigned. The proc reset pulses now force the input of the proc reset
  synchronizer, which is a continuous assignment.
- An access that the register port takes at the clock edge where a forced reset
  begins is recorded at the same time as the reset edge. The first-access tests count
  it as taken before the reset, which the interface allows with outcome 2.
- The co-timed fill differs by one pair between channels and between the two proc clock
  phases (223 or 224), so accept_window_edges takes the offset from each input's own
  co-timed fill rather than from a fixed figure.

## Not covered, and what was not run

- The host domain has no reset of its own at the pins, so `reset_host`,
  `table_parity_resets` and host_reset_during_copy force the output of its reset
  synchronizer, and host_reset_then_write drops the host PLL's lock for one host clock
  to get the shortest reset the synchronizer gives. Contention checks read the drive
  enables of the data pads, the grant-order check and sdram_deadline_miss read
  `port_req`, `port_done` and `port_error` inside the device, and
  `vin0_reset_write_in_flight` waits for vin0's `rq_valid` before it stops the clock.
  The counterexample tests and vin_register_near_timeout count accesses at the register
  target ports (`rq_valid`, `rq_write`, `rq_addr`, `rq_wdata`), take the issue time from
  the host side of the crossing (`host.crossing[d].u_cdc.request`) and the cut time from
  `vin_rst`. C2 and C3 force the input of the proc reset synchronizer, so the shortest
  proc reset they give is the pulse plus the synchronizer's three clocks, not one clock.
- An SDR SDRAM cannot hold a transfer back, so sdram_deadline_miss forces the engine's
  `grant_take` low for 8520 clocks. Every port then misses, not a single transfer, and
  the test counts the late transfers itself from the port signals.
- Register writes sent behind an upload reach the register queue only once the copy
  is done, because the receiver keeps the upload's packet until its commit. At the top
  level they therefore meet the curve queue while it commits and polls, and never
  between its entry writes. A write sent ahead of the upload is served and answered
  before the copy's first entry is issued, since register requests are served one at a
  time in arrival order. The case of a write arriving between entries therefore exists
  only in the message model.
- decoder_lock_edges reads `codes_locked`, `pair_valid` and `pair_frame` of inputs 1
  and 2 at the input unit (`video_in`), because the frame in which a decoder locks never
  reaches the pins.
- accept_window_edges and accept_window_upper_edge cover both edges of the accept
  window. The keep bounds are reached only by drifting_input, which checks that the
  channel leaves locked but not the fill at which it does.
- row_handshake_cool_down reads the crossing's `waiting`, `ready` and `done` inside each
  base layer, and forces the engine's `grant_take` low as sdram_deadline_miss does.
  refresh_contention forces it low too, from each reader restart until all eight ports
  request, because no round at a frame end serves a writer last without the hold.
- The C1 write in the first host clock after the release is at the pins a write whose
  nine words wait in the bridge during the reset, so it reaches the crossing after the
  receiver has taken and checked them.
- C4 is `vin0_reset_write_in_flight`, with the clock monitor's reset in place of
  DOMAIN_RESET, because the register bus serves one request at a time and a
  DOMAIN_RESET write can never overtake a request that is already in flight. For the
  same reason the first-access tests of vout and sdram force the input of the domain's
  reset synchronizer (`vout_reset.rst_in`, `sdram_reset.rst_in`) for one clock, and
  watch the host side's `request` of the crossing in the first clock after the release.
- The vout and sdram sweeps run without an upload, because a curve copy sharing the bus
  would move the first read's issue against the reset. In the host test the read and the
  upload are cut by separate resets, since a request sent behind an upload waits in the
  receiver until the copy is done.
- The force-black tests read the output unit's frame flag
  (`channel[1].path.video_out.frame_in`) and the proc register port. Force black and
  the enable are tested on channel 1 only. Force black runs with each PLL phase and the
  enable with phase 1, with its writes in vertical blanking only.
- The roll-off tests read inside the device: the tone unit's frame flag at its input
  (`base_bus.r.frame`) and the gamut unit's (`tone_raster.frame`) of every channel, the
  gamut unit's encoded components (`gamut_expansion.signal`) and the proc register port.
- CH_ROLLOFF_COUNT counts while a channel is searching or lost too, but the model does
  not model an unlocked frame and leaves its count at 0, so counts are compared only on
  locked channels.
- CH_OUTPUT_PEAK cannot hold a ceiling above the PQ peak, since 5757 is the top of its
  range. The PQ channels of rolloff_ceiling_above_transfer write 0x7FFF and 6000, which
  are stored as 5757, so only the HLG channels run with the register above the
  transfer's peak.
- loss_in_blanking takes the first locked frame after each loss from channel 3's lock
  state (`channel_locked`) at the output unit's frame flag (`video_out.frame_in`), and
  reads the decoder's `codes_locked` to see that the codes were lost.
- sdram_miss_interrupt forces `grant_take` low as sdram_deadline_miss does, and runs in
  the CI set with the testbench's shortened SDRAM power-up wait (SDRAM_INIT_CLOCKS 400).
  `make -C tb init-wait` builds the testbench with the controller's own 200 us
  (TB_DEFAULT_INIT_WAIT) on both processing phases and runs the case there, where it
  fails, a listed miss (README known issue 40). IRQ_STATUS bit 8 and SDRAM_MISSES read
  as in the CI set, and two other checks fail. The read of IRQ_STATUS right after the
  write of 0x7FF finds bit 9 (reference realigned) set: before the geometry registers
  are written, every reference pulse of the reduced raster finds the 1080p output
  counter away from its origin and realigns it, and with the longer wait a pulse falls
  between the write and the read. The SDRAM model reports the refresh more than eight
  intervals behind ten times, during the reset and the 200 us wait of each of the four
  re-initializations (the reset_n pulse and the three sdram resets), because it counts
  refreshes from the last mode register load. The resets table of the specification
  says the contents are lost while refresh stops, a rule that the model does not have.
  The other cases assume the SDRAM ready from the first frame. At the reduced raster
  200 us is about eight frames, where at 1080p it is 1.2% of one, and the sets' 400
  clocks (3 us) are about a tenth of a reduced frame. Run once each with the 200 us
  wait, `co_timed` failed on its compared frames and per-frame SDRAM beat counts and
  `sdram_deadline_miss` on output pictures from input frame 3; neither was studied
  further.
- `make -C tb full` and the netlist smoke test run in the release, not in CI. The reduced
  raster is 160 x 24 with 64 x 16 active, which keeps every frame to about 26 us of
  simulated time.
