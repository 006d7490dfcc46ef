# Base layer

The base layer unit filters each frame's log luminance with the edge-preserving
recursion, keeps the result at quarter resolution in SDRAM, and hands the tone unit
the previous frame's layer upsampled to every pixel. The arithmetic is the one in the
numerics document, section Base layer, and the unit testbench holds the RTL to the
bit-exact model word for word and pixel for pixel.

## Data path

A pair of LOG16 values enters every processing clock. Both horizontal passes run on
its fine mean z = (logy0 + logy1 + 1) >>> 1 in LOG16, and the pair sum goes into the
line store beside the residual. The causal pass (`base_recursion`, instance `u_causal`) runs along the
line as it arrives and stores the pair sum and its residual in the line store.

When the line ends, the anti-causal pass (`u_anticausal`) reads the line back in
reverse. Every other line is written in reverse address order, so the backward read of
line L and the forward write of line L+1 visit each address in the same order, and the
read is always ahead. One 1024-entry store therefore does the work of a ping-pong pair
and saves a block RAM. The two passes are averaged as h = z - ((ec + ea) >>> 1), which
is the rounded mean (yc + ya + 1) >>> 1 of the numerics exactly, and each pair of h
values is summed into one quarter column.

The vertical pass (`base_vertical`) adds the pair sums of lines 0 to 2 of each
four-line block into a per-column accumulator. Line 3 completes the block mean q and
runs the recursion down the column on q itself, with its residual v in 1/8 LOG16. The
position s = 8 dv + v, with v of the row above, gives the entry k = s >>> 6 and the
weight f = s & 63, and the pass interpolates t = 64 PHI[k] + f (PHI[k+1] - PHI[k]) between
two entries of its own copy of the range table. Then v = tz(t, 3), and the stored
word is q - rnd(v, 3). The state memory holds the accumulator and v of the row above
(19 and 15 bits). q of the row above is not stored. It is recovered as that row's
word plus rnd(v, 3), because the word is still in the writer buffer, so the state
still fits one 512 x 36 block RAM. The accumulator starts at 4 on the opening line,
which makes q the total shifted right by 3 with no adder of its own.

The vertical pass runs inline with the anti-causal pass of line 3, one column every
other clock, much faster than the one sample in nine clocks it needs. Its pipeline is
twelve stages long. Port B of the fine table reads entry k in stage 3 and entry k + 1
in stage 4, so the two clocks of a column keep the port busy and no two columns meet
on it. The state and the writer buffer are written in stages 10 and 11, on the other
parity from their reads, which come as the column arrives and one clock later.

The product f (PHI[k+1] - PHI[k]) is 6 by 13 bits, built from three
`base_weight_product` chains and three adds. Each chain multiplies two bits of f by the
rise, and its carry cells gate both terms inside their own LUTs (propagate
(A & B) ^ (C & D), generate A & B), so the gating takes no LUT of its own. No
multiplier is used.

The numerics limit dv at plus or minus 6152 (769 loop steps). Any upper limit from
6152 to 6655 and any lower limit from -6152 to -6656 give the same result for an
accepted table, because abs(v) <= 12288, every position beyond plus or minus 576 x 64
reads zero entries, and k stays inside the table. The RTL limits dv at -6656 and
6655, whose tests look at bits 16 to 9 of the
difference only, where the exact limit would take two 17-bit carry chains. The
`vertical_limit` case checks the low side of this with second steps of 6100 to 7000
LOG16 that start from v at its bound of 12288.

Finished quarter rows go to SDRAM buffer N mod 2 through the row writer. In frame N+1
the row reader fetches them back from the other buffer, and `base_upsample` blends two
rows and two columns around each pixel with odd-eighth weights built from shifts and
adds. The output bus is the input bus delayed by exactly `base_pkg::BASE_LATENCY` (7)
clocks, with `base` and `base_ok` filled in. While `base_ok` is low, `base` reads 0.
With the parameter `RGB_ON_BUS` clear, as in the device, `bus_out.rgb` is zero and the
bus ring holds the log luminance alone, because the channel carries the linear RGB
past this unit in a block RAM line of its own.

## The recursion loop

Each horizontal pass computes s = limit(dz) + e[n-1] and reads its residual e from two
tables. FINE holds a LOG16 entry for every s from -256 to 255 at address s & 511, and
COARSE holds a whole number of loop steps for every k = s >>> 3 at address k + 1024,
with a near bit that is set for k from -32 to 31, where FINE answers. Both tables are
formed from the range table exactly as the numerics document gives them (Base layer),
and each entry is held inside abs(s) - 1 or abs(k) - 1 steps, so the residual decays
to zero on a flat area.

The loop is the tables' read registers, one 14-bit add and the table address. The
offset register carries limit(dz) + 8192, so the sum is s + 8192, and its bits 8 to 0
address FINE and bits 13 to 3 address COARSE with no logic between. The carry cells of
`base_loop_adder` pick the fine or the coarse bit inside their own LUTs, with the near
bit from the coarse word as select (propagate A ^ (B ? D : C), whose low quarter, A
alone, is also the generate), so there is no multiplexer level between the RAMs and
the carry chain. In simulation the same module is a plain add, and `make -C
rtl/base/tests equiv` proves the two equal with the installed CCU2C model.

The limit of dz is 6655 above, which the top bits of dz decide, and exactly -6152
below. Above, any limit from 6152 to 6655 gives the same sums, because every coarse
entry from k = 577 up is zero. Below it does not, because coarse entry -577 averages
phi(-576) and phi(-577), and with e at +1536 a limit of -6152 reads it where a wider
limit would read zero. The `horizontal_limit` case fails with the cheaper limit of
-6656. With these limits s + 8192 stays from 504 to 16383.

Both passes share one pair of memories. `u_tables` (`base_horizontal_tables`) holds
`phi_table_fine` (1024 x 9, one DP16KD) and `phi_table_coarse` (4096 x 10, three
DP16KD), each with both halves, and the live half is an address bit. The causal pass
reads port A and the anti-causal pass port B. Their read registers are the loop
registers, and every net from a `u_loop_adder` into a `phi_table` address pin is part
of the loop. The registers are cleared as the first sample of a line enters, which
gives e[-1] = 0 without a gate inside the loop. The initial content of both halves,
`tables/phi_fine.hex` and `tables/phi_coarse.hex`, is generated from
`rtl/tables/phi_default.hex` by `horizontal_table.py`, which also checks the default
table against the upload rules.

## Table writes and the live half

Writes from the register file go only to the idle half of the vertical pass's fine
table, one clock after they arrive. The horizontal tables are filled from it by the
copy engine (`base_table_copy`) after a swap. When `range_live` names a half that
differs from the live one and whose copy flag is clear, the engine reads that half of
the vertical table in order through port A, into a queue of up to three entries whose
read address comes from a fetch counter alone, forms COARSE for every k and the eight
FINE entries of each near k, and writes the 2,496 entries into the same half of the
horizontal tables. The unit takes the new half at the first frame flag after the copy
is complete, and reports it on `range_used`, which the register file reads as the
channel's live index. The swap therefore stays pending until then, and no write can
come while the engine reads.

A copy write goes through the causal pass's port A. Its address is loaded into the
offset register while the read registers are cleared, so the loop sum is the write
address in the next clock, when the write lands. A write is loaded only in a clock
where no sample enters the offset register, none entered it the clock before, and none
enters the sample register, and never in the clock after another write. The first two
keep the clear off a loop read that is needed. The other two keep the write off a
clock with a clear, because a DP16KD read reset also blocks a write on its port (TIMING
Horizontal tables and the copy). Samples always win. A free clock has no pair in it or
in the two clocks before, and a copy takes 4,998 of them from the clock after
`range_live` changes (2,496 writes, and the engine advances in 2,503). At full size
that is about 36 lines, so a range swap takes effect one frame after the frame flag
where the register file flips its live index.

There is one copy flag per half. A write from the register file clears the flag of the
half it writes, and a finished copy sets it. The flags and the live half have no
reset, and their configuration values are both flags set and half 0, because the
initial files hold the default table in both halves. A processing reset during a copy
leaves the flag clear, so the copy starts again from the beginning and the unit stays
on the old half until it ends.

## Ports

All signals not marked otherwise are in the processing clock.

| Port | Direction | Meaning |
|---|---|---|
| `clk`, `rst` | in | Processing clock and its reset, asserted asynchronously |
| `h_active[11:0]`, `v_active[10:0]` | in | H_ACTIVE and V_ACTIVE, quasi-static |
| `bus_in`, `bus_out` | in, out | `chan_bus_t`, with `bus_out` equal to `bus_in` delayed by BASE_LATENCY except `base` and `base_ok` |
| `channel_ok` | in | Channel locked, sampled with every active pair |
| `base_valid` | out | The same level as `base_ok`, for CH_STATUS bit 2 |
| `range_wr`, `range_addr[10:0]`, `range_data[11:0]` | in | Range table write into the idle half, entry i holds phi(i - 1024) in LOG16 |
| `range_live` | in | Live half of the range table, latched at the frame flag |
| `sdram_clk`, `sdram_rst` | in | SDRAM clock and its reset |
| `writer_req`, `writer_row[9:0]`, `writer_words[8:0]`, `writer_done` | out, out, out, in | Port 2c, SDRAM clock |
| `writer_xfer_rd`, `writer_xfer_rdata[15:0]` | in, out | Writer buffer read at `xfer_col`, data two clocks later |
| `reader_req`, `reader_row[9:0]`, `reader_words[8:0]`, `reader_done` | out, out, out, in | Port 2c+1, SDRAM clock |
| `reader_xfer_wr`, `xfer_wdata[15:0]` | in | Reader buffer write at `xfer_col` |
| `xfer_col[8:0]` | in | Column of the current beat, SDRAM clock |
| `port_error` | in | SDRAM deadline miss, level in the SDRAM clock |

## Buffers and deadlines

The writer buffer holds two quarter rows. Row i goes into slot i mod 2, so its transfer
must finish before row i+2 starts to overwrite the slot. Row i is complete at the end
of the anti-causal pass of line 4i+3, and row i+2 starts with the anti-causal pass of
line 4i+11, eight line periods later less one pass. The writer's deadline is therefore

  8 x H_TOTAL / 2 - H_ACTIVE / 2 = 8 x 1100 - 960 = 7840 processing clocks (105.6 us)

at full size, against a worst-case wait of about 29 us for all eight ports. The unit
checks it when a row begins and marks the frame unwritten on a miss.

The reader buffer holds three quarter rows. Line r blends rows i0 and i0+1 with
i0 = (2r - 3) >>> 3. When the first line with a new i0 starts, row i0-1 is no longer
needed and row i0+2 is requested into its slot. That row is first needed four line
periods later, 4400 processing clocks (59.3 us). After the last active line of a frame
the reader restarts and fetches rows 0 to 2 of the layer just written, but only rows
that the writer has already moved to SDRAM, which matters on short test rasters.
Rows 0 and 1 must arrive before the first active line and row 2 before line 6. A row
that is missing when its line starts clears `base_ok` for the rest of the frame.

| Memory | Size | Block RAMs | Clocks |
|---|---|---|---|
| FINE residual table of both passes, two halves | 2 x 512 x 9 | 1 | proc |
| COARSE residual table of both passes, two halves | 2 x 2048 x 10 | 3 | proc |
| Fine range table of the vertical pass, two halves | 2 x 2048 x 12 | 3 | proc |
| Line store (pair sum, residual) | 1024 x 29 | 2 | proc |
| Column state (accumulator, v) | 512 x 34 | 1 | proc |
| Writer buffer | 2 x 512 x 16 | 1 | proc, sdram |
| Reader buffer | 3 x 512 x 16 | 2 | sdram, proc |

The fine table is one 4096 x 12 memory, which takes three block RAMs in the 4096 x 4
shape where two separate halves would take four. The thirteen block RAMs are three
above the estimate of the requirements. The unit uses no multiplier.

## Raster limits

The unit works on any raster whose H_ACTIVE is a multiple of 8 up to 1920 and whose
V_ACTIVE is a multiple of 4 up to 1080. Horizontal blanking must be at least 3 pairs,
because the last blends of a line run 5 clocks past its last pair. Vertical blanking
must be at least 2 lines, so that the last anti-causal and vertical passes end before
the next frame flag latches the live table, and long enough for the SDRAM to take the
last row and return rows 0 and 1 of the next frame. Full-size blanking is 140 pairs
and 45 lines.

## Frame flags and validity

`base_ok` is high in frame N+1 only if the channel stayed locked from frame N's first
active pair to frame N+1's, blanking between them included, all of frame N's rows were written without a missed deadline, and no SDRAM
error or SDRAM reset was seen from frame N's flag to frame N+1's flag. Within frame
N+1 it falls and stays low on loss of lock, `port_error`, an SDRAM reset or a missing
reader row. After a processing reset the partly processed frame is not used, so the
second full frame after the reset is the first with `base_ok` high.

## Clock crossings

| Crossing | From, to | Kind | Bound on routed delay |
|---|---|---|---|
| Writer and reader `request_level` | proc, sdram | `cdc_sync`, three stages | one SDRAM clock period (7.48 ns) |
| Writer and reader `request_payload` (19 and 21 bits) | proc, sdram | `cdc_sync`, two stages, each bit alone | one SDRAM clock period (7.48 ns) |
| Writer and reader busy, acknowledge and fresh levels | sdram, proc | `cdc_sync`, two stages, each bit alone | one SDRAM clock period (7.48 ns) |
| `port_error` | sdram, proc | `cdc_sync`, two stages | one SDRAM clock period (7.48 ns) |
| Writer buffer | proc write, sdram read | dual-clock block RAM, ordered by the handshake | none, no fabric path |
| Reader buffer | sdram write, proc read | dual-clock block RAM, ordered by the handshake | none, no fabric path |

The payload is loaded with a rising request and held until the handshake ends, so
its bits may be synchronized one by one. The request has one stage more, so that a
payload bit whose routed delay is within one SDRAM clock period has settled in its
synchronizer by the time the request is seen. Every fabric path between the clocks
ends in a `cdc_sync` first stage, and the bound is the shorter of the two periods.

The handshake is four-phase, so no state is kept in a toggle's parity. The SDRAM side
acts only on a request that it sees rise after its own reset, and a transfer the
controller has started is always finished, because a port must hold `port_req` until
`port_done`. The proc side raises a request only while all three levels read low, and
abandons a request when the SDRAM side reports a fresh reset. The SDRAM side is not
held in reset while proc is. During a proc reset the request level is low, so no new
transfer is accepted, and a transfer already started runs to its end into a layer
that is no longer valid. Slot indices come from the row numbers, which restart at
every frame.

## Unit testbench

`make -C rtl/base/tests` checks that `tables/phi_fine.hex` and `tables/phi_coarse.hex`
are up to date,
proves the loop adder and the weight product, builds the testbench with Verilator
against the model library, runs every case and runs the unit in Icarus. Four further
steps pass only when their check fails on a planted fault:

- a default table with phi(0) = 1 given to the table generator,
- a loop adder with its select inputs swapped, and a weight product with one LUT entry
  moved,
- a model table entry moved by one loop step (8 LOG16). One LOG16 is not enough here.
  Rounding to the horizontal table can hide it, and the texture case passed with it.
- a copy of the unit whose copy writes may be loaded in the clock after the last sample
  of a line enters the loop, which the write-slot assertion of `base_recursion` must
  stop (`slot-fails`),
- the two property checks below, each with a table uploaded into RTL and model alike
  before frame 1 (`--plant-table`). Release 1.1's default table in LOG16, whose
  phi(1) of one loop step holds the residual, must fail `flat_after_edge`, and a table
  contracted in every pass (rounded down to loop steps) must fail `vertical_ramp`.
  The RTL must still equal the model in both runs.

A behavioural SDRAM port responder serves both ports with random waits (up to 40
SDRAM clocks on the reduced rasters), one transfer at a time, and keeps the two buffers in memory. Every stored word is compared with
`itm::base_layer`, and every output pixel with `base_ok` high with `itm::base_upsample`
of the previous frame's words. The flag is checked on every pixel, and the rest of
the bus on every clock. `make -C rtl/base/tests coverage` reports line coverage over
all cases, and with the fine vertical pass it reaches every line of the unit (503 of
503). The testbench takes `--seed N` for the responder's waits, and 31 seeds of every
case ran without a mismatch on the tree of this change. The Icarus
run (`tb_base_x.sv`) drives three frames after reset with its own small responder and
fails on any unknown port request, row, word count, flag or base value. It caught the
unreset SDRAM-side payload, which now resets with the SDRAM domain.

| Case | Raster | What it covers |
|---|---|---|
| r1_steps | 512 x 16 | Steps of 1.2, 1.8 and 4 stops in both directions |
| r2_ramps | 512 x 16 | Rising and falling ramps of 20 loop codes a sample into a 1000-code step |
| texture_offset_clock | 64 x 16 | Random texture with zero-light pixels, SDRAM clock at 142.8 MHz |
| short_blanking | 256 x 16 | Three pairs of horizontal and two lines of vertical blanking, the limits above |
| full_width | 1920 x 8 | Full line length, two quarter rows |
| table_swap | 256 x 16 | Uploads of 12-bit entries into the idle half at one write every clock, two swaps whose copies run between the active lines of four frames, the second table full scale (a = 0.99, sigma = 350 loop steps, held at 1536 from d = 251 to 460 and 1178 at d = 576). The testbench takes the half that the unit reports at each frame flag, fails if it takes a new half before 2,496 writes could have been made, or keeps the old one when 2,504 could |
| swap_reset | 256 x 16 | Processing reset during the copy of a swap, after which the copy starts again and the new half shows two frames later than without the reset |
| copy_end_reset | 64 x 32 | Sixteen swaps, each with a processing reset after one of the last 16 of the 4,998 free clocks of its copy. Each copy must start again, so the new half shows one frame later than without the reset, also when the reset finds the last entries still in the copy's pipeline |
| flat_after_edge | 256 x 320 | Flat areas after a 1.2-stop edge along the line and a 1.8-stop edge down the frame. Away from both edges every stored word must equal its block mean, so the residual has died out to exactly zero in both passes |
| vertical_ramp | 64 x 320 | A vertical ramp of 4.8 LOG16 (0.6 loop steps) a quarter row. From quarter row 24 on, q minus the stored word must lie from 12 to 17 LOG16, against 3r = 14.4 in the reference |
| vertical_limit | 64 x 32 | One frame each for second vertical steps of plus and minus 6100, 6150, 6152, 6153, 6655, 6656 and 7000 LOG16 after a first step that puts v at its bound, on the full-scale table |
| loss_and_errors | 64 x 16 | Loss of lock, `port_error` in mid-frame, a writer past its deadline |
| late_reader | 64 x 16 | Row 0 of a frame arriving after the first active line |
| resets | 256 x 16 | Processing reset in mid-frame with a table load from the first clock after it, SDRAM reset during a transfer |
| horizontal_limit | 64 x 16 | Second steps of plus and minus 6100 to 7000 LOG16 along the line, straight after a first step that puts the causal residual at plus or minus 1536 on the full-scale table |
| loose_waits | 64 x 16 | Twelve frames with waits up to 400 SDRAM clocks, often past the deadlines, where only pixels shown with `base_ok` are checked, then recovery within two frames |
| full_size | 1920 x 1080 | Three full frames with random port waits up to 26 us, run by `make -C rtl/base/tests full` outside CI |
