# Release 1.3 run

`make release` at 947b1e1, on a clean clone of that commit, ran from 02:20 to 04:14 UTC
on 2026-12-24. Release 1.3 is release 1.2 with the base layer's LOG16 horizontal
residual and its shared tables and copy engine, the range table's rise rule, the copy
engine's prefetch and the vin register write stage of b45db79, the local constant
drivers, and each input FIFO's block RAMs fixed to sites beside its input. The
committed seed (2) was fixed before the run from `release-1.3-seeds.md`, a run of the
same RTL and flow. The record that `tools/release/release.py` writes
(`build/release/record.md`, not committed) gives these stages.

| Stage | Result | Time | Figures |
|---|---|---|---|
| ci (`make -j4 ci`) | passed | 28 min | top-level testbench 108 of 108, planted faults of the CI set 4 of 4 |
| tb-full (`make -C tb full`) | passed | 21 min | 111 of 111; `latency_full_size` below |
| coverage (`make -C tb coverage`) | passed | 21 min | 95.4%, 3450 of 3617 RTL lines |
| netlist-smoke (`make -C sim netlist-smoke`) | passed | 20 min | `co_timed` passes on both divider slips, SAV 1964 and latency 1230 on each, as on the RTL |
| fourstate (`make -C sim fourstate`) | passed | 1 min | 59,672 port values judged, 33 outputs known after reset |
| faults (`make -C tools/faults anchors`, `full`, `equiv`) | passed | 44 min | 34 of 34 anchors; the 22 active rows all caught, F011 and F018 proved equivalent, 10 rows equivalent on written arguments; F021, F023 and F026 give `mismatch: stored word (frame, row, column) (6, 0, 0)`, `(0, 0, 45)` and `(6, 0, 0)` |
| seeds (`make -C flow seeds PNR_LIMIT=14400`) | passed | 72 min | every seed meets every clock and hold with every crossing bounded |
| bitstream (`make -C flow bitstream SEED=2`) | passed | 0 min | 1,874,736 bytes (not committed) |

A first `make release` at 386e7f6 passed every stage but seeds, and its
seeds stage failed only in the record's parser: all four seeds met every clock and hold,
but `summarize_seeds.py` had gained a line for the committed seed and two others that
also begins with "Committed seed", and the parser read it as the verdict (`seeds.md:
malformed the verdict`). 947b1e1 fixes the parser, with that run's `seeds.md` as a new
case of `make -C tools/release test`, and changes nothing else that a stage builds, so
`make release` was run again from a clean clone. Its seeds gave the first run's
placements and figures to the picosecond.

`latency_full_size` runs `co_timed` at 2200 x 1125 with the roll-off on for channels 0
and 1 and off for channels 2 and 3, every output compared with the model:

```
timing: sav_offset=91708 latency=1230
sdram: SDRAM_MAX_WAIT=3411 SDRAM_MISSES=0
rate: output 0 pairs_per_proc_clock=0.8378
sdram: bytes_per_frame=2073600
```

## Place and route

The four seeds ran side by side on one netlist (63,092 LUT sites of 83,640, 75%; 60,210
flip-flops; 205 of 208 DP16KD; 144 of 156 MULT18X18D), with the ci lane and the
netlist smoke test on the same machine.

| Clock (MHz) | Constraint | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| proc_clk | 74.25 | 83.15 | 82.46 | 85.89 | 83.74 |
| vout_clk | 148.5 | 165.62 | 165.34 | 185.43 | 174.76 |
| vin0_clk | 148.5 | 181.55 | 188.04 | 185.94 | 208.38 |
| vin1_clk | 148.5 | 227.74 | 167.08 | 200.40 | 201.01 |
| vin2_clk | 148.5 | 202.68 | 184.03 | 207.68 | 186.22 |
| vin3_clk | 148.5 | 210.35 | 176.40 | 187.51 | 174.86 |
| sdram_clk | 133.65 | 153.54 | 144.99 | 162.42 | 152.88 |
| host_clk | 100.0 | 127.60 | 123.73 | 116.43 | 127.88 |
| Hold violations reported by nextpnr | | 0 | 0 | 0 | 0 |
| Hold bound, assumed skew (ns) | | +0.107 | +0.027 | +0.027 | +0.027 |
| Recursion loop slack (ns) | | +1.414 | +2.644 | +1.550 | +3.020 |
| Crossings within their bounds | | 27 of 27 | 27 of 27 | 27 of 27 | 27 of 27 |
| Worst crossing against its bound | | 4.201 of 6.781 ns (sdram to shift) | 4.834 of 6.734 ns (vin2 to host) | 5.256 of 6.734 ns (host to vin2) | 5.004 of 7.482 ns (sdram to host) |
| FIFO block RAMs in their regions | | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| SA placement (s) | | 417 | 543 | 500 | 438 |
| Routing, router1 (s) | | 1,743 | 1,453 | 1,707 | 3,170 |
| nextpnr ended, minutes after the pack | | 42 | 39 | 43 | 66 |
| R58 multipliers, channels 0/1/2/3 | | 5/8/16/23 | 7/3/18/24 | 11/4/12/25 | 7/6/18/21 |

Every seed meets every clock and hold with every crossing within its bound, and every
seed keeps more than +1 ns of loop slack. Seed 4 is the release's miss: its router
needed 3,170 s, so nextpnr ended 66 minutes after the pack, past the flow's own hour,
which the release stage lifts to four hours (`tools/release/README.md`). The seeds run
before the release ended the same seed at the hour with 9,804 arcs left
(`release-1.3-seeds.md`). R58 is full (52 of 52) on every seed, with 37 to 42 of its
multipliers from channels 2 and 3.

Block RAMs per floorplan region, from `make -C flow floorplan-check` in the ci stage:
channel 0 47 of 47 sites, channel 1 47 of 47, channel 2 47 of 48, channel 3 47 of 49,
the top band 5 of 5 and each FIFO region 3 of 3, so the device's three free DP16KD are
one in channel 2's band and two in channel 3's. Where each memory sits on seed 2 is in
`doc/handoff_bram.rst`.

The committed seed's report lines:

```
Info: Max frequency for clock               '$glbnet$proc_clk': 82.46 MHz (PASS at 74.25 MHz)
Info: SA placement time 543.00s
Info: Router1 time 1453.35s
Hold bound: worst +0.027 ns at channel[1].path.statistics.result.0.0.ADB6 (proc_clk), global skew 0.300 ns, PLL output skew 0.200 ns
Recursion loop slack: +2.644 ns (arrival 10.375 ns at channel[3].path.base_filter.u_horizontal.u_tables.phi_table_coarse.0.0.ADB11, period 13.468 ns, setup 0.449 ns)
FIFO block RAMs in their regions: 12 of 12
```

The pins and clocks are those of release 1.2: `git diff 4e24a9c 947b1e1 -- pins/pins.csv
flow/clocks.csv` prints nothing.

![placement of seed 2](release-1.3-seed2.png)

Seed 2's placement, coloured as in the earlier records. `doc/handoff.rst` (Floorplan)
describes it, `doc/handoff_placement.rst` lists each unit's position and
`doc/handoff_bram.rst` each block RAM's site.

## Model

`make model` and `make accuracy` at 947b1e1, with `make -C model report-heldout` and
`report-full`:

| Command | Result |
|---|---|
| `make model` | no error: `host_link.m` 10,389,834 states, `reg_cdc.m` 179,588 states (run at 386e7f6; at 947b1e1 make found its inputs unchanged) |
| `make -C model report` | 48 cases, every target met, lowest `ro_hue_pq4000` 99.971%, the same report as at 101bec7 but for its commit line |
| `make -C model report-corners` | 74 of 74 met, lowest `hue_hlg.knee_max_mid` 99.934%, worst pixel 18 codes |
| `make -C model report-sweep` | 648 cases, 0 missed, every case 100.000% |
| `make -C model report-heldout` | 302 cases, 2 missed, both listed in `known_misses.txt`, lowest `h264_diagonal_504x68_hlg_chroma_high` 97.958% |
| `make -C model report-full` | 7 cases at 1,920 x 1,080, every target met, lowest `ro_sat_pq600_full` 99.987% |

## Before and after

Before is release 1.2 (`release-1.2.md`, 4e24a9c).

| Figure | Release 1.2, seeds 1 / 2 / 3 / 4 | Release 1.3, seeds 1 / 2 / 3 / 4 |
|---|---|---|
| LUT sites | 61,344 (73%) | 63,092 (75%) |
| Flip-flops | 58,706 | 60,210 |
| DP16KD, MULT18X18D | 205, 144 | 205, 144 |
| Router1 time (s) | 1,998 / 941 / 1,188 / 1,560 | 1,743 / 1,453 / 1,707 / 3,170 |
| Seeds ended within the flow's hour | 4 / 4 | 3 / 4 |
| proc_clk (MHz) | 92.34 / 94.83 / 86.33 / 85.19 | 83.15 / 82.46 / 85.89 / 83.74 |
| Lowest vin clock (MHz) | 156.37 / 190.59 / 163.37 / 146.91 | 181.55 / 167.08 / 185.94 / 174.86 |
| Recursion loop slack (ns) | +2.588 / +4.138 / +2.540 / +2.403 | +1.414 / +2.644 / +1.550 / +3.020 |
| Every clock and hold met | seeds 1, 2 and 3 | every seed |
| FIFO block RAMs beside their input | not placed by constraint | 12 of 12 on every seed |
| Development sweep, 648 ramps | 65 missed, lowest 86.458% (50e7f16 model) | 0 missed, 100.000% |
| Held-out set, 302 cases | 12 missed, lowest 89.770% (50e7f16 model) | 2 missed, lowest 97.958% |
| Reduced case list | 42 cases, lowest 99.674% | 48 cases, lowest 99.971% |
| Register corners at 1,080 lines | lowest 99.792%, worst 48 codes | lowest 99.934%, worst 18 codes |
| VERSION | 0x00010200 | 0x00010300 |
