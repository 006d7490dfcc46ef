# Channel model

The bit-exact model of one channel path and its double-precision reference. The
arithmetic is the one in `doc/numerics.rst`, and the table contents come from
`rtl/tables/*.hex`, the same files the RTL reads.

## Build and run

```
make -C model                 # library, report program and self-test in build/model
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
| Base layer | `half_sample`, `half_fine`, `horizontal_passes`, `base_layer`, `base_upsample` |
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
every stage of a trace written by `build/model/itm_dump CASES NAME DIR` bit for bit,
including the roll-off setup (P, S, W, the aimed level and the LF15 ceiling), every
rolled level and the roll-off count.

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

A value with the suffix `cd` is a luminance, read as its LOG16 level over reference
white, so `output_peak=1000cd` writes 2356 and `600cd` writes 1601.

`saturated_highlights` is the chart for the ceiling. It has the three primaries and three
secondaries in six columns and four bands at 0.8, 0.9, 1.0 and 1.09 of white (the last
is superwhite, clipped to 1.0 in linearize), and the right quarter of every column is a
white patch of the band's level. `dark_edge` puts BT.1886 code 65 left of its `edge`
(in half-resolution samples) and white to the right. With a contrast gain of 2, the
dark pixels next to the edge reach a tone level near -34,500, the case in which a
16-bit out - S would wrap.
