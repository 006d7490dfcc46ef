# Model report

Made by `make -C model report` at commit b9b28b2-modified from the case list ../tests/cases/cases.txt. Every case runs its frames (three unless the list says otherwise) through the bit-exact model and the double-precision reference with the reset register values, except those the case list sets. A pixel counts as within when its Y and its pair's Cb and Cr are each within one 10-bit code of the rounded reference. The target is 99% per case.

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
| ro_enable_only | 49152 | 49152 | 100.000% | 1 | yes |
| ro_bars_pq1000 | 98304 | 98304 | 100.000% | 1 | yes |
| ro_bars_hlg | 98304 | 98302 | 99.998% | 2 | yes |
| ro_hue_pq600 | 110592 | 110592 | 100.000% | 1 | yes |
| ro_hue_pq4000 | 110592 | 110592 | 100.000% | 1 | yes |
| ro_hue_hlg4000 | 110592 | 110448 | 99.870% | 2 | yes |
| ro_ramp_pq1000 | 49152 | 49152 | 100.000% | 1 | yes |
| ro_ramp_pq4000 | 49152 | 49152 | 100.000% | 1 | yes |
| ro_ramp_hlg | 49152 | 49152 | 100.000% | 1 | yes |
| ro_cramps_pq600 | 147456 | 147452 | 99.997% | 2 | yes |
| ro_cramps_hlg4000 | 147456 | 147330 | 99.915% | 2 | yes |
| ro_skin_pq600 | 98304 | 98304 | 100.000% | 1 | yes |
| ro_skin_hlg4000 | 98304 | 97880 | 99.569% | 2 | yes |
| ro_texture_pq1000 | 98304 | 98304 | 100.000% | 1 | yes |
| ro_texture_hlg | 98304 | 98304 | 100.000% | 1 | yes |
| ro_sat_pq600 | 110592 | 110592 | 100.000% | 1 | yes |
| ro_sat_pq600_chroma | 110592 | 110560 | 99.971% | 4 | yes |
| ro_sat_pq1000 | 110592 | 110592 | 100.000% | 1 | yes |
| ro_sat_pq4000 | 110592 | 110592 | 100.000% | 1 | yes |
| ro_sat_hlg | 110592 | 110490 | 99.908% | 2 | yes |
| ro_sat_hlg4000 | 110592 | 110592 | 100.000% | 1 | yes |
| ro_highlights_pq600 | 49152 | 49152 | 100.000% | 1 | yes |
| ro_dark_edge_w0 | 24576 | 24576 | 100.000% | 0 | yes |
| ro_dark_edge_w5 | 24576 | 24576 | 100.000% | 0 | yes |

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

### ro_bars_hlg

2 components off by more than one code, in 2 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 53 | 117 | Y | 685 | 683 | 683.48 |
| 2 | 53 | 117 | Y | 685 | 683 | 683.48 |

### ro_hue_hlg4000

144 components off by more than one code, in 46 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 9 | 301 to 309 | Y | 412 | 410 | 410.43 |
| 1 | 10 | 139 | Y | 441 | 439 | 439.44 |
| 1 | 10 | 141 | Y | 442 | 440 | 440.32 |
| 1 | 11 | 138 | Y | 441 | 439 | 439.25 |
| 1 | 11 | 142 | Y | 443 | 441 | 441.41 |
| 1 | 12 | 140 | Y | 442 | 440 | 440.44 |
| 1 | 12 | 158 | Y | 414 | 412 | 412.48 |
| 1 | 12 | 302 to 309 | Y | 414 | 412 | 412.20 |
| 1 | 13 | 137 | Y | 441 | 439 | 439.39 |
| 1 | 14 | 156 | Y | 415 | 413 | 413.47 |
| 1 | 14 | 301 to 309 | Y | 415 | 413 | 413.48 |
| 1 | 15 | 138 | Y | 442 | 440 | 440.47 |
| 1 | 15 | 156 | Y | 416 | 414 | 414.44 |
| 1 | 15 | 301 to 309 | Y | 416 | 414 | 414.29 |
| 1 | 16 | 136 | Y | 430 | 428 | 428.26 |
| 1 | 17 | 135 | Y | 430 | 428 | 428.30 |
| 1 | 17 | 138 | Y | 431 | 429 | 429.34 |
| 1 | 18 | 137 | Y | 431 | 429 | 429.22 |
| 1 | 18 | 161 to 162 | Y | 392 | 390 | 390.41 |
| 1 | 19 | 137 | Y | 431 | 429 | 429.49 |
| 1 | 20 | 138 | Y | 432 | 430 | 430.24 |
| 1 | 20 | 211 to 228 | Y | 373 | 375 | 374.51 |
| 1 | 25 | 334 | Y | 433 | 431 | 431.48 |
| 2 | 9 | 301 to 309 | Y | 412 | 410 | 410.43 |
| 2 | 10 | 139 | Y | 441 | 439 | 439.44 |
| 2 | 10 | 141 | Y | 442 | 440 | 440.32 |
| 2 | 11 | 138 | Y | 441 | 439 | 439.25 |
| 2 | 11 | 142 | Y | 443 | 441 | 441.41 |
| 2 | 12 | 140 | Y | 442 | 440 | 440.44 |
| 2 | 12 | 158 | Y | 414 | 412 | 412.48 |
| 2 | 12 | 302 to 309 | Y | 414 | 412 | 412.20 |
| 2 | 13 | 137 | Y | 441 | 439 | 439.39 |
| 2 | 14 | 156 | Y | 415 | 413 | 413.47 |
| 2 | 14 | 301 to 309 | Y | 415 | 413 | 413.48 |
| 2 | 15 | 138 | Y | 442 | 440 | 440.47 |
| 2 | 15 | 156 | Y | 416 | 414 | 414.44 |
| 2 | 15 | 301 to 309 | Y | 416 | 414 | 414.29 |
| 2 | 16 | 136 | Y | 430 | 428 | 428.26 |
| 2 | 17 | 135 | Y | 430 | 428 | 428.30 |
| 2 | 17 | 138 | Y | 431 | 429 | 429.34 |
| 2 | 18 | 137 | Y | 431 | 429 | 429.22 |
| 2 | 18 | 161 to 162 | Y | 392 | 390 | 390.41 |
| 2 | 19 | 137 | Y | 431 | 429 | 429.49 |
| 2 | 20 | 138 | Y | 432 | 430 | 430.24 |
| 2 | 20 | 211 to 228 | Y | 373 | 375 | 374.51 |
| 2 | 25 | 334 | Y | 433 | 431 | 431.48 |

### ro_cramps_pq600

4 components off by more than one code, in 4 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 15 | 11 | Y | 78 | 80 | 79.52 |
| 1 | 15 | 37 | Y | 119 | 121 | 120.51 |
| 2 | 15 | 11 | Y | 78 | 80 | 79.52 |
| 2 | 15 | 37 | Y | 119 | 121 | 120.51 |

### ro_cramps_hlg4000

126 components off by more than one code, in 110 runs. The first 60 runs are below, and every miss is in ro_cramps_hlg4000.misses beside the report in the run's output folder.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 26 | 1021 | Y | 728 | 726 | 726.38 |
| 1 | 26 | 1022 to 1023 | Y | 729 | 727 | 727.10 |
| 1 | 27 | 1021 | Y | 728 | 726 | 726.38 |
| 1 | 27 | 1022 to 1023 | Y | 729 | 727 | 727.10 |
| 1 | 28 | 1021 | Y | 728 | 726 | 726.38 |
| 1 | 28 | 1022 to 1023 | Y | 729 | 727 | 727.10 |
| 1 | 29 | 1021 | Y | 728 | 726 | 726.38 |
| 1 | 29 | 1022 to 1023 | Y | 729 | 727 | 727.10 |
| 1 | 42 | 944 | Y | 686 | 688 | 687.74 |
| 1 | 42 | 945 | Y | 687 | 689 | 688.67 |
| 1 | 42 | 946 | Y | 688 | 690 | 689.61 |
| 1 | 42 | 1015 | Y | 754 | 752 | 752.35 |
| 1 | 42 | 1016 | Y | 755 | 753 | 753.32 |
| 1 | 42 | 1017 | Y | 756 | 754 | 754.29 |
| 1 | 42 | 1018 | Y | 757 | 755 | 755.21 |
| 1 | 42 | 1019 | Y | 758 | 756 | 756.08 |
| 1 | 42 | 1021 | Y | 759 | 757 | 757.47 |
| 1 | 42 | 1022 to 1023 | Y | 760 | 758 | 758.09 |
| 1 | 43 | 944 | Y | 687 | 689 | 688.88 |
| 1 | 43 | 945 | Y | 688 | 690 | 689.83 |
| 1 | 43 | 946 | Y | 689 | 691 | 690.77 |
| 1 | 43 | 1014 | Y | 755 | 753 | 753.41 |
| 1 | 43 | 1020 | Y | 760 | 758 | 758.29 |
| 1 | 43 | 1021 | Y | 761 | 759 | 759.17 |
| 1 | 43 | 1022 to 1023 | Y | 762 | 760 | 759.80 |
| 1 | 44 | 945 | Y | 689 | 691 | 691.00 |
| 1 | 44 | 946 | Y | 690 | 692 | 691.95 |
| 1 | 44 | 947 | Y | 691 | 693 | 692.51 |
| 1 | 44 | 1019 | Y | 761 | 759 | 759.48 |
| 1 | 44 | 1020 | Y | 762 | 760 | 760.00 |
| 1 | 44 | 1021 | Y | 763 | 761 | 760.89 |
| 1 | 44 | 1023 | Y | 764 | 762 | 761.79 |
| 1 | 45 | 945 | Y | 690 | 692 | 692.19 |
| 1 | 45 | 946 | Y | 691 | 693 | 693.15 |
| 1 | 45 | 947 | Y | 692 | 694 | 693.71 |
| 1 | 45 | 948 | Y | 693 | 695 | 694.68 |
| 1 | 45 | 1015 | Y | 759 | 757 | 757.41 |
| 1 | 45 | 1017 | Y | 761 | 759 | 759.39 |
| 1 | 45 | 1018 | Y | 762 | 760 | 760.32 |
| 1 | 45 | 1019 | Y | 763 | 761 | 761.21 |
| 1 | 45 | 1022 | Y | 765 | 763 | 763.26 |
| 1 | 46 | 905 | Y | 658 | 660 | 659.78 |
| 1 | 46 | 944 | Y | 690 | 692 | 691.83 |
| 1 | 46 | 945 | Y | 691 | 693 | 692.79 |
| 1 | 46 | 946 | Y | 692 | 694 | 693.76 |
| 1 | 46 | 1017 | Y | 762 | 760 | 760.25 |
| 1 | 46 | 1018 | Y | 763 | 761 | 761.19 |
| 1 | 46 | 1022 to 1023 | Y | 766 | 764 | 764.14 |
| 1 | 47 | 905 | Y | 658 | 660 | 659.78 |
| 1 | 47 | 944 | Y | 690 | 692 | 691.83 |
| 1 | 47 | 945 | Y | 691 | 693 | 692.79 |
| 1 | 47 | 946 | Y | 692 | 694 | 693.76 |
| 1 | 47 | 1017 | Y | 762 | 760 | 760.25 |
| 1 | 47 | 1018 | Y | 763 | 761 | 761.19 |
| 1 | 47 | 1022 to 1023 | Y | 766 | 764 | 764.14 |
| 2 | 26 | 1021 | Y | 728 | 726 | 726.38 |
| 2 | 26 | 1022 to 1023 | Y | 729 | 727 | 727.10 |
| 2 | 27 | 1021 | Y | 728 | 726 | 726.38 |
| 2 | 27 | 1022 to 1023 | Y | 729 | 727 | 727.10 |
| 2 | 28 | 1021 | Y | 728 | 726 | 726.38 |

### ro_skin_hlg4000

424 components off by more than one code, in 338 runs. The first 60 runs are below, and every miss is in ro_skin_hlg4000.misses beside the report in the run's output folder.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 4 | 105 | Y | 489 | 491 | 490.52 |
| 1 | 18 | 178 | Y | 486 | 488 | 487.51 |
| 1 | 21 | 66 | Y | 539 | 537 | 537.47 |
| 1 | 21 | 167 to 170 | Y | 492 | 494 | 493.52 |
| 1 | 21 | 175 | Y | 493 | 495 | 494.64 |
| 1 | 23 | 180 | Y | 501 | 503 | 502.53 |
| 1 | 23 | 233 | Y | 447 | 449 | 448.58 |
| 1 | 24 | 177 | Y | 501 | 503 | 502.56 |
| 1 | 24 | 236 | Y | 449 | 451 | 450.55 |
| 1 | 24 | 243 | Y | 451 | 453 | 452.52 |
| 1 | 27 | 173 | Y | 509 | 511 | 510.53 |
| 1 | 27 | 186 | Y | 516 | 518 | 517.54 |
| 1 | 27 | 234 | Y | 457 | 459 | 458.57 |
| 1 | 28 | 179 | Y | 512 | 514 | 513.51 |
| 1 | 28 | 185 | Y | 516 | 518 | 517.53 |
| 1 | 28 | 237 | Y | 459 | 461 | 460.64 |
| 1 | 28 | 241 | Y | 460 | 462 | 461.65 |
| 1 | 29 | 105 to 106 | Y | 568 | 570 | 569.52 |
| 1 | 29 | 117 | Y | 571 | 573 | 572.54 |
| 1 | 29 | 177 | Y | 514 | 516 | 515.58 |
| 1 | 29 | 184 | Y | 518 | 520 | 519.57 |
| 1 | 29 | 233 to 234 | Y | 460 | 462 | 461.52 |
| 1 | 29 | 239 | Y | 461 | 463 | 462.56 |
| 1 | 30 | 105 to 106 | Y | 570 | 572 | 571.56 |
| 1 | 30 | 111 | Y | 571 | 573 | 572.50 |
| 1 | 30 | 173 | Y | 516 | 518 | 517.57 |
| 1 | 30 | 177 | Y | 517 | 519 | 518.52 |
| 1 | 30 | 183 | Y | 520 | 522 | 521.67 |
| 1 | 30 | 186 | Y | 523 | 525 | 524.57 |
| 1 | 31 | 109 | Y | 574 | 576 | 575.53 |
| 1 | 31 | 172 to 173 | Y | 517 | 519 | 518.51 |
| 1 | 31 | 177 | Y | 518 | 520 | 519.60 |
| 1 | 31 | 183 | Y | 521 | 523 | 522.75 |
| 1 | 31 | 184 | Y | 522 | 524 | 523.57 |
| 1 | 31 | 186 | Y | 524 | 526 | 525.65 |
| 1 | 31 | 235 | Y | 465 | 467 | 466.59 |
| 1 | 32 | 116 | Y | 578 | 580 | 579.55 |
| 1 | 32 | 173 to 174 | Y | 520 | 522 | 521.50 |
| 1 | 32 | 183 | Y | 524 | 526 | 525.59 |
| 1 | 32 | 189 | Y | 532 | 534 | 533.50 |
| 1 | 32 | 238 | Y | 467 | 469 | 468.66 |
| 1 | 33 | 110 | Y | 578 | 580 | 579.61 |
| 1 | 33 | 114 | Y | 579 | 581 | 580.64 |
| 1 | 33 | 175 | Y | 523 | 525 | 524.68 |
| 1 | 33 | 178 | Y | 524 | 526 | 525.53 |
| 1 | 33 | 188 | Y | 533 | 535 | 534.52 |
| 1 | 33 | 237 | Y | 470 | 472 | 471.62 |
| 1 | 33 | 241 | Y | 471 | 473 | 472.64 |
| 1 | 33 | 296 to 297 | Y | 397 | 399 | 398.51 |
| 1 | 33 | 303 | Y | 398 | 400 | 399.51 |
| 1 | 34 | 171 | Y | 525 | 527 | 526.64 |
| 1 | 34 | 176 | Y | 526 | 528 | 527.61 |
| 1 | 34 | 179 | Y | 527 | 529 | 528.65 |
| 1 | 34 | 181 | Y | 528 | 530 | 529.53 |
| 1 | 34 | 185 | Y | 531 | 533 | 532.60 |
| 1 | 34 | 187 | Y | 534 | 536 | 535.51 |
| 1 | 34 | 234 to 235 | Y | 471 | 473 | 472.54 |
| 1 | 34 | 246 | Y | 475 | 477 | 476.55 |
| 1 | 34 | 298 to 299 | Y | 399 | 401 | 400.51 |
| 1 | 34 | 304 | Y | 400 | 402 | 401.57 |

### ro_sat_pq600_chroma

32 components off by more than one code, in 16 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 0 | 48 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 49 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 50 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 51 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 52 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 53 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 54 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 55 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 56 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 57 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 58 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 59 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 60 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 61 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 62 | 94 to 95 | Cb | 419 | 415 | 414.50 |
| 0 | 63 | 94 to 95 | Cb | 419 | 415 | 414.50 |

### ro_sat_hlg

102 components off by more than one code, in 10 runs.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 52 | 170 | Y | 745 | 743 | 743.45 |
| 1 | 53 | 169 | Y | 745 | 743 | 743.36 |
| 1 | 55 | 278 | Y | 745 | 743 | 743.49 |
| 1 | 56 | 122 to 142 | Y | 698 | 696 | 696.49 |
| 1 | 59 | 119 to 145 | Y | 699 | 697 | 697.49 |
| 2 | 52 | 170 | Y | 745 | 743 | 743.45 |
| 2 | 53 | 169 | Y | 745 | 743 | 743.36 |
| 2 | 55 | 278 | Y | 745 | 743 | 743.49 |
| 2 | 56 | 122 to 142 | Y | 698 | 696 | 696.49 |
| 2 | 59 | 119 to 145 | Y | 699 | 697 | 697.49 |

## Hue drift

Hue is the ICtCp angle (BT.2100) of each pixel of the last frame, decoded from the PQ or HLG signal before 4:2:2. Drift is the angle between the pixel with chroma expansion and the reference pixel without it (gain 1.0), in degrees, over pixels whose unexpanded chroma is at least 0.01. The reference columns give the drift of the method itself. Where a case has the roll-off on, both have it, so the row includes any drift that the ceiling adds.

The last two columns also leave out pixels whose unexpanded chroma is below 0.025. Pixel 1 of a pair takes the average of two chroma samples rounded to a whole code, where the reference averages exactly, and on the dark end of the colour ramps that half code alone turns the angle by up to 20 degrees (model/README.md, Hue drift near black).

| Case | Pixels | Model mean | Model max | Reference mean | Reference max | Model max, chroma 0.025 up | Reference max, chroma 0.025 up |
|---|---|---|---|---|---|---|---|
| bars | 24576 | 2.21 | 6.50 | 2.22 | 6.54 | 6.50 | 6.54 |
| hue_chart | 36864 | 1.72 | 11.96 | 1.73 | 11.99 | 11.96 | 11.99 |
| skin | 32768 | 3.32 | 4.43 | 3.33 | 4.43 | 4.43 | 4.43 |
| chart_chroma | 36864 | 3.78 | 20.33 | 3.79 | 20.39 | 20.33 | 20.39 |
| ro_bars_pq1000 | 24576 | 2.21 | 6.50 | 2.22 | 6.54 | 6.50 | 6.54 |
| ro_bars_hlg | 24576 | 2.21 | 6.50 | 2.22 | 6.54 | 6.50 | 6.54 |
| ro_hue_pq600 | 36864 | 1.72 | 11.96 | 1.73 | 11.99 | 11.96 | 11.99 |
| ro_hue_pq4000 | 36864 | 1.71 | 11.89 | 1.71 | 11.90 | 11.89 | 11.90 |
| ro_hue_hlg4000 | 36864 | 1.71 | 11.89 | 1.71 | 11.90 | 11.89 | 11.90 |
| ro_cramps_pq600 | 48570 | 1.97 | 18.60 | 1.98 | 6.55 | 6.52 | 6.55 |
| ro_cramps_hlg4000 | 48568 | 1.98 | 9.03 | 1.98 | 6.54 | 6.52 | 6.54 |
| ro_skin_pq600 | 32768 | 3.32 | 4.43 | 3.33 | 4.43 | 4.43 | 4.43 |
| ro_skin_hlg4000 | 32768 | 3.34 | 4.50 | 3.34 | 4.48 | 4.50 | 4.48 |
| ro_texture_pq1000 | 32768 | 3.34 | 4.68 | 3.34 | 4.62 | 4.68 | 4.62 |
| ro_texture_hlg | 32768 | 3.32 | 4.63 | 3.33 | 4.60 | 4.63 | 4.60 |
| ro_sat_pq600 | 27952 | 2.23 | 9.71 | 2.24 | 9.76 | 9.71 | 9.76 |
| ro_sat_pq600_chroma | 27952 | 2.58 | 9.71 | 2.59 | 9.76 | 9.71 | 9.76 |
| ro_sat_pq1000 | 27952 | 2.24 | 8.78 | 2.24 | 8.82 | 8.78 | 8.82 |
| ro_sat_pq4000 | 27952 | 2.23 | 9.71 | 2.24 | 9.76 | 9.71 | 9.76 |
| ro_sat_hlg | 27952 | 2.23 | 9.71 | 2.24 | 9.76 | 9.71 | 9.76 |
| ro_sat_hlg4000 | 27952 | 2.24 | 8.78 | 2.24 | 8.82 | 8.78 | 8.82 |

Largest model drift per chart hue (BT.709 R'G'B' hue angle of the patch column), in degrees:

| Case | 0 | 30 | 60 | 90 | 120 | 150 | 180 | 210 | 240 | 270 | 300 | 330 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| hue_chart | 12.0 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 2.9 | 2.3 | 1.0 | 1.2 | 0.2 |
| chart_chroma | 20.3 | 12.9 | 2.0 | 4.3 | 8.1 | 8.2 | 8.4 | 10.4 | 6.7 | 3.3 | 3.4 | 0.4 |
| ro_hue_pq600 | 12.0 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 2.9 | 2.3 | 1.0 | 1.2 | 0.2 |
| ro_hue_pq4000 | 11.9 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 2.9 | 2.3 | 1.1 | 1.3 | 0.2 |
| ro_hue_hlg4000 | 11.9 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 2.9 | 2.3 | 1.1 | 1.3 | 0.2 |

## Roll-off

Every case with the roll-off on, with the effective ceiling P and the width W of its frames. Rolled pixels is the sum of CH_ROLLOFF_COUNT over the frames, and Above P counts the pixels of all frames that the chroma limit at the transfer's own peak would have left with a component above E'(P). The largest output of all frames is given in cd/m2, decoded from the largest Y' code and from the largest R'G'B' component at the gamut unit's output. The bound holds when no component exceeds E'(P) and no Y' code exceeds 64 + rnd(224256 x E'(P), 24).

The sweep takes grey pixels at every LOG16 level from -8 stops to white, on a flat base, through the tone, gain, gamut and Y' steps of the model with the case's registers, but with the knee at -8 stops and the slope at its limit, so that the tone level out runs from below S past the end of the table. Top is its highest tone level as (out - S) / W, where the table ends at 4. The sweep is monotonic when the rolled level out' never falls as the input rises (Level falls), the Y' code never falls by more than one code (Y' falls, with the largest in codes), and above S no run of one Y' code spans more than 64 LOG16 steps of out' (Flat span), which a clip below P would break. One-code falls (Y' falls) are expected where the roll-off makes the gain fall as the input rises, because the gain on linear light rounds its LF15 product. A case meets its targets only with the bound held and a monotonic sweep.

| Case | Transfer | P, cd/m2 | W, stops | Rolled pixels | Above P | Largest Y', cd/m2 | Largest component, cd/m2 | Bound held | Sweep top | Level falls | Y' falls (largest) | Flat span | Met |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| ro_enable_only | PQ | 9998 | 1 | 0 | 0 | 1004 | 1000 | yes | 19.33 | 0 | 4 (1) | 16 | yes |
| ro_bars_pq1000 | PQ | 1000 | 1 | 6112 | 0 | 953 | 977 | yes | 22.65 | 0 | 11 (1) | 16 | yes |
| ro_bars_hlg | HLG | 1000 | 4 | 43008 | 0 | 617 | 617 | yes | 6.41 | 0 | 17 (1) | 14 | yes |
| ro_hue_pq600 | PQ | 600 | 1 | 1536 | 0 | 373 | 404 | yes | 23.39 | 0 | 4 (1) | 16 | yes |
| ro_hue_pq4000 | PQ | 4001 | 4 | 3090 | 0 | 496 | 574 | yes | 5.91 | 0 | 49 (1) | 16 | yes |
| ro_hue_hlg4000 | HLG | 1000 | 4 | 32158 | 0 | 361 | 489 | yes | 6.41 | 0 | 17 (1) | 14 | yes |
| ro_ramp_pq1000 | PQ | 1000 | 0.125 | 256 | 0 | 994 | 995 | yes | 174.22 | 0 | 0 (0) | 14 | yes |
| ro_ramp_pq4000 | PQ | 4001 | 4 | 3376 | 0 | 1277 | 1277 | yes | 5.91 | 0 | 49 (1) | 16 | yes |
| ro_ramp_hlg | HLG | 1000 | 0.125 | 256 | 0 | 993 | 992 | yes | 174.22 | 0 | 0 (0) | 17 | yes |
| ro_cramps_pq600 | PQ | 600 | 4 | 33620 | 0 | 291 | 423 | yes | 6.60 | 0 | 23 (1) | 17 | yes |
| ro_cramps_hlg4000 | HLG | 1000 | 1 | 760 | 0 | 654 | 970 | yes | 22.65 | 0 | 3 (1) | 16 | yes |
| ro_skin_pq600 | PQ | 600 | 4 | 34941 | 0 | 227 | 294 | yes | 6.60 | 0 | 23 (1) | 17 | yes |
| ro_skin_hlg4000 | HLG | 1000 | 4 | 16982 | 0 | 273 | 353 | yes | 6.41 | 0 | 17 (1) | 14 | yes |
| ro_texture_pq1000 | PQ | 1000 | 4 | 17000 | 0 | 294 | 366 | yes | 6.41 | 0 | 43 (1) | 17 | yes |
| ro_texture_hlg | HLG | 1000 | 4 | 13598 | 0 | 293 | 366 | yes | 6.41 | 0 | 17 (1) | 14 | yes |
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
| ro_bars_hlg | 30816 | 1.03 | 2.45 | 2.46 |
| ro_hue_pq600 | 1536 | 0.79 | 1.02 | 1.01 |
| ro_hue_pq4000 | 3090 | 0.62 | 1.80 | 1.76 |
| ro_hue_hlg4000 | 32158 | 1.14 | 8.11 | 8.11 |
| ro_ramp_pq1000 | 0 | 0.00 | 0.00 | 0.00 |
| ro_ramp_pq4000 | 0 | 0.00 | 0.00 | 0.00 |
| ro_ramp_hlg | 0 | 0.00 | 0.00 | 0.00 |
| ro_cramps_pq600 | 33620 | 1.19 | 2.44 | 2.45 |
| ro_cramps_hlg4000 | 760 | 0.77 | 0.82 | 0.81 |
| ro_skin_pq600 | 34941 | 2.27 | 3.53 | 3.51 |
| ro_skin_hlg4000 | 16982 | 1.93 | 3.36 | 3.31 |
| ro_texture_pq1000 | 17000 | 1.93 | 3.26 | 3.27 |
| ro_texture_hlg | 13598 | 1.83 | 2.94 | 2.94 |
| ro_sat_pq600 | 8208 | 1.19 | 2.45 | 2.46 |
| ro_sat_pq600_chroma | 8208 | 1.42 | 6.36 | 6.39 |
| ro_sat_pq1000 | 0 | 0.00 | 0.00 | 0.00 |
| ro_sat_pq4000 | 8240 | 1.20 | 2.46 | 2.48 |
| ro_sat_hlg | 4784 | 0.70 | 1.65 | 1.71 |
| ro_sat_hlg4000 | 0 | 0.00 | 0.00 | 0.00 |
| ro_highlights_pq600 | 1008 | 0.07 | 0.07 | 0.09 |
| ro_dark_edge_w0 | 0 | 0.00 | 0.00 | 0.00 |
| ro_dark_edge_w5 | 0 | 0.00 | 0.00 | 0.00 |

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
