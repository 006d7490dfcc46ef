# Release 1.2 run

`make release` at 4e24a9c, on a clean clone of that commit, ran from 09:39 to 11:21 UTC
on 2026-12-23. Release 1.2 is release 1.1 with the base layer's range-table rule and
finer vertical residual, the linear RGB in one block-RAM line a channel, a reset copy for
each unit, and the narrower alignment of linearize and gamut expansion. Its RTL is that
of 0e5a273, whose four seeds (`headroom-seeds.md`) fixed the committed seed at 2 in
`flow/Makefile` before this run. The record that `tools/release/release.py` writes
(`build/release/record.md`, not committed) gives these stages.

| Stage | Result | Time | Figures |
|---|---|---|---|
| ci (`make -j4 ci`) | passed | 38 min | top-level testbench 98 of 98, planted faults of the CI set 4 of 4 |
| tb-full (`make -C tb full`) | passed | 18 min | 101 of 101; `latency_full_size` below |
| coverage (`make -C tb coverage`) | passed | 17 min | 95.1%, 3315 of 3485 RTL lines |
| netlist-smoke (`make -C sim netlist-smoke`) | passed | 21 min | `co_timed` passes on both divider slips, SAV 1964 and latency 1230 on each, as on the RTL |
| fourstate (`make -C sim fourstate`) | passed | 1 min | 59,672 port values judged, 33 outputs known after reset |
| faults (`make -C tools/faults anchors`, `full`, `equiv`) | failed, then passed at 6da7667 | 28 and 29 min | 24 of 26 anchors at 4e24a9c; at 6da7667 26 of 26, 17 of 17 active rows caught |
| seeds (`make -C flow seeds PNR_LIMIT=14400`) | passed | 52 min | committed seed 2 and seeds 1 and 3 meet every clock and hold with every crossing bounded; seed 4 misses vin3_clk |
| bitstream (`make -C flow bitstream SEED=2`) | passed | 0 min | 1,839,044 bytes (not committed) |

The faults stage stopped at its first command: the rows F016 and F019 no longer found
their line in `rtl/color/gamut.sv`, whose chroma limit 74d6942 had narrowed from 18 to 15
bits. Both are equivalent rows, and `make ci` does not apply the whole table, so nothing
had shown it. 6da7667 re-anchors both on the narrowed line, where each is still
equivalent by the bound of the numerics document (Chroma limit), and `make ci` now runs
the anchor check. The faults stage was then run alone on a clean clone of 6da7667
(`release.py --only faults`), whose changes against 4e24a9c are the fault table, the
top Makefile, documents and the placement table script. It passed in 29 minutes: 26 of
26 anchors found, the 17 active rows all caught (F001 to F007, F012 to F015, F017, F020,
F021, F023, F024 and F026), F011 and F018 proved equivalent, and F008 to F010, F016,
F019, F022 and F025 equivalent on written arguments.

`latency_full_size` runs `co_timed` at 2200 x 1125 with the roll-off on for channels 0
and 1 and off for channels 2 and 3, every output compared with the model:

```
timing: sav_offset=91708 latency=1230
sdram: SDRAM_MAX_WAIT=3411 SDRAM_MISSES=0
rate: output 0 pairs_per_proc_clock=0.8378
...
sdram: bytes_per_frame=2073600
```

The SDRAM count is now taken per port over whole port frames and gives the 2,073,600
bytes that four 480 x 270 base layers move a frame, written and read (124.4 MB/s of 187).

## Place and route

The four seeds ran side by side on one netlist (61,344 LUT sites of 83,640, 73%; 58,706
flip-flops; 205 of 208 DP16KD; 144 of 156 MULT18X18D), with the ci and smoke-test lanes
on the same machine. nextpnr gave the figures of the 0e5a273 run to the picosecond, as it
does for one netlist and seed. Every seed finished within the flow's own hour.

| Clock (MHz) | Constraint | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| proc_clk | 74.25 | 92.34 | 94.83 | 86.33 | 85.19 |
| vout_clk | 148.5 | 158.78 | 166.33 | 163.99 | 162.18 |
| vin0_clk | 148.5 | 189.36 | 190.59 | 170.01 | 156.62 |
| vin1_clk | 148.5 | 171.70 | 219.97 | 186.95 | 214.04 |
| vin2_clk | 148.5 | 192.01 | 211.69 | 211.10 | 177.18 |
| vin3_clk | 148.5 | 156.37 | 204.42 | 163.37 | **146.91** |
| sdram_clk | 133.65 | 159.77 | 149.88 | 145.22 | 163.77 |
| host_clk | 100.0 | 100.86 | 122.85 | 117.16 | 125.38 |
| Hold violations reported by nextpnr | | 0 | 0 | 0 | 0 |
| Hold bound, assumed skew (ns) | | +0.027 | +0.027 | +0.107 | +0.027 |
| Recursion loop slack (ns) | | +2.588 | +4.138 | +2.540 | +2.403 |
| Crossings within their bounds | | 27 of 27 | 27 of 27 | 27 of 27 | 27 of 27 |
| SA placement (s) | | 472 | 468 | 570 | 526 |
| Routing, router1 (s) | | 1,998 | 941 | 1,188 | 1,560 |
| nextpnr ended, after pack at 09:47 | | 10:31 | 10:13 | 10:19 | 10:25 |
| R58 multipliers, channels 0/1/2/3 | | 5/8/15/24 | 5/7/15/25 | 2/6/20/24 | 8/6/19/19 |

R58 is full (52 of 52) on every seed. The worst crossing, as a share of its bound, is
host_clk to vin1_clk on seed 3 at 4.617 ns of 6.734. Seed 4 misses vin3_clk by 1.6 MHz on
channel 3's FIFO write enable into block RAMs placed far from the input
(`headroom-seeds.md`). A registered write port was tried on the full device before this
run and moved the misses to vin2_clk on two seeds and the hold bound on the committed
seed, so it was taken back.

Hold margin of each class on seed 2, by `flow/timing_check.py` with the assumed skew
of the specification:

```
  proc_clk                           +0.027 ns  PASS  channel[0].path.gamut_expansion.g_reciprocal[1].u_rom.mem.0.0.ADB6
  proc_clk -> vout_clk               +0.131 ns  PASS  processing_raster.toggle_TRELLIS_FF_DI.M
  sdram_clk -> sdram_shift_clk       +1.313 ns  PASS  sdram_a[3]$tr_io$IOL.TXDATA0
  vout_clk -> proc_clk               +0.395 ns  PASS  processing_raster.origin_...TRELLIS_FF_CE.DI
Hold bound: worst +0.027 ns at channel[0].path.gamut_expansion.g_reciprocal[1].u_rom.mem.0.0.ADB6 (proc_clk)
Recursion loop slack: +4.138 ns (arrival 8.881 ns at channel[1].path.base_filter.u_horizontal.u_causal.gen_half[1].phi_table.0.0.ADB9, period 13.468 ns, setup 0.449 ns)
```

A few report lines of seed 2:

```
Info: Max frequency for clock               '$glbnet$proc_clk': 94.83 MHz (PASS at 74.25 MHz)
Info: SA placement time 468.13s
Info: Router1 time 941.26s
```

![placement of seed 2](release-1.2-seed2.png)

Seed 2's placement, coloured as in the earlier records. `doc/handoff.rst` (Floorplan)
describes it, and `doc/handoff_placement.rst` lists each unit's position.

## Before and after

Before is release 1.1 (592ae60), with seeds 1 and 4 of its netlist run to the end later
(`router-congestion-1.1.md`).

| Figure | Release 1.1, seeds 1 / 2 / 3 / 4 | Release 1.2, seeds 1 / 2 / 3 / 4 |
|---|---|---|
| LUT sites | 67,351 (81%) | 61,344 (73%) |
| Flip-flops | 61,066 | 58,706 |
| DP16KD, MULT18X18D | 181, 144 | 205, 144 |
| Router1 time (s) | 3,124 / 1,362 / 1,711 / 3,843 | 1,998 / 941 / 1,188 / 1,560 |
| Seeds routed within the flow's hour | 2 / 4 | 4 / 4 |
| proc_clk (MHz) | 88.00 / 88.19 / 91.59 / 78.01 | 92.34 / 94.83 / 86.33 / 85.19 |
| Recursion loop slack (ns) | +3.692 / +2.982 / +4.075 / +0.374 | +2.588 / +4.138 / +2.540 / +2.403 |
| Every clock and hold met | every seed, once run to the end | seeds 1, 2 and 3 |
| Worst hold, assumed skew | +0.027 ns | +0.027 ns |
| R58 multipliers of channels 2 and 3 | 45 / 40 / 36 / 41 | 39 / 40 / 44 / 38 |
| Latency D | 1230 samples | 1230 samples |
| Bitstream | 1,843,124 bytes | 1,839,044 bytes |

The release 1.1 router times are those of its own run for seeds 2 and 3 and of the runs
to the end for seeds 1 and 4.

## Model and accuracy at the release commit

Outside the release target, on a clean clone of 4e24a9c: `make model` found no error in
`host_link.m` (10,389,834 states in 88 s) or `reg_cdc.m` (179,588 states in 1 s), and
`make accuracy` met the 99% target on every case. The lowest of the 42 reduced cases is
`ro_ramp_hlg` at 99.674%, and the lowest of the 74 register corners at 1,920 x 1,080 is
`hue_hlg.knee_max_mid` at 99.792%. Apart from the commit line, the reports are those
committed in `model/REPORT.md` and `model/REPORT_CORNERS.md`.

## Same pins and clocks

`git diff --stat 592ae60 4e24a9c -- pins/pins.csv flow/clocks.csv` prints nothing. The
generated constraint files of the two release runs differ only in their first line,
which names the path of the clone:

```
$ diff build/release/flow/itm.lpf build/release11/release/flow/itm.lpf
1c1
< # Generated by pins/gen_lpf.py from .../build/release/checkout/pins/pins.csv, do not edit
---
> # Generated by pins/gen_lpf.py from .../build/release11/release/checkout/pins/pins.csv, do not edit
```

No constraint was eased.

## What failed or went unchecked

- The faults stage of the full run failed on two lost anchors, fixed in 6da7667 and run
  again alone as above.
- Seed 4 misses vin3_clk (146.91 of 148.5 MHz).
- The hold margins rest on assumed skew figures, as in the earlier releases.
- The release target gives each seed four hours. The hour of the flow was judged from
  the nextpnr logs' end times, not enforced by the run.
