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

| Unit | Fmax (MHz) | Critical path | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| linearize | 120.7 | matrix sum to the BT.1886 neighbour index | 4,783 | 3,533 | 7 | 0 |
| stats | 121.6 | lane RAM output through the increment | 1,366 | 684 | 3 | 0 |
| tone | 115.5 | boost product to the clamped log2 gain | 2,153 | 4,238 | 5 | 10 |
| gamut | 118.1 | quotient shift to its saturation | 10,149 | 6,420 | 8 | 16 |

A few lines of the reports:

```
linearize  Info: Max frequency for clock 'clk': 120.74 MHz (PASS at 99.00 MHz)
stats      Info: Max frequency for clock 'clk': 121.60 MHz (PASS at 99.00 MHz)
tone       Info: Max frequency for clock 'clk': 115.49 MHz (PASS at 99.00 MHz)
gamut      Info: Max frequency for clock 'clk': 118.12 MHz (PASS at 99.00 MHz)
```

## How the figures were reached

The first complete versions missed 99 MHz in three units. In each case one stage
chained too much arithmetic behind a block RAM or a variable shift, and we split it.

| Unit | First run | Cause | Fix | Final |
|---|---|---|---|---|
| linearize | 94.5 MHz | five weighted terms of the BT.1886 mix in one carry chain | mix as low x 16 + (high - low) x f, over two stages, and the LF15 rounding split from the shift | 120.7 MHz |
| stats | 86.3 MHz | lane sum, running total and threshold compare in one clock, then the knee clamp | one register between each, knee level registered before its limits | 121.6 MHz |
| tone | 97.4 MHz | curve difference, 4-bit product and rounding in one clock, then the exp2 RAM straight into the multipliers | interpolation over three stages, RAM output registered | 115.5 MHz |
| gamut | 70.2 MHz | quotient rounding, variable shift and both limit compares in one clock | rounding, shift with saturation and the compares in separate stages, reciprocal RAM output registered, encode and expansion split | 118.1 MHz |

## Against the estimates

The requirements estimate each unit in LUTs, block RAMs and multipliers. TRELLIS_COMB
is the figure nextpnr counts against the 83,640 LUTs of the device.

| Unit | LUTs (estimate) | TRELLIS_COMB | RAMs (estimate) | DP16KD | Multipliers (estimate) | MULT18X18D |
|---|---|---|---|---|---|---|
| Linearize | 1,400 | 4,783 | 4 | 7 | 6 | 0 |
| Highlight statistics | 1,300 | 1,366 | 4 | 3 | 1 | 0 |
| Tone expansion | 1,900 | 2,153 | 6 | 5 | 5 | 10 |
| Gamut expansion | 2,200 | 10,149 | 6 | 8 | 9 | 16 |
| Channel total | 6,800 | 18,451 | 20 | 23 | 21 | 26 |

The multipliers are the 26 per channel of the numerics document, and the knee
threshold is made by shift and add over sixteen clocks, so statistics need none. The
block RAM overrun is small. Linearize holds six copies of the BT.1886 table, because
each component of each pixel reads two neighbours, and gamut holds two reciprocal
copies and six transfer banks.

The LUT count is the problem. Four channels of these units alone take about 73,800 of
the 83,640 LUTs, against 27,200 estimated, so the device does not close with the other
units added. Most of it follows from the arithmetic as specified, not from the
implementation.

- Gamut needs 11 fixed products of 17- to 18-bit operands per pixel and four more per
  pair, and per pixel two leading-one
  searches with variable shifts for the reciprocal addresses, two 30-bit rounding shifts
  for the quotients, and three leading-one searches with shifts for the encode. The
  fixed products alone are about 3,000 LUTs per channel after we rewrote the rows that
  sum to a power of two as differences to one component, which took the matrix and
  luminance from 59 to 36 signed digits a pixel and the chroma from 23 to 19 a pair.
- The interpolated BT.1886 inverse costs linearize about 1,800 LUTs per channel, six
  interpolators with their alignment, leading-one search and rounding. Before it the
  unit was about 3,100. We already narrowed every leading-one search and shift in
  linearize to the range its sum can take, which saved about 700 LUTs a channel. For
  the interpolators that range rests on the BT.1886 table, whose neighbours are at most
  two binades apart, and `split_tables.py --check` fails if a new table breaks it.

We see three ways out, all outside this folder. The fixed products could move into the
spare multipliers (the six Y' products of a pair would take the device to 128 of 156 and
save about 900 LUTs a channel). The numerics could use coefficients with fewer signed
digits. The BT.1886 interpolation could be dropped or done on fewer bits.

## Not run

The units were timed alone only, on one seed. Hold is not reported by these runs. The
full-device place and route belongs to the flow and is not repeated here.
