# Model report

Made by `make -C model report` at commit 74d6942 from the case list ../tests/cases/cases.txt. Every case runs its frames (three unless the list says otherwise) through the bit-exact model and the double-precision reference with the reset register values, except those the case list sets. A pixel counts as within when its Y and its pair's Cb and Cr are each within one 10-bit code of the rounded reference. The target is 99% per case.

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
| diagonal | 98304 | 98290 | 99.986% | 2 | yes |
| skin_contrast | 98304 | 98304 | 100.000% | 1 | yes |
| chart_chroma | 110592 | 110592 | 100.000% | 1 | yes |
| ro_enable_only | 49152 | 49152 | 100.000% | 1 | yes |
| ro_bars_pq1000 | 98304 | 98304 | 100.000% | 1 | yes |
| ro_bars_hlg | 98304 | 98304 | 100.000% | 1 | yes |
| ro_hue_pq600 | 110592 | 110592 | 100.000% | 1 | yes |
| ro_hue_pq4000 | 110592 | 110560 | 99.971% | 2 | yes |
| ro_hue_hlg4000 | 110592 | 110588 | 99.996% | 2 | yes |
| ro_ramp_pq1000 | 49152 | 49120 | 99.935% | 2 | yes |
| ro_ramp_pq4000 | 49152 | 49056 | 99.805% | 2 | yes |
| ro_ramp_hlg | 49152 | 48992 | 99.674% | 2 | yes |
| ro_cramps_pq600 | 147456 | 147444 | 99.992% | 2 | yes |
| ro_cramps_hlg4000 | 147456 | 147030 | 99.711% | 3 | yes |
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

## Misses

### diagonal

14 components off by more than one code, in 14 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 60 | 193 | Y | 500 | 498 | 498.41 |
| 1 | 61 | 188 | Y | 500 | 498 | 498.41 |
| 1 | 61 | 191 | Y | 502 | 500 | 500.45 |
| 1 | 61 | 200 | Y | 509 | 507 | 507.39 |
| 1 | 62 | 194 | Y | 507 | 505 | 505.48 |
| 1 | 63 | 188 | Y | 504 | 502 | 502.44 |
| 1 | 63 | 192 | Y | 507 | 505 | 505.35 |
| 2 | 60 | 193 | Y | 500 | 498 | 498.41 |
| 2 | 61 | 188 | Y | 500 | 498 | 498.41 |
| 2 | 61 | 191 | Y | 502 | 500 | 500.45 |
| 2 | 61 | 200 | Y | 509 | 507 | 507.39 |
| 2 | 62 | 194 | Y | 507 | 505 | 505.48 |
| 2 | 63 | 188 | Y | 504 | 502 | 502.44 |
| 2 | 63 | 192 | Y | 507 | 505 | 505.35 |

### ro_hue_pq4000

32 components off by more than one code, in 24 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 56 | 453 to 454 | Y | 231 | 229 | 229.19 |
| 1 | 57 | 445 | Y | 235 | 233 | 233.19 |
| 1 | 57 | 456 | Y | 234 | 232 | 232.39 |
| 1 | 57 | 474 | Y | 231 | 229 | 229.06 |
| 1 | 58 | 442 | Y | 234 | 236 | 235.80 |
| 1 | 58 | 469 | Y | 235 | 233 | 233.15 |
| 1 | 58 | 476 | Y | 231 | 229 | 229.15 |
| 1 | 59 | 450 | Y | 234 | 236 | 235.82 |
| 1 | 60 | 464 | Y | 234 | 236 | 235.77 |
| 1 | 61 | 454 to 455 | Y | 239 | 237 | 237.42 |
| 1 | 62 | 461 to 462 | Y | 239 | 237 | 237.45 |
| 1 | 63 | 461 to 462 | Y | 239 | 237 | 237.45 |
| 2 | 56 | 453 to 454 | Y | 231 | 229 | 229.19 |
| 2 | 57 | 445 | Y | 235 | 233 | 233.19 |
| 2 | 57 | 456 | Y | 234 | 232 | 232.39 |
| 2 | 57 | 474 | Y | 231 | 229 | 229.06 |
| 2 | 58 | 442 | Y | 234 | 236 | 235.80 |
| 2 | 58 | 469 | Y | 235 | 233 | 233.15 |
| 2 | 58 | 476 | Y | 231 | 229 | 229.15 |
| 2 | 59 | 450 | Y | 234 | 236 | 235.82 |
| 2 | 60 | 464 | Y | 234 | 236 | 235.77 |
| 2 | 61 | 454 to 455 | Y | 239 | 237 | 237.42 |
| 2 | 62 | 461 to 462 | Y | 239 | 237 | 237.45 |
| 2 | 63 | 461 to 462 | Y | 239 | 237 | 237.45 |

### ro_hue_hlg4000

4 components off by more than one code, in 2 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 56 | 460 to 461 | Y | 211 | 209 | 209.49 |
| 2 | 56 | 460 to 461 | Y | 211 | 209 | 209.49 |

### ro_ramp_pq1000

32 components off by more than one code, in 32 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 0 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 1 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 2 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 3 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 4 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 5 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 6 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 7 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 8 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 9 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 10 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 11 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 12 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 13 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 14 | 1021 | Y | 615 | 613 | 613.49 |
| 1 | 15 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 0 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 1 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 2 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 3 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 4 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 5 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 6 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 7 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 8 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 9 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 10 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 11 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 12 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 13 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 14 | 1021 | Y | 615 | 613 | 613.49 |
| 2 | 15 | 1021 | Y | 615 | 613 | 613.49 |

### ro_ramp_pq4000

96 components off by more than one code, in 96 runs. The first 60 runs are below, and every miss is in ro_ramp_pq4000.misses beside the report in the run's output folder.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 0 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 0 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 0 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 1 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 1 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 1 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 2 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 2 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 2 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 3 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 3 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 3 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 4 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 4 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 4 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 5 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 5 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 5 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 6 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 6 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 6 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 7 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 7 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 7 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 8 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 8 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 8 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 9 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 9 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 9 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 10 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 10 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 10 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 11 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 11 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 11 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 12 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 12 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 12 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 13 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 13 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 13 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 14 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 14 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 14 | 1022 | Y | 626 | 624 | 624.39 |
| 1 | 15 | 941 | Y | 573 | 575 | 574.57 |
| 1 | 15 | 1020 | Y | 625 | 623 | 623.39 |
| 1 | 15 | 1022 | Y | 626 | 624 | 624.39 |
| 2 | 0 | 941 | Y | 573 | 575 | 574.57 |
| 2 | 0 | 1020 | Y | 625 | 623 | 623.39 |
| 2 | 0 | 1022 | Y | 626 | 624 | 624.39 |
| 2 | 1 | 941 | Y | 573 | 575 | 574.57 |
| 2 | 1 | 1020 | Y | 625 | 623 | 623.39 |
| 2 | 1 | 1022 | Y | 626 | 624 | 624.39 |
| 2 | 2 | 941 | Y | 573 | 575 | 574.57 |
| 2 | 2 | 1020 | Y | 625 | 623 | 623.39 |
| 2 | 2 | 1022 | Y | 626 | 624 | 624.39 |
| 2 | 3 | 941 | Y | 573 | 575 | 574.57 |
| 2 | 3 | 1020 | Y | 625 | 623 | 623.39 |
| 2 | 3 | 1022 | Y | 626 | 624 | 624.39 |

### ro_ramp_hlg

160 components off by more than one code, in 160 runs. The first 60 runs are below, and every miss is in ro_ramp_hlg.misses beside the report in the run's output folder.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 0 | 921 | Y | 701 | 703 | 702.53 |
| 1 | 0 | 940 | Y | 715 | 717 | 716.59 |
| 1 | 0 | 1020 | Y | 784 | 782 | 782.41 |
| 1 | 0 | 1021 | Y | 785 | 783 | 783.19 |
| 1 | 0 | 1023 | Y | 786 | 784 | 784.15 |
| 1 | 1 | 921 | Y | 701 | 703 | 702.53 |
| 1 | 1 | 940 | Y | 715 | 717 | 716.59 |
| 1 | 1 | 1020 | Y | 784 | 782 | 782.41 |
| 1 | 1 | 1021 | Y | 785 | 783 | 783.19 |
| 1 | 1 | 1023 | Y | 786 | 784 | 784.15 |
| 1 | 2 | 921 | Y | 701 | 703 | 702.53 |
| 1 | 2 | 940 | Y | 715 | 717 | 716.59 |
| 1 | 2 | 1020 | Y | 784 | 782 | 782.41 |
| 1 | 2 | 1021 | Y | 785 | 783 | 783.19 |
| 1 | 2 | 1023 | Y | 786 | 784 | 784.15 |
| 1 | 3 | 921 | Y | 701 | 703 | 702.53 |
| 1 | 3 | 940 | Y | 715 | 717 | 716.59 |
| 1 | 3 | 1020 | Y | 784 | 782 | 782.41 |
| 1 | 3 | 1021 | Y | 785 | 783 | 783.19 |
| 1 | 3 | 1023 | Y | 786 | 784 | 784.15 |
| 1 | 4 | 921 | Y | 701 | 703 | 702.53 |
| 1 | 4 | 940 | Y | 715 | 717 | 716.59 |
| 1 | 4 | 1020 | Y | 784 | 782 | 782.41 |
| 1 | 4 | 1021 | Y | 785 | 783 | 783.19 |
| 1 | 4 | 1023 | Y | 786 | 784 | 784.15 |
| 1 | 5 | 921 | Y | 701 | 703 | 702.53 |
| 1 | 5 | 940 | Y | 715 | 717 | 716.59 |
| 1 | 5 | 1020 | Y | 784 | 782 | 782.41 |
| 1 | 5 | 1021 | Y | 785 | 783 | 783.19 |
| 1 | 5 | 1023 | Y | 786 | 784 | 784.15 |
| 1 | 6 | 921 | Y | 701 | 703 | 702.53 |
| 1 | 6 | 940 | Y | 715 | 717 | 716.59 |
| 1 | 6 | 1020 | Y | 784 | 782 | 782.41 |
| 1 | 6 | 1021 | Y | 785 | 783 | 783.19 |
| 1 | 6 | 1023 | Y | 786 | 784 | 784.15 |
| 1 | 7 | 921 | Y | 701 | 703 | 702.53 |
| 1 | 7 | 940 | Y | 715 | 717 | 716.59 |
| 1 | 7 | 1020 | Y | 784 | 782 | 782.41 |
| 1 | 7 | 1021 | Y | 785 | 783 | 783.19 |
| 1 | 7 | 1023 | Y | 786 | 784 | 784.15 |
| 1 | 8 | 921 | Y | 701 | 703 | 702.53 |
| 1 | 8 | 940 | Y | 715 | 717 | 716.59 |
| 1 | 8 | 1020 | Y | 784 | 782 | 782.41 |
| 1 | 8 | 1021 | Y | 785 | 783 | 783.19 |
| 1 | 8 | 1023 | Y | 786 | 784 | 784.15 |
| 1 | 9 | 921 | Y | 701 | 703 | 702.53 |
| 1 | 9 | 940 | Y | 715 | 717 | 716.59 |
| 1 | 9 | 1020 | Y | 784 | 782 | 782.41 |
| 1 | 9 | 1021 | Y | 785 | 783 | 783.19 |
| 1 | 9 | 1023 | Y | 786 | 784 | 784.15 |
| 1 | 10 | 921 | Y | 701 | 703 | 702.53 |
| 1 | 10 | 940 | Y | 715 | 717 | 716.59 |
| 1 | 10 | 1020 | Y | 784 | 782 | 782.41 |
| 1 | 10 | 1021 | Y | 785 | 783 | 783.19 |
| 1 | 10 | 1023 | Y | 786 | 784 | 784.15 |
| 1 | 11 | 921 | Y | 701 | 703 | 702.53 |
| 1 | 11 | 940 | Y | 715 | 717 | 716.59 |
| 1 | 11 | 1020 | Y | 784 | 782 | 782.41 |
| 1 | 11 | 1021 | Y | 785 | 783 | 783.19 |
| 1 | 11 | 1023 | Y | 786 | 784 | 784.15 |

### ro_cramps_pq600

12 components off by more than one code, in 12 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 15 | 11 | Y | 78 | 80 | 79.52 |
| 1 | 15 | 37 | Y | 119 | 121 | 120.51 |
| 1 | 15 | 55 | Y | 144 | 146 | 145.58 |
| 1 | 35 | 899 | Y | 349 | 347 | 347.34 |
| 1 | 35 | 909 | Y | 351 | 349 | 349.43 |
| 1 | 36 | 869 | Y | 344 | 342 | 342.41 |
| 2 | 15 | 11 | Y | 78 | 80 | 79.52 |
| 2 | 15 | 37 | Y | 119 | 121 | 120.51 |
| 2 | 15 | 55 | Y | 144 | 146 | 145.58 |
| 2 | 35 | 899 | Y | 349 | 347 | 347.34 |
| 2 | 35 | 909 | Y | 351 | 349 | 349.43 |
| 2 | 36 | 869 | Y | 344 | 342 | 342.41 |

### ro_cramps_hlg4000

426 components off by more than one code, in 418 runs. The first 60 runs are below, and every miss is in ro_cramps_hlg4000.misses beside the report in the run's output folder.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 26 | 929 | Y | 643 | 645 | 644.52 |
| 1 | 26 | 933 | Y | 646 | 648 | 647.85 |
| 1 | 26 | 939 | Y | 651 | 653 | 652.77 |
| 1 | 26 | 944 | Y | 655 | 657 | 656.61 |
| 1 | 26 | 1021 | Y | 728 | 726 | 726.38 |
| 1 | 26 | 1022 | Y | 729 | 727 | 727.10 |
| 1 | 26 | 1023 | Y | 730 | 727 | 727.40 |
| 1 | 27 | 929 | Y | 643 | 645 | 644.52 |
| 1 | 27 | 933 | Y | 646 | 648 | 647.85 |
| 1 | 27 | 939 | Y | 651 | 653 | 652.77 |
| 1 | 27 | 944 | Y | 655 | 657 | 656.61 |
| 1 | 27 | 1021 | Y | 728 | 726 | 726.38 |
| 1 | 27 | 1022 | Y | 729 | 727 | 727.10 |
| 1 | 27 | 1023 | Y | 730 | 727 | 727.40 |
| 1 | 28 | 929 | Y | 643 | 645 | 644.52 |
| 1 | 28 | 933 | Y | 646 | 648 | 647.86 |
| 1 | 28 | 939 | Y | 651 | 653 | 652.77 |
| 1 | 28 | 944 | Y | 655 | 657 | 656.61 |
| 1 | 28 | 1021 | Y | 728 | 726 | 726.38 |
| 1 | 28 | 1022 | Y | 729 | 727 | 727.10 |
| 1 | 28 | 1023 | Y | 730 | 727 | 727.40 |
| 1 | 29 | 929 | Y | 643 | 645 | 644.52 |
| 1 | 29 | 933 | Y | 646 | 648 | 647.86 |
| 1 | 29 | 939 | Y | 651 | 653 | 652.77 |
| 1 | 29 | 944 | Y | 655 | 657 | 656.61 |
| 1 | 29 | 1021 | Y | 728 | 726 | 726.38 |
| 1 | 29 | 1022 | Y | 729 | 727 | 727.10 |
| 1 | 29 | 1023 | Y | 730 | 727 | 727.40 |
| 1 | 30 | 1020 | Y | 700 | 698 | 698.18 |
| 1 | 30 | 1022 | Y | 701 | 699 | 699.29 |
| 1 | 41 | 1020 | Y | 725 | 723 | 723.22 |
| 1 | 42 | 885 | Y | 641 | 643 | 642.56 |
| 1 | 42 | 892 | Y | 646 | 648 | 647.57 |
| 1 | 42 | 894 | Y | 647 | 649 | 648.73 |
| 1 | 42 | 902 | Y | 653 | 655 | 654.74 |
| 1 | 42 | 905 | Y | 655 | 657 | 656.81 |
| 1 | 42 | 906 | Y | 656 | 658 | 657.64 |
| 1 | 42 | 918 | Y | 665 | 667 | 666.51 |
| 1 | 42 | 927 | Y | 672 | 674 | 673.51 |
| 1 | 42 | 932 | Y | 676 | 678 | 677.53 |
| 1 | 42 | 937 | Y | 680 | 682 | 681.69 |
| 1 | 42 | 938 | Y | 681 | 683 | 682.62 |
| 1 | 42 | 939 | Y | 682 | 684 | 683.54 |
| 1 | 42 | 942 | Y | 684 | 686 | 685.93 |
| 1 | 42 | 943 | Y | 685 | 687 | 686.83 |
| 1 | 42 | 944 | Y | 686 | 688 | 687.74 |
| 1 | 42 | 945 | Y | 687 | 689 | 688.67 |
| 1 | 42 | 946 | Y | 688 | 690 | 689.61 |
| 1 | 42 | 949 | Y | 690 | 692 | 692.03 |
| 1 | 42 | 951 | Y | 692 | 694 | 693.92 |
| 1 | 42 | 957 | Y | 697 | 699 | 698.84 |
| 1 | 42 | 968 | Y | 707 | 709 | 708.64 |
| 1 | 42 | 969 | Y | 708 | 710 | 709.62 |
| 1 | 42 | 970 | Y | 709 | 711 | 710.61 |
| 1 | 42 | 1018 | Y | 757 | 755 | 755.21 |
| 1 | 42 | 1021 | Y | 759 | 757 | 757.47 |
| 1 | 42 | 1022 to 1023 | Y | 760 | 758 | 758.09 |
| 1 | 43 | 893 | Y | 647 | 649 | 648.65 |
| 1 | 43 | 901 | Y | 653 | 655 | 654.70 |
| 1 | 43 | 902 | Y | 654 | 656 | 655.54 |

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
| ro_cramps_pq600 | 48570 | 1.97 | 18.72 | 1.98 | 6.55 | 6.57 | 6.55 |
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
| ro_hue_pq4000 | 12.0 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 2.9 | 2.4 | 1.1 | 1.3 | 0.2 |
| ro_hue_hlg4000 | 12.0 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 2.9 | 2.4 | 1.1 | 1.3 | 0.2 |

## Roll-off

Every case with the roll-off on, with the effective ceiling P and the width W of its frames. Rolled pixels is the sum of CH_ROLLOFF_COUNT over the frames, and Above P counts the pixels of all frames that the chroma limit at the transfer's own peak would have left with a component above E'(P). The largest output of all frames is given in cd/m2, decoded from the largest Y' code and from the largest R'G'B' component at the gamut unit's output. The bound holds when no component exceeds E'(P) and no Y' code exceeds 64 + rnd(224256 x E'(P), 24).

The sweep takes grey pixels at every LOG16 level from -8 stops to white, on a flat base, through the tone, gain, gamut and Y' steps of the model with the case's registers, but with the knee at -8 stops and the slope at its limit, so that the tone level out runs from below S past the end of the table. Top is its highest tone level as (out - S) / W, where the table ends at 4. The sweep is monotonic when the rolled level out' never falls as the input rises (Level falls), the Y' code never falls by more than one code (Y' falls, with the largest in codes), and above S no run of one Y' code spans more than 64 LOG16 steps of out' (Flat span), which a clip below P would break. One-code falls (Y' falls) are expected where the roll-off makes the gain fall as the input rises, because the gain on linear light rounds its LF15 product. A case meets its targets only with the bound held and a monotonic sweep.

| Case | Transfer | P, cd/m2 | W, stops | Rolled pixels | Above P | Largest Y', cd/m2 | Largest component, cd/m2 | Bound held | Sweep top | Level falls | Y' falls (largest) | Flat span | Met |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| ro_enable_only | PQ | 9998 | 1 | 0 | 0 | 1004 | 1000 | yes | 19.33 | 0 | 4 (1) | 16 | yes |
| ro_bars_pq1000 | PQ | 1000 | 1 | 6112 | 0 | 953 | 977 | yes | 22.65 | 0 | 11 (1) | 16 | yes |
| ro_bars_hlg | HLG | 1000 | 4 | 43008 | 0 | 617 | 617 | yes | 6.41 | 0 | 17 (1) | 14 | yes |
| ro_hue_pq600 | PQ | 600 | 1 | 1536 | 0 | 373 | 404 | yes | 23.39 | 0 | 4 (1) | 16 | yes |
| ro_hue_pq4000 | PQ | 4001 | 4 | 3090 | 0 | 496 | 577 | yes | 5.91 | 0 | 49 (1) | 16 | yes |
| ro_hue_hlg4000 | HLG | 1000 | 4 | 32156 | 0 | 361 | 491 | yes | 6.41 | 0 | 17 (1) | 14 | yes |
| ro_ramp_pq1000 | PQ | 1000 | 0.125 | 256 | 0 | 994 | 995 | yes | 174.22 | 0 | 0 (0) | 14 | yes |
| ro_ramp_pq4000 | PQ | 4001 | 4 | 3376 | 0 | 1277 | 1277 | yes | 5.91 | 0 | 49 (1) | 16 | yes |
| ro_ramp_hlg | HLG | 1000 | 0.125 | 256 | 0 | 993 | 992 | yes | 174.22 | 0 | 0 (0) | 17 | yes |
| ro_cramps_pq600 | PQ | 600 | 4 | 33634 | 0 | 291 | 423 | yes | 6.60 | 0 | 23 (1) | 17 | yes |
| ro_cramps_hlg4000 | HLG | 1000 | 1 | 760 | 0 | 654 | 970 | yes | 22.65 | 0 | 3 (1) | 16 | yes |
| ro_skin_pq600 | PQ | 600 | 4 | 34941 | 0 | 227 | 294 | yes | 6.60 | 0 | 23 (1) | 17 | yes |
| ro_skin_hlg4000 | HLG | 1000 | 4 | 16910 | 0 | 273 | 353 | yes | 6.41 | 0 | 17 (1) | 14 | yes |
| ro_texture_pq1000 | PQ | 1000 | 4 | 16991 | 0 | 294 | 366 | yes | 6.41 | 0 | 43 (1) | 17 | yes |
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

Hue drift of the pixels of all frames whose level the roll-off changed, measured as in the hue drift table above, in degrees. Pixels with an unexpanded chroma below 0.01 are left out.

| Case | Pixels | Model mean | Model max | Reference max |
|---|---|---|---|---|
| ro_enable_only | 0 | 0.00 | 0.00 | 0.00 |
| ro_bars_pq1000 | 4096 | 0.70 | 1.73 | 1.75 |
| ro_bars_hlg | 30816 | 1.04 | 2.45 | 2.46 |
| ro_hue_pq600 | 1536 | 0.79 | 1.01 | 1.01 |
| ro_hue_pq4000 | 3090 | 0.62 | 1.80 | 1.76 |
| ro_hue_hlg4000 | 32156 | 1.14 | 8.12 | 8.11 |
| ro_ramp_pq1000 | 0 | 0.00 | 0.00 | 0.00 |
| ro_ramp_pq4000 | 0 | 0.00 | 0.00 | 0.00 |
| ro_ramp_hlg | 0 | 0.00 | 0.00 | 0.00 |
| ro_cramps_pq600 | 33634 | 1.19 | 2.45 | 2.45 |
| ro_cramps_hlg4000 | 760 | 0.77 | 0.82 | 0.81 |
| ro_skin_pq600 | 34941 | 2.27 | 3.52 | 3.51 |
| ro_skin_hlg4000 | 16910 | 1.92 | 3.29 | 3.31 |
| ro_texture_pq1000 | 16991 | 1.93 | 3.19 | 3.27 |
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
| r2_rise | 0.7 | 39.00 | yes |
| r2_fall | 0.6 | 36.00 | yes |

Result: every target met
