# Channel model

The bit-exact model of one channel path and its double-precision reference. The
arithmetic is the one in `doc/numerics.rst`, and the table contents come from
`rtl/tables/*.hex`, the same files the RTL reads.

## Build and run

```
make -C model                 # library, report program and self-test in build/model
make -C model test            # self-test, report, Python cross-check, failing-input checks
make -C model report          # reduced-raster cases, build/model/report/REPORT.md
make -C model report-full     # full-size cases, outside CI (about a minute)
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
| Tone expansion | `tone_setup`, `tone_gain`, `apply_gain` |
| Gamut expansion and output | `gamut_encode`, `output_sums`, `output_pair`, `black_pair` |

A frame is `H_ACTIVE / 2 x V_ACTIVE` pairs in raster order. Registers hold the raw values
of the register map and are latched at the start of each `process_frame`. `FrameTrace`
returns every intermediate value of a frame (4:4:4 pixels, linear light and log
luminance, upsampled base, toned light, encoded signal, the base written for the next
frame, statistics and tone setup), so a unit testbench can compare one unit at a time
on the data of a whole frame.

`numerics_check.py` implements `doc/numerics.rst` a second time, in Python, and compares
every stage of a trace written by `build/model/itm_dump CASES NAME DIR` bit for bit.
