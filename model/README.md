# Channel model

The bit-exact model of one channel path and its double-precision reference. The
arithmetic is the one in `doc/numerics.rst`, and the table contents come from
`rtl/tables/*.hex`, the same files the RTL reads.

## Build and run

```
make -C model                 # library, report, self-test, dump and pixel trace in build/model
make -C model test            # self-test, report, Python cross-check, failing-input checks
make -C model report          # reduced-raster cases, build/model/report/REPORT.md
make -C model report-full     # full-size cases, outside CI (about 40 seconds)
```

`BUILD_DIR` moves the outputs. The table directory is compiled in as the absolute path
of `rtl/tables` and can be overridden at run time with `ITM_TABLE_DIR`.

## Linking

A testbench includes `model/itm_model.h` and links `build/model/libitm_model.a`.

| Use | Calls |
|---|---|
| Whole channel, frame by frame | `Channel(geometry, tables)`, `registers`, `process_frame(input, {locked, sdram_error}, &trace)` |
| Table uploads | `write_entry(kind, index, value)`, `load_idle_half(kind, entries)`, `commit(curve, range)`, `processing_reset()`, `status()` |
| 4:2:2 to 4:4:4 | `chroma_upsample` |
| Linearize | `linearize`, `luminance`, `log_luminance` |
| Highlight statistics | `histogram_bin`, `statistics` |
| Base layer | `half_sample`, `half_fine`, `horizontal_table`, `horizontal_passes`, `vertical_residual`, `base_layer`, `base_upsample` |
| Tone expansion | `tone_setup`, `tone_level`, `tone_gain`, `apply_gain` |
| Roll-off | `rolloff_level`, `rolloff_aim`, `ceiling_lf15`, `stored_output_peak`, `stored_rolloff_width` |
| Gamut expansion and output | `gamut_setup`, `gamut_encode`, `output_sums`, `output_pair`, `black_pair` |

A frame is `H_ACTIVE / 2 x V_ACTIVE` pairs in raster order. Registers hold the raw values
of the register map and are latched at the start of each `process_frame`. `FrameTrace`
returns every intermediate value of a frame (4:4:4 pixels, linear light and log
luminance, upsampled base, toned light, encoded signal, the base written for the next
frame, statistics, the tone and gamut setups and the roll-off count), so a unit testbench can compare one unit at a time
on the data of a whole frame.

`numerics_check.py` implements `doc/numerics.rst` a second time, in Python, and compares
every stage of a trace written by `build/model/itm_dump CASES NAME DIR [CASE_TABLE_DIR]` bit for bit,
including the roll-off setup (P, S, W, the aimed level and the LF15 ceiling), every
rolled level and the roll-off count.

`build/model/itm_pixel CASES NAME FRAME ROW COLUMN [CASE_TABLE_DIR]` follows one pair
through every stage in the model and the reference side by side, from linear light and
the block means under it to the chroma limit and Cb and Cr. It also gives the
reference's Cb with the model's stages put in one at a time, and the reference's Cb at
small offsets of the output level. We use it on the worst pixels of a `.misses` file. It
recomputes the chroma limit and encode of both from `doc/numerics.rst` and stops if
either differs from the unit it traces.

## Cases

Each line of `tests/cases/cases.txt` gives a name, a pattern, H_ACTIVE and V_ACTIVE, and
then `key=value` parameters. `frames` sets the number of frames (three by default), and
the pattern parameters (`stops`, `edge`, `texture` and so on) shape the picture. The
following keys write registers over their reset values:

| Key | Register |
|---|---|
| `hlg=1` | CH_CONTROL bit 1 |
| `rolloff=1` | CH_CONTROL bit 4 |
| `contrast_gain`, `chroma_gain` | CH_CONTRAST_GAIN, CH_CHROMA_GAIN |
| `target_peak`, `output_peak` | CH_TARGET_PEAK, CH_OUTPUT_PEAK, as LOG16 |
| `width` | CH_ROLLOFF_WIDTH |
| `knee_default`, `knee_min`, `knee_max` | CH_KNEE_DEFAULT, CH_KNEE_MIN, CH_KNEE_MAX, as LOG16 |
| `hl_fraction` | CH_HL_FRACTION |
| `local_contrast=0` or `1` | CH_CONTROL bit 2 |

A value with the suffix `cd` is a luminance, read as its LOG16 level over reference
white, so `output_peak=1000cd` writes 2356 and `600cd` writes 1601.

A case can also upload its own tables, stated by their parameters. `range_a` and
`range_sigma` (in stops) give a range table, and `curve_gain` scales the default curve.
The reference uses the same a, sigma and gain in its continuous forms. The report
targets first run `gen_tables.py --cases` into the output folder (`report/tables`), and
the model uploads `NAME.phi.hex` and `NAME.curve.hex` from there through the upload
rules before the first frame. We use the generator rather than a second C++ routine so
that the model, the RTL testbench and any host script read one file made one way. The
report refuses a case whose file is missing or names other parameters on its first
line, and any range table that breaks a rule of the range table bounds.

`saturated_highlights` is the chart for the ceiling. It has the three primaries and three
secondaries in six columns and four bands at 0.8, 0.9, 1.0 and 1.09 of white (the last
is superwhite, clipped to 1.0 in linearize), and the right quarter of every column is a
white patch of the band's level. `dark_edge` puts BT.1886 code 65 left of its `edge`
(in half-resolution samples) and white to the right. With a contrast gain of 2, the
dark pixels next to the edge reach a tone level near -34,500, the case in which a
16-bit out - S would wrap.

`grey_ramp` and `colour_ramps` run from code `low` to code `high` across the line (64
and 940 by default). In `colour_ramps` the two codes are levels of the ramping primary or
secondary, so its defaults give exactly the ramps of 0 to 1 that it had before.
`diagonal_ramp` rises from `low` at the top left to `high` at the bottom right, half of
the span across the line and half down the frame. It is grey unless `saturation` is
given, and then it keeps one `hue` (in degrees) over the whole frame. We did not add a
span to `diagonal`, because its hue turns through 360 degrees across the line and that
sets its luminance slope far more than the level does.

## Hue drift near black

The largest model drift of the reduced-raster report, 18.6 degrees on `ro_cramps_pq600`
against 6.55 for the reference, comes from the 4:2:2 rebuild at the input and not from
chroma expansion. The pixel is row 24, column 15 of the last frame, on the cyan ramp ten
codes above black. Its pair carries Y 73 and 74, Cb 513 and Cr 506, and the next pair
Cb 514 and Cr 505. Pixel 1 takes the rounded averages, Cb 514 and Cr 506, as
`doc/numerics.rst` specifies, while the reference takes 513.5 and 505.5. At this level
half a code of chroma is much of the colour, as the stages of the last frame show:

| Stage | Model | Reference |
|---|---|---|
| Linear R, G, B (of white) | 6.5e-8, 3.642e-5, 4.587e-5 | 0, 3.865e-5, 3.880e-5 |
| Log luminance, base (stops) | -15.056, -16.288 | -15.004, -16.319 |
| Tone gain (stops) | 1.232 | 1.315 |
| BT.2020 R, G, B (of white) | 3.295e-5, 7.994e-5, 1.0405e-4 | 3.585e-5, 8.953e-5, 9.494e-5 |
| Chroma limit k | 1.25 (the gain) | 1.25 (kneg 1.90) |
| PQ signal E' | 0.01485, 0.02773, 0.03217 | 0.01547, 0.02934, 0.03035 |
| ICtCp angle (degrees) | -74.4 | -93.3 |

The reference without expansion gives -93.0 degrees with an ICtCp chroma of 0.0104, just
above the report's floor of 0.01. The model's codes for this pixel stay within one code
of the reference. In a scratch copy of the reference that rounds the average as the
numerics do, this pixel comes to -74.3 degrees and the model's largest drift over the
case falls to 6.52 degrees against 6.55, so the model and the RTL follow the
specification, and `ro_cramps_hlg4000` (9.03 against 6.54) has the same cause. The same
copy shows that the rounding alone turns the unexpanded ramps by up to 19.7 degrees where
the chroma is below 0.015 and still by up to 6.7 degrees between 0.025 and 0.03.

The hue drift table therefore also gives the largest drift over the pixels whose
unexpanded chroma is at least 0.025, applied to model and reference alike. There both
ramp cases come to 6.52 degrees against 6.55 and 6.54, and no other row changes. The
figures are from `make -C model report` on b9b28b2 with this table added. With two
guard bits in the gamut alignment and the BT.1886 position to 1/8 code (81c68da plus
that change) the largest drifts of `ro_cramps_pq600` and `ro_cramps_hlg4000` are 18.72
and 9.54 degrees, and above the floor they come to 6.57 and 6.53 degrees.

`vertical_ramp` is grey that rises by `stops` (1.5 by default) from the first line to the
last, where it reaches `top` (0, SDR white, by default), and is constant along each line.
At 1,080 lines a ramp of 1.5 stops is 0.71 loop steps a quarter row, the gentle vertical
gradient that only the vertical pass sees.

## Register corners

`tests/cases/corners.txt` runs every picture register at both ends of the useful range
in `doc/interface.rst` (Useful range of the picture registers), in PQ and in HLG, with
the roll-off ceiling and width at their ends, the slope limit of 3.0, a vertical ramp
and uploaded range tables and curves. The set runs at 1920 x 1080 outside CI, because
the vertical residual shows only at full height. A skin patch shades by 0.5 to 0.7 loop
steps a quarter row at 1,080 lines, where the vertical pass reads the small entries of
the range table, but by 8 to 12 at 64 lines. `tests/cases/corners_reduced.txt` holds
the same cases at the reduced rasters of `cases.txt` and runs in CI.

```
make -C model report-corners            # 1,080 lines, six cases at a time (CORNERS_JOBS)
make -C model report-corners-reduced    # reduced copies, also part of make model-test
make -C model report-corners-table BEFORE=dir AFTER=dir    # model/REPORT_CORNERS.md
```

A case named `twin.corner` is compared with its reset twin `twin`, the same pattern and
transfer with every register at reset. The target fails when a corner's output codes
equal its twin's in every frame, because such a case tests nothing, unless the corner
is one of the two that must be equal (`SAME_AS_TWIN` in the Makefile: local contrast
off, and the roll-off enable alone in PQ). It also fails on a case that misses its
targets without an entry `corners NAME` or `corners_reduced NAME` in
`known_misses.txt`, on a listed case that meets them, and when the reduced list stops
being a copy of the full one. Each case's report and misses are in
`build/model/report_corners/NAME/`, and `cases.tsv` there sums them up.

`model/REPORT_CORNERS.md` compares the model at 81c68da with the model of 81c68da plus
two guard bits in the gamut and luminance alignment and the BT.1886 table position to
1/8 code, on both lists. Every case meets its targets in both. The lowest at 1,080
lines goes from `hue_hlg.chroma_high` (99.425%) to `hue_hlg.knee_max_mid` (99.792%),
because the chroma-high corners rise by about half a point, and on the reduced copies
from 99.432% to 99.767% for the same cases.

An earlier version of the table compared the release 1.1 model with the model of the
base-layer fix. The release 1.1 model has no case keys for uploaded tables, so its
runs left those eight cases out. Those runs used a copy of this tree at 532a285 with
the table step of the per-case rule removed.

With the release 1.1 model, 20 of the 66 cases at 1,080 lines and 6 of the 66 reduced
copies miss, so the set fails. Among them are the knee corners of known issue 19
(`hue.knee_max_mid` 96.450%, `hue_hlg.knee_max_mid` 94.072%, `skin_hlg.knee_max_mid`
98.964%), the slope limit on the vertical ramp and the step (75.3% to 89.9%), and reset
cases that the full-size report never held (`highlights` 97.480%, `highlights_hlg`
94.847%, `vramp_hlg` 96.759%, `sat_hlg` 98.737%). The fix changes only the base layer
and clears all of them but one, so they come from the residual.

With the fix every case at 1,080 lines and every reduced copy meets its targets. At
3de2c66 the lowest were `hue_hlg.chroma_high` (99.425% at 1,080 lines), set by the
chroma gain at its top rather than by the base layer, and `hue_hlg.knee_max_mid`
(99.787%). With the narrower alignment of linearize and gamut expansion that followed
(74d6942) the lowest is `hue_hlg.knee_max_mid`, 99.792% at 1,080 lines and 99.767%
reduced. Truncating the horizontal table instead of rounding it left
`texture_hlg.contrast_high` at 98.130% and 89.990% and the reduced
`hue_hlg.knee_max_mid` at 98.852% (numerics document, Options not taken). The full run
took 2 minutes with six jobs and the reduced one 7 seconds with four.

## Ramp case sets

A ramp of about one loop step a half-resolution sample can leave the two horizontal
passes at opposite ends of a band of residuals (numerics document, Gentle gradient), so
the committed widths do not show how the model does on ramps in general. Two more lists
judge that, and both are written by `tools/cases/ramp_sets.py`. Its `--check` fails when a
committed list differs from what it writes, so neither list is edited by hand, and
`make -C model test` also runs it on copies with one changed line, which must fail.

```
make -C model report-sweep      # development sweep, model/REPORT_SWEEP.md, about a minute
make -C model report-heldout    # held-out set, model/REPORT_HELDOUT.md, only once the fix is frozen
make ramps                      # both
```

Both run through `corner-run` with their own key, so a case that misses fails the target
unless `known_misses.txt` lists it under `sweep` or `heldout`, and a listed case that
meets fails it too. Case names carry no dot, so no case has a reset twin.

The slope of a ramp is given in loop steps (1/128 stop) a half-resolution sample. A grey
or primary level at code c has luminance ((c - 64) / 876)^2.4, so a ramp from `low` to
`high` over W pixels climbs 886.4 (high - low) / ((W - 1) (c - 64)) steps a sample at
code c. The 576-wide grey ramp from 300 to 700 climbs 1.06 steps a sample at code 648,
where its misses sit. A vertical ramp of s stops over V lines climbs 512 s / (V - 1)
steps a quarter row.

### Development sweep

`tests/cases/sweep.txt` holds horizontal ramps at every width from 256 to 1,920 in steps
of 64, and we may tune the fix on it. At each width it has `grey_ramp` at 16 lines and
`colour_ramps` at 48 lines, each over the full span and over codes 300 to 700, in PQ and
HLG, with the registers at reset, with CH_KNEE_MAX at -1.5 stops and with the slope-limit
registers of `corners.txt`. That is 648 cases, named like `grey_w576_p300_700_hlg_knee`.

On the release 1.2 model (52a619e, with these lists and the pattern parameters above,
which change no existing case) `make -C model report-sweep` took 57 s with six jobs.
65 cases miss, and all of them are listed, so the target passes. Every miss sits where
its ramp climbs about one, two or three steps a sample.

| Registers | Cases | Missed | Lowest |
|---|---|---|---|
| Reset | 216 | 8 | `grey_w576_p300_700_hlg` 92.593% |
| CH_KNEE_MAX -1.5 stops | 216 | 30 | `grey_w640_p300_700_hlg_knee` 86.458% |
| Slope limit | 216 | 27 | `grey_w1088_full_hlg_slope` 90.870% |

The knee and slope-limit rows miss at the committed width too (`grey_w1024_full_hlg_knee`
93.750%), because the register corners of `corners.txt` hold no ramp at those registers.

### Held-out set

`tests/cases/heldout.txt` is drawn from seed 4127 before the fix is chosen, and it is run
only once the fix is frozen. Its generator reads the case lists and nothing else. It has
302 cases:

- drawn ramps, with two thirds over a partial span whose slope at mid-span is drawn
  evenly in log between 0.05 and 4 steps a sample (`grey_ramp`, `colour_ramps`,
  `diagonal_ramp` grey and coloured), and vertical ramps whose stops and top are drawn
  for 0.05 to 4 steps a quarter row;
- drawn hue charts, skin patches, textured skin and `diagonal` charts;
- 16 cases with the steepest range table that the upload rule accepts and 16 with the
  slope-limit registers, each crossed with drawn ramp widths and spans, in PQ and HLG.

Each drawn case takes the reset registers (two in five) or the registers of a corner
drawn from `corners.txt`, taken from its row of the same transfer. The corner names are
frozen in the generator, so a corner added to `corners.txt` later does not change the
draw. One case in eight of each kind is at 1,920 x 1,080 with two frames, and every other
case is at a width that is a multiple of 8 but not of 64 (200 to 1,912) and a height that
is a multiple of 4 but not of 16 (20 to 92). The generator fails if any of these widths or
heights is in another case list. Every line ends with the slope of its ramp as a
comment.

| Pattern | Cases | | Registers | Cases |
|---|---|---|---|---|
| `grey_ramp` | 82 | | reset | 102 |
| `colour_ramps` | 62 | | drawn corner | 168 |
| `vertical_ramp` | 34 | | steepest range table, by rule | 16 |
| `diagonal_ramp`, grey / coloured | 29 / 25 | | slope limit, by rule | 16 |
| `hue_chart` | 30 | | | |
| `skin`, `skin_texture` | 20 / 10 | | PQ / HLG | 152 / 150 |
| `diagonal` | 10 | | reduced / 1,920 x 1,080 | 265 / 37 |

The list names the steepest table `range_a=steepest range_sigma=0.5`, because the upload
rule of the fix is not decided yet. `report-heldout` asks `gen_tables.py
--steepest-range 0.5` for the largest gain a, in steps of 1/1024, whose table passes
the rule, and runs a copy of the list in `build/model` with that gain written in. The
search looks at the entries before the generator's clamp, because the clamp alone would
let every gain pass, and the reference could not follow a clamped table. Under the rule
of release 1.2 the bound is entry 1, where round(8 a) must stay at 7 or below, so the
gain is 0.9375.
