# Model report

Made by `make -C model report-full` at commit 101bec7 from the case list ../tests/cases/full.txt. Every case runs its frames (three unless the list says otherwise) through the bit-exact model and the double-precision reference with the reset register values, except those the case list sets. A pixel counts as within when its Y and its pair's Cb and Cr are each within one 10-bit code of the rounded reference. The target is 99% per case.

## Output codes

| Case | Pixels | Within one code | Share | Worst | Met |
|---|---|---|---|---|---|
| bars_full | 4147200 | 4147200 | 100.000% | 1 | yes |
| hue_chart_full | 4147200 | 4147200 | 100.000% | 1 | yes |
| grey_ramp_full | 4147200 | 4147200 | 100.000% | 1 | yes |
| skin_full | 4147200 | 4147200 | 100.000% | 1 | yes |
| r1_step_4_full | 4147200 | 4147200 | 100.000% | 0 | yes |
| ro_sat_pq600_full | 4147200 | 4146660 | 99.987% | 2 | yes |
| ro_skin_hlg4000_full | 4147200 | 4147200 | 100.000% | 1 | yes |

## Misses

### ro_sat_pq600_full

540 components off by more than one code, in 270 runs. The first 60 runs are below, and every miss is in ro_sat_pq600_full.misses beside the report in the run's output folder.

| Frame | Row | Columns | Component | Model | Reference | Exact, first |
|---|---|---|---|---|---|---|
| 0 | 810 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 811 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 812 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 813 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 814 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 815 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 816 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 817 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 818 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 819 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 820 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 821 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 822 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 823 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 824 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 825 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 826 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 827 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 828 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 829 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 830 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 831 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 832 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 833 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 834 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 835 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 836 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 837 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 838 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 839 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 840 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 841 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 842 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 843 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 844 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 845 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 846 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 847 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 848 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 849 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 850 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 851 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 852 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 853 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 854 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 855 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 856 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 857 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 858 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 859 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 860 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 861 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 862 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 863 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 864 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 865 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 866 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 867 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 868 | 318 to 319 | Cb | 417 | 415 | 414.50 |
| 0 | 869 | 318 to 319 | Cb | 417 | 415 | 414.50 |

## Hue drift

Hue is the ICtCp angle (BT.2100) of each pixel of the last frame, decoded from the PQ or HLG signal before 4:2:2. Drift is the angle between the pixel with chroma expansion and the reference pixel without it (gain 1.0), in degrees, over pixels whose unexpanded chroma is at least 0.01. The reference columns give the drift of the method itself. Where a case has the roll-off on, both have it, so the row includes any drift that the ceiling adds.

The last two columns also leave out pixels whose unexpanded chroma is below 0.025. Pixel 1 of a pair takes the average of two chroma samples rounded to a whole code, where the reference averages exactly, and on the dark end of the colour ramps that half code alone turns the angle by up to 20 degrees (model/README.md, Hue drift near black).

| Case | Pixels | Model mean | Model max | Reference mean | Reference max | Model max, chroma 0.025 up | Reference max, chroma 0.025 up |
|---|---|---|---|---|---|---|---|
| bars_full | 1555200 | 2.22 | 6.50 | 2.23 | 6.54 | 6.50 | 6.54 |
| hue_chart_full | 2073600 | 1.73 | 12.01 | 1.73 | 11.99 | 12.01 | 11.99 |
| skin_full | 2073600 | 3.33 | 4.47 | 3.33 | 4.44 | 4.47 | 4.44 |
| ro_sat_pq600_full | 1560330 | 2.57 | 9.70 | 2.58 | 9.76 | 9.70 | 9.76 |
| ro_skin_hlg4000_full | 2073600 | 3.33 | 4.52 | 3.33 | 4.47 | 4.52 | 4.47 |

Largest model drift per chart hue (BT.709 R'G'B' hue angle of the patch column), in degrees:

| Case | 0 | 30 | 60 | 90 | 120 | 150 | 180 | 210 | 240 | 270 | 300 | 330 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| hue_chart_full | 12.0 | 8.1 | 1.0 | 2.8 | 3.1 | 2.4 | 2.3 | 2.9 | 2.3 | 1.1 | 1.2 | 0.2 |

## Roll-off

Every case with the roll-off on, with the effective ceiling P and the width W of its frames. Rolled pixels is the sum of CH_ROLLOFF_COUNT over the frames, and Above P counts the pixels of all frames that the chroma limit at the transfer's own peak would have left with a component above E'(P). The largest output of all frames is given in cd/m2, decoded from the largest Y' code and from the largest R'G'B' component at the gamut unit's output. The bound holds when no component exceeds E'(P) and no Y' code exceeds 64 + rnd(224256 x E'(P), 24).

The sweep takes grey pixels at every LOG16 level from -8 stops to white, on a flat base, through the tone, gain, gamut and Y' steps of the model with the case's registers, but with the knee at -8 stops and the slope at its limit, so that the tone level out runs from below S past the end of the table. Top is its highest tone level as (out - S) / W, where the table ends at 4. The sweep is monotonic when the rolled level out' never falls as the input rises (Level falls), the Y' code never falls by more than one code (Y' falls, with the largest in codes), and above S no run of one Y' code spans more than 64 LOG16 steps of out' (Flat span), which a clip below P would break. One-code falls (Y' falls) are expected where the roll-off makes the gain fall as the input rises, because the gain on linear light rounds its LF15 product. A case meets its targets only with the bound held and a monotonic sweep.

| Case | Transfer | P, cd/m2 | W, stops | Rolled pixels | Above P | Largest Y', cd/m2 | Largest component, cd/m2 | Bound held | Sweep top | Level falls | Y' falls (largest) | Flat span | Met |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| ro_sat_pq600_full | PQ | 600 | 1 | 841050 | 131490 | 576 | 600 | yes | 23.39 | 0 | 4 (1) | 16 | yes |
| ro_skin_hlg4000_full | HLG | 1000 | 4 | 581705 | 0 | 273 | 353 | yes | 6.41 | 0 | 17 (1) | 14 | yes |

Hue drift of the pixels of all frames whose level the roll-off changed, measured as in the hue drift table above, in degrees. Pixels with an unexpanded chroma below 0.01 are left out.

| Case | Pixels | Model mean | Model max | Reference max |
|---|---|---|---|---|
| ro_sat_pq600_full | 456030 | 1.40 | 6.36 | 6.39 |
| ro_skin_hlg4000_full | 581705 | 1.82 | 3.05 | 2.99 |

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
