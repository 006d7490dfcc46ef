# Release 1.4 run

`make release` at 5963be0, on a clean clone of that commit, ran from 01:35 to 05:00 UTC
on 2026-12-25 and passed every stage. Release 1.4 is release 1.3 with three mends: the
SDRAM deadline interrupt is raised by each miss, a loss of lock between two frames clears
the base layer's frame lock flag, and the seeds verdict and the release judge each
seed's FIFO sites and nextpnr exit status. The committed seed (1) was fixed before the
release from a run of the same netlist (Seeds before the release, below). The record
that `tools/release/release.py` writes (`build/release/record.md`, not committed) gives
these stages.

| Stage | Result | Time | Figures |
|---|---|---|---|
| ci (`make -j4 ci`) | passed | 52 min | top-level testbench 112 of 112, planted faults of the CI set 4 of 4 |
| tb-full (`make -C tb full`) | passed | 39 min | 115 of 115; `latency_full_size` below |
| coverage (`make -C tb coverage`) | passed | 40 min | 95.4%, 3455 of 3622 RTL lines |
| netlist-smoke (`make -C sim netlist-smoke`) | passed | 34 min | `co_timed` passes on both divider slips, SAV 1964 and latency 1230 on each, as on the RTL |
| fourstate (`make -C sim fourstate`) | passed | 1 min | 59,672 port values judged, 33 outputs known after reset |
| faults (`make -C tools/faults anchors`, `full`, `equiv`) | passed | 72 min | 34 of 34 anchors; the 22 active rows all caught, each with the line that failed, F007 by `FAIL force_black: 3 failed checks, 5 errors`; F011 and F018 proved equivalent, 10 rows equivalent on written arguments |
| seeds (`make -C flow seeds PNR_LIMIT=14400`) | passed | 135 min | seeds 1 (committed) and 4 meet every clock and hold, 2 and 3 miss vin3_clk; verdict met |
| bitstream (`make -C flow bitstream SEED=1`) | passed | 0 min | 1,870,157 bytes (not committed) |

`latency_full_size` runs `co_timed` at 2200 x 1125 with the roll-off on for channels 0
and 1 and off for channels 2 and 3, every output compared with the model:

```
timing: sav_offset=91708 latency=1230
sdram: SDRAM_MAX_WAIT=3411 SDRAM_MISSES=0
rate: output 0 pairs_per_proc_clock=0.8378
sdram: bytes_per_frame=2073600
```

The seeds stage's verdict, from `seeds.md`:

```
| 1 (committed) | PASS | +7.1% (vin2_clk) | +1.965 ns | +0.027 ns | 12 of 12 |
| 2 | FAIL, nextpnr exit status 1 | -2.6% (vin3_clk) | +1.621 ns | +0.027 ns | 12 of 12 |
| 3 | FAIL, nextpnr exit status 1 | -14.3% (vin3_clk) | +1.999 ns | +0.027 ns | 12 of 12 |
| 4 | PASS | +0.6% (vout_clk) | +0.017 ns | +0.027 ns | 12 of 12 |

Committed seed passes, 1 of 3 other seeds pass: met
Committed seed and two others: not met
```

F007's baseline, the scenario `force_black` on the unmodified design, passed in 2,124 s,
and F007 itself was caught in 2,107 s, both inside the runner's limit of 3,600 s for a
testbench check and past the 1,800 s of the run at 6c6bc5f (below); most of each is the
Verilator build.

The design and its netlist are those of the run at 6c6bc5f: the commits between change
the release parser, the fault runner's time limit, documents and records. The
synthesized `itm_top.json` has MD5 674538e3e36941c3f037a8b00f7074e8, and every seed's
`timing.txt`, `fifo_sites.txt`, `fifo_sites.status` and `nextpnr.status` is byte for
byte that of the run at 6c6bc5f, which `tests/cases/release/seeds_1_4/` holds. Seed 1's
placement picture and bitstream size are the same too, and `make -C flow/analysis
placement bram-map` on this run's seed 1 gives the tables of `doc/handoff_placement.rst`
and `doc/handoff_bram.rst` unchanged. Only the placer's and router's times differ, with
the load of the machine.

## The first run, at 6c6bc5f

`make release` at 6c6bc5f, on a clean clone of that commit, ran from 21:44 UTC on
2026-12-24 to 00:32 UTC on 2026-12-25 and failed two stages, seeds and faults. Every
other stage passed with the figures above; its times were ci 48 min, tb-full 38,
coverage 40, netlist-smoke 33, fourstate 2, faults 41 and seeds 137.

| Stage | Result | Figures |
|---|---|---|
| faults | failed | 34 of 34 anchors; 21 of the 22 active rows caught, F007 not judged because its baseline timed out; F011 and F018 proved equivalent, 10 rows equivalent on written arguments |
| seeds | failed in the parser | seeds 1 (committed) and 4 meet every clock and hold, 2 and 3 miss vin3_clk; `seeds.md` verdict met |

### The seeds stage failed in the parser

The seeds stage ran to its end, and `seeds.md` gave the verdict met (committed seed 1
passes, 1 of 3 other seeds pass). The record still failed the stage, on two lines of its
own parser:

```
FAIL seed 2: nextpnr exit status 1
FAIL seed 3: nextpnr exit status 1
```

The gate of 5cb1e43 made any non-zero nextpnr exit status a problem of the release, but
nextpnr exits with 1 on a missed clock, so two non-committed seeds that missed vin3_clk
failed the release although the verdict allows them. e263c9e makes a non-zero status
keep the seed from passing and leaves only a missing status a problem, with this run's
seed records as a parser case (`tests/cases/release/seeds_1_4/`) that the parser of
6c6bc5f fails.

### The faults stage failed on a time limit

F007 is judged by the top-level scenario `force_black`, and its baseline, the scenario on
the unmodified design, must pass first. The baseline's Verilator build was still
compiling when the runner's limit for a testbench check ran out:

```
baseline tb:force_black           timed out (1800 s): no line reports a failure, the log ends: c++   -I.  -MMD ...
F007 not judged     tb:force_black         swap_logic              baseline of tb:force_black fails
```

The build ran beside the four seeds and the coverage build. afa8d86 raises that limit
to 3,600 s in `tools/faults/run.py`.

## The mends

The deadline-miss interrupt was the rising edge of the held port_error level in
`itm_top.sv`. Its edge register reset to 0 while port_error resets to 1 and stays high
until the SDRAM is initialized, so every power-up, reset_n pulse and sdram reset set
IRQ_STATUS bit 8 with no miss, and a second miss inside the error hold of the first made
no edge. `sdram_regs.sv` now sends `deadline_miss`, one pulse for each clock with a
miss, at least four SDRAM clocks apart so that the toggle crossing into host_clk sees
each one, and the top level passes it to the host link as it is.

The base layer dropped its frame lock flag only for an active pair seen while the channel
was not locked. It sits ahead of the output by most of the channel latency, so a loss and
relock that it saw only between two frames' active pairs left the flag set, and the
first locked frame after searching was toned with the base layer of the frame before the
loss. The flag now falls whenever the channel is not locked.

`make -C flow seeds` ignores each seed's failed `make pnr` so that all four are reported,
and both `flow/summarize_seeds.py` and the release parser judged a seed by `timing.txt`
and `stall.txt` alone, so a FIFO block RAM outside its site, or a FIFO-site check that
never ran, passed. Both now fail such a seed, and a seed whose nextpnr exit status is
missing or not 0. The parser also derives the verdict from the seed records and fails
when `seeds.md` says otherwise, compares the counts as numbers and requires each
channel's rows to make up the count, and `fifo_sites.py` refuses channels with unequal
FIFO block RAM counts. Release 1.3's "12 of 12" FIFO sites were read from the seed
folders by hand; in this run the stage judged them.

Each mend has cases that fail before it and pass after it:

| Case | Before (RTL and scripts of cfa0000) | After |
|---|---|---|
| `sdram_miss_interrupt` (top-level CI set, phase 1) | 8 failed checks: `IRQ_STATUS 0x100 after power-up, with SDRAM_MISSES 0 and SDRAM_STATUS 0x001`, the same after a reset_n pulse and after each sdram reset (0x300 once bit 9 was also set), and `IRQ_STATUS bit 8 is 0 after the second miss, inside the error hold` with SDRAM_MISSES 8 then 16 | passes on both proc phases (13 to 15 s): bit 8 clear after power-up, the pulse and each sdram reset, set by each stall, SDRAM_MISSES 8 and then 16 |
| `loss_in_blanking` (top-level CI set, phase 0) | 3 failed checks: `line 1: first locked frame after searching is ? of kinds none`, the same for lines 2 and 3; lines 4 to 7 pass | passes on both proc phases (28 to 33 s): after each of lines 1 to 7 the first locked frame matches only the global-curve frame and the next only the fully processed one |
| Release parser and `summarize_seeds.py` (`make -C tools/release test`) | every bad case passed: the four-seed folders with seed 2's FIFO block RAM outside gave `Committed seed passes, 3 of 3 other seeds pass: met` and exit 0 | every bad case fails on its own line, the good four-seed case passes |

Both top-level cases were run on the RTL of cfa0000 with phase 0 only, and
`sdram_miss_interrupt` only with the testbench's shortened SDRAM power-up wait.

## Seeds before the release

The four seeds ran on the release netlist before the release, from the RTL of bb8fd4d,
whose synthesized netlist is byte for byte that of 6c6bc5f (the same MD5 of
`itm_top.json`). Seeds 1 and 4 met every clock and hold, and seeds 2 and 3 missed
vin3_clk at 144.63 and 127.23 MHz, so the committed seed moved from 2 to 1, the
shortest router (1,589 s in that run). Both misses are the same path of channel 3's timing-code
decoder, from the preamble register through `acquire` and `new_line` to the input FIFO's
write enable, four LUT levels whose cells the placer spread along the left edge:

```
Info:    routing  2.58  2.97 Net channel[3].path.video_in.decode.acquire_LUT4_Z_C_TRELLIS_FF_Q_1_DI_LUT4_Z_D[1] (2,65) -> (5,24)
Info:    routing  1.77  5.29 Net channel[3].path.video_in.decode.acquire (5,24) -> (3,50)
Info:    routing  0.73  6.20 Net channel[3].path.video_in.decode.new_line (3,50) -> (2,52)
Info: 1.12 ns logic, 5.80 ns routing
```

Seed 2 is shown, and seed 3 took 1.83, 1.07, 1.33 and 2.15 ns on the same nets, 7.86 ns
in all. The seeds of both release runs gave the same results, as they must on the same
netlist and seeds: the same nextpnr checksums, `timing.txt` and `fifo_sites.txt` on all
four, and the same placement picture of seed 1.

A first `make release` at dd21f8d was stopped 18 minutes in, before its ci stage reached
the top-level testbench, because the must-fail marker of `sdram_miss_interrupt` looked
for bit 8 read as 0 where the wrong expectation reads 1, which a run of the CI set had
shown. 6c6bc5f corrects the marker and raises the testbench's wall-clock limit per run
from 300 to 600 s, because at a load of 15 the must-fail runs `line_numbers_must_fail`
and `sdram_read_early_must_fail` had passed 300 s.

## Place and route

The four seeds ran side by side on one netlist (63,068 LUT sites of 83,640, 75%; 60,212
flip-flops; 205 of 208 DP16KD; 144 of 156 MULT18X18D), with the ci lane and the
netlist smoke test on the same machine.

| Clock (MHz) | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| proc_clk | 74.25 | 87.40 | 86.42 | 88.09 | 75.73 |
| vout_clk | 148.5 | 186.36 | 168.24 | 165.76 | 149.34 |
| vin0_clk | 148.5 | 205.63 | 226.65 | 157.88 | 219.39 |
| vin1_clk | 148.5 | 196.50 | 214.64 | 176.93 | 197.55 |
| vin2_clk | 148.5 | 159.06 | 212.40 | 214.41 | 227.53 |
| vin3_clk | 148.5 | 227.43 | 144.63 (miss) | 127.23 (miss) | 195.69 |
| sdram_clk | 133.65 | 157.68 | 144.38 | 143.62 | 150.63 |
| host_clk | 100.0 | 124.16 | 116.71 | 115.43 | 125.99 |
| Hold violations reported by nextpnr | | 0 | 0 | 0 | 0 |
| Hold bound, assumed skew (ns) | | +0.027 | +0.027 | +0.027 | +0.027 |
| Recursion loop slack (ns) | | +1.965 | +1.621 | +1.999 | +0.017 |
| Crossings within their bounds | | 27 of 27 | 27 of 27 | 27 of 27 | 27 of 27 |
| Worst crossing against its bound | | 3.761 of 6.734 ns (vin1 to host) | 6.162 of 6.781 ns (sdram to shift) | 4.724 of 6.734 ns (vin2 to host) | 5.188 of 6.781 ns (sdram to shift) |
| FIFO block RAMs in their regions, judged by the stage | | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| nextpnr exit status | | 0 | 1 | 1 | 0 |
| SA placement (s) | | 774 | 646 | 860 | 549 |
| Routing, router1 (s) | | 1,593 | 4,491 | 6,060 | 3,324 |
| nextpnr ended, minutes after the pack | | 48 | 94 | 124 | 73 |
| R58 multipliers, channels 0/1/2/3 | | 4/5/21/22 | 8/6/13/25 | 5/2/21/24 | 10/6/17/19 |

Placement and router times are the release's own, on a machine loaded with its other
stages. nextpnr exits with 1 on a missed clock.

Seeds 1 and 4 meet every clock and hold with every crossing bounded, so the verdict
(committed seed and one other) is met, and the product's bar (committed seed and two
others) is not. Only seed 1 ended within the flow's own hour. Seed 4 meets vout_clk by
0.84 MHz and keeps +0.017 ns of loop slack, its loop arriving at 13.0 ns through a
coarse table of channel 3. R58 is full (52 of 52) on every seed, with 36 to 45 of its
multipliers from channels 2 and 3.

The committed seed's report lines:

```
Info: Max frequency for clock               '$glbnet$proc_clk': 87.40 MHz (PASS at 74.25 MHz)
Info: SA placement time 773.56s
Info: Router1 time 1592.67s
Hold bound: worst +0.027 ns at channel[1].path.gamut_expansion.g_reciprocal[1].u_rom.mem.0.0.ADB11 (proc_clk), global skew 0.300 ns, PLL output skew 0.200 ns
Recursion loop slack: +1.965 ns (arrival 11.054 ns at channel[0].path.base_filter.u_horizontal.u_tables.phi_table_fine.0.0.ADA5, period 13.468 ns, setup 0.449 ns)
FIFO block RAMs in their regions: 12 of 12
```

The pins and clocks are those of release 1.3: `git diff 947b1e1 5963be0 -- pins/pins.csv
flow/clocks.csv` prints nothing.

![placement of seed 1](release-1.4-seed1.png)

Seed 1's placement, coloured as in the earlier records. `doc/handoff.rst` (Floorplan)
describes it, `doc/handoff_placement.rst` lists each unit's position and
`doc/handoff_bram.rst` each block RAM's site.

## Model

The model and its inputs (`model/`, `formal/`, `rtl/tables/`, `tests/cases/`) are
those of 947b1e1 but for the release parser's cases. `make model`, `make accuracy`,
`make -C model report-heldout` and `report-full` ran at 1ae1278, whose model inputs
5963be0 leaves unchanged, and gave the figures of release 1.3: no error in either Murphi
model (`host_link.m` 10,389,834 states, `reg_cdc.m` 179,588), 48 reduced cases every
target met, 74 of 74 register corners met, 648 sweep ramps 0 missed, 302 held-out cases
with the 2 listed misses (lowest 97.958%), 7 full-size cases every target met.

## Before and after

Before is release 1.3 (`release-1.3.md`, 947b1e1).

| Figure | Release 1.3 (947b1e1), seeds 1 / 2 / 3 / 4 | Release 1.4 (5963be0), seeds 1 / 2 / 3 / 4 |
|---|---|---|
| Committed seed | 2 | 1 |
| Seeds meeting every clock and hold | 4 of 4 | 2 of 4 (1 and 4) |
| Lowest vin clock (MHz) | 181.55 / 167.08 / 185.94 / 174.86 | 159.06 / 144.63 / 127.23 / 195.69 |
| proc_clk (MHz) | 83.15 / 82.46 / 85.89 / 83.74 | 87.40 / 86.42 / 88.09 / 75.73 |
| Recursion loop slack (ns) | +1.414 / +2.644 / +1.550 / +3.020 | +1.965 / +1.621 / +1.999 / +0.017 |
| Router1 (s) | 1,743 / 1,453 / 1,707 / 3,170 | 1,593 / 4,491 / 6,060 / 3,324 |
| Seeds ended within the flow's hour | 3 of 4 | 1 of 4 |
| FIFO sites | 12 of 12 on every seed, read by hand | 12 of 12 on every seed, judged by the stage |
| LUT sites, flip-flops | 63,092, 60,210 | 63,068, 60,212 |
| Top-level CI set | 108 of 108 | 112 of 112 |
| IRQ_STATUS bit 8 after power-up, reset_n or an sdram reset | set | clear |
| First locked frame after a loss between two frames | base layer of the frame before the loss | global curve alone |

## Not checked, and what stays open

- The product's bar of the committed seed and two others is not met: seeds 2 and 3 miss
  vin3_clk on the decoder path above (README known issue 37).
- Three seeds ended past the flow's hour (README known issue 34), and seed 4's loop
  slack is +0.017 ns against the +1 ns aim (known issue 36).
- In the CI set `sdram_miss_interrupt` runs with the shortened SDRAM power-up wait. With
  the controller's 200 us (`make -C tb init-wait`, outside CI and the release) bit 8 and
  SDRAM_MISSES read right on both phases, but the case fails on two testbench checks: a
  reference realignment sets bit 9 between its write of 0x7FF and its read, and the SDRAM
  model reports refresh behind in each re-initialization (README known issue 40).
- The two new cases ran on the old RTL with phase 0 only.
- VERSION still reads 0x00010300, so a host cannot tell release 1.4 from 1.3 by it
  (README known issue 38).
- The first run at 6c6bc5f failed its seeds stage in the parser and its faults stage on
  the time limit of F007's baseline build (above). The run at 5963be0, with both fixes,
  passed every stage.
