# Block RAM levers and input FIFO regions

These runs were made to free block RAMs for the base layer's ramp fix and to place each
input FIFO's block RAMs beside its pins. Release 1.2 uses 205 of the 208 DP16KD, and
seed 4 of its run missed vin3_clk at 146.91 MHz on channel 3's FIFO write enable into
block RAMs at the far rows (`headroom-seeds.md`). Neither is a release run. Each lever
was counted first (`doc/spec/resources.rst`, Block RAM levers), and the cheapest, gamut's
R and G transfer table read at vout_clk, was built, run on the device and taken back.
The input FIFO regions are kept.

## Gamut's transfer table at vout_clk

The working tree on top of 52a619e held the table change and the FIFO regions. The unit
testbenches (`make -C rtl/color/tests`) and the top-level testbench (`make -C tb test`,
98 of 98) passed, so every output stayed bit-exact. Gamut alone (`make -C flow ooc
UNIT=gamut FILES=rtl/color/files.f OOC_PLACER=static OOC_SEED=1` to `4`, clk at 99 MHz
and clk2x at 198 MHz) missed 198 MHz on all four seeds (191.50, 193.27, 197.24 and
193.24 MHz), on the table output into its first clk2x register:

```
ERROR: Max frequency for clock 'clk2x': 191.50 MHz (FAIL at 198.02 MHz)
Info:   clk-to-q  4.26  4.26 Source u_shared_rom.mem.0.2.DOB6
Info:    routing  0.96  5.22 Net shared_word[50] (44,22) -> (44,27)
```

`make -C flow -j2 seed-2 seed-4` then placed 193 DP16KD and failed both seeds on
vout_clk and on the hold bound:

```
  vout_clk             142.01 MHz of  148.50 MHz  FAIL                     (seed 2)
  vout_clk             137.59 MHz of  148.50 MHz  FAIL                     (seed 4)
Info:   clk-to-q  4.10  4.10 Source channel[1].path.gamut_expansion.u_shared_rom.mem.0.1.DOA3
Info:    routing  2.94  7.04 Net channel[1].path.gamut_expansion.shared_word[12] (75,70) -> (69,21)
  vout_clk -> proc_clk               -0.034 ns  FAIL  channel[0].path.gamut_expansion.g_pixel[1].rise_TRELLIS_FF_Q_13.M (0.698 - 0.500 - 0.232)
Info:     routing clock net target_clk[1] using global 7
Info:     routing clock net sdram_shift_clk using global 8
```

The block RAM's clock-to-output leaves 2.6 ns of the vout period for routing, and the
placer put the shared table of channel 1 49 rows from its registers (seed 2) and that of
channel 3 55 columns away (seed 4). The vout registers that hold the words fed gamut's
proc registers directly, and the shortest such path arrived in 0.698 ns against 0.732 ns
of assumed skew and hold. vout_clk took global 7, the last of the eight that reach block
RAM clock pins, and every global was routed.

| Figure | Release 1.2, seed 2 / 4 | Table at vout_clk, seed 2 / 4 |
|---|---|---|
| vout_clk (MHz) | 166.33 / 162.18 | **142.01 / 137.59** |
| proc_clk (MHz) | 94.83 / 85.19 | 91.40 / 90.26 |
| vin0_clk to vin3_clk (MHz), seed 4 | 156.62, 214.04, 177.18, **146.91** | 174.67, 177.90, 172.00, 177.56 |
| Recursion loop slack (ns) | +4.138 / +2.403 | +3.426 / +3.575 |
| Hold bound (ns) | +0.027 / +0.027 | **-0.034 / -0.034** |
| Router1 (s) | 941 / 1,560 | 953 / 1,280 |
| DP16KD | 205 | 193 |

The change was taken back, so the RTL is that of 52a619e again. The block RAM output
register and a hold-safe hand-over of the earlier word would both be needed to try it
again. Seeds 1 and 3 were not run.

## Input FIFO regions on the release 1.2 RTL

With the table change taken back, `make pack` at the top passed on the working tree
(the RTL of 52a619e, packed 61,344 TRELLIS_COMB, 58,706 TRELLIS_FF, 205 DP16KD), and
`make -C flow -j2 seed-2 seed-4` ran with only the four `fifo` regions applied:

```
channel0_fifo DP16KD               3 of      3   100.0%
  vin3_clk             217.20 MHz of  148.50 MHz  PASS                     (seed 2)
  vin3_clk             177.59 MHz of  148.50 MHz  PASS                     (seed 4)
Recursion loop slack: +1.633 ns (arrival 11.386 ns at channel[1].path.base_filter.u_horizontal.u_anticausal.gen_half[1].phi_table.0.0.ADB9, period 13.468 ns, setup 0.449 ns)
Result: PASS (0 failures)
```

| Figure | Release 1.2, seed 2 / 4 | FIFO regions, seed 2 / 4 |
|---|---|---|
| vin0_clk (MHz) | 190.59 / 156.62 | 206.27 / 182.55 |
| vin1_clk (MHz) | 219.97 / 214.04 | 187.13 / 195.62 |
| vin2_clk (MHz) | 211.69 / 177.18 | 229.41 / 207.13 |
| vin3_clk (MHz) | 204.42 / **146.91** | 217.20 / 177.59 |
| proc_clk (MHz) | 94.83 / 85.19 | 93.32 / 86.51 |
| vout_clk (MHz) | 166.33 / 162.18 | 167.81 / 172.12 |
| sdram_clk, host_clk (MHz) | 149.88, 122.85 / 163.77, 125.38 | 157.73, 130.21 / 159.82, 133.64 |
| Recursion loop slack (ns) | +4.138 / +2.403 | +2.953 / +1.633 |
| Hold bound (ns) | +0.027 / +0.027 | +0.107 / +0.027 |
| Crossings bounded | 27 of 27 | 27 of 27 |
| Router1 (s) | 941 / 1,560 | 1,533 / 2,070 |

Both seeds meet every clock and hold, and both nextpnr runs ended within 48 minutes of
the pack (19:08 to 19:49 and 19:56 on the machine's clock). The regions are not held exactly. The placed FIFO block RAMs of seed 2 include
X24/Y22 (channel 0), X10/Y46 and X15/Y46 (channel 1) and X4/Y70 (channel 2), and those
of seed 4 X10/Y22, X10/Y46 and X4/Y70, all outside their regions by one to three sites.
The flow has no check of the placed block RAMs against their regions yet. The loop slack
of seed 4 fell to +1.633 ns, and router1 took longer on both seeds, which the two seeds
alone cannot tell from seed noise. Seeds 1 and 3, the release's other checks and the
base layer's ramp fix were not run with the regions.
