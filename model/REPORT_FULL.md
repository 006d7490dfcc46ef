# Model report

Made by `make -C model report-full` at commit f81d170 from the case list ../tests/cases/full.txt. Every case runs its frames (three unless the list says otherwise) through the bit-exact model and the double-precision reference with the reset register values, except those the case list sets. A pixel counts as within when its Y and its pair's Cb and Cr are each within one 10-bit code of the rounded reference. The target is 99% per case.

## Output codes

| Case | Pixels | Within one code | Share | Worst | Met |
|---|---|---|---|---|---|
| bars_full | 4147200 | 4147200 | 100.000% | 1 | yes |
| hue_chart_full | 4147200 | 4131826 | 99.629% | 2 | yes |
| grey_ramp_full | 4147200 | 4147200 | 100.000% | 1 | yes |
| skin_full | 4147200 | 4147200 | 100.000% | 1 | yes |
| r1_step_4_full | 4147200 | 4147200 | 100.000% | 0 | yes |
| ro_sat_pq600_full | 4147200 | 4146660 | 99.987% | 4 | yes |
| ro_skin_hlg4000_full | 4147200 | 4124693 | 99.457% | 2 | yes |

## Misses

### hue_chart_full

15374 components off by more than one code, in 691 runs. The first 60 runs are below, and every miss is in hue_chart_full.misses beside the report in the run's output folder.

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

### ro_sat_pq600_full

540 components off by more than one code, in 270 runs. The first 60 runs are below, and every miss is in ro_sat_pq600_full.misses beside the report in the run's output folder.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 0 | 810 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 811 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 812 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 813 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 814 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 815 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 816 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 817 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 818 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 819 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 820 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 821 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 822 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 823 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 824 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 825 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 826 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 827 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 828 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 829 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 830 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 831 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 832 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 833 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 834 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 835 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 836 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 837 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 838 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 839 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 840 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 841 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 842 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 843 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 844 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 845 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 846 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 847 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 848 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 849 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 850 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 851 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 852 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 853 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 854 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 855 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 856 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 857 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 858 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 859 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 860 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 861 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 862 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 863 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 864 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 865 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 866 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 867 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 868 | 318 to 319 | Cb | 419 | 415 | 414.50 |
| 0 | 869 | 318 to 319 | Cb | 419 | 415 | 414.50 |

### ro_skin_hlg4000_full

22507 components off by more than one code, in 13883 runs. The first 60 runs are below, and every miss is in ro_skin_hlg4000_full.misses beside the report in the run's output folder.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 1 | 6 | 462 | Y | 476 | 478 | 477.58 |
| 1 | 6 | 468 | Y | 478 | 480 | 479.52 |
| 1 | 17 | 467 | Y | 480 | 482 | 481.59 |
| 1 | 17 | 473 | Y | 484 | 486 | 485.55 |
| 1 | 17 | 475 | Y | 487 | 489 | 488.51 |
| 1 | 18 | 459 | Y | 478 | 480 | 479.51 |
| 1 | 18 | 472 | Y | 483 | 485 | 484.62 |
| 1 | 19 | 460 | Y | 478 | 480 | 479.53 |
| 1 | 19 | 465 | Y | 479 | 481 | 480.59 |
| 1 | 19 | 472 | Y | 483 | 485 | 484.50 |
| 1 | 19 | 474 | Y | 485 | 487 | 486.58 |
| 1 | 20 | 468 | Y | 480 | 482 | 481.69 |
| 1 | 20 | 471 | Y | 482 | 484 | 483.57 |
| 1 | 21 | 468 | Y | 480 | 482 | 481.58 |
| 1 | 21 | 941 | Y | 383 | 385 | 384.51 |
| 1 | 22 | 457 to 458 | Y | 479 | 481 | 480.52 |
| 1 | 22 | 942 | Y | 383 | 385 | 384.57 |
| 1 | 22 | 946 | Y | 384 | 386 | 385.55 |
| 1 | 23 | 458 to 459 | Y | 479 | 481 | 480.50 |
| 1 | 23 | 473 | Y | 485 | 487 | 486.57 |
| 1 | 23 | 475 | Y | 488 | 490 | 489.54 |
| 1 | 24 | 459 to 460 | Y | 479 | 481 | 480.51 |
| 1 | 24 | 712 | Y | 432 | 434 | 433.53 |
| 1 | 24 | 943 | Y | 383 | 385 | 384.58 |
| 1 | 25 | 460 to 461 | Y | 479 | 481 | 480.52 |
| 1 | 25 | 465 | Y | 480 | 482 | 481.57 |
| 1 | 25 | 471 | Y | 483 | 485 | 484.68 |
| 1 | 25 | 474 | Y | 486 | 488 | 487.57 |
| 1 | 25 | 695 to 697 | Y | 427 | 429 | 428.51 |
| 1 | 25 | 707 | Y | 429 | 431 | 430.62 |
| 1 | 25 | 947 | Y | 384 | 386 | 385.64 |
| 1 | 26 | 461 | Y | 479 | 481 | 480.62 |
| 1 | 26 | 465 | Y | 480 | 482 | 481.54 |
| 1 | 26 | 468 | Y | 481 | 483 | 482.76 |
| 1 | 26 | 471 | Y | 483 | 485 | 484.64 |
| 1 | 26 | 474 | Y | 486 | 488 | 487.53 |
| 1 | 26 | 697 to 699 | Y | 427 | 429 | 428.51 |
| 1 | 26 | 704 | Y | 428 | 430 | 429.58 |
| 1 | 26 | 939 to 940 | Y | 384 | 386 | 385.51 |
| 1 | 26 | 945 | Y | 385 | 387 | 386.59 |
| 1 | 26 | 948 | Y | 386 | 388 | 387.71 |
| 1 | 27 | 455 to 458 | Y | 480 | 482 | 481.53 |
| 1 | 27 | 463 | Y | 481 | 483 | 482.63 |
| 1 | 27 | 699 to 700 | Y | 427 | 429 | 428.60 |
| 1 | 27 | 705 | Y | 428 | 430 | 429.66 |
| 1 | 27 | 710 | Y | 430 | 432 | 431.70 |
| 1 | 27 | 715 | Y | 435 | 437 | 436.54 |
| 1 | 27 | 940 to 941 | Y | 384 | 386 | 385.52 |
| 1 | 27 | 948 | Y | 386 | 388 | 387.60 |
| 1 | 27 | 956 | Y | 394 | 396 | 395.50 |
| 1 | 28 | 457 to 459 | Y | 480 | 482 | 481.54 |
| 1 | 28 | 464 | Y | 481 | 483 | 482.74 |
| 1 | 28 | 469 | Y | 483 | 485 | 484.64 |
| 1 | 28 | 473 | Y | 486 | 488 | 487.72 |
| 1 | 28 | 700 to 701 | Y | 427 | 429 | 428.58 |
| 1 | 28 | 705 | Y | 428 | 430 | 429.53 |
| 1 | 28 | 708 | Y | 429 | 431 | 430.62 |
| 1 | 28 | 710 | Y | 430 | 432 | 431.57 |
| 1 | 28 | 941 | Y | 384 | 386 | 385.54 |
| 1 | 29 | 458 to 460 | Y | 480 | 482 | 481.51 |

## Hue drift

Hue is the ICtCp angle (BT.2100) of each pixel of the last frame, decoded from the PQ or HLG signal before 4:2:2. Drift is the angle between the pixel with chroma expansion and the reference pixel without it (gain 1.0), in degrees, over pixels whose unexpanded chroma is at least 0.01. The reference columns give the drift of the method itself. Where a case has the roll-off on, both have it, so the row includes any drift that the ceiling adds.

| Case | Pixels | Model mean | Model max | Reference mean | Reference max |
|---|---|---|---|---|---|
| bars_full | 1555200 | 2.22 | 6.50 | 2.23 | 6.54 |
| hue_chart_full | 2073600 | 1.73 | 11.96 | 1.73 | 11.99 |
| skin_full | 2073600 | 3.33 | 4.44 | 3.33 | 4.44 |
| ro_sat_pq600_full | 1560330 | 2.57 | 9.71 | 2.58 | 9.76 |
| ro_skin_hlg4000_full | 2073600 | 3.33 | 4.49 | 3.33 | 4.47 |

Largest model drift per chart hue (BT.709 R'G'B' hue angle of the patch column), in degrees:

| Case | 0 | 30 | 60 | 90 | 120 | 150 | 180 | 210 | 240 | 270 | 300 | 330 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| hue_chart_full | 12.0 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 2.9 | 2.3 | 1.0 | 1.2 | 0.2 |

## Roll-off

Every case with the roll-off on, with the effective ceiling P and the width W of its frames. Rolled pixels is the sum of CH_ROLLOFF_COUNT over the frames, and Above P counts the pixels of all frames that the chroma limit at the transfer's own peak would have left with a component above E'(P). The largest output of all frames is given in cd/m2, decoded from the largest Y' code and from the largest R'G'B' component at the gamut unit's output. The bound holds when no component exceeds E'(P) and no Y' code exceeds 64 + rnd(224256 x E'(P), 24).

The sweep takes grey pixels at every LOG16 level from -8 stops to white, on a flat base, through the tone, gain, gamut and Y' steps of the model with the case's registers, but with the knee at -8 stops and the slope at its limit, so that the tone level out runs from below S past the end of the table. Top is its highest tone level as (out - S) / W, where the table ends at 4. The sweep is monotonic when the rolled level out' never falls as the input rises (Level falls), the Y' code never falls by more than one code (Y' falls, with the largest in codes), and above S no run of one Y' code spans more than 64 LOG16 steps of out' (Flat span), which a clip below P would break. One-code falls (Y' falls) are expected where the roll-off makes the gain fall as the input rises, because the gain on linear light rounds its LF15 product. A case meets its targets only with the bound held and a monotonic sweep.

| Case | Transfer | P, cd/m2 | W, stops | Rolled pixels | Above P | Largest Y', cd/m2 | Largest component, cd/m2 | Bound held | Sweep top | Level falls | Y' falls (largest) | Flat span | Met |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| ro_sat_pq600_full | PQ | 600 | 1 | 841050 | 131490 | 576 | 600 | yes | 23.39 | 0 | 4 (1) | 16 | yes |
| ro_skin_hlg4000_full | HLG | 1000 | 4 | 580238 | 0 | 273 | 353 | yes | 6.41 | 0 | 17 (1) | 14 | yes |

Hue drift of the pixels of all frames whose level the roll-off changed, measured as in the hue drift table above, in degrees. Pixels with an unexpanded chroma below 0.01 are left out.

| Case | Pixels | Model mean | Model max | Reference max |
|---|---|---|---|---|
| ro_sat_pq600_full | 456030 | 1.41 | 6.36 | 6.39 |
| ro_skin_hlg4000_full | 580238 | 1.82 | 3.05 | 2.99 |

## Step following (R1)

Samples are half-resolution loop samples after the step on line 0, counted until the pass stays within 1/16 stop of its input. The last column counts full-resolution pixels of the upsampled base of the previous frame. The model must follow within one sample of the reference, and its causal pass within 8 samples.

| Case | Stops | Causal, model | Causal, reference | Mean, model | Mean, reference | Base pixels | Met |
|---|---|---|---|---|---|---|---|
| r1_step_4_full | 4 | 0 | 0 | 0 | 0 | 2 | yes |

## Ramp into step (R2)

Largest difference of the causal pass between model and reference on line 0, and largest residual of the model, both in loop codes (1/128 stop). The difference must stay within 4 codes.

| Case | Model against reference | Largest residual | Met |
|---|---|---|---|

Result: every target met
