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

All four seeds got past the analytic placer into simulated-annealing refinement. At
the time of this commit they were still refining, about 25 minutes after the start:

```
Info: overlap: COMB=97.3%, FF=96.0%, RAM=69.1%, MUL=78.8%
Info:   at iteration #20: temp = 0.000000, timing cost = 2647, wirelen = 892574
```

No seed has routed yet, so this record has no clock frequency, hold figure, loop slack,
routed crossing delay or placement picture.

## What failed or went unchecked

Routing, timing, the crossing bounds in the routed delays, the loop slack, the
placement picture and the bitstream of the whole design are all open. The design meets
none of the requirements' LUT, block RAM or multiplier estimates, and the 98.9% LUT fill
leaves the placer almost no room.
