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
| linearize | 123.6 | matrix sum to the BT.1886 neighbour index | 4,480 | 4,420 | 23 | 7 | 0 |
| stats | 110.1 | knee limit compare to the parameters | 1,308 | 710 | 0 | 3 | 0 |
| tone | 114.2 | gain exponent to the saturated LF15 output | 2,336 | 2,109 | 49 | 5 | 10 |
| gamut | 120.4 | quotient shift to its saturation | 8,868 | 9,122 | 46 | 8 | 16 |
| channel | | | 16,992 | 16,361 | 118 | 23 | 26 |

A few lines of the reports:

```
linearize  Info: Max frequency for clock 'clk': 123.62 MHz (PASS at 99.00 MHz)
stats      Info: Max frequency for clock 'clk': 110.11 MHz (PASS at 99.00 MHz)
tone       Info: Max frequency for clock 'clk': 114.22 MHz (PASS at 99.00 MHz)
gamut      Info: Max frequency for clock 'clk': 120.39 MHz (PASS at 99.00 MHz)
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
and takes 38 carry cells and no LUTs as a three-level tree. The registers of the trees
then pushed the channel to 20,987, more than the LUTs, and the rings trade about 4,600
of them for about 800 LUTs. We chose the ring threshold of eight clocks because it left
registers and LUTs about even.

The narrowed searches in linearize rest on two facts. A luminance sum lies in
[2^25, 2^30) because the largest aligned component is at least 2^15 and the smallest
weight is above 2^10. An interpolated BT.1886 mix lies in [2^14, 2^19) because
neighbouring entries of the table are at most two binades apart, which
`split_tables.py --check` enforces for any new table.

## Against the estimates

TRELLIS_COMB is the figure nextpnr counts against the 83,640 LUTs of the device, and
TRELLIS_FF against its 83,640 registers.

| Unit | LUTs (estimate) | TRELLIS_COMB | RAMs (estimate) | DP16KD | Multipliers (estimate) | MULT18X18D |
|---|---|---|---|---|---|---|
| Linearize | 1,400 | 4,480 | 4 | 7 | 6 | 0 |
| Highlight statistics | 1,300 | 1,308 | 4 | 3 | 1 | 0 |
| Tone expansion | 1,900 | 2,336 | 6 | 5 | 5 | 10 |
| Gamut expansion | 2,200 | 8,868 | 6 | 8 | 9 | 16 |
| Channel | 6,800 | 16,992 | 20 | 23 | 21 | 26 |

The multipliers are the 26 a channel of the numerics document, and the knee threshold
is made by shift and add over sixteen clocks, so statistics need none. Linearize holds
six copies of the BT.1886 table, because each component of each pixel reads two
neighbours, and tone holds two copies of each curve half for the same reason.

The LUT count does not fit. Four channels of these units take about 68,000 of the
83,640 LUTs against 27,200 estimated, and about 65,400 registers, so the device does not
close with the other units added. Most of it follows from the arithmetic as specified.

- Gamut needs 11 fixed products of 17- to 18-bit operands per pixel and four more per
  pair, and per pixel two leading-one searches with variable shifts for the reciprocal
  addresses, two 30-bit rounding shifts for the quotients, and three leading-one
  searches with shifts for the encode.
- The interpolated BT.1886 inverse costs linearize about 1,800 LUTs a channel, for six
  interpolators with their alignment, leading-one search and rounding.

We see three ways out, all outside this folder. The six Y' products of a pair could
move into the spare multipliers, which takes the device to 128 of 156 and saves about
500 LUTs a channel. The numerics could use coefficients with fewer signed digits. The
BT.1886 interpolation could be dropped or done on fewer bits.

## Not run

The units were timed alone only, on one seed. Hold is not reported by these runs. The
full-device place and route belongs to the flow and is not repeated here.
