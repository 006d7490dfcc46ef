# Release 1.1 run

`make release` at 592ae60, on a clean clone of that commit, ran from 20:20 to 21:54 UTC on
2026-12-22 and ended with ci and seeds marked failed, for the reasons below. It is
release 1.0 with the output peak and soft roll-off, the SDRAM engine's terminate flag,
the host receiver's word copy, the register file's two-stage effects and the statistics'
peak stages. The record that `tools/release/release.py` writes
(`build/release/record.md`, not committed) gives these stages.

| Stage | Result | Time | Figures |
|---|---|---|---|
| ci (`make -j4 ci`) | failed | 33 min | top-level testbench 89 of 89, planted faults of the CI set 4 of 4 caught; `make -C flow floorplan-check` failed, see below |
| tb-full (`make -C tb full`) | passed | 16 min | 92 of 92; `latency_full_size` below |
| coverage (`make -C tb coverage`) | passed | 15 min | 95.0%, 3256 of 3426 RTL lines |
| netlist-smoke (`make -C sim netlist-smoke`) | passed | 20 min | `co_timed +rolloff` passes on both divider slips, SAV 1964 and latency 1230 on each, as on the RTL |
| fourstate (`make -C sim fourstate`) | passed | 1 min | 59,672 port values judged, 33 outputs (the 32 ports of release 1.0 and the processing register file's values) known after reset |
| faults (`make -C tools/faults anchors`, `full`, `equiv`) | passed | 26 min | 20 of 20 anchors; F001 to F007, F012 to F015, F017 and F020 caught (13 of 13 active rows); F011 proved equivalent; F008 to F010, F016, F018 and F019 equivalent on written arguments |
| seeds (`make -C flow seeds PNR_LIMIT=14400`) | failed | 66 min | seeds 2 (committed) and 3 meet every clock and hold with every crossing bounded; seeds 1 and 4 stopped unrouted |
| bitstream (`make -C flow bitstream SEED=2`) | passed | 0 min | 1,843,124 bytes (not committed) |

The ci stage failed on one check. The floorplan check counts each planned band's cells
against its sites, and channels 0 and 1 of the roll-off netlist filled 86.7% and 89.9%
of the LUT sites of their release 1.0 bands against the 85% limit. The bands are not
applied in any run, so no other stage depends on them. 607f95b moved the band borders
(channel 0 to rows 11 to 30, channel 1 to 31 to 53, and row 74 split between channels 2
and 3), and `.ci/run` on a clean clone of 607f95b with an empty HOME then passed every
stage in 33 minutes, sharing the machine with this run. Every other check of the ci
stage passed at 592ae60, and 607f95b changes only the band table, its bad-case copy and
documents. The record's reason line for the ci stage quotes the first FAIL line of the
log, which is the expected failure of a planted host-link check, not the floorplan
check that stopped `make ci`.

Outside the release target, on a clean clone of 592ae60: `make model` found no error in
`host_link.m` (10,389,834 states in 97 s) or `reg_cdc.m` (179,588 states in 1 s), and
`make accuracy` met the 99% target on every case, the lowest being `ro_skin_hlg4000` at
99.569% (`model/REPORT.md` has the same figures at f81d170).

`latency_full_size` runs `co_timed` at 2200 x 1125 with the roll-off on for channels 0
(PQ, ceiling 1,000 cd/m2, 1 stop) and 1 (HLG, ceiling 600 cd/m2, 4 stops) and off for
channels 2 and 3, every output compared with the model:

```
timing: sav_offset=91708 latency=1230
sdram: SDRAM_MAX_WAIT=3411 SDRAM_MISSES=0
rate: output 0 pairs_per_proc_clock=0.8378
...
rate: output 3 pairs_per_proc_clock=0.8378
sdram: bytes_per_frame=2073598
  output 0: frames BBPPPPP, SAV offsets 91708, latencies 1230
```

The rates and the longest wait are those of release 1.0. The SDRAM count is one beat
short of the 2,073,600 bytes a frame that four 480 x 270 base layers move, written and
read, and that release 1.0 printed. The window is one output frame, between two frame
ends of output 0, and we did not find which beat fell outside it.

## Place and route

The four seeds ran side by side on one netlist (67,351 LUT sites, 81%; 61,066
flip-flops; 181 DP16KD; 144 MULT18X18D). The committed seed is 2, set in `flow/Makefile`
at 592ae60 before this run. A run of the same RTL an hour earlier (a clean export of
f81d170 with the RTL of ebe8df6, which 592ae60 holds unchanged) had seeds 2 and 3 meeting
every clock, with seed 2 the larger smallest margin, and seeds 1 and 4 still routing
after 40 minutes. nextpnr gave the same figures here for seeds 2 and 3, to the
picosecond, as it does for one netlist and seed.

| Clock (MHz) | Constraint | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| proc_clk | 74.25 | not routed | 88.19 | 91.59 | not routed |
| vout_clk | 148.5 | not routed | 178.86 | 189.93 | not routed |
| vin0_clk | 148.5 | not routed | 213.08 | 151.70 | not routed |
| vin1_clk | 148.5 | not routed | 218.96 | 189.11 | not routed |
| vin2_clk | 148.5 | not routed | 213.27 | 167.28 | not routed |
| vin3_clk | 148.5 | not routed | 189.50 | 177.87 | not routed |
| sdram_clk | 133.65 | not routed | 152.74 | 150.22 | not routed |
| host_clk | 100.0 | not routed | 120.38 | 120.74 | not routed |
| Hold violations reported by nextpnr | | - | 0 | 0 | - |
| Recursion loop slack | | - | +2.982 ns | +4.075 ns | - |
| Global clock buffers routed | | - | 9 of 9 | 9 of 9 | - |
| Crossings within their bounds | | - | 27 of 27 | 27 of 27 | - |
| SA placement | | 547 s | 564 s | 654 s | 754 s |
| Routing (router1) | | stopped with 348 arcs left | 1,362 s | 1,711 s | stopped with 14,493 arcs left |

Seeds 1 and 4 were stopped at 21:25, 61 minutes after nextpnr started, to let the run
end within the session. Seed 1 seemed to have stalled: its router spent 154 s on its last
thousand iterations with 348 to 392 arcs left, exactly as in the earlier run of the same
netlist. Seed 4 still had 14,493 arcs left after 2,600 s of routing. Routed again to the
end, both finished and met every clock (`router-congestion-1.1.md`). Neither
has a timing figure, so the record counts them as failed. `flow/summarize_seeds.py`
reads "Committed seed passes, 1 of 3 other seeds pass: met", which is the requirement,
while `release.py` marks the seeds stage failed because two seeds have no summary.

Hold margin of each class, by `flow/timing_check.py` with the assumed skew of the
specification (0.30 ns within a clock, 0.20 ns between PLL outputs, 0.50 ns on the
related pairs):

| Class | Seed 2 | Seed 3 |
|---|---|---|
| host_clk, sdram_clk, vin0_clk to vin3_clk, vout_clk | +0.107 | +0.107 |
| proc_clk | +0.027 | +0.027 |
| proc_clk to vout_clk | +0.172 | +0.186 |
| vout_clk to proc_clk | +0.249 | +0.255 |
| proc_clk to vout_clk, phase_enabled | +6.700 | +6.707 |
| sdram_clk to sdram_shift_clk | +1.242 | +1.242 |

Each of the 27 crossings is within its bound on seeds 2 and 3 (`timing.txt` of each
seed). The worst is host_clk to proc_clk on seed 2 at 3.384 ns of 10.000.

![placement of seed 2](release-1.1-seed2.png)

Seed 2's placement, coloured as in the release 1.0 record. `doc/handoff.rst` describes
it, and `doc/handoff_placement.rst` lists each unit's position.

A few report lines of seed 2:

```
Info: Max frequency for clock               '$glbnet$proc_clk': 88.19 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock          '$glbnet$sdram_clk_int': 152.74 MHz (PASS at 133.65 MHz)
Info: Max frequency for clock               '$glbnet$host_clk': 120.38 MHz (PASS at 100.00 MHz)
Info: Router1 time 1361.55s
Recursion loop slack: +2.982 ns (arrival 10.037 ns at ...u_causal.gen_half[1].phi_table.0.0.ADB9, period 13.468 ns, setup 0.449 ns)
```

## Before and after

| Figure | Release 1.0 (3af721b, seed 1) | Release 1.1 (592ae60, seed 2) |
|---|---|---|
| proc_clk (MHz) | 82.85 (79.76 to 84.02 over four seeds) | 88.19 (88.19 and 91.59 on the two routed seeds) |
| vout_clk | 171.94 | 178.86 |
| vin0_clk to vin3_clk | 177.02 to 235.96 | 189.50 to 218.96 |
| sdram_clk | 160.82 (seed 4 missed at 130.77) | 152.74 |
| host_clk | 117.61 (105.71 on seed 2) | 120.38 |
| Recursion loop slack | +2.818 ns | +2.982 ns |
| Worst hold, assumed skew | +0.041 ns | +0.027 ns |
| LUT sites | 63,178 (76%) | 67,351 (81%) |
| Flip-flops | 59,545 | 61,066 |
| DP16KD | 177 | 181 |
| MULT18X18D | 144 | 144 |
| Router time | 642 to 876 s, every seed finished | 1,362 and 1,711 s on seeds 2 and 3, seeds 1 and 4 unfinished |

## Cause and fix of the paths that moved

The first full-size run of the roll-off netlist (7165ce0, before the fixes of ebe8df6)
met every clock on seeds 1 and 2 but proc_clk only at 75.93 and 80.12 MHz, and seed 4
missed proc_clk at 73.57 MHz. Seed 1's path ran from tone's slope register, placed with
the divider at (101,89), 6.2 ns to a multiplier at (18,34). Seeds 2 and 4 ran through
the register file's table-write decision into the write enables of every channel's
table port, ten LUT levels and over 10 ns of routing. ebe8df6 copies the slope beside the
multipliers, using the clock of margin the pairs wait for it, and applies the register
file's table effects a clock after the decision. In release 1.0 the same register file
path, then through the decode, was the worst proc_clk path of seeds 3 and 4, and the
statistics' two compares in one clock that of seed 1 (fixed in d50cfe1).

Release 1.0's seed 4 sdram_clk miss ran from a staging flop placed far from the command
decision. ebe8df6 gives the decision a terminate flag loaded a clock ahead and a request
copy of its own, and turns the command timers into shift registers, with the command
order checked clock for clock by `rtl/sdram/timing/equiv.sh`. sdram_clk met on every
seed that routed here, and no seed had an sdram or host path within 10% of its clock.

## What failed or went unchecked

- Seeds 1 and 4 did not finish routing within the hour they had, so each seed of this
  netlist is slower to route than at release 1.0 (81% of the LUT sites against 76%).
- The ci stage failed on the floorplan band table, fixed at 607f95b as above.
- The SDRAM byte count of `latency_full_size` is one beat short of the expected figure.
- The hold margins rest on assumed skew figures, as in release 1.0.

## Same pins and clocks

The pin table, the clock table and the generated constraint file are those of release
1.0. `git diff --stat 3af721b 592ae60 -- pins/pins.csv flow/clocks.csv` prints nothing.
The two releases' generated `itm.lpf` files differ only in their first line, which names
the path of the clone they were generated in:

```
$ diff build/release/flow/itm.lpf build/release11/release/flow/itm.lpf
1c1
< # Generated by pins/gen_lpf.py from .../build/release/checkout/pins/pins.csv, do not edit
---
> # Generated by pins/gen_lpf.py from .../build/release11/release/checkout/pins/pins.csv, do not edit
```

vin0 to vin3 and vout stay at 148.5 MHz, proc at 74.25 MHz, sdram at 133.65 MHz and host
at 100 MHz, and no constraint was eased.
