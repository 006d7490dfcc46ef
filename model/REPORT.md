# Model report

Made by `make -C model report` at commit 101bec7 from the case list ../tests/cases/cases.txt. Every case runs its frames (three unless the list says otherwise) through the bit-exact model and the double-precision reference with the reset register values, except those the case list sets. A pixel counts as within when its Y and its pair's Cb and Cr are each within one 10-bit code of the rounded reference. The target is 99% per case.

## Output codes

| Case | Pixels | Within one code | Share | Worst | Met |
|---|---|---|---|---|---|
| bars | 98304 | 98304 | 100.000% | 1 | yes |
| hue_chart | 110592 | 110592 | 100.000% | 1 | yes |
| grey_ramp | 49152 | 49152 | 100.000% | 1 | yes |
| colour_ramps | 147456 | 147456 | 100.000% | 1 | yes |
| near_black | 49152 | 49152 | 100.000% | 1 | yes |
| highlights | 49152 | 49152 | 100.000% | 1 | yes |
| skin | 98304 | 98304 | 100.000% | 1 | yes |
| skin_hlg | 98304 | 98304 | 100.000% | 1 | yes |
| bars_hlg | 98304 | 98304 | 100.000% | 1 | yes |
| r1_step_1.2 | 24576 | 24576 | 100.000% | 1 | yes |
| r1_step_1.8 | 24576 | 24576 | 100.000% | 1 | yes |
| r1_step_4 | 24576 | 24576 | 100.000% | 0 | yes |
| r2_rise | 24576 | 24576 | 100.000% | 0 | yes |
| r2_fall | 24576 | 24576 | 100.000% | 1 | yes |
| skin_texture | 98304 | 98304 | 100.000% | 1 | yes |
| diagonal | 98304 | 98304 | 100.000% | 1 | yes |
| skin_contrast | 98304 | 98304 | 100.000% | 1 | yes |
| chart_chroma | 110592 | 110592 | 100.000% | 1 | yes |
| ro_enable_only | 49152 | 49152 | 100.000% | 1 | yes |
| ro_bars_pq1000 | 98304 | 98304 | 100.000% | 1 | yes |
| ro_bars_hlg | 98304 | 98304 | 100.000% | 1 | yes |
| ro_hue_pq600 | 110592 | 110592 | 100.000% | 1 | yes |
| ro_hue_pq4000 | 110592 | 110560 | 99.971% | 2 | yes |
| ro_hue_hlg4000 | 110592 | 110590 | 99.998% | 2 | yes |
| ro_ramp_pq1000 | 49152 | 49152 | 100.000% | 1 | yes |
| ro_ramp_pq4000 | 49152 | 49152 | 100.000% | 1 | yes |
| ro_ramp_hlg | 49152 | 49152 | 100.000% | 1 | yes |
| ro_cramps_pq600 | 147456 | 147450 | 99.996% | 2 | yes |
| ro_cramps_hlg4000 | 147456 | 147456 | 100.000% | 1 | yes |
| ro_skin_pq600 | 98304 | 98304 | 100.000% | 1 | yes |
| ro_skin_hlg4000 | 98304 | 98304 | 100.000% | 1 | yes |
| ro_texture_pq1000 | 98304 | 98304 | 100.000% | 1 | yes |
| ro_texture_hlg | 98304 | 98304 | 100.000% | 1 | yes |
| ro_sat_pq600 | 110592 | 110592 | 100.000% | 1 | yes |
| ro_sat_pq600_chroma | 110592 | 110560 | 99.971% | 2 | yes |
| ro_sat_pq1000 | 110592 | 110592 | 100.000% | 1 | yes |
| ro_sat_pq4000 | 110592 | 110592 | 100.000% | 1 | yes |
| ro_sat_hlg | 110592 | 110592 | 100.000% | 1 | yes |
| ro_sat_hlg4000 | 110592 | 110592 | 100.000% | 1 | yes |
| ro_highlights_pq600 | 49152 | 49152 | 100.000% | 1 | yes |
| ro_dark_edge_w0 | 24576 | 24576 | 100.000% | 0 | yes |
| ro_dark_edge_w5 | 24576 | 24576 | 100.000% | 0 | yes |
| grey_w640_p300_700_hlg_knee | 30720 | 30720 | 100.000% | 1 | yes |
| grey_w576_p300_700_hlg_knee | 27648 | 27648 | 100.000% | 1 | yes |
| grey_w1088_full_hlg_slope | 52224 | 52224 | 100.000% | 1 | yes |
| grey_w960_full_hlg_knee | 46080 | 46080 | 100.000% | 1 | yes |
| grey_w576_p300_700_hlg | 27648 | 27648 | 100.000% | 1 | yes |
| colour_w576_p300_700_hlg | 82944 | 82944 | 100.000% | 1 | yes |

## Misses

### ro_hue_pq4000

32 components off by more than one code, in 28 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 24 | 473 | Y | 171 | 169 | 169.24 |
| 1 | 27 | 465 | Y | 174 | 176 | 175.51 |
| 1 | 56 | 453 to 454 | Y | 231 | 229 | 229.19 |
| 1 | 57 | 445 | Y | 235 | 233 | 233.19 |
| 1 | 57 | 466 | Y | 230 | 232 | 231.54 |
| 1 | 57 | 474 | Y | 231 | 229 | 229.06 |
| 1 | 58 | 442 | Y | 234 | 236 | 235.80 |
| 1 | 58 | 469 | Y | 235 | 233 | 233.15 |
| 1 | 58 | 476 | Y | 231 | 229 | 229.15 |
| 1 | 59 | 450 | Y | 234 | 236 | 235.82 |
| 1 | 60 | 444 | Y | 239 | 237 | 237.34 |
| 1 | 61 | 454 to 455 | Y | 239 | 237 | 237.42 |
| 1 | 62 | 462 | Y | 239 | 237 | 237.36 |
| 1 | 63 | 462 | Y | 239 | 237 | 237.36 |
| 2 | 24 | 473 | Y | 171 | 169 | 169.24 |
| 2 | 27 | 465 | Y | 174 | 176 | 175.51 |
| 2 | 56 | 453 to 454 | Y | 231 | 229 | 229.19 |
| 2 | 57 | 445 | Y | 235 | 233 | 233.19 |
| 2 | 57 | 466 | Y | 230 | 232 | 231.54 |
| 2 | 57 | 474 | Y | 231 | 229 | 229.06 |
| 2 | 58 | 442 | Y | 234 | 236 | 235.80 |
| 2 | 58 | 469 | Y | 235 | 233 | 233.15 |
| 2 | 58 | 476 | Y | 231 | 229 | 229.15 |
| 2 | 59 | 450 | Y | 234 | 236 | 235.82 |
| 2 | 60 | 444 | Y | 239 | 237 | 237.34 |
| 2 | 61 | 454 to 455 | Y | 239 | 237 | 237.42 |
| 2 | 62 | 462 | Y | 239 | 237 | 237.36 |
| 2 | 63 | 462 | Y | 239 | 237 | 237.36 |

### ro_hue_hlg4000

2 components off by more than one code, in 2 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 56 | 461 | Y | 211 | 209 | 209.41 |
| 2 | 56 | 461 | Y | 211 | 209 | 209.41 |

### ro_cramps_pq600

6 components off by more than one code, in 6 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 15 | 11 | Y | 78 | 80 | 79.52 |
| 1 | 15 | 37 | Y | 119 | 121 | 120.51 |
| 1 | 15 | 55 | Y | 144 | 146 | 145.58 |
| 2 | 15 | 11 | Y | 78 | 80 | 79.52 |
| 2 | 15 | 37 | Y | 119 | 121 | 120.51 |
| 2 | 15 | 55 | Y | 144 | 146 | 145.58 |

### ro_sat_pq600_chroma

32 components off by more than one code, in 16 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 0 | 48 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 49 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 50 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 51 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 52 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 53 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 54 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 55 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 56 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 57 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 58 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 59 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 60 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 61 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 62 | 94 to 95 | Cb | 417 | 415 | 414.50 |
| 0 | 63 | 94 to 95 | Cb | 417 | 415 | 414.50 |

## Hue drift

Hue is the ICtCp angle (BT.2100) of each pixel of the last frame, decoded from the PQ or HLG signal before 4:2:2. Drift is the angle between the pixel with chroma expansion and the reference pixel without it (gain 1.0), in degrees, over pixels whose unexpanded chroma is at least 0.01. The reference columns give the drift of the method itself. Where a case has the roll-off on, both have it, so the row includes any drift that the ceiling adds.

The last two columns also leave out pixels whose unexpanded chroma is below 0.025. Pixel 1 of a pair takes the average of two chroma samples rounded to a whole code, where the reference averages exactly, and on the dark end of the colour ramps that half code alone turns the angle by up to 20 degrees (model/README.md, Hue drift near black).

| Case | Pixels | Model mean | Model max | Reference mean | Reference max | Model max, chroma 0.025 up | Reference max, chroma 0.025 up |
|---|---|---|---|---|---|---|---|
| bars | 24576 | 2.21 | 6.50 | 2.22 | 6.54 | 6.50 | 6.54 |
| hue_chart | 36864 | 1.72 | 12.01 | 1.73 | 11.99 | 12.01 | 11.99 |
| skin | 32768 | 3.32 | 4.44 | 3.33 | 4.43 | 4.44 | 4.43 |
| chart_chroma | 36864 | 3.78 | 20.37 | 3.79 | 20.39 | 20.37 | 20.39 |
| ro_bars_pq1000 | 24576 | 2.21 | 6.50 | 2.22 | 6.54 | 6.50 | 6.54 |
| ro_bars_hlg | 24576 | 2.21 | 6.50 | 2.22 | 6.54 | 6.50 | 6.54 |
| ro_hue_pq600 | 36864 | 1.72 | 12.01 | 1.73 | 11.99 | 12.01 | 11.99 |
| ro_hue_pq4000 | 36864 | 1.71 | 11.96 | 1.71 | 11.90 | 11.96 | 11.90 |
| ro_hue_hlg4000 | 36864 | 1.71 | 11.96 | 1.71 | 11.90 | 11.96 | 11.90 |
| ro_cramps_pq600 | 48570 | 1.97 | 18.72 | 1.98 | 6.55 | 6.58 | 6.55 |
| ro_cramps_hlg4000 | 48568 | 1.98 | 9.54 | 1.98 | 6.54 | 6.53 | 6.54 |
| ro_skin_pq600 | 32768 | 3.32 | 4.44 | 3.33 | 4.43 | 4.44 | 4.43 |
| ro_skin_hlg4000 | 32768 | 3.34 | 4.51 | 3.34 | 4.48 | 4.51 | 4.48 |
| ro_texture_pq1000 | 32768 | 3.34 | 4.65 | 3.34 | 4.62 | 4.65 | 4.62 |
| ro_texture_hlg | 32768 | 3.32 | 4.62 | 3.33 | 4.60 | 4.62 | 4.60 |
| ro_sat_pq600 | 27952 | 2.23 | 9.70 | 2.24 | 9.76 | 9.70 | 9.76 |
| ro_sat_pq600_chroma | 27952 | 2.58 | 9.70 | 2.59 | 9.76 | 9.70 | 9.76 |
| ro_sat_pq1000 | 27952 | 2.24 | 8.82 | 2.24 | 8.82 | 8.82 | 8.82 |
| ro_sat_pq4000 | 27952 | 2.23 | 9.70 | 2.24 | 9.76 | 9.70 | 9.76 |
| ro_sat_hlg | 27952 | 2.23 | 9.70 | 2.24 | 9.76 | 9.70 | 9.76 |
| ro_sat_hlg4000 | 27952 | 2.24 | 8.82 | 2.24 | 8.82 | 8.82 | 8.82 |

Largest model drift per chart hue (BT.709 R'G'B' hue angle of the patch column), in degrees:

| Case | 0 | 30 | 60 | 90 | 120 | 150 | 180 | 210 | 240 | 270 | 300 | 330 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| hue_chart | 12.0 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 2.9 | 2.3 | 1.1 | 1.2 | 0.2 |
| chart_chroma | 20.4 | 12.9 | 2.0 | 4.3 | 8.1 | 8.2 | 8.3 | 10.4 | 6.7 | 3.3 | 3.4 | 0.4 |
| ro_hue_pq600 | 12.0 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 2.9 | 2.3 | 1.1 | 1.2 | 0.2 |
| ro_hue_pq4000 | 12.0 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 3.0 | 2.4 | 1.1 | 1.3 | 0.2 |
| ro_hue_hlg4000 | 12.0 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 3.0 | 2.4 | 1.1 | 1.3 | 0.2 |

## Roll-off

Every case with the roll-off on, with the effective ceiling P and the width W of its frames. Rolled pixels is the sum of CH_ROLLOFF_COUNT over the frames, and Above P counts the pixels of all frames that the chroma limit at the transfer's own peak would have left with a component above E'(P). The largest output of all frames is given in cd/m2, decoded from the largest Y' code and from the largest R'G'B' component at the gamut unit's output. The bound holds when no component exceeds E'(P) and no Y' code exceeds 64 + rnd(224256 x E'(P), 24).

The sweep takes grey pixels at every LOG16 level from -8 stops to white, on a flat base, through the tone, gain, gamut and Y' steps of the model with the case's registers, but with the knee at -8 stops and the slope at its limit, so that the tone level out runs from below S past the end of the table. Top is its highest tone level as (out - S) / W, where the table ends at 4. The sweep is monotonic when the rolled level out' never falls as the input rises (Level falls), the Y' code never falls by more than one code (Y' falls, with the largest in codes), and above S no run of one Y' code spans more than 64 LOG16 steps of out' (Flat span), which a clip below P would break. One-code falls (Y' falls) are expected where the roll-off makes the gain fall as the input rises, because the gain on linear light rounds its LF15 product. A case meets its targets only with the bound held and a monotonic sweep.

| Case | Transfer | P, cd/m2 | W, stops | Rolled pixels | Above P | Largest Y', cd/m2 | Largest component, cd/m2 | Bound held | Sweep top | Level falls | Y' falls (largest) | Flat span | Met |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| ro_enable_only | PQ | 9998 | 1 | 0 | 0 | 1004 | 1000 | yes | 19.33 | 0 | 4 (1) | 16 | yes |
| ro_bars_pq1000 | PQ | 1000 | 1 | 6112 | 0 | 953 | 977 | yes | 22.65 | 0 | 11 (1) | 16 | yes |
| ro_bars_hlg | HLG | 1000 | 4 | 43008 | 0 | 617 | 617 | yes | 6.41 | 0 | 17 (1) | 14 | yes |
| ro_hue_pq600 | PQ | 600 | 1 | 1536 | 0 | 373 | 404 | yes | 23.39 | 0 | 4 (1) | 16 | yes |
| ro_hue_pq4000 | PQ | 4001 | 4 | 3090 | 0 | 496 | 576 | yes | 5.91 | 0 | 49 (1) | 16 | yes |
| ro_hue_hlg4000 | HLG | 1000 | 4 | 32156 | 0 | 361 | 489 | yes | 6.41 | 0 | 17 (1) | 14 | yes |
| ro_ramp_pq1000 | PQ | 1000 | 0.125 | 256 | 0 | 994 | 995 | yes | 174.22 | 0 | 0 (0) | 14 | yes |
| ro_ramp_pq4000 | PQ | 4001 | 4 | 3376 | 0 | 1277 | 1277 | yes | 5.91 | 0 | 49 (1) | 16 | yes |
| ro_ramp_hlg | HLG | 1000 | 0.125 | 256 | 0 | 993 | 992 | yes | 174.22 | 0 | 0 (0) | 17 | yes |
| ro_cramps_pq600 | PQ | 600 | 4 | 33626 | 0 | 291 | 423 | yes | 6.60 | 0 | 23 (1) | 17 | yes |
| ro_cramps_hlg4000 | HLG | 1000 | 1 | 760 | 0 | 654 | 970 | yes | 22.65 | 0 | 3 (1) | 16 | yes |
| ro_skin_pq600 | PQ | 600 | 4 | 34941 | 0 | 227 | 294 | yes | 6.60 | 0 | 23 (1) | 17 | yes |
| ro_skin_hlg4000 | HLG | 1000 | 4 | 16922 | 0 | 273 | 353 | yes | 6.41 | 0 | 17 (1) | 14 | yes |
| ro_texture_pq1000 | PQ | 1000 | 4 | 17001 | 0 | 294 | 366 | yes | 6.41 | 0 | 43 (1) | 17 | yes |
| ro_texture_hlg | HLG | 1000 | 4 | 13599 | 0 | 293 | 366 | yes | 6.41 | 0 | 17 (1) | 14 | yes |
| ro_sat_pq600 | PQ | 600 | 1 | 14896 | 48 | 576 | 600 | yes | 23.39 | 0 | 4 (1) | 16 | yes |
| ro_sat_pq600_chroma | PQ | 600 | 1 | 14896 | 2416 | 576 | 600 | yes | 23.39 | 0 | 4 (1) | 16 | yes |
| ro_sat_pq1000 | PQ | 1000 | 0.125 | 4464 | 0 | 994 | 995 | yes | 174.22 | 0 | 0 (0) | 14 | yes |
| ro_sat_pq4000 | PQ | 4001 | 4 | 14928 | 0 | 1277 | 1277 | yes | 5.91 | 0 | 49 (1) | 16 | yes |
| ro_sat_hlg | HLG | 1000 | 1 | 11472 | 0 | 956 | 981 | yes | 22.65 | 0 | 3 (1) | 16 | yes |
| ro_sat_hlg4000 | HLG | 1000 | 0.125 | 4464 | 0 | 993 | 992 | yes | 174.22 | 0 | 0 (0) | 17 | yes |
| ro_highlights_pq600 | PQ | 600 | 0.125 | 1632 | 0 | 594 | 600 | yes | 180.12 | 0 | 0 (0) | 15 | yes |
| ro_dark_edge_w0 | PQ | 1000 | 0.125 | 4160 | 0 | 1004 | 1000 | yes | 174.22 | 0 | 0 (0) | 14 | yes |
| ro_dark_edge_w5 | PQ | 1000 | 4 | 12192 | 0 | 983 | 986 | yes | 6.41 | 0 | 43 (1) | 17 | yes |
| grey_w1088_full_hlg_slope | HLG | 1000 | 1 | 5664 | 0 | 956 | 956 | yes | 22.65 | 0 | 3 (1) | 16 | yes |

Hue drift of the pixels of all frames whose level the roll-off changed, measured as in the hue drift table above, in degrees. Pixels with an unexpanded chroma below 0.01 are left out.

| Case | Pixels | Model mean | Model max | Reference max |
|---|---|---|---|---|
| ro_enable_only | 0 | 0.00 | 0.00 | 0.00 |
| ro_bars_pq1000 | 4096 | 0.70 | 1.73 | 1.75 |
| ro_bars_hlg | 30816 | 1.03 | 2.45 | 2.46 |
| ro_hue_pq600 | 1536 | 0.79 | 1.01 | 1.01 |
| ro_hue_pq4000 | 3090 | 0.62 | 1.80 | 1.76 |
| ro_hue_hlg4000 | 32156 | 1.14 | 8.11 | 8.11 |
| ro_ramp_pq1000 | 0 | 0.00 | 0.00 | 0.00 |
| ro_ramp_pq4000 | 0 | 0.00 | 0.00 | 0.00 |
| ro_ramp_hlg | 0 | 0.00 | 0.00 | 0.00 |
| ro_cramps_pq600 | 33626 | 1.19 | 2.45 | 2.45 |
| ro_cramps_hlg4000 | 760 | 0.77 | 0.82 | 0.81 |
| ro_skin_pq600 | 34941 | 2.27 | 3.52 | 3.51 |
| ro_skin_hlg4000 | 16922 | 1.92 | 3.27 | 3.31 |
| ro_texture_pq1000 | 17001 | 1.93 | 3.19 | 3.27 |
| ro_texture_hlg | 13599 | 1.83 | 2.93 | 2.94 |
| ro_sat_pq600 | 8208 | 1.19 | 2.45 | 2.46 |
| ro_sat_pq600_chroma | 8208 | 1.41 | 6.36 | 6.39 |
| ro_sat_pq1000 | 0 | 0.00 | 0.00 | 0.00 |
| ro_sat_pq4000 | 8240 | 1.20 | 2.47 | 2.48 |
| ro_sat_hlg | 4784 | 0.69 | 1.65 | 1.71 |
| ro_sat_hlg4000 | 0 | 0.00 | 0.00 | 0.00 |
| ro_highlights_pq600 | 1008 | 0.13 | 0.13 | 0.09 |
| ro_dark_edge_w0 | 0 | 0.00 | 0.00 | 0.00 |
| ro_dark_edge_w5 | 0 | 0.00 | 0.00 | 0.00 |
| grey_w1088_full_hlg_slope | 0 | 0.00 | 0.00 | 0.00 |

## Step following (R1)

Samples are half-resolution loop samples after the step on line 0, counted until the pass stays within 1/16 stop of its input. The last column counts full-resolution pixels of the upsampled base of the previous frame. The model must follow within one sample of the reference, and its causal pass within 8 samples.

| Case | Stops | Causal, model | Causal, reference | Mean, model | Mean, reference | Base pixels | Met |
|---|---|---|---|---|---|---|---|
| r1_step_1.2 | 1.2 | 5 | 5 | 3 | 3 | 5 | yes |
| r1_step_1.8 | 1.8 | 1 | 1 | 0 | 0 | 2 | yes |
| r1_step_4 | 4 | 0 | 0 | 0 | 0 | 2 | yes |

## Ramp into step (R2)

Largest difference of the causal pass between model and reference on line 0, and largest residual of the model, both in loop codes (1/128 stop). The difference must stay within 4 codes.

| Case | Model against reference | Largest residual | Met |
|---|---|---|---|
| r2_rise | 0.8 | 38.00 | yes |
| r2_fall | 1.0 | 36.00 | yes |

Result: every target met
