# Colour unit timing and resources

Each unit was synthesized and placed alone, out of context, with the flow's `ooc`
target and this folder's file list:

```
make -C flow ooc UNIT=<unit> FILES=rtl/color/files.f BUILD=build/color/flow
```

That is yosys `synth_ecp5 -nowidelut` followed by `nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --placer static --freq 99` on the default seed. The
target is 99 MHz, a third above the 74.25 MHz processing clock, to leave room for the
longer routes of the full device.

## Results

| Unit | Fmax (MHz) | Critical path | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| linearize | 140.8 | matrix tree root to the BT.1886 neighbour index | 4,284 | 3,381 | 27 | 7 | 0 |
| stats | 110.1 | knee limit compare to the parameters | 1,308 | 710 | 0 | 3 | 0 |
| tone | 116.0 | gain exponent to the saturated LF15 output | 2,405 | 2,015 | 53 | 5 | 10 |
| gamut | 110.6 | upper transfer entry to the interpolation product | 7,912 | 6,344 | 50 | 8 | 26 |
| channel | | | 15,909 | 12,450 | 130 | 23 | 36 |

A few lines of the reports:

```
linearize  Info: Max frequency for clock 'clk': 140.77 MHz (PASS at 99.00 MHz)
stats      Info: Max frequency for clock 'clk': 110.11 MHz (PASS at 99.00 MHz)
tone       Info: Max frequency for clock 'clk': 116.00 MHz (PASS at 99.00 MHz)
gamut      Info: Max frequency for clock 'clk': 110.56 MHz (PASS at 99.00 MHz)
```

## How the timing was reached

The first complete versions missed 99 MHz in three units. In each case one stage
chained too much arithmetic behind a block RAM or a variable shift, and we split it.

| Unit | First run | Cause | Fix |
|---|---|---|---|
| linearize | 94.5 MHz | five weighted terms of the BT.1886 mix in one carry chain | mix as low x 16 + (high - low) x f over three stages, LF15 rounding split from the shift |
| stats | 86.3 MHz | lane sum, running total and threshold compare in one clock, then the knee clamp | one register between each, knee level registered before its limits |
| tone | 97.4 MHz | curve difference, 4-bit product and rounding in one clock, then the exp2 RAM straight into the multipliers | interpolation over three stages, RAM output registered |
| gamut | 70.2 MHz | quotient rounding, variable shift and both limit compares in one clock | rounding, shift with saturation and the compares in separate stages, reciprocal RAM output registered, encode and expansion split |

## How the area came down

The first timed versions took 19,146 LUTs and 14,903 registers a channel. They already
computed the rows of the colour matrices and luminance weights that sum to a power of
two as differences to one component, which took gamut from 59 to 36 signed digits a
pixel. Three more changes, all exact and all checked by the unit testbenches, brought
the LUTs to 16,992 with 16,361 registers.

| Change | LUTs a channel | Registers a channel |
|---|---|---|
| First timed versions | 19,146 | 14,903 |
| Leading-one searches and shifts in linearize narrowed to the range each sum can take | 18,451 | 14,875 |
| Fixed products as registered trees of two-operand adds, and no sum of more than two operands in one stage | 16,217 | 20,987 |
| Delay lines of eight clocks or more in LUT RAM rings | 16,992 | 16,361 |

The product trees are the largest step. Yosys merges a sum of three or more operands
into one multi-operand add and builds it from LUT compressors, which cost about two
LUTs a bit for each operand they remove. A carry chain removes one operand for one LUT
a bit. A product by 152046, for example, took 149 LUTs and 17 carry cells as one sum,
and takes 38 carry cells and no LUTs as a three-level tree.

The narrowed searches in linearize rest on two facts. A luminance sum lies in
[2^25, 2^30) because the largest aligned component is at least 2^15 and the smallest
weight is above 2^10. An interpolated BT.1886 mix lies in [2^14, 2^19) because
neighbouring entries of the table are at most two binades apart, which
`split_tables.py --check` enforces for any new table.

## Fitting the device

The flat device still packed to 86,588 TRELLIS_COMB and 79,972 TRELLIS_FF of 83,640,
with gamut expansion and linearize the largest part. We then took registers out of the
pipelines, where the processing clock leaves room, since a register that no LUT of its
own slice feeds also costs a LUT site. Every step kept the arithmetic bit for bit and
passed the unit testbenches. The figures are TRELLIS_COMB and TRELLIS_FF after
`nextpnr-ecp5 --pack-only` on each unit alone.

| Change | Gamut COMB | Gamut FF | Linearize COMB | Linearize FF |
|---|---|---|---|---|
| Last timed versions | 8,868 | 9,122 | 4,480 | 4,420 |
| Gamut Y'CbCr products in ten MULT18X18D, output offsets folded into the rounding | 7,954 | 8,126 | | |
| Transfer peak aligned from the exponent where it is used, extremes found after the luma products | 8,011 | 7,414 | | |
| Leading-one searches merged with their shifts, quotient operands in a LUT RAM ring | 7,965 | 6,941 | | |
| Each matrix row and luminance sum as one digit tree, with the aligned component and the rounding constant as leaves | 7,892 | 6,337 | 4,310 | 3,978 |
| Quotient rounding back in its own stage, raster flags in rings, linearize searches merged with their shifts | 7,912 | 6,344 | 4,314 | 3,609 |
| Neighbour difference of linearize folded into its mix stage | 7,912 | 6,344 | 4,284 | 3,381 |

Three parts did most of it. The ten Y'CbCr products of a pair now use multipliers
(`Y_G` enters as 2^17 plus 20974, and each 19-bit chroma difference enters halved, its
low bit choosing a constant), which takes the channel to 36 MULT18X18D and the device
to 144 of 156. The digit trees (`const_mult`) take up to three inputs and a constant, so
a component that used to wait beside its products now enters as one more leaf. The
raster flag lines are rings that hold their output at zero until they have refilled
after a reset, which is what the cleared register chains showed.

Some attempts did not pay, and we dropped them.

| Attempt | Result | Outcome |
|---|---|---|
| Products with two chained adds a stage (latency 2) | yosys merged the chained adds into LUT compressors even with `keep` on the wire, gamut 10,536 COMB and 7,685 FF, linearize 5,145 and 3,946 | reverted |
| Rings for the three-clock waits in gamut | 276 fewer FF for about 340 more COMB | reverted |
| 32-entry rings for deep data lines in tone | 363 fewer FF for 317 more COMB | kept for the cleared raster lines only |
| Quotient rounding and its shift in one stage | gamut routed at 82.0 MHz, below the 85 MHz floor | split again |

Tone went from 2,336 COMB and 2,109 FF to 2,405 and 2,015 with its raster ring, and
statistics did not change. Summed over four channels, the units save about 4,300
TRELLIS_COMB and 15,600 TRELLIS_FF, which puts the device near 82,300 COMB (98%) and
64,300 FF (77%). This sum is an estimate from the units alone, because the flat device
was not synthesized here. It meets the register aim of 85% but not the LUT aim of 88%,
and the gamut and linearize targets (5,500 and 3,000 COMB, 4,500 and 2,200 FF) are not
met either.

The LUTs that remain are mostly carry chains and shifters that the numerics call for.
Gamut needs per pixel 16 fixed products of 17-bit operands, two leading-one searches
with variable shifts for the reciprocal addresses, two 30-bit rounding shifts for the
quotients and three leading-one searches with shifts for the encode. We see three ways
on from here. Coefficients with fewer signed digits would shorten every tree. The
BT.1886 interpolation of linearize could be dropped or done on fewer bits. The
products of linearize by its 10-bit chroma offsets could be block RAM tables, at about
six DP16KD a channel.

## Against the estimates

TRELLIS_COMB is the figure nextpnr counts against the 83,640 LUTs of the device, and
TRELLIS_FF against its 83,640 registers.

| Unit | LUTs (estimate) | TRELLIS_COMB | RAMs (estimate) | DP16KD | Multipliers (estimate) | MULT18X18D |
|---|---|---|---|---|---|---|
| Linearize | 1,400 | 4,284 | 4 | 7 | 6 | 0 |
| Highlight statistics | 1,300 | 1,308 | 4 | 3 | 1 | 0 |
| Tone expansion | 1,900 | 2,405 | 6 | 5 | 5 | 10 |
| Gamut expansion | 2,200 | 7,912 | 6 | 8 | 9 | 26 |
| Channel | 6,800 | 15,909 | 20 | 23 | 21 | 36 |

The knee threshold is made by shift and add over sixteen clocks, so statistics need no
multiplier. Linearize holds six copies of the BT.1886 table, because each component of
each pixel reads two neighbours, and tone holds two copies of each curve half for the
same reason.

## Not run

The units were timed alone only, on one seed, and hold is not reported by these runs.
Statistics were not placed again, because nothing in them changed, and their row is the
earlier run. The flat device was neither synthesized nor placed here, so its figures
above are sums of the units. The full-device place and route belongs to the flow.
