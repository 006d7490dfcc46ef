# Model report

Made by `make -C model report` at commit f5aba44 from the case list ../tests/cases/cases.txt. Every case runs its frames (three unless the list says otherwise) through the bit-exact model and the double-precision reference with the reset register values. A pixel counts as within when its Y and its pair's Cb and Cr are each within one 10-bit code of the rounded reference. The target is 99% per case.

## Output codes

| Case | Pixels | Within one code | Share | Worst | Met |
|---|---|---|---|---|---|
| bars | 98304 | 98304 | 100.000% | 1 | yes |
| hue_chart | 110592 | 110592 | 100.000% | 1 | yes |
| grey_ramp | 49152 | 49152 | 100.000% | 1 | yes |
| colour_ramps | 147456 | 147454 | 99.999% | 2 | yes |
| near_black | 49152 | 49152 | 100.000% | 1 | yes |
| highlights | 49152 | 49152 | 100.000% | 1 | yes |
| skin | 98304 | 98304 | 100.000% | 1 | yes |
| skin_hlg | 98304 | 98302 | 99.998% | 2 | yes |
| bars_hlg | 98304 | 98304 | 100.000% | 1 | yes |
| r1_step_1.2 | 24576 | 24576 | 100.000% | 1 | yes |
| r1_step_1.8 | 24576 | 24576 | 100.000% | 1 | yes |
| r1_step_4 | 24576 | 24576 | 100.000% | 0 | yes |
| r2_rise | 24576 | 24576 | 100.000% | 0 | yes |
| r2_fall | 24576 | 24576 | 100.000% | 1 | yes |
| skin_texture | 98304 | 98304 | 100.000% | 1 | yes |
| diagonal | 98304 | 98304 | 100.000% | 1 | yes |
| skin_contrast | 98304 | 98304 | 100.000% | 1 | yes |
| chart_chroma | 110592 | 110144 | 99.595% | 2 | yes |

## Misses

### colour_ramps

2 components off by more than one code, in 2 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 42 | 1022 | Y | 584 | 582 | 582.46 |
| 2 | 42 | 1022 | Y | 584 | 582 | 582.46 |

### skin_hlg

2 components off by more than one code, in 2 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 61 | 55 | Y | 682 | 684 | 683.55 |
| 2 | 61 | 55 | Y | 682 | 684 | 683.55 |

### chart_chroma

448 components off by more than one code, in 12 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 0 | 48 | 240 to 285 | Cb | 430 | 432 | 431.50 |
| 0 | 49 | 240 to 285 | Cb | 430 | 432 | 431.50 |
| 0 | 50 | 240 to 285 | Cb | 430 | 432 | 431.50 |
| 0 | 51 | 240 to 285 | Cb | 430 | 432 | 431.50 |
| 0 | 52 | 240 to 285 | Cb | 430 | 432 | 431.50 |
| 0 | 53 | 240 to 285 | Cb | 430 | 432 | 431.50 |
| 0 | 54 | 240 to 285 | Cb | 430 | 432 | 431.50 |
| 0 | 55 | 240 to 285 | Cb | 430 | 432 | 431.50 |
| 1 | 48 | 248 to 281 | Cb | 430 | 432 | 432.19 |
| 1 | 49 | 276 to 281 | Cb | 430 | 432 | 432.19 |
| 2 | 48 | 248 to 281 | Cb | 430 | 432 | 432.19 |
| 2 | 49 | 276 to 281 | Cb | 430 | 432 | 432.19 |

## Hue drift

Hue is the ICtCp angle (BT.2100) of each pixel of the last frame, decoded from the PQ signal before 4:2:2. Drift is the angle between the pixel with chroma expansion and the reference pixel without it (gain 1.0), in degrees, over pixels whose unexpanded chroma is at least 0.01. The reference columns give the drift of the method itself.

| Case | Pixels | Model mean | Model max | Reference mean | Reference max |
|---|---|---|---|---|---|
| bars | 24576 | 2.21 | 6.50 | 2.22 | 6.54 |
| hue_chart | 36864 | 1.72 | 11.96 | 1.73 | 11.99 |
| skin | 32768 | 3.32 | 4.43 | 3.33 | 4.43 |
| chart_chroma | 36864 | 3.78 | 20.33 | 3.79 | 20.39 |

Largest model drift per chart hue (BT.709 R'G'B' hue angle of the patch column), in degrees:

| Case | 0 | 30 | 60 | 90 | 120 | 150 | 180 | 210 | 240 | 270 | 300 | 330 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| hue_chart | 12.0 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 2.9 | 2.3 | 1.0 | 1.2 | 0.2 |
| chart_chroma | 20.3 | 12.9 | 2.0 | 4.3 | 8.1 | 8.2 | 8.4 | 10.4 | 6.7 | 3.3 | 3.4 | 0.4 |

## Step following (R1)

Samples are half-resolution loop samples after the step on line 0, counted until the pass stays within 1/16 stop of its input. The last column counts full-resolution pixels of the upsampled base of the previous frame. The model must follow within one sample of the reference, and its causal pass within 8 samples.

| Case | Stops | Causal, model | Causal, reference | Mean, model | Mean, reference | Base pixels | Met |
|---|---|---|---|---|---|---|---|
| r1_step_1.2 | 1.2 | 5 | 5 | 3 | 3 | 6 | yes |
| r1_step_1.8 | 1.8 | 1 | 1 | 0 | 0 | 2 | yes |
| r1_step_4 | 4 | 0 | 0 | 0 | 0 | 2 | yes |

## Ramp into step (R2)

Largest difference of the causal pass between model and reference on line 0, and largest residual of the model, both in loop codes (1/128 stop). The difference must stay within 4 codes.

| Case | Model against reference | Largest residual | Met |
|---|---|---|---|
| r2_rise | 0.7 | 39.00 | yes |
| r2_fall | 0.7 | 36.00 | yes |

Result: every target met
