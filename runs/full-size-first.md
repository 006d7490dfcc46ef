# First full-size place and route

This is the first place and route of the whole four-channel design with every unit in
place, at commit 3f92fa8. The netlist was synthesized with `flow/synth.tcl` (yosys
`synth_ecp5 -nowidelut`, flat) from `rtl/top/files.f`, and the run is the flow's
`make -C flow seeds` (nextpnr-ecp5 0.11.1, `--placer static`, seeds 1 to 4 side by side,
the LPF generated from `pins/pins.csv`, `PNR_LIMIT=6000` seconds).

## What decided it

The earlier full netlists did not pack ("First pack with every unit in place", "Four
seeds on the netlist with host link and gamut"). The colour units were reworked for area
without changing a result, and the base layer's bus delay moved into a LUT RAM ring.
At 3f92fa8 the design packs for the first time, but only just:

```
Info: 	          TRELLIS_FF:   64919/  83640    77%
Info: 	        TRELLIS_COMB:   82683/  83640    98%
Info: 	        TRELLIS_RAMW:     604/  10455     5%
Info: 	              DP16KD:     149/    208    71%
Info: 	          MULT18X18D:     144/    156    92%
Info: 	             IOLOGIC:     167/    224    74%
```

| Resource after packing | First pack with every unit | 3f92fa8 |
|---|---|---|
| LUT sites | 84,294 (100.8%) | 82,683 (98.9%) |
| Flip-flop sites | 96,738 (115.7%) | 64,919 (77.6%) |
| DP16KD | 149 (71.6%) | 149 (71.6%) |
| MULT18X18D | 104 (66.7%) | 144 (92.3%) |

The crossing walk on the packed netlist found 27 clock pairs, each synchronized, held by
the register handshake or related, and no output outside an I/O cell register
(`Result: PASS (0 failures)`).

## Utilization per unit against the estimates

From `make -C flow units` on the same commit. The per-unit synthesis keeps every
instance as a module of its own, so its totals sit a few percent above the flat netlist.

| Unit | Instances | LUTs | Estimate | FFs | Block RAMs | Estimate | Multipliers | Estimate |
|---|---|---|---|---|---|---|---|---|
| Host link | 1 | 2,860 | 2,600 | 2,275 | 5 | 8 | 0 | 0 |
| SDRAM controller | 1 | 1,673 | 2,400 | 807 | 0 | 8 | 0 | 0 |
| Video input | 4 | 2,848 | 3,600 | 2,732 | 12 | 8 | 0 | 0 |
| Linearize | 4 | 14,983 | 5,600 | 16,648 | 28 | 16 | 0 | 24 |
| Highlight statistics | 4 | 4,752 | 5,200 | 2,840 | 12 | 16 | 0 | 4 |
| Base layer | 4 | 7,212 | 10,400 | 5,852 | 40 | 40 | 0 | 16 |
| Tone expansion | 4 | 7,821 | 7,600 | 8,440 | 20 | 24 | 40 | 20 |
| Gamut expansion | 4 | 27,926 | 8,800 | 27,008 | 32 | 24 | 104 | 36 |
| Output | 4 | 2,440 | 2,800 | 1,008 | 0 | 4 | 0 | 0 |
| Other logic | | 1,893 | | 1,500 | 0 | | 0 | |
| Total | | 74,408 | 49,000 | 69,110 | 149 | 148 | 144 | 100 |
| Flat netlist | | 72,369 | | 65,219 | 149 | | 144 | |

## Place and route

Every seed placed. The analytic placer legalised at an HPWL of 1.21 to 1.26 million and
simulated-annealing refinement took about 30 minutes, so routing started 31 to 37
minutes after the run began. nextpnr's timing estimates after placement, before routing:

| Clock (MHz) | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| proc_clk | 74.25 | 57.05 | 54.92 | 55.87 | 60.03 |
| vout (net target_clk[1]) | 148.5 | 77.14 | 93.78 | 97.76 | 82.72 |
| vin0_clk | 148.5 | 144.01 | 150.90 | 118.39 | 116.04 |
| vin1_clk | 148.5 | 152.30 | 109.06 | 103.47 | 126.21 |
| vin2_clk | 148.5 | 136.48 | 134.64 | 106.89 | 140.04 |
| vin3_clk | 148.5 | 134.52 | 102.15 | 140.37 | 118.68 |
| sdram_clk | 133.65 | 111.19 | 84.90 | 88.11 | 86.77 |
| host_clk | 100 | 72.99 | 69.29 | 72.72 | 66.78 |

The router has 315,947 arcs to route. About 80 minutes after the start none of the seeds
had finished, and the session ended the runs before they did:

| Seed | Router time (s) | Arcs still to route | Router iterations |
|---|---|---|---|
| 1 | 2,590 | 102,149 | 549,000 |
| 2 | 2,931 | 73,810 | 563,000 |
| 3 | 2,863 | 57,265 | 613,000 |
| 4 | 2,956 | 123,422 | 416,000 |

```
Info: Routing 315947 arcs.
Info:     613000 |   184860     412703 |  371   629 |     57265|       6.73    2862.94|
```

The best seed was routing about 35 arcs a second at the end, and falling, as rip-ups
grew with congestion.

## Cause and next step

Out of context every unit reaches about a third above its clock (proc units 110 to 141
MHz, the recursion loop +1.97 ns of slack at 99 MHz, the video input past 198 MHz), so
the device figures above are what the fill does. At 98.9% of the LUT sites the placer
cannot keep a unit together: the overlap stayed at 97% for LUTs and 96% for flip-flops
through spreading, and every clock's estimate fell to 40 to 80% of its out-of-context
figure. Even the usual gain of about a seventh from routing would leave proc_clk near
65 MHz. Timing cannot close until the colour units shrink towards their estimates,
which needs cheaper numerics (fewer coefficient digits, a coarser BT.1886 interpolation,
table-based products) changed in the model and the RTL together. The netlist, the LPF
and the make target are ready to run again as soon as the design is smaller.

## What failed or went unchecked

No seed routed, so there is no routed frequency, hold figure, recursion loop slack in the
device, routed crossing delay, placement picture or bitstream of the whole design. The
flow's timing check and picture step run after routing and did not run. The floorplan
regions were not applied. The design meets none of the requirements' LUT, block RAM or
multiplier estimates.
