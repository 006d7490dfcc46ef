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
| `video_input` | vin_clk | 215.7 | 208.5 | 206.7 | 213.4 |
| `video_input` | clk (proc) | 125.0 | 132.2 | 132.8 | 132.8 |
| `ref_timing` | clk (vout) | 231.6 | 232.9 | 214.2 | 247.8 |
| `video_output` | vout_clk | 739.1 | 804.5 | 765.1 | 688.2 |
| `video_output` | clk (proc) | 122.2 | 116.5 | 120.7 | 120.2 |

All figures are in MHz. Every run meets the 198 MHz and 99 MHz goals.

These figures predate the request stage of `vin_regs`. With the stage and the shorter
read decode (83f14dc), the same runs of `video_input` give 197.6, 216.9, 199.0 and 192.2
MHz on vin_clk for seeds 1 to 4, so seeds 1 and 4 miss the goal. Seed 1 ends in the
decoder's line-start logic and seed 4 in the FIFO's write enable, whose mapping moves by
one or two LUT levels whenever the rest of the unit changes. Neither runs through the
register file. `ref_timing` seed 1 gave 249.1 MHz with its stage (59faf5e).
`runs/register-request-stage.md` has the paths and the depth counts.

| Unit | LUT4 | CCU2C | Flip-flops | DP16KD |
|---|---|---|---|---|
| `video_input` | 439 | 125 | 683 | 3 |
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

## Not covered here

Out of context, nextpnr treats the two clocks of a unit as unrelated. The
processing-to-output path of `video_output` (worst 1.6 ns over the four seeds) and the
proc toggle into `ref_timing` are related-clock paths of one output period (6.73 ns),
and only the full device run times them against that. The input FIFO's gray pointers
and status bits cross asynchronously. Their routed delays out of context were at most
1.3 ns, and the device run bounds them by name through `cdc_meta`.
