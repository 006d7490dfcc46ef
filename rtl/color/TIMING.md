# Colour unit timing and resources

Each unit was synthesized and placed alone, out of context, with the flow's `ooc`
target and this folder's file list:

```
make -C flow ooc UNIT=<unit> FILES=rtl/color/files.f FREQ=99 OOC_PLACER=static BUILD=build/color/flow
```

That is yosys `synth_ecp5 -nowidelut` followed by `nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --placer static --freq 99` on the default seed. The
target is 99 MHz, a third above the 74.25 MHz processing clock, to leave room for the
longer routes of the full device.

## Results

Gamut was placed at commit 274cc79, tone at 75aac53, and linearize and statistics at
2a251ec. Tone and gamut changed for the roll-off and were placed again at commit
7165ce0, in the rows marked roll-off. Tone was placed once more after the slope got a
copy beside its multipliers, in the row marked slope copy, which comes from the RTL of
the commit that added the row. Statistics got its peak stages at d50cfe1 and was placed
again on that RTL, in the row marked peak stages. Linearize and gamut were placed again
on 81c68da with two guard bits in their alignment and the BT.1886 position to 1/8 code,
in the rows marked guard bits. The device row of linearize clears `RGB_ON_BUS` as the
channel does, from a copy of `files.f` that begins with `-GRGB_ON_BUS=0`.

| Unit | Fmax (MHz) | Critical path | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| linearize | 151.7 | LF15 output to the largest luminance exponent | 2,782 | 2,727 | 27 | 11 | 0 |
| stats | 122.2 | lane histogram read to the incremented count | 1,082 | 710 | 0 | 3 | 0 |
| tone | 124.6 | slope division step to the dividend enable | 2,059 | 2,021 | 53 | 5 | 10 |
| gamut | 130.8 | clamped component to the normalized encode bits | 5,363 | 5,848 | 50 | 11 | 26 |
| channel | | | 11,286 | 11,306 | 130 | 30 | 36 |
| tone, roll-off | 117.8 | slope division step, both trial subtractions, to the slope enable | 2,952 | 2,274 | 86 | 6 | 10 |
| stats, peak stages | 124.5 | lane histogram read to the incremented count | 1,088 | 744 | 0 | 3 | 0 |
| tone, slope copy | 121.1 | frame setup clock to the slope enable | 2,956 | 2,286 | 86 | 6 | 10 |
| gamut, roll-off | 131.4 | luminance beside the limited gain to the chroma product | 5,442 | 5,863 | 50 | 11 | 26 |
| linearize, guard bits | 168.4 | LF15 output to the largest luminance exponent | 2,298 | 2,555 | 27 | 11 | 0 |
| linearize, guard bits, as in the device | 167.7 | shifted mix through the LF15 rounding to the output clear | 2,156 | 2,461 | 4 | 11 | 0 |
| gamut, guard bits | 118.1 | luminance beside the limited gain to the chroma product | 4,842 | 5,227 | 42 | 11 | 26 |

A few lines of the reports:

```
linearize  Info: Max frequency for clock 'clk': 151.72 MHz (PASS at 99.00 MHz)
stats      Info: Max frequency for clock 'clk': 122.22 MHz (PASS at 99.00 MHz)
tone       Info: Max frequency for clock 'clk': 124.55 MHz (PASS at 99.00 MHz)
gamut      Info: Max frequency for clock 'clk': 130.75 MHz (PASS at 99.00 MHz)
```

and of the roll-off runs:

```
tone       Info: Max frequency for clock 'clk': 117.80 MHz (PASS at 99.00 MHz)
tone       Info: 3.23 ns logic, 5.26 ns routing
gamut      Info: Max frequency for clock 'clk': 131.37 MHz (PASS at 99.00 MHz)
```

and of the guard-bit runs:

```
linearize  Info: Max frequency for clock 'clk': 168.35 MHz (PASS at 99.00 MHz)
linearize  Info: Max frequency for clock 'clk': 167.73 MHz (PASS at 99.00 MHz)   RGB_ON_BUS=0
gamut      Info: Max frequency for clock 'clk': 118.09 MHz (PASS at 99.00 MHz)
gamut      Info: 4.37 ns logic, 4.10 ns routing
```

Gamut lost 13 MHz on the same path as before, whose multiplier input now comes
from a 15-bit subtract instead of an 18-bit one, so we put it down to placement. It
still leaves 19% above 99 MHz.

Before this pass the same runs gave 140.8 MHz for linearize, 110.1 MHz for statistics,
116.0 MHz for tone and 110.6 MHz for gamut.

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
[2^22, 2^27) because the largest aligned component is at least 2^12 with two guard bits
and the smallest weight is above 2^10 (it was [2^25, 2^30) with five). An interpolated
BT.1886 mix lies in [2^14, 2^18) with eighths as weights ([2^14, 2^19) with
sixteenths) because neighbouring entries of the table are at most three binades apart,
which `split_tables.py --check` enforces for any new table. The search over four places
instead of five saved 131 LUT sites.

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

## Second area pass

The whole device still packed at 98.9% of its LUT sites, so we took the colour units
down again, every step bit for bit and checked by the unit testbenches. The figures are
LUT sites (LUT4, two per CCU2C, four per TRELLIS_DPR16X4) from
`make -C rtl/color/tests area`, which `README.md` describes.

| Step | Gamut | Linearize | Tone | Statistics |
|---|---|---|---|---|
| Commit 7d20072 | 6,958 | 3,644 | 2,005 | 1,188 |
| Divisor and numerator normalized by one shift, quotient from the product's top bits | 6,173 | | | |
| Transfer entry and rise in one word, no neighbour select or subtract | 5,728 | | | |
| Luminance and rounding in one add, encode by one normalizing shift | 5,488 | | | |
| Chroma terms of the matrix and aligned BT.1886 neighbours from derived tables | | 2,656 | | |
| Rounding constants in the anchor leaf's zero bits, luma as three unsigned products | 5,212 | | | |
| Red and blue rows on G - R and B - G only | 5,126 | | | |
| Quotient rounding in one stage, encode split in two | 5,091 | | | |
| Exponent sum formed beside the mantissa product | | | 1,897 | |
| Bin count bypass selects its operand before one increment | | 2,654 | | 1,063 |

The quotient step did most for gamut. Every T and Yn was below 2^16 at the time (2^13
once the guard bits went from five to two, which makes every width below three bits
shorter), so a divisor is normalized to bit 15 by a shift of t places, and the numerator
takes the same shift.
The quotient is then always the product over 2^16, so its rounding is a 16-bit sticky
bit and a 12-bit increment. A numerator pushed past 18 bits by the shift is at least
2^(s+3), and its quotient exceeds 4 x 1025 for any reciprocal, so the shift reports it
as held at 4095. This replaced two 30-bit adds with a variable constant and two 30-bit
variable shifts a pixel.

The derived tables cost seven DP16KD a channel (linearize 7 to 11, gamut 8 to 11),
which takes the device from 149 to 177 of 208. The linearize chroma products need
four, and the BT.1886 and transfer words use their RAMs fully instead of as even and
odd halves. The table stages of linearize are two clocks shorter than the shift-and-add
trees were, so the input pairs wait two clocks in registers and every latency in
`color_pkg` stays as it was.

The gamut encode first ran at 97.6 MHz, with the normalizing shift, the binade
subtract and the index limit in one stage. Rounding the quotient in the same stage as
its hold freed a clock, and the encode now normalizes in one stage and forms the index
in the next, which gave 130.8 MHz.

The linearize figure of the last row comes from declaring its Cb table word at 35
bits, which only moved the mapping by two LUTs. Gamut and linearize now meet the
earlier targets of 5,500 and 3,000 TRELLIS_COMB, but not those of 4,500 and 2,200
TRELLIS_FF. Summed over four channels the pass saves about 12,400 LUT sites and 4,600
TRELLIS_FF.

Two attempts did not pay. Weighting linearize luminance on R - G and B - R saves a
signed digit but gave 2,658 LUT sites against 2,656, and we kept the differences to
green. Factoring common digit groups out of the gamut rows saves at most one add a row,
and we did not build it.

## Roll-off

The roll-off adds to tone a table read and interpolation per pixel, the aimed level and
the ceiling once a frame, and a radix-4 division that must now wait for the aimed level.
Gamut only loads its ceiling from tone instead of choosing between two constants. The
first complete tone met 99 MHz at 129.95 MHz with the same command, but grew by 1,190
LUT sites, where the budget of the whole change is about 600 to 900 LUTs a
channel (doc/spec/resources.rst), so we took it down while keeping every
check passing. The figures are LUT sites from `tests/area.tcl` and
`tests/area.py` on tone alone, for working trees on top of 51bbabe, whose last step is
the tone and gamut of 7165ce0.

| Step | Tone LUT sites |
|---|---|
| Commit 51bbabe, before the roll-off | 1,897 |
| First complete version, with its own stages for the aimed level | 3,087 |
| Aimed level through pixel 0's roll-off stages, interpolation product in radix-4 digits | 2,818 |
| Start removed in the detail rounding add, count taken beside the output flags | 2,771 |
| Division digit from two chained trials instead of three parallel ones | 2,715 |

The aimed level was the largest single step. The numerics read the upper half at
y = (Tm - S) << (9 - w) and interpolate x = 128 GI + GR s. With e = 4 (Tm - S) in place
of a pixel's excess, the pixel logic reads entry e >> w at t = s / 4 and gives
v = x / 4, so only the final rounding differs (1/512 instead of 1/1024), and we select
it for that one clock. The radix-4 form of the product (0 to 3 times the rise from two
digits and 0 to 2 times from the top one) saved 24 LUT sites a pixel against six
shifted terms.

The two chained trials made the divider the longest path, at 117.8 MHz against 129.95
before, with 3.23 ns of logic and 5.26 ns of routing. That still leaves 19% above
99 MHz.

| Attempt | Result | Outcome |
|---|---|---|
| Linear RGB in one ring with ten registers ahead of it | 97 fewer LUT sites, 806 more registers | two rings kept |
| Ceiling as the output peak limited to 2356 for HLG only, relying on the stored range | 5 fewer LUT sites | not taken, the unit would depend on the register file's clamp |
| Changed flag from the high bits and a 13-bit compare | 4 more LUT sites | not taken |

## Shared transfer table, tried and taken back

To free three block RAMs a channel, gamut's R and G transfer words were read from one
table at twice the processing clock (a `clk2x` port, vout_clk in the device), with the B
table left at the processing clock. The unit took 8 DP16KD instead of 11, 4,829
TRELLIS_COMB and 5,334 TRELLIS_FF, and every unit testbench passed. It was placed with
`OOC_SEED=1` to `4`, clk at 99 MHz and clk2x at 198 MHz from an SDC file, and the
unchanged unit on the same seeds at 99 MHz:

| Seed | clk, unchanged (MHz) | clk, shared table (MHz) | clk2x, shared table (MHz) |
|---|---|---|---|
| 1 | 135.65 | 124.50 | 191.50 |
| 2 | 135.23 | 129.03 | 193.27 |
| 3 | 132.40 | 136.95 | 197.24 |
| 4 | 123.85 | 129.43 | 193.24 |

```
gamut  ERROR: Max frequency for clock 'clk2x': 191.50 MHz (FAIL at 198.02 MHz)
gamut  Info:   clk-to-q  4.26  4.26 Source u_shared_rom.mem.0.2.DOB6
gamut  Info: 4.26 ns logic, 0.96 ns routing
```

clk2x missed 198 MHz on every seed, on the table output into its first clk2x register,
because the block RAM's clock-to-output takes 4.10 to 4.26 ns of the 5.05 ns. On the
full device vout_clk then missed 148.5 MHz on seeds 2 and 4 on the same path, and the
clk2x registers straight into the proc registers broke the hold bound, so the change was
taken back. The resources section of the specification (Block RAM levers) has the device
figures and the two changes that would be needed.

## Against the estimates

TRELLIS_COMB is the figure nextpnr counts against the 83,640 LUTs of the device, and
TRELLIS_FF against its 83,640 registers.

| Unit | LUTs (estimate) | TRELLIS_COMB | RAMs (estimate) | DP16KD | Multipliers (estimate) | MULT18X18D |
|---|---|---|---|---|---|---|
| Linearize | 1,400 | 2,782 | 4 | 11 | 6 | 0 |
| Highlight statistics | 1,300 | 1,082 | 4 | 3 | 1 | 0 |
| Tone expansion | 1,900 | 2,059 | 6 | 5 | 5 | 10 |
| Gamut expansion | 2,200 | 5,363 | 6 | 11 | 9 | 26 |
| Channel | 6,800 | 11,286 | 20 | 30 | 21 | 36 |

With the roll-off, tone takes 2,952 TRELLIS_COMB and 6 DP16KD and gamut 5,442
TRELLIS_COMB, which with the linearize and statistics rows above puts the channel at
12,258 TRELLIS_COMB, 31 DP16KD and 36 MULT18X18D.

The knee threshold is made by shift and add over sixteen clocks, so statistics need no
multiplier. Linearize reads its BT.1886 words and chroma products through both ports
of each table, one port a pixel, and tone holds two copies of each curve half, because
each pixel reads two neighbours.

## Not run

The units were timed alone only, on one seed, and hold is not reported by these runs.
The flat device was neither synthesized nor placed here, so its figures above are sums
of the units, and the unit figures after the second pass were not checked against a
synthesis of the whole device. The full-device place and route belongs to the flow.
The top smoke test (`make -C rtl/top smoke`) passed with the RTL of commit 2a251ec on
both processing clock phases and measured D = 1216 samples. It was not run with the
roll-off here. With the roll-off, `make -C rtl/top smoke` measured D = 1230 samples on
both phases at 7165ce0. The roll-off runs report no hold and use one seed.
