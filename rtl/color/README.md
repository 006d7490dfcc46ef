# Colour units

The colour path of a channel is four units in the processing clock. Linearize turns
each 4:4:4 pair into linear RGB (LF15) and log2 luminance (LOG16). Highlight
statistics count the log luminance of a frame and give the curve parameters for the
next one. Tone expansion applies the curve and the local contrast gain, bends the level
over below the output peak and applies the result as one gain on linear RGB, and gamut
expansion widens the chroma into BT.2020, encodes PQ or HLG and
packs 4:2:2. Every unit takes one pair each clock with no back-pressure, and the
linearize, tone and gamut units delay the raster flags by exactly their latency. Their
arithmetic is the one in the numerics document, bit for bit, and the unit testbenches
compare each unit with the model's function for it.

| Unit | Module | Latency (clocks) | MULT18X18D | DP16KD |
|---|---|---|---|---|
| Linearize | `linearize` | `LINEARIZE_LATENCY` (25) | 0 | 11 |
| Highlight statistics | `stats` | results per frame | 0 | 3 |
| Tone expansion | `tone` | `TONE_LATENCY` (29) | 10 | 6 |
| Gamut expansion | `gamut` | `GAMUT_LATENCY` (32) | 26 | 11 |

The latencies are localparams of `color_pkg`. All four units share `clk` and `rst` of
the processing domain. `rst` is asserted asynchronously and clears the raster flags,
the statistics, the tone slope, roll-off enable and count, the settings that tone
passes to gamut, and the gamut frame registers. It leaves the tone
curve's live half as it was, because the channel registers keep theirs through a
processing reset, and the live half starts at 0 only at configuration. Pixel data are
not reset. After a reset, statistics clear both lane histograms over 64 clocks, and a
frame whose first active pair comes before that is not valid.

Fixed-coefficient products (`const_mult`) are registered trees of two-operand adds over
the signed digits of up to three inputs and a constant, in `PRODUCT_LATENCY` clocks. A
matrix row takes its own component as a leaf of the same tree, and its rounding
constant rides in the zero bits below that leaf. The chroma terms of the linearize
matrix come from tables indexed by the Cb and Cr codes, and the Y'CbCr products of
gamut expansion are in multipliers. Delay lines of eight clocks or
more (`color_delay`) run through LUT RAM rings, and so do the raster flag lines, which
hold their output at zero until they have refilled after a reset. `TIMING.md` gives the
reasons. With `BLOCK_RAM` set, `color_delay` is a block RAM read `DEPTH - 2` entries
behind its write and one register, for lines that are not cleared and at least three
deep.

In the device the linear RGB does not travel with the rest of the bus. Linearize, the
base layer and tone are built with `RGB_ON_BUS` clear, and `itm_channel` delays
`bus_out.rgb` of linearize by `LINEARIZE_RGB_WAIT + BASE_LATENCY + TONE_RGB_WAIT`
(11 + 7 + 27 = 45) clocks in one line of three DP16KD (90 bits, 512 x 36 each) and
hands it to tone as `bus_in.rgb`. The three LUT RAM rings that carried it before took
92 DPR16X4 a channel, which pack into 552 LUT sites.

| Unit | `RGB_ON_BUS` set (default, unit testbenches) | `RGB_ON_BUS` clear (device) |
|---|---|---|
| linearize | `bus_out.rgb` delayed by `LINEARIZE_RGB_WAIT` to meet the flags | `bus_out.rgb` leaves `LINEARIZE_RGB_WAIT` clocks ahead of the flags |
| base_layer | `bus_out.rgb` is `bus_in.rgb` delayed by `BASE_LATENCY` | `bus_out.rgb` is zero, the ring holds `logy` only |
| tone | `bus_in.rgb` waits `TONE_RGB_WAIT` clocks in two rings | `bus_in.rgb` must arrive `TONE_RGB_WAIT` clocks after the flags and is used as it comes |

The unit testbenches run the default. The device setting is checked by the top-level
testbench, which compares every output with the model.

## Ports

### linearize

| Port | Direction | Meaning |
|---|---|---|
| `raster_in` | in | Raster flags of the input pair |
| `pixels_in` | in | 4:4:4 Y'CbCr pair, 10-bit narrow range |
| `bus_out` | out | `chan_bus_t` with `r`, `rgb` and `logy`. `base` and `base_ok` are zero. |

### stats

| Port | Direction | Meaning |
|---|---|---|
| `raster_in`, `logy_in` | in | The linearize output flags and log luminance |
| `channel_ok` | in | The channel is locked |
| `knee_min`, `knee_max`, `hl_fraction` | in | CH_KNEE_MIN, CH_KNEE_MAX, CH_HL_FRACTION, taken at the frame flag |
| `params` | out | `curve_param_t` of the last complete frame, for tone expansion and CH_STATS_* |
| `hist_addr` | in | Histogram bin to read |
| `hist_data` | out | Count of that bin in the last complete frame, valid the clock after `hist_addr` |

### tone

| Port | Direction | Meaning |
|---|---|---|
| `bus_in` | in | `chan_bus_t` from the base layer |
| `params` | in | From statistics, taken at the frame flag |
| `contrast_gain`, `local_contrast` | in | CH_CONTRAST_GAIN and CH_CONTROL.2, taken at the frame flag |
| `knee_default`, `target_peak` | in | CH_KNEE_DEFAULT and CH_TARGET_PEAK, taken at the frame flag |
| `rolloff_enable`, `hlg` | in | CH_CONTROL.4 and CH_CONTROL.1, taken at the frame flag |
| `output_peak`, `rolloff_width` | in | CH_OUTPUT_PEAK and CH_ROLLOFF_WIDTH as stored (-2048 to 5757 and 0 to 5), taken at the frame flag |
| `curve_select` | in | Curve half that the channel registers want live |
| `curve_live` | out | Curve half in use, taken from `curve_select` at the frame flag |
| `curve_wr`, `curve_addr`, `curve_data` | in | Write of one entry into the half that is not `curve_live` |
| `raster_out`, `rgb_out` | out | Raster flags and linear RGB pair after the gain |
| `frame_rolloff`, `frame_hlg`, `frame_ceiling` | out | Roll-off bit, transfer bit and LF15 ceiling of the frame for gamut expansion, held from 4 clocks after the frame flag to 4 clocks after the next. Reset values 0, 0 and 0x7A28. |
| `rolloff_count` | out | CH_ROLLOFF_COUNT, the changed pixels of the last complete frame |

### gamut

| Port | Direction | Meaning |
|---|---|---|
| `raster_in`, `rgb_in` | in | Tone expansion output |
| `chroma_gain` | in | CH_CHROMA_GAIN, taken at the frame flag |
| `hlg`, `ceiling` | in | `frame_hlg` and `frame_ceiling` of tone expansion, taken at the frame flag |
| `raster_out`, `pixels_out` | out | Raster flags and the 4:2:2 Y'CbCr pair |

The table directories are the parameters `TABLE_DIR` (default `rtl/tables`) and, for
linearize and gamut, `BANK_DIR` (default `rtl/color/tables`). They are untyped, because
Icarus cannot pass a `string` parameter down a hierarchy, and they are relative to the
directory the tool runs in.

## Frame behaviour

Each unit takes its registers at the frame flag that it sees itself, so a register
written during a frame acts from the next frame on. The exception is the roll-off, whose
enable, transfer bit, output peak and width tone expansion takes for both units. It
passes the enable, the transfer bit and the LF15 ceiling on, and gamut expansion loads
them at its own flag, 29 clocks later, so both units always work on one frame's values.

Tone expansion forms the frame's settings in the 15 clocks after its flag, while the
pairs ahead of the flag in its pipeline are blanking.

| Clock after the flag | Step |
|---|---|
| 1 to 3 | P, S, T - S and the denominator, the ceiling read through the first port of the exp2 table |
| 4 to 9 | Aimed level through pixel 0's roll-off stages |
| 10 to 15 | Slope by radix-4 division, two bits a clock |

The pixels wait for the slope in delay lines up to stage 17, so the first pair of the
frame already uses the new slope, and the division ends one clock earlier than it must.
For the aimed level we put e = 4 (Tm - S) into pixel 0's excess. The pixel logic then
reads entry j = e >> w of the upper half at the position t = s / 4, and its
interpolation gives x / 4, so the aimed level is S + rnd(v << w, 9) where a pixel takes
rnd(v << w, 10). Every pair in the unit at those clocks is blanking as long as the
vertical blanking lasts the 130 clocks that statistics need, because the pixel path
first reads the exp2 table 25 clocks and the roll-off table 20 clocks after a pair
enters.

Each pixel carries its level less S (u) in 21 bits, so the dark edge of a contrast gain
near 4 still reads negative and passes unchanged. CH_ROLLOFF_COUNT is counted beside the
output flags. The changed flag of each pixel waits four clocks to meet `raster_out`, and
the count is taken at the output frame flag and is read from the clock after it.

Statistics scan their bins when the active lines end, which is the first pair with
`vblank` set. The scan merges the two lane histograms, finds the knee, divides out the
mean and then swaps the readable histogram and `params` together. They are in place
at a frame flag 128 clocks or more after that pair, and a scratch run of the testbench
at 127 clocks read the previous frame's peak and mean. The vertical blanking of any
raster must therefore last at least 130 processing clocks, counted as the clocks without
an active pair between the last pair of a frame and the first pair of the next (1080p60
has 49,640). A reduced raster has to respect it, and `stats` and `tone` each stop a
simulation at a frame flag that comes sooner. While
the scan runs, `hist_data` still reads the previous frame. `params.valid` is cleared
at once when `channel_ok` falls, and it is set at the end of the scan only if
`channel_ok` held from the frame's first active pair to the end of the scan.

When `bus_in.base_ok` is clear, tone expansion uses the pixel's own log luminance as
the base, so the detail is zero and only the global curve acts. When `params.valid` is
clear it uses `knee_default` and a peak of 0.

The curve is double-buffered. Both halves hold `curve_default.hex` at configuration,
with two block RAM copies each, so that every pixel reads entries idx and idx + 1 in
one clock. `curve_live` changes only at the frame flag of the tone unit, which comes
later than the processing frame start by the latency of the units ahead of it. The
register file should clear the swap-pending bit when `curve_live` equals
`curve_select`, and refuse curve writes while they differ, because until then the
half it calls idle is still being read.

## Tables

| File | Unit | Copies | Word |
|---|---|---|---|
| `rtl/color/tables/chroma_red.hex` | linearize | 1, both pixels | rnd(6306 v, 9) in bits 13:0, -1875 v + 256 above |
| `rtl/color/tables/chroma_blue.hex` | linearize | 1, both pixels | rnd(7431 u, 9) in bits 13:0, -750 u above |
| `rtl/color/tables/bt1886_steps.hex` | linearize | 3, one per component | exponent of entry i + 1, entry i aligned to it, step to it |
| `rtl/tables/log2_frac.hex` | linearize | 1 | |
| `rtl/tables/curve_default.hex` | tone | 4, two per half | |
| `rtl/tables/exp2_frac.hex` | tone | 1 | |
| `rtl/tables/rolloff.hex` | tone | 1, both pixels | |
| `rtl/tables/recip.hex` | gamut | 2, one per chroma limit | |
| `rtl/color/tables/transfer_steps.hex` | gamut | 3, one per component | rise to entry i + 1 in bits 25:17, entry i below |

The files in `rtl/color/tables` are derived by `split_tables.py`, the chroma tables
from the matrix coefficients and the others from the tables in `rtl/tables`, so that
one read gives everything an interpolation needs. The BT.1886 word holds entry i
already shifted to the exponent of entry i + 1, as the numerics align it, so linearize
mixes the two without a shifter. The transfer tables hold PQ at addresses 0 to 1023
and HLG at 1024 to 2047. `split_tables.py --check` fails when a derived file is stale,
when a transfer table rises by 512 or more between neighbours (the rise has nine bits)
and when BT.1886 neighbours lie more than three binades apart.

Each derived table is one memory of 35 or 36 bits (26 for the transfer words) with the
two pixels of a pair on its two ports, which yosys builds from two DP16KD in 1024 x 18
or three in 2048 x 9. The channel's colour units then hold 31 DP16KD, with one for the
roll-off table.

## Tests

`make -C rtl/color/tests` builds the model library and runs every check below.

| Target | What it drives | Compared with |
|---|---|---|
| `banks` | The committed derived tables and their sources | `split_tables.py` output, the neighbour rule and the rise limit |
| `const_mult` | Every 17-bit input, coefficients 3483, 5395, 152046 and 43690 (four to eight digits, both signs), one input | Plain multiplication |
| `linearize` | Every Y with neutral chroma, every Cb and every Cr code at Y 502, every third Y with extreme chroma, 200,000 random pixels, a reset in mid-traffic | `itm::linearize`, every pixel, and the flags |
| `stats` | Three reduced rasters, the last with exactly 130 clocks of vertical blanking and its active pairs at the end of the line as in the processing raster, six level patterns, registers changed in mid-frame, a lock drop, a reset in the active lines and one in the scan | `itm::statistics`: knee, peak, mean, valid and all 64 bins |
| `tone` | 48 frames of random levels, bases and LF15 values, valid and invalid statistics and base, curve uploads over several frames with their swaps, the roll-off on and off at every width with output peaks over the whole range, PQ and HLG, targets on both sides of S, contrast gains up to 1023 on dark and bright edges, registers changed the clock after the flag and in mid-frame, a reset in mid-frame with half 1 live, then 600 short frames with every pixel near the top of the curve | `itm::tone_setup`, `tone_gain` and `apply_gain` on every pixel, the setup's `gamut_ceiling`, `hlg` and `rolloff` on every output pair, the model's count of changed pixels of the frame before, and the live half |
| `gamut` | 24 frames of random LF15 triples up to the top binade, a third of the pixels saturated highlights around the ceiling, one in eight with a component 0 to 15 binades below the largest, five chroma gains, PQ and HLG, ceilings at the transfer peaks, across the output peak range and at any LF15 value, registers changed in mid-frame, a reset in mid-frame | `itm::gamut_encode` with the loaded ceiling on every component, `output_sums`, `output_pair`, and no component above the encode of the ceiling and no Y' above its code |
| `icarus` | The four units chained, in Icarus, with one frame flag | Known grey levels, the settings that tone passes on, and no unknown flag, setting or count after reset |

The tone testbench also fails unless it has reached pixels that the roll-off changed at
each of the six widths, pixels past the end of the table, pixels whose level would wrap
in 16 bits, aimed frames, HLG frames with the output peak above 2356 and frames at the
slope limit. The gamut testbench fails unless some components land exactly on the
encode of the ceiling. The wrapper of the gamut unit reads its encoded R'G'B' four
clocks ahead of the codes and delays it to meet them.

Each testbench was seen to fail on a fault. The product testbench found a tree that
negated a group with an empty half twice (every input wrong for 3483, 152046 and
82660), and with the subtract of a mixed node reversed it fails 131,072 of 131,073
inputs for 3483. The three-input trees are checked through the linearize and gamut
testbenches only. The linearize testbench found a doubled
rounding constant in the matrix. The statistics testbench fails with the bypass of the
bin written two clocks earlier removed (88 bin mismatches) and with the knee comparison
made strict. Without the clearing sweep after a reset, the
statistics testbench finds bin 0 of the frame after a reset in the scan still holding
old counts, and with the live half cleared by reset the tone testbench fails. The
statistics unit also stops a simulation when an active pair arrives during the scan,
which a raster with 120 clocks of vertical blanking was seen to do. The target
`stats-below-limit`, part of the default target, runs the statistics testbench on a
raster with 129 clocks and passes only if the unit's blanking assertion stops it. The Icarus run
fails on a wrong expected grey. After the second area pass the tone testbench failed
with the gain exponent taken one pair late (50,386 mismatches), the gamut testbench
with the quotient rounded down instead of up (2,002), and the linearize testbench with
the green rounding left out of the Cr table (75,088). `split_tables.py --check` fails on
a transfer table with one rise of 724 and on a derived file with one word changed.

The roll-off checks were each seen to fail once on the RTL and testbenches as they are
now, with the fault then taken out again.

| Fault | Testbench | Mismatches |
|---|---|---|
| Model given the next width | tone | 61,280 |
| Model's ceiling for gamut at the transfer peak | tone | 14,028 |
| Model's transfer bit and roll-off bit inverted for one frame each | tone | 1,024 |
| Model counting levels above S instead of changed ones | tone | 15,459 |
| Output level less S carried in 16 bits (the wrap of R18) | tone | 36,643 |
| Division started two clocks later | tone | 4,168 |
| Divider refusing an exact remainder | tone | 1,641 |
| Slope limit not held after the first division step | tone | 24,065 |
| Aimed level rounded to 1/1024 like a pixel | tone | 5,048 |
| Model at the transfer peak instead of the loaded ceiling | gamut | 75,650 |
| Model one mantissa step below the ceiling, R'G'B' comparison only | gamut | 29,717 |
| Bound taken from one mantissa step below the ceiling | gamut | 23,352 |
| Ceiling loaded on every clock instead of at the flag | gamut | 94,914 |

With the division started one clock later the tone testbench still passes, which is
the clock of margin. The Icarus run fails on a wrong expected ceiling.

All checks passed on the tree committed as 7165ce0 (`make -C rtl/color/tests`). They passed
again on 81c68da with the two guard bits and the 1/8-code table position. With the
gamut alignment cut one binade short (a component 12 binades down dropped) the gamut
testbench found 304 mismatches, and the same cut in the linearize luminance gave 770.
Pixel flags and timing are covered by the unit testbenches only. The channel and device testbenches are outside this folder.

## Area

`make -C rtl/color/tests area` synthesizes each unit alone and flat with
`synth_ecp5 -nowidelut` (`tests/area.tcl`) and counts its cells with `tests/area.py`.
LUT sites are LUT4 plus two per CCU2C and four per TRELLIS_DPR16X4, as the flow's unit
report weighs them, and a carry chain is counted once at its head. The target is not
part of the default run. Before is the RTL at commit 7d20072, after is the RTL at
commit 2a251ec.

| Unit | LUT sites | LUT4 | CCU2C | Chains | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| linearize, before | 3,644 | 1,576 | 980 | 146 | 3,381 | 7 | 0 |
| linearize, after | 2,654 | 1,290 | 628 | 100 | 2,727 | 11 | 0 |
| stats, before | 1,188 | 568 | 310 | 29 | 710 | 3 | 0 |
| stats, after | 1,063 | 571 | 246 | 25 | 710 | 3 | 0 |
| tone, before | 2,005 | 797 | 498 | 73 | 2,015 | 5 | 10 |
| tone, after | 1,897 | 785 | 450 | 61 | 2,021 | 5 | 10 |
| gamut, before | 6,958 | 2,940 | 1,909 | 211 | 6,344 | 8 | 26 |
| gamut, after | 5,091 | 1,805 | 1,543 | 175 | 5,848 | 11 | 26 |

Gamut lost 27% of its LUT sites and linearize 27%, and a channel's colour units went
from 13,795 to 10,705. `TIMING.md` gives the steps and the out-of-context timing.

The roll-off added 818 LUT sites to tone and 75 to gamut, 893 a channel. Before is the
RTL at commit 51bbabe, after is commit 7165ce0, where only tone,
gamut and `color_pkg` changed.

| Unit | LUT sites | LUT4 | CCU2C | Chains | DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| tone, before | 1,897 | 785 | 450 | 61 | 53 | 2,021 | 5 | 10 |
| tone, after | 2,715 | 1,259 | 556 | 77 | 86 | 2,274 | 6 | 10 |
| gamut, before | 5,091 | 1,805 | 1,543 | 175 | 50 | 5,848 | 11 | 26 |
| gamut, after | 5,166 | 1,880 | 1,543 | 175 | 50 | 5,863 | 11 | 26 |

In tone, most of the growth is in the two pixels' roll-off stages, mainly the
interpolation product and the two shifts by w. The frame setup, the radix-4 divider and
the count take most of the rest. The linear RGB now waits 27 clocks in two rings, 23
more DPR16X4, because one ring with ten registers ahead of it cost 806 more registers
for 97 fewer LUT sites. The longer curve wait became a ring too (10 DPR16X4). In gamut the ceiling is no longer one of two constants, so
the alignment of the ceiling to each pixel's exponent is a full shifter.

Two guard bits in the gamut and luminance alignment and the BT.1886 table position to
1/8 code (`doc/numerics.rst`, Linearize and Gamut expansion and encode) took 490 LUT
sites from linearize and 584 from gamut, 1,074 a channel. Of the 490, 131 come from the
mix's leading-one search, which covers four places instead of five because a nonzero
mix of eighths lies in [2^14, 2^18). Before is 81c68da, after is
81c68da with that change. The block RAMs and multipliers stay as they were.

| Unit | LUT sites | LUT4 | CCU2C | Chains | DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| linearize, before | 2,654 | 1,290 | 628 | 100 | 27 | 2,727 | 11 | 0 |
| linearize, after | 2,164 | 960 | 548 | 94 | 27 | 2,555 | 11 | 0 |
| gamut, before | 5,166 | 1,880 | 1,543 | 175 | 50 | 5,863 | 11 | 26 |
| gamut, after | 4,582 | 1,652 | 1,381 | 175 | 42 | 5,227 | 11 | 26 |
