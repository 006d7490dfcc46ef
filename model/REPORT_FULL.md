# Model report

Made by `make -C model report-full` at commit 60b00ca from the case list ../tests/cases/full.txt. Every case runs its frames (three unless the list says otherwise) through the bit-exact model and the double-precision reference with the reset register values. A pixel counts as within when its Y and its pair's Cb and Cr are each within one 10-bit code of the rounded reference. The target is 99% per case.

## Output codes

| Case | Pixels | Within one code | Share | Worst | Met |
|---|---|---|---|---|---|
| bars_full | 4147200 | 4147200 | 100.000% | 1 | yes |
| hue_chart_full | 4147200 | 4131826 | 99.629% | 2 | yes |
| grey_ramp_full | 4147200 | 4147200 | 100.000% | 1 | yes |
| skin_full | 4147200 | 4147200 | 100.000% | 1 | yes |
| r1_step_4_full | 4147200 | 4147200 | 100.000% | 0 | yes |

## Misses

### hue_chart_full

15374 components off by more than one code, the first 40 below and all of them in hue_chart_full.misses.

| Frame | Row | Column | Component | Model | Reference | Exact |
|---|---|---|---|---|---|---|
| 1 | 564 | 992 | Y | 555 | 557 | 556.50 |
| 1 | 564 | 993 | Y | 555 | 557 | 556.50 |
| 1 | 564 | 994 | Y | 555 | 557 | 556.50 |
| 1 | 564 | 995 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 996 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 997 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 998 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 999 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1000 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1001 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1002 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1003 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1004 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1005 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1006 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1007 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1008 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1009 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1010 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1011 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1012 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1013 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1014 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1015 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1016 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1017 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1018 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1019 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1020 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1021 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1022 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1023 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1024 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1025 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1026 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1027 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1028 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1029 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1030 | Y | 555 | 557 | 556.51 |
| 1 | 564 | 1031 | Y | 555 | 557 | 556.51 |

## Hue drift

Hue is the ICtCp angle (BT.2100) of each pixel of the last frame, decoded from the PQ signal before 4:2:2. Drift is the angle between the pixel with chroma expansion and the reference pixel without it (gain 1.0), in degrees, over pixels whose unexpanded chroma is at least 0.01. The reference columns give the drift of the method itself.

| Case | Pixels | Model mean | Model max | Reference mean | Reference max |
|---|---|---|---|---|---|
| bars_full | 1555200 | 2.22 | 6.50 | 2.23 | 6.54 |
| hue_chart_full | 2073600 | 1.73 | 11.96 | 1.73 | 11.99 |
| skin_full | 2073600 | 3.33 | 4.44 | 3.33 | 4.44 |

Largest model drift per chart hue (BT.709 R'G'B' hue angle of the patch column), in degrees:

| Case | 0 | 30 | 60 | 90 | 120 | 150 | 180 | 210 | 240 | 270 | 300 | 330 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| hue_chart_full | 12.0 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 2.9 | 2.3 | 1.0 | 1.2 | 0.2 |

## Step following (R1)

Samples are half-resolution loop samples after the step on line 0, counted until the pass stays within 1/16 stop of its input. The last column counts full-resolution pixels of the upsampled base of the previous frame. The model must follow within one sample of the reference.

| Case | Stops | Causal, model | Causal, reference | Mean, model | Mean, reference | Base pixels | Met |
|---|---|---|---|---|---|---|---|
| r1_step_4_full | 4 | 0 | 0 | 0 | 0 | 2 | yes |

## Ramp into step (R2)

Largest difference of the causal pass between model and reference on line 0, and largest residual of the model, both in loop codes (1/128 stop). The difference must stay within 4 codes.

| Case | Model against reference | Largest residual | Met |
|---|---|---|---|

Result: every target met
