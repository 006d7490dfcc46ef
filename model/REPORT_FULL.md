# Model report

Made by `make -C model report-full` at commit 29983e2 from the case list ../tests/cases/full.txt. Every case runs its frames (three unless the list says otherwise) through the bit-exact model and the double-precision reference with the reset register values. A pixel counts as within when its Y and its pair's Cb and Cr are each within one 10-bit code of the rounded reference. The target is 99% per case.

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

15374 components off by more than one code, in 691 runs. The first 60 runs are below, and every miss is in ../build/model/report_full/hue_chart_full.misses.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 564 | 992 to 1072 | Y | 555 | 557 | 556.50 |
| 1 | 565 | 984 to 1080 | Y | 555 | 557 | 556.50 |
| 1 | 566 | 981 to 1083 | Y | 555 | 557 | 556.51 |
| 1 | 567 | 978 to 1085 | Y | 555 | 557 | 556.50 |
| 1 | 568 | 977 to 1086 | Y | 555 | 557 | 556.51 |
| 1 | 569 | 976 to 1088 | Y | 555 | 557 | 556.51 |
| 1 | 570 | 975 to 1089 | Y | 555 | 557 | 556.51 |
| 1 | 571 | 481 | Y | 561 | 563 | 562.50 |
| 1 | 571 | 489 | Y | 559 | 561 | 560.51 |
| 1 | 571 | 974 to 1089 | Y | 555 | 557 | 556.51 |
| 1 | 572 | 481 | Y | 561 | 563 | 562.52 |
| 1 | 572 | 489 | Y | 559 | 561 | 560.52 |
| 1 | 572 | 974 to 1090 | Y | 555 | 557 | 556.52 |
| 1 | 573 | 481 | Y | 561 | 563 | 562.54 |
| 1 | 573 | 489 | Y | 559 | 561 | 560.53 |
| 1 | 573 | 973 to 1091 | Y | 555 | 557 | 556.51 |
| 1 | 574 | 481 | Y | 561 | 563 | 562.55 |
| 1 | 574 | 489 | Y | 559 | 561 | 560.54 |
| 1 | 574 | 973 to 1091 | Y | 555 | 557 | 556.53 |
| 1 | 575 | 481 | Y | 561 | 563 | 562.56 |
| 1 | 575 | 484 | Y | 560 | 562 | 561.51 |
| 1 | 575 | 489 | Y | 559 | 561 | 560.55 |
| 1 | 575 | 972 to 1091 | Y | 555 | 557 | 556.51 |
| 1 | 576 | 481 | Y | 561 | 563 | 562.57 |
| 1 | 576 | 484 | Y | 560 | 562 | 561.52 |
| 1 | 576 | 489 | Y | 559 | 561 | 560.56 |
| 1 | 576 | 972 to 1092 | Y | 555 | 557 | 556.52 |
| 1 | 577 | 481 | Y | 561 | 563 | 562.58 |
| 1 | 577 | 484 | Y | 560 | 562 | 561.53 |
| 1 | 577 | 489 | Y | 559 | 561 | 560.57 |
| 1 | 577 | 972 to 1092 | Y | 555 | 557 | 556.53 |
| 1 | 578 | 481 | Y | 561 | 563 | 562.59 |
| 1 | 578 | 484 | Y | 560 | 562 | 561.54 |
| 1 | 578 | 489 | Y | 559 | 561 | 560.58 |
| 1 | 578 | 971 to 1093 | Y | 555 | 557 | 556.51 |
| 1 | 579 | 476 | Y | 570 | 572 | 571.51 |
| 1 | 579 | 481 | Y | 561 | 563 | 562.60 |
| 1 | 579 | 484 | Y | 560 | 562 | 561.55 |
| 1 | 579 | 489 | Y | 559 | 561 | 560.59 |
| 1 | 579 | 971 to 1093 | Y | 555 | 557 | 556.52 |
| 1 | 580 | 476 | Y | 570 | 572 | 571.52 |
| 1 | 580 | 481 | Y | 561 | 563 | 562.61 |
| 1 | 580 | 484 | Y | 560 | 562 | 561.55 |
| 1 | 580 | 489 | Y | 559 | 561 | 560.59 |
| 1 | 580 | 971 to 1093 | Y | 555 | 557 | 556.52 |
| 1 | 581 | 476 | Y | 570 | 572 | 571.53 |
| 1 | 581 | 481 | Y | 561 | 563 | 562.62 |
| 1 | 581 | 484 | Y | 560 | 562 | 561.56 |
| 1 | 581 | 489 | Y | 559 | 561 | 560.60 |
| 1 | 581 | 970 to 1093 | Y | 555 | 557 | 556.50 |
| 1 | 582 | 476 | Y | 570 | 572 | 571.54 |
| 1 | 582 | 481 | Y | 561 | 563 | 562.63 |
| 1 | 582 | 484 | Y | 560 | 562 | 561.57 |
| 1 | 582 | 489 | Y | 559 | 561 | 560.61 |
| 1 | 582 | 970 to 1093 | Y | 555 | 557 | 556.51 |
| 1 | 583 | 476 | Y | 570 | 572 | 571.55 |
| 1 | 583 | 481 | Y | 561 | 563 | 562.63 |
| 1 | 583 | 484 | Y | 560 | 562 | 561.57 |
| 1 | 583 | 489 | Y | 559 | 561 | 560.61 |
| 1 | 583 | 970 to 1094 | Y | 555 | 557 | 556.52 |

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
