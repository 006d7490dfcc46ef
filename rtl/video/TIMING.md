# Out-of-context timing of the video units

The requirements put the 148.5 MHz video domains near what small I/O domains reach at
this fill, so each video unit is placed and routed alone with its video clock at
198 MHz, a third above the line rate, and its processing clock at 99 MHz. The run is

    make -C rtl/video ooc UNIT=<unit> SEED=<n>

which synthesizes the unit from `rtl/top/files.f` with `synth_ecp5 -nowidelut` and runs
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static`
with the clocks set by `tests/ooc_clocks.py`. Figures are the post-route maximum
frequencies from the nextpnr log.

## Results

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `video_input` | vin_clk | 245.8 | 236.6 | 235.1 | 241.4 |
| `video_input` | clk (proc) | 127.9 | 137.2 | 127.2 | 130.0 |
| `ref_timing` | clk (vout) | 231.6 | 232.9 | 214.2 | 247.8 |
| `video_output` | vout_clk | 739.1 | 804.5 | 765.1 | 688.2 |
| `video_output` | clk (proc) | 122.2 | 116.5 | 120.7 | 120.2 |

All figures are in MHz. Every run meets the 198 MHz and 99 MHz goals. The
`video_input` rows are from 30a31b5, the other units from the earlier runs that the
next section describes. `ref_timing` seed 1 gave 249.1 MHz with its request stage
(59faf5e).

| Unit | LUT4 | CCU2C | Flip-flops | DP16KD |
|---|---|---|---|---|
| `video_input` | 457 | 130 | 717 | 3 |
| `ref_timing` | 103 | 40 | 126 | 0 |
| `video_output` | 423 | 91 | 252 | 0 |

The input FIFO needs three block RAMs, not the two of the estimate, because 1024 pairs
of 40 bits do not fit two DP16KD (1024 x 18 each). The four channels therefore use four
more block RAMs than estimated.

## What changed the input clock

The first decoder reached 176 MHz. Three changes brought it over 198 MHz. The table
gives seed 1 at each step. The line-phase fix and the output raster's origin replay
came later and touched only the processing clock, and seed 1 of the input clock then
placed to 215.7 MHz.

| Step | vin_clk, seed 1 |
|---|---|
| First version | 176.2 MHz |
| Line start and acquisition compares registered a clock ahead | 182.4 MHz |
| Protection check by syndrome instead of distance counting | 201.8 MHz |
| Line end, candidate and vertical compares a clock ahead, free position wrap | 228.4 MHz |

The distance count (`$countones` against all eight legal codes) was mapped onto carry
chains and stood in front of the code flags. The syndrome form is one level of XOR and
a small decode. After that the longest paths ran through the position compares into
`acquire` and `new_line`, which fan out to most of the decoder, so every compare that
feeds them now comes from a register.

## Write side after the register request stage

The request stage of `vin_regs` left the decoder and the FIFO unchanged, yet at 83f14dc
`video_input` reached only 197.6, 216.9, 199.0 and 192.2 MHz on vin_clk (seeds 1 to 4).
Seed 1 ended in the decoder's line-start logic and seed 4 in the FIFO write enable.
ABC mapped that enable between 5 and 7 LUT levels deep depending on the rest of the
unit, because it contained the 11-bit full compare. We count levels with
`rtl/sdram/timing/levels.py` on the unit-alone netlist of the `ooc` target.

We took the wide logic off the fan-out nets:

- The FIFO's full flag is a register. It is loaded with the compare of the write pointer
  that this clock leaves behind (`write_gray_next` if a pair is written, `write_gray`
  if not) against this clock's copy of the read pointer. The flag can stay set one
  clock after a read frees a place, which is the same as one more synchronizer stage on
  the read pointer. The write enable now depends on six flip-flops and nothing wider.
- The decoder checks every incoming word as an XYZ word on its way into `word_1`, so
  `sav_seen` and `eav_seen` gate a registered verdict with the preamble.
- `acquire` is built from two registers, the position match (`at_candidate`) and the
  qualifiers (`armed`), both set a clock ahead. The miss limit is compared a clock
  early (`exhausted`), since the miss count moves at most once a line.
- The frame and active line counts are loaded with the code's own V bit, which is
  what `v_next` is whenever a code is present.

None of this moves a pair. Pairs, `pair_frame` and `line_toggle` leave the decoder on
the same clocks as before, and the write enable and RAM write are unchanged, so the
nominal fill, the accept window, the lock times and the latency D stay as they were.
At the depth the FIFO takes exactly 1024 pairs with the reader stopped, and one more
for every pair read (`tb_vin_fifo`, which the older FIFO passes too).

| Registers, vin_clk side | LUT levels at 83f14dc | at 30a31b5 |
|---|---|---|
| FIFO `write_pointer`, `write_gray` enables | 6 | 3 |
| FIFO `full` | (inside the enable) | 5 |
| Decoder, deepest | 6 | 5 |
| Decoder, line counts (`line_index`, `frame_last`, `active_last`) | 5 | 4 |
| `vin_regs`, deepest | 4 | 4 |

Two registers are still 5 levels deep, and both have a fan-out of two or three. One is
`full` itself (two 11-bit compares and the select by the write enable), and it is the
worst path of seed 4 at 4.14 ns. The other is a 12-bit position compare in the decoder
(the `line_end` or `eav_place` match, the netlist names do not tell which), which ABC
maps as a chain. On the processing side the `fill` subtraction stays 7 levels deep,
well inside 99 MHz.

| `video_input`, vin_clk | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 83f14dc | 197.6 | 216.9 | 199.0 | 192.2 |
| 30a31b5 | 245.8 | 236.6 | 235.1 | 241.4 |

`make -C flow ooc UNIT=video_input FREQ=198` (heap placer, both clocks at 198 MHz) gives
vin_clk 181.5 MHz on a checkout of 67f1b83, whose video files are those of 83f14dc, and
241.3 MHz on 0331d06, which carries this change. The processing clock misses 198 MHz in
both runs (139.2 and 135.6 MHz), which is expected because its own goal is 99 MHz.

The 30a31b5 runs used the same yosys and nextpnr commands as `make -C rtl/video ooc`,
with one synthesis shared by the four seeds. The worst vin_clk path ends at the 5-level
position compare on seed 1, at the clock enable of the decoder's line counts on seeds 2
and 3, and at `full` on seed 4. The full device has not been placed and
routed with this change.

## Line loads from registers

The decoder's paths from the code flags through `acquire` were up to four LUT levels
into clock enables and synchronous resets across the decoder, and in the full device
the placer can spread their cells tens of rows apart along the left edge. `acquire` now
drives only the lock registers and the registered line start:

- `new_line`, `v_next` and `frame_start` are registered, and the line counts,
  `vertical_blank`, `first_line` and `line_toggle` load one clock after the line start.
  The flags are first read for the pair at position 1, two clocks after the start.
- The loads of the frame and active line counts are registered and land a clock later,
  long before the next line start compares against them.
- The output position restarts at every SAV met while unlocked, and `out_locked` is set
  for that clock, instead of at the acquiring SAV alone. That clock carries the even
  word at position 0, which makes no pair, and `out_active` only matters at odd
  positions, so it no longer needs `acquire` either.

Every pair, `pair_frame` and the lock keep their clocks, and only `line_toggle` leaves
a clock later, into a synchronizer.

| `video_input`, vin_clk | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 186f13d | 229.9 | 238.6 | 247.8 | 253.6 |

The worst path of every seed is now a 12-bit compare of `position`, from register to
register inside the decoder, and none passes through `acquire`.

## Registered FIFO write port, tried and taken back

Seed 4 of the full device at 0e5a273 misses vin3_clk at 146.91 MHz, on channel 3's FIFO
write enable routed 3.7 ns to block RAMs that the placer had put far from the input,
because 205 of 208 block RAMs are in use. We tried driving the RAM's write enable,
address and data from registers one vin clock behind the write pointer, with the
pointer that crosses to the processing side held back by the same clock, and a unit
testbench whose reader follows the fill at read clocks up to four times the input's.
Alone, `video_input` reached 226.71 to 255.23 MHz on vin_clk at 198 (seeds 1 to 4).

In the full device (`make -C flow seeds`, `runs/headroom-seeds.md`) it made things worse.
Seeds 3 and 4 missed vin2_clk at 143.64 and 135.61 MHz, and the committed seed 2 missed
the hold bound by 0.020 ns on a proc to vout path. Channel 2's input flip-flops spread
from row 8 to row 90 after FIFO block RAMs at rows 46, 70 and 82, and the decoder's
`acquire` to `new_line` path then crossed 46 rows. The change was taken back, so the
RTL is that of 0e5a273 again.

## Not covered here

Out of context, nextpnr treats the two clocks of a unit as unrelated. The
processing-to-output path of `video_output` (worst 1.6 ns over the four seeds) and the
proc toggle into `ref_timing` are related-clock paths of one output period (6.73 ns),
and only the full device run times them against that. The input FIFO's gray pointers
and status bits cross asynchronously. Their routed delays out of context were at most
1.3 ns, and the device run bounds them by name through `cdc_meta`.
