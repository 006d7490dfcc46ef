# Release 1.0 run

`make release` at 3af721b, on a clean clone of that commit, 13:27 to 14:07 UTC on
2026-12-22, passed every stage. The record that `tools/release/release.py` wrote
(`build/release/record.md`, not committed) gives these figures.

| Stage | Result | Time | Figures |
|---|---|---|---|
| ci (`make -j4 ci`) | passed | 12 min | top-level testbench 69 of 69, planted faults of the CI set 4 of 4 caught |
| tb-full (`make -C tb full`) | passed | 14 min | 72 of 72; `latency_full_size` below |
| coverage (`make -C tb coverage`) | passed | 5 min | 94.7%, 3114 of 3289 RTL lines |
| netlist-smoke (`make -C sim netlist-smoke`) | passed | 16 min | `co_timed` passes on both divider slips, SAV 1950 and latency 1216 on each |
| fourstate (`make -C sim fourstate`) | passed | 1 min | 59,669 port values judged, 5,486 SDRAM commands, 32 control outputs known after reset |
| faults (`make -C tools/faults anchors`, `full`, `equiv`) | passed | 9 min | 13 of 13 anchors; F001 to F007, F012 and F013 caught; F011 proved equivalent; F008 to F010 equivalent on written arguments |
| seeds (`make -C flow seeds PNR_LIMIT=14400`) | passed | 30 min | seeds 1 (committed), 2 and 3 meet every clock and hold; seed 4 misses sdram_clk |
| bitstream (`make -C flow bitstream SEED=1`) | passed | 0 min | 1,785,833 bytes |

`latency_full_size` runs `co_timed` at 2200 x 1125 on all four channels:

```
timing: sav_offset=91694 latency=1216
sdram: SDRAM_MAX_WAIT=3411 SDRAM_MISSES=0
rate: output 0 pairs_per_proc_clock=0.8378
...
rate: output 3 pairs_per_proc_clock=0.8378
sdram: bytes_per_frame=2073600
  output 0: frames BBPPPPP, SAV offsets 91694, latencies 1216
```

Every output carries 1920 x 1080 active samples in 2200 x 1125, which is 0.8378 pairs per
processing clock. The SDRAM moves 2,073,600 bytes a frame, four channels writing and
reading a 480 x 270 base layer of two bytes a sample, which is 124.4 MB/s at 60 frames
against 187 MB/s available. The longest wait was 3,411 clocks against the 3,445 limit.

## Place and route

The four seeds ran side by side on one netlist (63,178 LUT sites, 76%; 59,545
flip-flops; 177 DP16KD; 144 MULT18X18D). The committed seed is 1, as set in
`flow/Makefile` since 7ce97d6, before any routed run.

| Clock (MHz) | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| proc_clk | 74.25 | 82.85 | 80.81 | 79.76 | 84.02 |
| vout_clk | 148.5 | 171.94 | 169.43 | 185.84 | 166.11 |
| vin0_clk | 148.5 | 193.80 | 186.99 | 178.76 | 199.32 |
| vin1_clk | 148.5 | 182.25 | 217.01 | 217.49 | 182.95 |
| vin2_clk | 148.5 | 177.02 | 194.51 | 214.87 | 226.76 |
| vin3_clk | 148.5 | 235.96 | 218.48 | 232.50 | 204.96 |
| sdram_clk | 133.65 | 160.82 | 171.97 | 153.89 | **130.77** |
| host_clk | 100.0 | 117.61 | 105.71 | 124.98 | 124.88 |
| Hold violations reported by nextpnr | | 0 | 0 | 0 | 0 |
| Recursion loop slack | | +2.818 ns | +3.899 ns | +3.473 ns | +2.925 ns |
| Global clock buffers routed | | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 |
| Crossings within their bounds | | 27 of 27 | 27 of 27 | 27 of 27 | 27 of 27 |
| nextpnr time less routing, SA refinement alone | | 561 s, 320 s | 644 s, 399 s | 657 s, 413 s | 633 s, 382 s |
| Routing (router1) | | 790 s | 876 s | 747 s | 642 s |

The record's own line says "crossings 31 of 31", because its parser also counted the
four related pairs of the hold section. `release.py` now reads the crossing section only,
and fails when it is missing.

Hold margin of each class, by `flow/timing_check.py` with the assumed skew of the
specification's External interface timing section (Clock skew and hold inside the device) (0.30 ns within a clock, 0.20 ns between PLL
outputs, 0.50 ns on the related pairs):

| Class | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| host_clk | +0.107 | +0.107 | +0.107 | +0.107 |
| proc_clk | +0.107 | +0.027 | +0.027 | +0.027 |
| sdram_clk | +0.107 | +0.107 | +0.107 | +0.107 |
| vin0_clk to vin3_clk | +0.107 | +0.107 | +0.107 to +0.108 | +0.107 |
| vout_clk | +0.107 | +0.107 | +0.107 | +0.110 |
| proc_clk to vout_clk | +0.324 | +0.113 | +0.131 | +0.353 |
| vout_clk to proc_clk | +0.041 | +0.041 | +0.349 | +0.476 |
| proc_clk to vout_clk, phase_enabled | +6.700 | +6.711 | +6.707 | +6.707 |
| sdram_clk to sdram_shift_clk | +1.237 | +1.437 | +1.338 | +1.338 |

Each crossing's worst routed path against its bound (ns), from each seed's `timing.txt`:

| Launch | Capture | Kind | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| host_clk | proc_clk | held/synchronized | 10.000 | 3.527 | 3.132 | 4.266 | 3.815 |
| host_clk | sdram_clk | held/synchronized | 7.482 | 3.663 | 2.118 | 3.382 | 2.818 |
| host_clk | vin0_clk | held/synchronized | 6.734 | 2.098 | 2.841 | 2.456 | 2.070 |
| host_clk | vin1_clk | held/synchronized | 6.734 | 5.235 | 3.250 | 3.583 | 3.526 |
| host_clk | vin2_clk | held/synchronized | 6.734 | 2.962 | 4.374 | 4.955 | 3.326 |
| host_clk | vin3_clk | held/synchronized | 6.734 | 2.724 | 3.794 | 4.331 | 2.895 |
| host_clk | vout_clk | held/synchronized | 6.734 | 3.053 | 3.796 | 4.467 | 2.755 |
| proc_clk | host_clk | held/synchronized | 10.000 | 2.352 | 2.393 | 1.909 | 3.606 |
| proc_clk | sdram_clk | synchronized | 7.482 | 1.677 | 2.468 | 2.389 | 3.737 |
| proc_clk | vin0_clk | synchronized | 6.734 | 1.568 | 1.713 | 2.172 | 2.140 |
| proc_clk | vin1_clk | synchronized | 6.734 | 1.910 | 1.477 | 1.717 | 1.671 |
| proc_clk | vin2_clk | synchronized | 6.734 | 2.123 | 1.469 | 1.925 | 1.668 |
| proc_clk | vin3_clk | synchronized | 6.734 | 2.178 | 2.048 | 2.193 | 1.905 |
| proc_clk | vout_clk | related | 6.734 | 2.721 | 3.502 | 3.034 | 3.168 |
| sdram_clk | host_clk | held/synchronized | 7.482 | 1.847 | 2.527 | 1.845 | 3.417 |
| sdram_clk | proc_clk | synchronized | 7.482 | 1.560 | 1.964 | 1.893 | 2.497 |
| sdram_clk | sdram_shift_clk | related | 6.781 | 4.939 | 4.368 | 5.831 | 4.421 |
| vin0_clk | host_clk | held/synchronized | 6.734 | 1.938 | 2.776 | 2.880 | 2.784 |
| vin0_clk | proc_clk | synchronized | 6.734 | 1.409 | 1.399 | 1.483 | 1.134 |
| vin1_clk | host_clk | held/synchronized | 6.734 | 2.510 | 2.749 | 2.637 | 3.965 |
| vin1_clk | proc_clk | synchronized | 6.734 | 1.255 | 1.124 | 1.202 | 1.940 |
| vin2_clk | host_clk | held/synchronized | 6.734 | 2.304 | 2.668 | 2.323 | 2.917 |
| vin2_clk | proc_clk | synchronized | 6.734 | 1.268 | 1.390 | 1.391 | 1.435 |
| vin3_clk | host_clk | held/synchronized | 6.734 | 1.886 | 3.516 | 2.072 | 2.178 |
| vin3_clk | proc_clk | synchronized | 6.734 | 1.146 | 1.209 | 1.848 | 1.439 |
| vout_clk | host_clk | held/synchronized | 6.734 | 1.853 | 1.856 | 3.018 | 1.670 |
| vout_clk | proc_clk | related | 6.734 | 2.095 | 1.835 | 2.039 | 1.887 |

![placement of seed 1](release-1.0-seed1.png)

Seed 1's placement, coloured by the RTL folder of each cell's source (base layer red,
colour units orange, video blue, SDRAM purple, host link green, `rtl/io` black). Cells
without an RTL source, which are most I/O cells, the block RAMs and about half the LUTs,
are grey. `doc/handoff.rst` describes it,
and `doc/handoff_placement.rst` lists each unit's position.

## What changed since run F

Run F (3c93636) was the last full-size run before the fixes, and its proc_clk was never
routed. Between them came a one-stage reset copy per unit for the proc, vout and sdram
domains (1c63b38), a register at the SDRAM controller's edge and a longest-wait
statistic in two stages (c6e06a8, 92feeeb), an arbiter search from flip-flops only
(8c342d0), a request stage in every register file so that the crossing's copy of the
address drives only flip-flop inputs (878240f, 83f14dc), a registered FIFO full flag on
the input side (30a31b5), and a global buffer of its own for vout_clk and
sdram_shift_clk so that proc_clk gets a global (3cdc6cd).

| Clock (MHz) | Constraint | Run F, 3 seeds routed | Release, 4 seeds |
|---|---|---|---|
| proc_clk | 74.25 | 81.45 to 83.11, on an unrouted clock | 79.76 to 84.02 |
| vout_clk | 148.5 | 132.49 to 161.52 | 166.11 to 185.84 |
| vin0_clk to vin3_clk | 148.5 | 146.6 to 185.2 | 177.02 to 235.96 |
| sdram_clk | 133.65 | 95.31 to 134.83 | 130.77 to 171.97 |
| host_clk | 100.0 | 117.08 to 131.04 | 105.71 to 124.98 |
| Seeds meeting every clock | | none | 1, 2 and 3 |
| Router time | | 1,185 to 3,036 s, seed 1 stopped unfinished | 642 to 876 s, no stall |

Every clock met on the committed seed and on two of the three others, with no hold
violation and every crossing within its bound, which is what the requirements ask.

## Router stalls

`runs/router-stalls.md` traced the stalls of runs A to G. The first kind, where router1
ripped up nearly every arc from the first iteration, came from the vout reset net. One
synchronizer flop beside the host link drove 377 asynchronous resets across the whole die,
four of its arcs were critical, and each pass ripped up the others. Moving that net onto a
global buffer in a trial removed the stall. The release netlist instead gives each unit
its own reset copy (1c63b38), so no reset net crosses the die in one clock. The slow
tail of the second kind followed the demand at the multiplier row Y58, and the seed order
followed the placer's wirelength. In the release run no seed stalled, every seed routed
in 11 to 15 minutes, in about 440,000 to 500,000 router iterations.

## Regions

On the same netlist, seeds 1 and 2 were also placed with the block RAM and multiplier
regions of `flow/regions.csv` (`FLOORPLAN=1 FLOORPLAN_KINDS=ram,mult`, synthesized at
1b74a26, whose netlist differs from the release one only in source paths). Both routed.
Seed 1 met every clock with proc_clk at 74.85 MHz and seed 2 missed proc_clk at 72.34 MHz,
against 82.85 and 80.81 MHz without regions. On seed 2 the path starts at a luminance gain
flip-flop of channel 1's gamut expansion at tile (109,35), runs through the operand adder
beside it, and takes 5.0 ns of routing to a multiplier held at (27,34) in the
channel's share of row 34, and 3.3 ns back to the product register. `doc/spec/resources.rst`
(Routed with block RAM and multiplier regions) gives the comparison. Logic regions still
cannot be legalised, so the release is placed without regions.

## What failed or went unchecked

- Seed 4 misses sdram_clk by 2.9 MHz. The path starts at a flop of the SDRAM engine's
  staging logic, which the placer put at (52,8), and runs 2.8 ns to the command decision
  at (118,7) and then through seven LUT levels of the activate and precharge decision
  into the load of a command timer's counter (`sdram_timer`), 7.65 ns against 7.48:

  ```
  clk-to-q  0.395 sdram.engine.start_due_..._TRELLIS_FF_Q          (52,8)
  routing   2.787 -> sdram.engine.start_due_..._LUT4_D             (118,7)
  logic     0.180 ... six more LUTs, 3.2 ns of local routing
  setup     0.000 sdram.engine.command_next_..._TRELLIS_FF_CE.DI    (121,9)
  ```

  The engine was left unchanged for the release, since a change moves every seed's
  placement. It is known issue 1 of the README.
- The first release attempt at 1b74a26 stopped in `make ci` on a lint warning of the
  input FIFO (a two-bit constant added to an eleven-bit pointer), fixed in ece41e8 with
  no change of logic. The full run at ece41e8 then failed in two stages: the netlist smoke test
  could not extract the scenarios because of a generate loop in the testbench, and the
  fault stage's report went outside the clone because the release stages inherited the
  top make's `BUILD`. Both were fixed before 3af721b. Its timing reports are the same
  as those above to the last digit, and only the placer and router times differ.
- The hold margins rest on assumed clock skew figures, and the interface budgets on
  assumed device and bridge figures. Nothing here was run on hardware.
- The Murphi models (`make model`) and the accuracy report (`make accuracy`) are not part
  of the release run, and were last run at 9b27159 and f5aba44.
