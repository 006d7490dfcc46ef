# allalin-itm

allalin-itm is the FPGA image of a four-channel 1080p60 SDR-to-HDR upconverter on an
LFE5U-85F-8 in CABGA756, for a 1RU broadcast card. Each channel takes 10-bit 4:2:2 BT.709
video on its own 148.5 MHz clock, linearizes it, finds highlights from the previous
frame's luminance statistics, expands tone around a recursive bilateral base layer kept at
quarter resolution in SDRAM, expands chroma into BT.2020 and leaves as PQ or HLG 4:2:2 on
the house-reference raster. Each channel can also hold its output below a peak
luminance, with a soft roll-off of the tone curve under that ceiling and the chroma limit
working to the same ceiling. A USB FIFO bridge carries register access, table uploads,
statistics and interrupts in packets whose format we own on both ends.

## Where things are

| Path | Contents |
|---|---|
| `doc/spec.rst` | Specification: formats, recursion bounds, raster and lock, resets, crossings, SDRAM, resources, interface budgets, test plan |
| `doc/interface.rst` | Pins, packets, register map, upload rules, outcome of colliding requests, unit ports |
| `doc/numerics.rst` | Exact arithmetic of every channel unit, which the model and the RTL share |
| `doc/design_review.rst` | Review findings R1 to R26 with their fixes and covering tests |
| `rtl/` | SystemVerilog: `top`, `video`, `color`, `base`, `sdram`, `host`, `io`, `clock`, `common`, generated `tables` |
| `model/` | Bit-exact C++ model, double-precision reference, accuracy report (`model/REPORT.md`) |
| `formal/` | Murphi models of the host-link protocol and the register crossing |
| `pins/` | Pin table (the single source), LPF generator and the check against the Trellis database |
| `flow/` | Synthesis, per-unit resources, pack, place and route, timing and crossing checks |
| `tb/` | Self-checking top-level Verilator testbench with SDRAM, bridge, host and video models |
| `sim/` | Four-state Icarus run of the device top |
| `tools/` | Table generator, ramp case-set generator, planted-fault draw and runner |
| `tests/cases/` | Inputs the project writes (model case lists, pin-check tables live in `pins/tests/`) |
| `runs/` | Records of the runs that decided something, with report excerpts |

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make -j4 ci

It lints the top, checks the pin table (and that each bad table fails), builds and checks
the model and its accuracy report with the reduced register corners, runs every unit
testbench with its planted-fault checks, runs the top-level testbench and a copy with the
processing phase inverted, which an assertion must stop, checks that every row of the
fault table still finds its line, plants drawn faults in copies of the design and the
pin table and requires each to be caught, synthesizes the whole design
for the device with a per-unit resource report, proves the carry-chain pass on a small
design, packs the design with nextpnr, checks every clock crossing on the packed netlist,
replays the router stall rule on recorded and made-up logs and checks the release
record's parsers on good and bad cases.
The FPGA tools (yosys with read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046,
Icarus 13) come with the machine image, and `.ci/run` fails at once if one is missing.
Build outputs go to `build/`. In the release 1.5 run, `make -j4 ci` on a clean clone of
653e162 passed in 48 minutes beside the four seeds and the netlist smoke test, and
`.ci/run` on a clean clone of 11d3fd0 with an empty HOME passed in 2,990 s beside the
release's later stages. In the release 1.4 run `make -j4 ci` of 5963be0 took 52
minutes, CI's own `.ci/run` on a clean checkout of 5963be0 passed in 2,821 s (47
minutes), and `.ci/run` on a clean clone of 875b0ff with an empty HOME passed in 2,829 s
with nothing else on the machine. On a clean clone of 947b1e1 with an empty HOME, `.ci/run` passed in 26.5
minutes (1,587 s) beside the release run, and at 51495da in 27.9 minutes with nothing
else on the machine (known issue 31).

Outside CI:

| Command | Does |
|---|---|
| `make release` | every full-size check on a clean clone of the last commit, with a record in `build/release/record.md` (`tools/release/README.md`) |
| `make model` | Murphi models of the host link (`apt-get install rumur`) |
| `make accuracy` | model accuracy report on the reduced-raster cases, the register corners at 1,080 lines and the development sweep; `make -C model report-full` for 1080p |
| `make ramps` | development sweep of ramp widths and the held-out ramp set (`model/README.md`, Ramp case sets); the held-out set is run only once the fix of the horizontal residual is frozen |
| `make -C flow seeds` | full-size place and route on four seeds side by side, judged by `flow/timing_check.py` |
| `make -C flow bitstream SEED=1` | routed seed to bitstream |
| `make -C flow/analysis placement SEED=1` | where each unit of a routed seed was placed |
| `make -C tb full` | longer testbench cases, full-size run with its rates |
| `make -C tb coverage` | line coverage of the RTL over the CI set |
| `make -C tb init-wait` | `sdram_miss_interrupt` with the controller's 200 us SDRAM power-up wait on both processing phases, a listed miss (known issue 40) |
| `make -C sim fourstate` | four-state run, no unknown control output after reset |
| `make -C tools/faults full` | the whole planted-fault table |
| `make -C sim netlist-smoke` | top-level smoke test on the synthesized netlist |

## Release 1.5

Release 1.5 is release 1.4 laid out again, on the same pins, clocks, registers, VERSION
and outputs (`git diff 5963be0 653e162 -- pins/pins.csv flow/clocks.csv` is empty). The
timing-code decoder loads its line counts and flags one vin clock after each line start,
so `acquire` no longer reaches any clock enable or synchronous reset outside the lock
registers, and every pair, frame flag and lock keeps its clock (`rtl/video/TIMING.md`,
Line loads from registers). The place-and-route fixes each channel's four residual
tables side by side in one block RAM tile group and each SDRAM writer's row store in R22
under the controller (`doc/spec/resources.rst`, Residual table sites, Writer row store
sites). `make release` ran at 653e162 on a clean clone and passed every stage in one run
(`runs/release-1.5.md`). Seeds 1 (committed), 3 and 4 meet every clock and hold, so the
product's bar of the committed seed and two others is met again; seed 2 misses
sdram_clk on the SDRAM arbiter (known issue 36). Every seed keeps at least +4.690 ns of
loop slack and ended within the flow's hour. The image is built from the RTL alone: the
tree holds no ECO script or netlist patch.

| Release check (653e162) | Result |
|---|---|
| `make -j4 ci` | passed in 48 minutes, top-level testbench 116 of 116 with `decoder_lock_edges` on both phases and its must-fail twin, planted faults of the CI set 4 of 4 |
| `make -C tb full` | 119 of 119, including `latency_full_size` at 2200 x 1125: 0.8378 pairs per processing clock on each output, SDRAM_MAX_WAIT 3,411, no miss, 2,073,600 SDRAM bytes a frame |
| Line coverage | 95.4%, 3468 of 3635 RTL lines |
| Netlist smoke test | `co_timed` passes on both divider slips on the synthesized netlist, SAV 1964 and latency 1230 as on the RTL |
| Four-state run | 59,672 values judged, 33 outputs known after reset |
| Planted-fault table | 34 of 34 anchors; the 22 active rows all caught, each with the line that failed (F007 in 2,248 s, inside the runner's 3,600 s); F011 and F018 proved equivalent, 10 rows equivalent on written arguments |
| `make -C flow seeds` | seeds 1, 3 and 4 meet every clock and hold, seed 2 misses sdram_clk at 114.47 MHz; 0 hold violations, hold bound +0.027 ns, 27 of 27 crossings and 12 of 12 FIFO block RAMs in their regions on every seed; loop slack +4.690 / +5.065 / +4.972 / +4.896 ns; router1 2,184 / 1,230 / 2,062 / 2,038 s |
| Bitstream | seed 1 packs into 1,877,410 bytes (not committed) |
| `make model`, `make accuracy`, held-out and 1080p reports | at 1ae1278, whose model inputs 653e162 leaves unchanged: the figures of release 1.3 |

| Figure (`runs/release-1.5.md`) | Release 1.4 (5963be0), seeds 1 / 2 / 3 / 4 | Release 1.5 (653e162), seeds 1 / 2 / 3 / 4 |
|---|---|---|
| Committed seed | 1 | 1 |
| Every clock and hold met | seeds 1 and 4 | seeds 1, 3 and 4 |
| vin3_clk (MHz, constraint 148.5) | 227.43 / 144.63 / 127.23 / 195.69 | 192.05 / 218.29 / 239.58 / 228.62 |
| sdram_clk (MHz, constraint 133.65) | 157.68 / 144.38 / 143.62 / 150.63 | 155.28 / 114.47 / 172.47 / 165.04 |
| Recursion loop slack (ns) | +1.965 / +1.621 / +1.999 / +0.017 | +4.690 / +5.065 / +4.972 / +4.896 |
| Router1 (s) | 1,593 / 4,491 / 6,060 / 3,324 | 2,184 / 1,230 / 2,062 / 2,038 |
| Router iterations | 493,011 / 702,338 / 786,266 / 636,177 | 581,698 / 462,685 / 565,483 / 572,787 |
| nextpnr ended, minutes after the pack | 48 / 94 / 124 / 73 | 54 / 38 / 53 / 53 |
| LUT sites, flip-flops | 63,068, 60,212 | 63,062, 60,232 |
| Top-level CI set | 112 of 112 | 116 of 116 |

Release 1.3's four seeds took 1,743, 1,453, 1,707 and 3,170 s of router1, so the slowest
seed of release 1.5 routes faster than release 1.3's slowest and every seed ends within
the hour. Router time follows how much wiring the placement leaves in the middle of the
die, not the mends of this release (`runs/release-1.5.md`, Router time, known issue 34).

## Release 1.4

Release 1.4 is release 1.3 with three mends, on the same pins, clocks, registers and
VERSION (`git diff 947b1e1 5963be0 -- pins/pins.csv flow/clocks.csv` is empty).
IRQ_STATUS bit 8 is set by each SDRAM deadline miss and by nothing else. The first
locked frame after any loss of lock is shown through the global curve alone. A seed whose
FIFO-site check fails or did not run fails the seeds verdict and the release.
`make release` ran at 5963be0 on a clean clone and passed every stage in one run
(`runs/release-1.4.md`). Seeds 1 (committed) and 4 meet every clock and hold, and seeds
2 and 3 miss vin3_clk on channel 3's timing-code decoder, so the verdict of the
committed seed and one other is met and the product's bar of the committed seed and two
others is not. Every seed has its twelve FIFO block RAMs on their sites, judged by the
run. Seeds 2 to 4 ended past the flow's hour, and seed 4 keeps +0.017 ns of loop slack.
Release 1.5 mends all three. An earlier run at
6c6bc5f failed its seeds stage in the record's parser and its faults stage on a time
limit; e263c9e and afa8d86 fixed both, and 5963be0 builds the same netlist. The image
is built from the RTL alone: the tree holds no ECO script or netlist patch.

| Release check (5963be0) | Result |
|---|---|
| `make -j4 ci` | passed, top-level testbench 112 of 112 with `sdram_miss_interrupt` and `loss_in_blanking` and their must-fail twins, planted faults of the CI set 4 of 4 |
| `make -C tb full` | 115 of 115, including `latency_full_size` at 2200 x 1125: 0.8378 pairs per processing clock on each output, SDRAM_MAX_WAIT 3,411, no miss, 2,073,600 SDRAM bytes a frame |
| Line coverage | 95.4%, 3455 of 3622 RTL lines |
| Netlist smoke test | `co_timed` passes on both divider slips on the synthesized netlist, SAV 1964 and latency 1230 as on the RTL |
| Four-state run | 59,672 values judged, 33 outputs known after reset |
| Planted-fault table | 34 of 34 anchors; the 22 active rows all caught, each with the line that failed (F007 in 2,107 s, inside the runner's 3,600 s); F011 and F018 proved equivalent, 10 rows equivalent on written arguments |
| `make -C flow seeds` | seeds 1 and 4 meet every clock and hold, seeds 2 and 3 miss vin3_clk at 144.63 and 127.23 MHz; 0 hold violations, hold bound +0.027 ns, 27 of 27 crossings and 12 of 12 FIFO block RAMs in their regions on every seed; loop slack +1.965 / +1.621 / +1.999 / +0.017 ns; router1 1,593 / 4,491 / 6,060 / 3,324 s |
| Bitstream | seed 1 packs into 1,870,157 bytes (not committed) |
| `make model`, `make accuracy`, held-out and 1080p reports | at 1ae1278, whose model inputs 5963be0 leaves unchanged: the figures of release 1.3 (no error in either Murphi model, every reduced case at 99.971% or better, the 74 register corners at 99.934% or better, the 648 sweep ramps at 100.000%, the 7 full-size cases at 99.987% or better, 300 of the 302 held-out cases) |

| Figure (`runs/release-1.4.md`) | Release 1.3 (947b1e1), seeds 1 / 2 / 3 / 4 | Release 1.4 (5963be0), seeds 1 / 2 / 3 / 4 |
|---|---|---|
| Committed seed | 2 | 1 |
| Every clock and hold met | every seed | seeds 1 and 4 |
| Lowest vin clock (MHz) | 181.55 / 167.08 / 185.94 / 174.86 | 159.06 / 144.63 / 127.23 / 195.69 |
| proc_clk (MHz) | 83.15 / 82.46 / 85.89 / 83.74 | 87.40 / 86.42 / 88.09 / 75.73 |
| Recursion loop slack (ns) | +1.414 / +2.644 / +1.550 / +3.020 | +1.965 / +1.621 / +1.999 / +0.017 |
| Router1 time (s) | 1,743 / 1,453 / 1,707 / 3,170 | 1,593 / 4,491 / 6,060 / 3,324 |
| Seeds ended within the flow's hour | 3 of 4 | 1 of 4 |
| FIFO block RAMs in their regions | 12 of 12 on every seed, not judged by the run | 12 of 12 on every seed, judged by the run |
| LUT sites, flip-flops | 63,092, 60,210 | 63,068, 60,212 |

## Release 1.3

Release 1.3 closes the image again after the ramp-accuracy work, on the pins and clocks
of release 1.2 (`git diff 4e24a9c 947b1e1 -- pins/pins.csv flow/clocks.csv` is empty).
`make release` ran at 947b1e1 on a clean clone and passed every stage in one run
(`runs/release-1.3.md`). All four seeds meet every clock and hold with every crossing
within its bound and at least +1.414 ns of loop slack, and every input FIFO's block
RAMs sit beside their input on every seed. What is open: seed 4 needed 3,170 s of
routing, so nextpnr ended 66 minutes after the pack, past the flow's own hour (known
issue 34), and the items under known issues.

| Release check (947b1e1) | Result |
|---|---|
| `make -j4 ci` | passed, top-level testbench 108 of 108, planted faults of the CI set 4 of 4 |
| `make -C tb full` | 111 of 111, including `latency_full_size` at 2200 x 1125 with the roll-off on two channels and off on two: 0.8378 pairs per processing clock on each output, SDRAM_MAX_WAIT 3,411, no miss, 2,073,600 SDRAM bytes a frame |
| Line coverage | 95.4%, 3450 of 3617 RTL lines |
| Netlist smoke test | `co_timed` passes on both divider slips on the synthesized netlist, SAV 1964 and latency 1230 as on the RTL |
| Four-state run shows no unknown control output after reset | met | 59,672 values judged, 33 outputs known after reset (release 1.3 run) |
| Planted-fault table | 34 of 34 anchors found; the 22 active rows all caught, each with the line that failed (F021, F023 and F026 `mismatch: stored word (frame, row, column) ...`), F011 and F018 proved equivalent, 10 rows equivalent on written arguments |
| `make -C flow seeds` | every seed meets every clock and hold with 27 of 27 crossings bounded; loop slack +1.414 to +3.020 ns; router1 1,743 / 1,453 / 1,707 / 3,170 s |
| Bitstream | seed 2 packs into 1,874,736 bytes (not committed) |
| `make model`, `make accuracy`, held-out and 1080p reports | at 947b1e1: no error in either Murphi model (host_link.m 10,389,834 states and reg_cdc.m 179,588, run at 386e7f6, whose model inputs 947b1e1 leaves unchanged); every reduced case at 99.971% or better, the 74 register corners at 1,080 lines at 99.934% or better, the 648 sweep ramps at 100.000%, the 7 full-size cases at 99.987% or better, and 300 of the 302 held-out cases (the two listed misses of known issue 33) |

| Figure (`runs/release-1.3.md`) | Release 1.2 (4e24a9c), seeds 1 / 2 / 3 / 4 | Release 1.3 (947b1e1), seeds 1 / 2 / 3 / 4 |
|---|---|---|
| LUT sites | 61,344 (73%) | 63,092 (75%) |
| DP16KD, MULT18X18D | 205, 144 | 205, 144 |
| Router1 time (s) | 1,998 / 941 / 1,188 / 1,560 | 1,743 / 1,453 / 1,707 / 3,170 |
| Seeds ended within the flow's hour | 4 of 4 | 3 of 4 |
| proc_clk (MHz) | 92.34 / 94.83 / 86.33 / 85.19 | 83.15 / 82.46 / 85.89 / 83.74 |
| Lowest vin clock (MHz) | 156.37 / 190.59 / 163.37 / 146.91 | 181.55 / 167.08 / 185.94 / 174.86 |
| Recursion loop slack (ns) | +2.588 / +4.138 / +2.540 / +2.403 | +1.414 / +2.644 / +1.550 / +3.020 |
| Every clock and hold met | seeds 1, 2 and 3 | every seed |
| FIFO block RAMs in their regions | not placed by constraint | 12 of 12 on every seed |
| R58 multipliers of channels 2 and 3 | 39 / 40 / 44 / 38 | 39 / 42 / 37 / 39 |
| Development sweep, 648 ramps | 65 missed (50e7f16 model) | 0 missed |
| Held-out set, 302 cases | 12 missed (50e7f16 model) | 2 missed |
| Lowest reduced case / register corner at 1,080 lines | 99.674% / 99.792% | 99.971% / 99.934% |
| VERSION | 0x00010200 | 0x00010300 |

Before the run, the seeds of the ramp-fix RTL were made to route and meet timing again
(`runs/release-1.3-seeds.md`). With the FIFO regions every seed routed within the hour,
but two seeds missed proc_clk on the base layer's copy engine, whose read address of
the vertical table depended in the same clock on a free clock decided from the channel
bus, and one missed vin3_clk on the vin register write. The engine now reads the table
ahead into a three-entry queue from its own fetch counter, and the vin register write
goes through a registered strobe (b45db79), both checked by their unit testbenches and
the top-level set. router2 diverged on this design again, and the local constant
drivers (`flow/README.md`, Local constants) showed no gain in router time but are
kept. The FIFO regions had left two of the twelve FIFO block RAMs outside on three
seeds, so the flow now fixes each to a site and fails a run that finds one elsewhere.
The netlist smoke test had not linked since the ramp work, because the testbench's
checker now reads the reference; it was found before the run and fixed.

The hand-off (`doc/handoff.rst`, sections Range table and residual and Floorplan, with
`doc/handoff_placement.rst` and the new block RAM map `doc/handoff_bram.rst`) and the
interface document (Range table bounds, VERSION) are brought up to this release.
**Outputs are not bit-exact to release 1.2**, because the base layer of every frame
changes with the LOG16 horizontal residual.

## Ramp accuracy after release 1.2

Release 1.2 met the 99% target on every listed case, but horizontal ramps of other
widths and slopes missed, because the base layer's horizontal passes held their
residual in whole loop steps (known issue 19). The passes now carry it in LOG16 (1/8
loop step), from a fine table for abs(s) under 32 loop steps and a coarse one beyond,
with no product in the loop (`doc/numerics.rst`, Horizontal passes). A range table
may rise by at most 7 LOG16 a loop step, a slope of 7/8, and a steeper one is rejected
at upload with the live table unchanged (`doc/interface.rst`, Range table bounds).
Both passes share one set of tables, one DP16KD of fine and three of coarse entries,
so the base layer keeps its 13 DP16KD, and a copy engine fills the idle half from the
vertical pass's table in the causal pass's free clocks before a range swap. VERSION
reads 0x00010300. Release 1.3 (above) closes the image with this change.

A held-out set of 302 cases (`tests/cases/heldout.txt`, seed 4127) was committed at
50e7f16, before the fix was chosen, and run only after it was frozen at 968c89b. The
development sweep was the only set the fix was tuned on.

| Set (`make accuracy`, `make ramps`) | Release 1.2 model (50e7f16) | LOG16 horizontal residual |
|---|---|---|
| Development sweep, 648 ramps | 65 missed, lowest `grey_w640_p300_700_hlg_knee` 86.458%, worst pixel 5 codes | 0 missed, every case 100.000%, worst pixel 1 code (101bec7) |
| Held-out set, 302 cases | 12 missed, lowest `h279_greyh_984x88_hlg_steepest` 89.770%, worst pixel 167 codes | 2 missed, lowest `h264_diagonal_504x68_hlg_chroma_high` 97.958%, worst pixel 115 codes (968c89b and 2afa17d, known issue 33) |
| Reduced case list | 42 cases, lowest `ro_ramp_hlg` 99.674%, worst pixel 3 codes | 48 cases with six sweep ramps added, lowest `ro_hue_pq4000` 99.971%, worst pixel 2 codes (101bec7) |
| 1080p cases, 7 | lowest `ro_sat_pq600_full` 99.987%, worst pixel 2 codes | the same (101bec7) |
| Register corners at 1,080 lines, 74 | lowest `hue_hlg.knee_max_mid` 99.792%, worst pixel 48 codes | lowest `hue_hlg.knee_max_mid` 99.934%, worst pixel 18 codes (101bec7, known issue 30) |
| Their reduced copies, 74 | lowest `hue_hlg.knee_max_mid` 99.767%, worst pixel 18 codes | lowest `hue_hlg.chroma_high` 99.826%, worst pixel 18 codes (101bec7) |

The steepest table of the held-out set is the largest generated gain that the upload
rule accepts, 0.9375 under release 1.2's rule and 0.8887 under the rise rule, at sigma
0.5 stop. The base layer alone (`rtl/base/TIMING.md`) has its worst loop arrival at
7.05 to 7.22 ns on four seeds against the 10.1 ns aim, and the processing clock at
121.2 to 125.9 MHz. On the full device at a1af707 seeds 3 and 4 meet every clock and
hold with loop slack of +2.013 and +3.066 ns, and seeds 1 and 2 were ended by the
flow's hour (`runs/ramp-fix-seeds.md`, known issue 34). The aim of eight free DP16KD
is not met (known issue 32). Each input FIFO's block RAMs now have a region beside the
input pins (`doc/spec/resources.rst`, Input FIFO regions).

`make release` of 52a619e from a clean clone also passed every stage in one run of 93
minutes, with the seeds' clocks, hold, loop slack and crossings equal to
`runs/release-1.2.md` and router times of 2,231, 994, 1,184 and 1,699 s (seeds 1 to 4),
so release 1.2 stands whole at 52a619e.

## Release 1.2

Release 1.2 makes the accuracy target hold over the useful range of every picture
register, not only at reset, and buys back the routing headroom that release 1.1 had
used up, on the pins and clocks of release 1.1. `make release` ran at 4e24a9c on a clean
clone, and `runs/release-1.2.md` is its record. Every seed routed within the flow's hour,
and the committed seed (2) and seeds 1 and 3 meet every clock and hold with every
crossing bounded and at least +2.4 ns of loop slack. What is open: seed 4 misses vin3_clk
by 1.6 MHz (known issue 27), the faults stage failed on two stale rows of the fault table
and passed once they were fixed (6da7667, run alone), and the items under known issues.

| Release check | Result |
|---|---|
| `make -j4 ci` | passed at 4e24a9c, top-level testbench 98 of 98, planted faults of the CI set 4 of 4 |
| `make -C tb full` | 101 of 101, including `latency_full_size` at 2200 x 1125 with the roll-off on two channels and off on two: 0.8378 pairs per processing clock on each output, five frames compared on each, SDRAM_MAX_WAIT 3,411, no miss, 2,073,600 SDRAM bytes a frame |
| Line coverage | 95.1%, 3315 of 3485 RTL lines |
| Netlist smoke test | `co_timed` passes on both divider slips on the synthesized netlist, SAV 1964 and latency 1230 as on the RTL |
| Four-state run | 59,672 values judged, 33 outputs known after reset |
| Planted-fault table | failed at 4e24a9c: F016 and F019 had lost their line since 74d6942; re-anchored in 6da7667 and run alone on a clean clone of it: 26 of 26 anchors, the 17 active rows all caught, F011 and F018 proved equivalent, seven rows equivalent on written arguments |
| `make -C flow seeds` | seeds 1, 2 (committed) and 3 meet every clock and hold with 27 of 27 crossings bounded; seed 4 misses vin3_clk at 146.91 MHz; router1 941 to 1,998 s |
| Bitstream | seed 2 packs into 1,839,044 bytes (not committed) |
| `make model`, `make accuracy` | at 4e24a9c, no error in either Murphi model; every case at 99% or better, the 74 register corners at 1,080 lines from 99.792% up |

| Figure (`runs/release-1.2.md`) | Release 1.1 (592ae60), seeds 1 / 2 / 3 / 4 | Release 1.2 (4e24a9c), seeds 1 / 2 / 3 / 4 |
|---|---|---|
| LUT sites | 67,351 (81%) | 61,344 (73%) |
| DP16KD, MULT18X18D | 181, 144 | 205, 144 |
| Router1 time (s) | 3,124 / 1,362 / 1,711 / 3,843 | 1,998 / 941 / 1,188 / 1,560 |
| proc_clk (MHz) | 88.00 / 88.19 / 91.59 / 78.01 | 92.34 / 94.83 / 86.33 / 85.19 |
| Recursion loop slack (ns) | +3.692 / +2.982 / +4.075 / +0.374 | +2.588 / +4.138 / +2.540 / +2.403 |
| Every clock and hold met | every seed, seeds 1 and 4 only when run past the hour | seeds 1, 2 and 3 |
| R58 multipliers of channels 2 and 3 | 45 / 40 / 36 / 41 | 39 / 40 / 44 / 38 |

The hand-off (`doc/handoff.rst`, sections Range table and residual and Floorplan, with
`doc/handoff_placement.rst`) and the interface document are brought up to this release.

The base layer's residual no longer sticks one loop step off a flat area after an edge.
Range table entries are now 12-bit phi in LOG16 units and must form a contraction
(phi(0) = 0 and abs(phi(d)) <= 8 abs(d) - 1, entry 1024 included), which the register
file and the upload path check (outcome 4, status result 2). The horizontal passes read
the table rounded half toward zero to loop steps and held one step inside abs(d), so
the loop itself is unchanged, and the vertical pass carries a 1/8-LOG16 residual with
interpolation on a fine table of its own (`doc/numerics.rst`, Residual on flat areas and
gentle gradients, with the options not taken). VERSION reads 0x00010200. **Outputs with
the roll-off off are no longer bit-exact to releases 1.0 and 1.1**, because every frame
that uses the base layer changes by the fix.

Every accuracy case meets its target (`model/REPORT.md`, `REPORT_FULL.md`,
`REPORT_CORNERS.md`, made at 74d6942, and `make accuracy` at 4e24a9c). The
register-corner set (`tests/cases/corners.txt`, 74 cases at 1,920 x 1,080 outside CI,
with reduced copies in `make model-test`) holds each picture
register at both ends of the useful range given in `doc/interface.rst` (Useful range of
the picture registers), in PQ and HLG, the roll-off corners, the slope limit of 3.0, a
vertical ramp, skin at CH_KNEE_MAX -1.5 stops, and a steep and a flat uploaded curve
and range table.

| Case set (`make -C model ...`) | Release 1.1 model | 3de2c66 | Release 1.2 (4e24a9c) |
|---|---|---|---|
| `report`, 42 reduced cases | lowest 99.569% (ro_skin_hlg4000) | lowest 99.653% (chart_chroma), then ro_ramp_hlg 99.674% | lowest 99.674% (ro_ramp_hlg) |
| `report-full`, 7 cases at 1080p | lowest 99.457% | lowest 99.987% (ro_sat_pq600_full) | 99.987% at 74d6942, not run at 4e24a9c |
| `report-corners`, 1,080 lines | 20 of 66 miss, lowest 75.324% (vramp_hlg.slope_limit) | 74 of 74 met, lowest 99.425% (hue_hlg.chroma_high) | 74 of 74 met, lowest 99.792% (hue_hlg.knee_max_mid) |
| reduced corner copies | 6 of 66 miss | 74 of 74 met | 74 of 74 met (release ci stage) |
| HLG hue chart, CH_KNEE_MAX -1.5 stops, reduced / 1080p | 96.065% / 94.072% | 99.785% / 99.787% | 99.767% / 99.792% |
| HLG skin, CH_KNEE_MAX -1.5 stops, reduced / 1080p | 98.523% / 98.964% | 100.000% / 99.987% | 100.000% / 99.986% |

The release 1.1 model ran the corners without the eight cases that state uploaded tables,
which it cannot read.

The headroom work found why release 1.1 routed slowly and bought back LUT sites. Run to
the end, every seed of the release 1.1 netlist routes and meets every clock; the router
fights over the wires around the multiplier row R58, which every seed fills, and in one
seed's tail over a constant net (`runs/router-congestion-1.1.md`). Each lever was
counted in LUT sites and R58 use before it was built (`doc/spec/resources.rst`,
Headroom levers). Three were built: the linear RGB's LUT-RAM rings moved into one
block-RAM line a channel, each unit given its own copy of the channel reset, and the
alignment of linearize and gamut expansion narrowed to two guard bits with the BT.1886
position at 1/8 code, which keeps every accuracy case at 99%. Gamut's fixed products stay
in multipliers, because moving all ten would cost 2,900 LUT sites. The flow now ends a
router that makes no progress for 1,800 s and records it as stalled, and the release
record names the make command that failed.

The seeds of 0e5a273, the same RTL, are in `runs/headroom-seeds.md`, with a registered
FIFO write port that was tried for seed 4's miss and taken back because it made three
seeds worse.

## Release 1.1

Release 1.1 adds a per-channel output peak with soft roll-off: the tone unit bends the
level over below the ceiling through a tanh table, the slope aims a frame's peak base at
the level that the roll-off maps onto CH_TARGET_PEAK, and the gamut unit's chroma limit
works to the same ceiling, which the tone unit latches once a frame for both units. The
specification is in `doc/numerics.rst` (Roll-off, Aimed level, Latching) and
`doc/interface.rst` (CH_CONTROL bit 4, CH_OUTPUT_PEAK, CH_ROLLOFF_WIDTH,
CH_ROLLOFF_COUNT), and review rows R17 to R21 in `doc/design_review.rst` have their
tests. With the enable clear every output is release 1.0's, and the latency is D = 1230
samples on every channel (1216 before).

`make release` ran at 592ae60 on a clean clone, and `runs/release-1.1.md` is its record.
The image closes on the pins and clocks of release 1.0: the committed seed (2) and seed 3
meet every clock and hold with every crossing bounded, and the bitstream packs. What is
open: seeds 1 and 4 did not finish routing within the hour they had, the ci stage of the
run failed on a stale floorplan band table that 607f95b fixed, and the items under known
issues.

| Release check | Result |
|---|---|
| `make -j4 ci` | at 592ae60 every check passed except `make -C flow floorplan-check` (bands too full for the larger channels); `.ci/run` at 607f95b passed every stage, top-level testbench 89 of 89, planted faults of the CI set 4 of 4 |
| `make -C tb full` | 92 of 92 at 592ae60, including `latency_full_size` at 2200 x 1125 with the roll-off on two channels at 1,000 and 600 cd/m2 and off on two: 0.8378 pairs per processing clock on each output, five frames compared on each, SDRAM_MAX_WAIT 3,411, no miss, 2,073,598 SDRAM bytes in the one-frame window (known issue 24) |
| Line coverage | 95.0%, 3256 of 3426 RTL lines |
| Netlist smoke test | `co_timed` with the roll-off on two channels passes on both divider slips on the synthesized netlist, SAV 1964 and latency 1230 as on the RTL |
| Four-state run | 59,672 values judged, 33 outputs known after reset, the register file's values among them |
| Planted-fault table | 20 of 20 anchors found; the 13 active rows all caught (F001 to F007, F012 to F015, F017, F020), F011 proved equivalent, F008 to F010, F016, F018 and F019 equivalent on written arguments |
| `make -C flow seeds` | seeds 2 (committed) and 3 meet every clock with no hold violation and 27 of 27 crossings bounded; seeds 1 and 4 stopped unrouted after an hour, and run to the end later on the same netlist they routed in 3,124 and 3,843 s and met every clock (`runs/router-congestion-1.1.md`) |
| Bitstream | seed 2 packs into 1,843,124 bytes (not committed) |
| `make model`, `make accuracy` | no error in either Murphi model; every accuracy case at 99% or better, the 24 roll-off cases from 99.569% up |

| Clock (MHz) | Constraint | Seed 2 (committed) | Seed 3 | Release 1.0, seed 1 |
|---|---|---|---|---|
| proc_clk | 74.25 | 88.19 | 91.59 | 82.85 |
| vout_clk | 148.5 | 178.86 | 189.93 | 171.94 |
| vin0_clk to vin3_clk | 148.5 | 189.50 to 218.96 | 151.70 to 189.11 | 177.02 to 235.96 |
| sdram_clk | 133.65 | 152.74 | 150.22 | 160.82 |
| host_clk | 100.0 | 120.38 | 120.74 | 117.61 |
| Recursion loop slack | | +2.982 ns | +4.075 ns | +2.818 ns |
| Worst hold, assumed skew | | +0.027 ns | +0.027 ns | +0.041 ns |

The placed design takes 67,351 of 83,640 LUT sites (81%), 181 of 208 block RAMs and 144
of 156 multipliers, against 63,178 (76%), 177 and 144 at release 1.0. The roll-off took
893 LUT sites and one block RAM a channel and no multiplier (`doc/spec/resources.rst`,
Output peak and roll-off). Alone, tone runs at 121.1 MHz and gamut at 131.4 MHz against
the 99 MHz aim (`rtl/color/TIMING.md`).

## Release 1.0

Release 1.0 is the complete four-channel design at commit 3af721b. `make release` ran
every full-size check on a clean clone of that commit, and `runs/release-1.0.md` is its
record. The committed seed (1) and two of the three other seeds meet every clock and
hold, every crossing is within its bound in the routed delays, and the full-length
simulation shows the stated rates. What was open then: seed 4 missed sdram_clk by 2.9
MHz (fixed at its cause for release 1.1), the hold margins rest on assumed clock skew figures, the
interface budgets rest on assumed device and bridge figures, and the design is above
the requirements' resource estimates.

| Release check | Result at 3af721b |
|---|---|
| `make -j4 ci` | passed, top-level testbench 69 of 69, planted faults of the CI set 4 of 4 caught |
| `make -C tb full` | 72 of 72, including `latency_full_size` at 2200 x 1125 on all four channels |
| Line coverage | 94.7%, 3114 of 3289 RTL lines, against 90% |
| Netlist smoke test | `co_timed` passes on both proc phases on the synthesized netlist, SAV offset 1950 and latency 1216 as on the RTL |
| Four-state run | 59,669 port values judged, 32 control outputs, none unknown after reset |
| Planted-fault table | F001 to F007, F012 and F013 caught, F011 proved equivalent, F008 to F010 equivalent on written arguments |
| `make -C flow seeds` | seeds 1, 2 and 3 meet every clock with no hold violation, seed 4 misses sdram_clk (130.77 of 133.65 MHz) |
| Bitstream | seed 1 packs into 1,785,833 bytes (not committed) |

The hand-off is in `doc/handoff.rst`: the pin and bank plan (section Pin and bank plan,
with the generated tables of `doc/handoff_pins.rst`), the clock and reset plan (sections
Clock plan, Reset plan and What each reset does at the pins) and the floorplan of the
released seed (section Floorplan, with `doc/handoff_placement.rst`). Where requests can
meet on one address or resource, `doc/interface.rst` gives the outcome (section Where
requests meet).

## Status

Figures name the commit and the command that made them. The place-and-route, hold,
crossing, bitstream, full-length, coverage, netlist, four-state and planted-fault rows
come from the release 1.5 run at 653e162 (`runs/release-1.5.md`). The model rows come
from release 1.3, and `make model` and `make accuracy` at 1ae1278, whose model inputs
653e162 leaves unchanged, gave the same figures. Commits after 653e162 change no RTL,
constraint or flow step of the build. They add the router-time scripts
(`flow/analysis/routing_study/`), mend two analysis targets outside CI and the release
(`unit_placement.py` on shared channel logic, `debug-route` with the fixed sites), and
change documents and records.

| Target | State | Figure and source |
|---|---|---|
| Model within one 10-bit code of the reference on 99% of pixels | met but for two held-out cases | at 947b1e1 every reduced case at 99.971% or better, every 1080p case at 99.987% or better, all 74 register corners at 1,080 lines at 99.934% or better, and all 648 ramps of the development sweep at 100.000% (`model/REPORT.md`, `REPORT_FULL.md`, `REPORT_CORNERS.md`, `REPORT_SWEEP.md`, the same figures as at 101bec7); 300 of the 302 held-out cases (`REPORT_HELDOUT.md`, known issue 33) |
| Hue drift from chroma expansion, reported from the model | reported | ICtCp angle per case in `model/REPORT.md`, with the largest drift also given over pixels whose unexpanded chroma is at least 0.025 (known issue 21) |
| Host-link protocol model-checked before its RTL | met | `host_link.m` 10.4 million states and `reg_cdc.m` 179,588 states, no error (`make model` at 386e7f6, whose inputs 947b1e1 leaves unchanged), each seen to fail on a planted bug (`formal/README.md`); the range table's rules change no message |
| Every port has its pin and I/O standard, checked against the Trellis database | met | 243 pins in `pins/pins.csv`, unchanged since release 1.0, eight bad tables each rejected (`make pins`) |
| Top-level testbench against the bit-exact model | met | 116 of 116 in the CI set and 119 of 119 in the full set at 653e162, with the must-fail runs listed in `tb/README.md`, the horizontal ramp against a model with the release 1.2 loop, the rise rule, the range swap timing, the deadline interrupt after resets, a loss between two frames and the decoder's lock on restarted inputs (`decoder_lock_edges`) among them; `sdram_miss_interrupt` with the controller's 200 us SDRAM power-up wait (`make -C tb init-wait`, outside CI) fails on two testbench checks, a listed miss (known issue 40) |
| Full-length runs show the stated rates | met | `latency_full_size` at 653e162: 0.8378 active pairs per processing clock on every output, SDRAM_MAX_WAIT 3,411 of 3,445, no miss, 2,073,600 SDRAM bytes a frame |
| Testbench line coverage of the RTL, 90% | met | 95.4%, 3468 of 3635 RTL lines at 653e162 (`make -C tb coverage`) |
| Latency at most eight lines, identical on every channel | met | D = 1230 samples (0.56 lines) on all four outputs and both proc phases at 653e162 (`proc_phase_parity`, `decoder_lock_phase_parity`, `latency_full_size`) |
| Output recovers within two frames of an input's return | met in simulation | 0.61 and 0.71 frames in `pulled_input_clock_stop` and `pulled_input_clock_running` (release 1.0 run, 3af721b) |
| Resources within the device | met | 63,062 of 83,640 LUT sites (75%), 60,232 flip-flops, 205 of 208 DP16KD, 144 of 156 MULT18X18D in the release 1.5 run |
| Resources against the requirements' estimates (49,000 LUTs, 148 RAMs, 100 multipliers) | compared | per-unit figures and reasons in `doc/spec/resources.rst`; linearize and gamut expansion now take 2,164 and 4,582 LUT sites alone against 1,400 and 2,200 |
| Headroom: release 1.0's fill of 63,178 LUT sites or fewer | met | 63,062 LUT sites in the release 1.5 run (63,068 at release 1.4, 63,092 at release 1.3, 61,344 at release 1.2); of the 1,748 added at release 1.3, the LOG16 residual and copy engine took 1,299, the local constant drivers 116, and the copy engine's prefetch and the vin register write stage 333 (`make -C flow pack` of 4e24a9c, of eb37703 without and with the pass, and of b45db79) |
| Recursion loop about a third faster than 74.25 MHz, alone and in the device | met | alone, worst loop arrival 7.22 ns of the LOG16 loop against the 10.1 ns aim on four seeds of the heap placer (`rtl/base/TIMING.md`); in the device +4.690, +5.065, +4.972 and +4.896 ns at 13.47 ns on the four release 1.5 seeds, arrivals up to 8.33 ns, with each channel's residual tables on fixed sites |
| Every unit about a third faster than its clock, alone | met | linearize 167.7 MHz and gamut 118.1 MHz at 99 (74d6942, `rtl/color/TIMING.md`), tone 119.7, base layer 115.9 to 124.2 MHz (`rtl/base/TIMING.md`), video input 229.9 to 253.6 MHz at 198 (186f13d, `rtl/video/TIMING.md`), SDRAM controller 194.6 to 201.9 MHz at 178 (ebe8df6), host link 135.4 to 151.5 MHz at 133; the base layer's SDRAM side is at 173.2 MHz on two of four seeds against its 178.6 aim (`rtl/base/TIMING.md`) |
| Full-size place and route, every clock and hold met on the committed seed and one other | met, and the product's bar of two others | release 1.5: seeds 1 (committed), 3 and 4 meet every clock and hold, seed 2 misses sdram_clk at 114.47 MHz (known issue 36); every seed ended within the flow's hour, 38 to 54 minutes after the pack (known issue 34) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | 27 clock pairs within their bounds on every release 1.5 seed, the worst at 5.667 of 6.781 ns (sdram to sdram_shift, seed 3) |
| Hold on every register path, with clock skew | met on assumed figures | worst +0.027 ns on the release 1.5 seeds with the skew figures assumed in `doc/spec/io_timing.rst` (known issue 3) |
| Each external interface has a timing budget with assumed figures marked | closed on paper | `doc/spec/io_timing.rst`; the delay step size and several device figures are assumed |
| Planted faults | met | the whole table in the release 1.5 run at 653e162: 34 of 34 anchors, 22 of 22 active rows caught, each reason quoting the line that failed (F021, F023 and F026 read `mismatch: stored word (frame, row, column) ...`), F011 and F018 proved equivalent, 10 rows equivalent on written arguments (`runs/release-1.5.md`, `tools/faults/README.md`) |
| Four-state run shows no unknown control output after reset | met | 59,672 values judged, 33 outputs known after reset (release 1.5 run) |
| Testbench smoke test on the synthesized netlist | met | `co_timed` on both divider slips at 653e162, SAV 1964 and latency 1230 as on the RTL, after the carry-chain and local-constants passes |
| Bitstream of the full design | met | seed 1 packed into 1,877,410 bytes at 653e162 |
| CI time near twenty minutes | not met | `.ci/run` on a clean clone of 11d3fd0 with an empty HOME passed in 2,990 s (50 minutes) beside the release 1.5 run's coverage and planted-fault stages, `make -j4 ci` of 653e162 took 48 minutes beside the release 1.5 seeds, `.ci/run` on a clean clone of 875b0ff with an empty HOME passed in 2,829 s (47 minutes) alone, CI's `.ci/run` on a clean checkout of 5963be0 in 2,821 s, `make -j4 ci` of 5963be0 took 52 minutes beside the release 1.4 seeds, and `.ci/run` on a clean clone of 947b1e1 with an empty HOME passed in 1,587 s (26.5 minutes) beside the release 1.3 run; alone it took 1,676 s (27.9 minutes) at 51495da and 19.3 minutes at 2ac57b0 (known issue 31) |

## Known issues

Checks that fail today and still run are listed in `known_misses.txt`, which holds
the two held-out cases that the model misses (known issue 33) and `sdram_miss_interrupt`
with the 200 us SDRAM power-up wait (known issue 40).

1. Routing time depends on the placement's wiring demand in the middle of the die, and
   nothing in the flow bounds it. In the release 1.5 run router1 took 1,230 to 2,184 s
   and nextpnr ended 38 to 54 minutes after the pack, every seed within the flow's hour,
   against 1,593 to 6,060 s and 48 to 124 minutes on the release 1.4 netlist
   (`runs/release-1.5.md`, Router time, and known issue 34). The flow ends a router that
   sets no new low of arcs left for 1,800 s and records it as stalled
   (`flow/README.md`), but that rule has stopped only stand-in routers and a full-size
   run forced with a 60 s limit, never a real stall, because no seed stalled. The
   release target gives a seed four hours, so the flow's hour is judged from the logs in
   the record, not enforced by the run.
2. The SDRAM arbiter's search is seven LUT levels deep in the flat netlist against five
   alone, because abc9 trades the slack of shorter paths for area across the whole
   device. `make -C rtl/sdram/tests levels` (outside CI) fails on the flat netlist for
   that reason. On seed 2 of the release 1.5 run that path misses sdram_clk (known
   issue 36).
3. The clock skew figures of the hold check (0.30 ns within a clock on the primary
   network, 0.20 ns between two outputs of one PLL, 0.50 ns on the related vout and proc
   pair and on the sdram and shift pair) are assumed. No data-sheet figure was found for
   them. nextpnr 0.11.1 checks hold only on clocks made in logic, and with the clock delay
   reversed (`runs/nextpnr-facts.md`), so `flow/timing_check.py` makes the check itself.
   The worst margins are +0.027 to +0.041 ns, so a larger real skew would break them.
4. The interface budgets close with figures that are not confirmed: the input delay step
   is assumed at 25 ps (the video setting holds from 22 to 57 ps), and the ECP5 switching
   figures come from a summary of the data sheet, not from the data sheet itself. The
   bridge timing figures are assumed, because no full data sheet of the bridge part was
   found. nextpnr times a delay line as a constant 0.1 ns, so no routed report can show
   these windows.
5. The floorplan regions of the specification are built (`flow/regions.csv`,
   `flow/floorplan.py`), but of them the released run applies only three kinds of fixed
   block RAM sites (`FLOORPLAN_KINDS=fifo,loop,writer`): each FIFO block RAM at the left
   end of its channel's row, each channel's four residual tables side by side, and each
   SDRAM writer's row store in R22 (`doc/spec/resources.rst`, Input FIFO regions,
   Residual table sites, Writer row store sites). Only the FIFO sites are checked in the
   routed netlist (`fifo_sites.txt`); the others rest on nextpnr honouring the BEL
   attribute, as it does for the FIFOs. Logic regions cannot be legalised by either
   placer of nextpnr 0.11.1 (a trial on the netlist of fae841f with small regions for
   each video input's decoder, FIFO and registers, at 25% to 29% fill, was still in
   strict legalisation after about ten minutes on two seeds and was stopped, so whether
   it would have finished is not known), and block RAM and
   multiplier regions cost proc_clk 8 MHz on two routed seeds (`doc/spec/resources.rst`,
   Routed with block RAM and multiplier regions). The lower half of the device has one multiplier row of 52
   sites for two channels that need 72, so channels 2 and 3 use multipliers in the upper
   half.
6. The design is above the requirements' resource estimates: linearize and gamut
   expansion take 2,164 and 4,582 LUT sites alone against 1,400 and 2,200, and the
   device uses 205 block RAMs and 144 multipliers against 148 and 100. The estimates are
   not closure targets, and the reasons are in `doc/spec/resources.rst`. Only 3 block
   RAMs are left, so channels 0 and 1 fill their floorplan bands' block RAM sites
   exactly, and no further delay line can move into block RAM (known issue 32).
7. Of the planted faults, F008 to F010, F016, F019, F022 and F025 are equivalent on
   written arguments only, and F011 and F018 are proved equivalent. F016 and F019 lost
   their line when 74d6942 narrowed gamut's chroma limit, and only the release run's
   whole-table stage noticed, because CI applied the CI set alone. CI now runs the
   anchor check of every row. `tools/faults/equiv.py`
   reads the RTL as synthesis does, so the simulation-only checks of `stats.sv` are left
   out and a device primitive is a black box. F013 and F020 are caught by the four-state
   run, which is outside CI. F015 (a delay line one bit wider) is caught by the width
   warning that fails the tone testbench's build, not by a mismatch. The four-state run
   judged no register-file value until F020, a dropped reset of CH_OUTPUT_PEAK, escaped
   it, and it sends no host traffic, so a register is judged only as the register file
   holds it.
8. `sdram_deadline_miss` withholds the controller's grants, so every port misses at once
   (an SDR SDRAM cannot stall a transfer). `refresh_contention` reaches an all-eight round
   that serves a writer last only with the grants withheld at each reader restart until
   all eight ports request (`tb/README.md`). A register write can meet
   a table load only at its commit and polls, so the case of a write between two entries
   is checked in the message model only (`doc/spec/host_link.rst`).
9. Timing codes are read from the Y words alone. After an input's timing jumps, the rest
   of that line on the old timing still enters the FIFO. A jump of the processing raster
   breaks line 0 of the next output frame. A raster must be longer than 512 processing
   clocks a frame.
10. The host link stalls register requests behind a table copy, and behind a second upload
    queued while the first one's swap is pending (up to a frame). It sends one word
    every three clocks (66 MB/s). Each crossing access takes two more host clocks and
    one more target clock since the held bundle is copied at the target. usb_reset_n
    is held high, so the board must reset the bridge.
11. A commit that a processing reset cuts off ends the upload with result 4 although its
    swap may have happened, so the host reads CH_STATUS after any result 4.
12. The model applies an input loss or an SDRAM error to a whole frame, so a frame in
    which one of them changes cannot be compared exactly. The statistics peak is the
    largest single pixel. The HLG table inverts the display transform per component.
    Uploaded tables other than the defaults are checked by one top-level case
    (`curve_upload_model`, a raised curve and a halved range table on two channels), and
    are not part of the model's accuracy report.
13. The base layer's SDRAM side is not held in reset during a processing reset, so it
    finishes a started transfer. (Range-table writes may now come in every clock, because
    the vertical pass reads a table of its own.)
14. The Murphi message model allows one reset of each end per run, one channel and a
    two-entry table, and leaves out the statistics queue (`formal/README.md`).
15. Linearize's aligned BT.1886 table depends on a property of the table (neighbours at
    most three binades apart), checked by `rtl/color/split_tables.py --check` only, not
    by synthesis or by an assertion. The four-place leading-one search after the BT.1886
    mix relies on it too. `const_mult.sv` shows 5.5% line coverage in
    the top-level report because its constant-function lines are evaluated only during
    elaboration (`tb/README.md`).
16. The carry-chain pass rewrites nextpnr's input netlist. Each rewritten head is checked
    against the cell equations, and a small design is proved equal by SAT in CI, but the
    full netlist is checked only by those local checks and by the netlist smoke test,
    which runs without delays and not on the routed netlist. The local-constants pass
    after it (`flow/README.md`, Local constants) is checked by comparing the two
    netlists cell by cell, not by a proof, and it has not shown a gain in router time
    on the seeds where it was compared (`runs/release-1.3-seeds.md`); it stays because
    it takes about 1,900 constant pins off two device-wide nets for 116 LUT sites.
17. The proc_rst copy drives 1,150 sinks across the processing register file, raster,
    status lights and register crossing. It met timing on every release seed, but it is
    the largest reset net on fabric routing after host_rst (1,494 sinks).
18. `flow/analysis/unit_placement.py` names a cell by its instance path and source file.
    Yosys names some merged logic after a neighbouring net, so about 1,700 cells may be
    counted in a neighbouring unit (for example 546 LUTs in channel 0's own glue, against
    about 60 in the others).
19. Release 1.2's horizontal passes held their residual in whole loop steps, so a ramp
    of about one, two or three steps a sample held the causal and anti-causal residuals
    at opposite ends of a band of fixed points. On the release 1.2 model the development
    sweep (`tests/cases/sweep.txt`, 648 horizontal ramps at widths 256 to 1,920 in steps
    of 64) missed 65 cases at 50e7f16, down to 86.458%, and the held-out set 12 of 302.
    The residual is now carried in LOG16 (`doc/numerics.rst`, Horizontal passes), and
    the sweep meets every case. What is left is in known issue 33.
20. With the roll-off on, the Y' code can step back by one code where the level rises,
    because the gain on linear light rounds its LF15 product (model report, sweep
    column). With HLG, whose ceiling is its own peak, the default target is held W/16
    below the ceiling, so the enable alone moves the peak base from 1,000 to 956 cd/m2.
    The transfer bit is now taken at the tone unit's frame flag for both units, so a
    write of it in the 29 clocks between the two flags acts a frame later than in
    release 1.0.
21. The model's largest hue drift on the roll-off case `ro_cramps_pq600` is 18.7 degrees
    against the reference's 6.55, with equal means. Pixel 1 of a pair rounds its averaged
    chroma to a whole code, as the numerics specify, where the reference averages exactly,
    and ten codes above black that half code turns the angle by up to 20 degrees. Over the
    pixels whose unexpanded chroma is at least 0.025, the model's largest drift is 6.57
    degrees against 6.55 (`model/README.md`, Hue drift near black).
22. The model leaves CH_ROLLOFF_COUNT at 0 for a frame without lock, while the RTL counts
    whatever pixels arrive, so the testbench compares the count on locked channels only.
    The tone unit reads the roll-off table's upper half and the EXP2 table in the clocks
    after its frame flag on ports that active pairs use, which relies on the raster limit
    of 130 clocks of vertical blanking. A simulation assertion in `tone.sv` stops a run
    whose frame flag follows the last active pair by fewer than 130 clocks, in
    simulation only.
23. The statistics scan of release 1.0 needed 131 clocks of vertical blanking against
    the specification's 130. The pipelined statistics of d50cfe1 fit 130 with two clocks
    to spare: a scratch run of the statistics testbench matched at 128 clocks and read
    the previous frame's peak and mean at 127. The testbench runs a raster at exactly
    130 clocks, and `stats.sv` carries the same assertion as `tone.sv`, which stops the
    testbench's raster at 129 clocks (`make -C rtl/color/tests stats-below-limit`).
24. The one-frame window of release 1.1's `latency_full_size` opened and closed inside
    one reader burst, and the testbench's SDRAM clock slides 2.47 ns a frame against the
    video clocks, so one beat of port 1 fell outside it (2,073,598 bytes printed). No beat
    was lost, repeated or late. The count is now taken per port over whole port frames
    and printed 2,073,600 in the release 1.2 run (`tb/README.md`).
25. `tools/release/release.py` now names the innermost failed make command of a stage
    (`make -C tools/release test` shows it on the release 1.1 ci log, which gave the
    first FAIL line of a planted check before). It falls back to the first FAIL line when
    a log has no make error.
26. `refresh_contention` no longer reaches a round that serves a writer last on its own.
    Since the vertical pass grew to twelve stages every round at a frame end ends on reader
    0, and no raster moves the writers against the readers. The test therefore withholds
    the grants from each reader restart until all eight ports request, the
    specification's worst case of eight requests in one clock, and then passes
    (`tb/README.md`). The writer's buffer deadline of R6 is still tested hard only by the
    SDRAM unit testbench's all-eight case.
27. Seed 4 of the release 1.2 netlist missed vin3_clk at 146.91 MHz against 148.5, on
    the write enable of channel 3's input FIFO into block RAMs that the placer had put
    at the top and the bottom of the device. Each FIFO block RAM is now fixed to a site
    at the left end of its channel's row, beside the input, and `flow/fifo_sites.py`
    fails a routed run that finds one elsewhere. The seeds verdict and the release fail
    a seed whose check failed or left no record. In the release 1.5 run all twelve are
    in place on every seed, judged by the run, and every seed meets vin3_clk.
    Given only as regions, nextpnr 0.11.1 had left one or two outside on every seed
    (`runs/release-1.3-seeds.md`).
28. The base layer's SDRAM side reaches 173.2 and 173.5 MHz alone on two of four seeds
    against its aim of 178.6, on the unchanged writer-buffer read (`rtl/base/TIMING.md`).
    It has 1.7 ns to spare at 133.65 MHz alone, but on the device it depends on where
    the writer's row store lands: seed 4 of ed15f46 put channel 2's at X4/Y70, and the
    read took 4.26 ns out of the block RAM and 4.04 ns to the transfer register at
    (54,37), 120.44 MHz against 133.65 (`runs/release-1.3-seeds.md`). A registered
    block RAM output would need one more clock in the SDRAM transfer.
29. The colour unit testbenches run linearize and tone with the RGB on the channel bus
    (`RGB_ON_BUS=1`). The device carries the RGB in the channel's block-RAM line instead,
    which only the top-level testbench runs.
30. `hue_hlg.knee_max_mid` meets 99%, but its worst pair is 48 codes off in Cb at 52a619e
    (frame 1, row 684, columns 342 and 343, model 399 against 351.31, and 5 codes in Y')
    and 18 codes with the LOG16 horizontal residual (row 687, columns 450 and 451, 381
    against 363.007). Both pairs lie on the yellow patch of the HLG chart a few lines
    below the paler band, whose brighter base the vertical pass still carries. There the
    tone slope of 2.51 puts the BT.2020 luminance at 94% of the HLG ceiling, and the
    chroma limit moves by 20 times any relative change of level. The blue component, 3.3
    below Y, turns that into 5 to 6 Cb codes per LOG16 of output level. The model's level
    is 13.1 LOG16 high at 52a619e and 3.1 with the LOG16 residual, mostly 2.5 times a base
    difference of 5.0 and 1.0 LOG16. The base is high because the horizontal residual
    after the hue edge ends in held steps before the reference's decay does
    (`doc/numerics.rst`, Residual on flat areas and gentle gradients). Fed the reference's
    toned light, the model's gamut unit is at most 0.4 codes off on the first pair and 1.5
    on the second. Neither model nor reference is at fault. One code there would need the
    level within about 0.2 LOG16, finer than the output level and the LF15 mantissa are
    rounded. The stage by stage figures are in `doc/numerics.rst` (Chroma limit), from
    `build/model/itm_pixel`.
31. CI took 36.2 minutes alone at f566a85, and 19.3 minutes at 2ac57b0 once the
    planted-phase build of the top-level testbench ran beside the testbench instead of
    after it. Most of it is still the top-level testbench: three Verilator builds of the
    whole design and two time-limited must-fail runs of about 165 s each. The stages were
    timed from the output files of the release's ci stage, on a busy machine, not
    profiled alone. At 51495da `.ci/run` took 27.9 minutes alone on a clean clone. Three
    compiles of the testbench's largest Verilator C++ files ran for about 13 minutes
    each in the run at 101bec7, which took 27.0 minutes beside other runs, so the
    testbench build is again most of the time. At 947b1e1 it passed in 1,587 s (26.5
    minutes) on a clean clone beside the release 1.3 run. At 5963be0 the release's ci
    stage (`make -j4 ci`, without the package step of `.ci/run`) passed in 52 minutes
    beside the four seeds, with its two slowest must-fail runs at 291 and 336 s, and CI's
    own `.ci/run` on a clean checkout passed in 2,821 s (47 minutes). Alone, on a clean
    clone of 875b0ff with an empty HOME, `.ci/run` took 2,829 s, so the load was not what
    made it slower than at 947b1e1; where the time now goes has not been profiled. At
    653e162 the release's ci stage passed in 48 minutes beside the four seeds, and at
    11d3fd0 `.ci/run` on a clean clone with an empty HOME passed in 2,990 s beside the
    release's later stages.
32. The aim of eight free block RAMs after the base layer's ramp fix is not met: 3 of
    208 are free, none in the top band or the bands of channels 0 and 1. The lever
    counted cheapest, gamut's R and G transfer table read at vout_clk (9 to 6 DP16KD a
    channel, 15 free), was tried and taken back. Alone it reached 191.5 to 197.2 MHz at
    clk2x against 198, and on the device vout_clk reached 142.01 and 137.59 MHz on seeds
    2 and 4, because the block RAM's 4.1 ns clock-to-output leaves 2.6 ns of routing and
    the placer put the table far from its registers (49 rows on seed 2, 55 columns on
    seed 4). The hold bound from those registers into the proc side was -0.034 ns. The
    levers, the per-region counts and the changes that would be needed are in
    `doc/spec/resources.rst` (Block RAM levers).
33. Two of the 302 held-out cases miss on the LOG16 horizontal residual, out of 12 on
    the release 1.2 model (`make -C model report-heldout` at 968c89b, and again at
    2afa17d with every output bit-identical, `model/REPORT_HELDOUT.md`). The colour ramp
    `h112_colourh_1248x56_hlg_contrast_high` keeps 98.986% (89.935% before), its worst
    pair 115 codes off in Cb. There the base is 1.1 to 1.9 LOG16 high, inside the band
    that the LOG16 state allows, the top contrast gain and the tone slope turn that into
    an output level 4.8 to 5.7 LOG16 low near the HLG ceiling, and the reference's own
    Cb at that pair jumps from 65 to 211 codes between level offsets of +3 and +5 LOG16
    (`build/model/itm_pixel` on frame 2, row 47, column 1082). The diagonal
    `h264_diagonal_504x68_hlg_chroma_high` keeps 97.958% (97.851% before) and does not
    depend on the loop. At the top chroma gain the gamut unit's expanded green rounds to
    0 where the reference has 0.0003, and HLG's square root near black makes that about 28
    codes of G', seen in Y', Cb and Cr (row 65, column 330). One attempt at the loop
    state has been made, so the first case is not yet one that three attempts missed.
34. Router time is a chance result of the placement. Over the eight seeds of releases 1.1
    and 1.4 the router's iterations follow the number of 4 x 4 windows whose estimated
    horizontal demand before routing is at or above the supply (r = 0.96), and the
    slow seeds of release 1.4 carried more demand in columns 16 to 79 and rows 32 to 79,
    the rows of R34 to R70, while holding the same logic there (`runs/release-1.5.md`,
    Router time). The resets and the register bus are 4.9% of the arcs and took 17.7% of
    the extra routes of release 1.4's slowest seed. Release 1.5's seeds have 15 to 27
    such windows and 462,685 to 581,698 iterations, a range too narrow for the count to
    rank them (r = 0.28; 0.88 over all twelve seeds), and all ended within the hour, but
    another netlist can draw placements like release 1.4's seeds 2 and 3 (27 and 35
    windows). Three changes that the data
    supports have not been made: a registered copy of the register bus and resets for
    each channel, multiplier columns for channels 2 and 3 across R10, R34 and R58, and a
    congestion count on each seed's placement, known about 20 minutes into a run.
35. A range swap now waits for the copy of the new half into the horizontal tables, 4,998
    free clocks. On the CI raster that is four frames after the flip, and the top-level
    register commits wait for it with a bound of ceil(4998 / free clocks) + 3 frames,
    one frame more than the swap was seen to take. A faster copy would need a write in
    consecutive free clocks, which a DP16KD's read reset on the same port does not
    allow.
36. Seed 2 of the release 1.5 run misses sdram_clk at 114.47 MHz against 133.65. The
    placer split the SDRAM controller's engine along the top edge (its cells from column
    29 to 123 between the 10th and 90th percentiles, against 12 to 66 on the other three
    seeds), and the arbiter path from `initialized` through a writer's `port_done` and
    the arbiter's `seen_next` into a bank timer crosses 80 columns twice (7.44 ns of
    routing). Seeds 1, 3 and 4 meet it at 155.28 to 172.47 MHz. The arbiter's depth
    (known issue 2) and the controller's spread between the SDRAM pins at columns 85
    to 119 and the writers' row stores at columns 58 to 64 are both open.
37. The residual tables' and writer row stores' fixed sites are set through the BEL
    attribute before placement, and only the FIFO block RAMs' sites are read back from
    the routed netlist (`fifo_sites.txt`). The loop slack of every seed (+4.690 to
    +5.065 ns in the release 1.5 run) and the placement tables of seed 1
    (`doc/handoff_bram.rst`) show the tables on their sites, but no check of the flow
    fails a seed that has one elsewhere.
38. VERSION reads 0x00010300 in releases 1.4 and 1.5 as in 1.3, because neither adds a
    register or rule, so a host cannot tell the three images apart by it. Release 1.4
    differs from 1.3 in its behaviour after an sdram reset (IRQ_STATUS bit 8) and after a
    loss between two frames, and release 1.5 from 1.4 only in its layout.
39. The interface document does not say that an I2C byte without acknowledge ends the
    command with a stop and sets I2C_STATUS bit 1, which `host_i2c.sv` does. The resets
    table's proc row says the raster aligns at the next reference pulse, while a proc
    reset alone leaves the output counter running and the processing raster restarts at
    its next origin, which is the same only while the reference is steady.
40. `sdram_miss_interrupt` fails with the controller's own 200 us SDRAM power-up wait on
    both processing phases (`make -C tb init-wait` on the RTL of 5963be0, outside CI and
    the release), while the CI set runs it with a wait of 400 SDRAM clocks. IRQ_STATUS bit 8
    and SDRAM_MISSES read as in the CI set: bit 8 clear after power-up, the reset_n pulse
    and each sdram reset, and set by each of the two stalls. The case fails on the
    testbench's side, twice. Its read of IRQ_STATUS right after the write of 0x7FF finds
    bit 9 (reference realigned), because before the geometry registers are written every
    reference pulse of the reduced raster realigns the 1080p output counter, and the
    longer wait puts a pulse between the write and the read. The SDRAM model reports the
    refresh more than eight intervals behind ten times, in the reset and the 200 us wait
    of each re-initialization, because it counts refreshes from the last mode register
    load and does not know that the contents are lost while refresh stops, as the resets
    table of the specification says. Neither the case nor the model has been changed.
    The other top-level cases assume the SDRAM ready from the first frame, which the
    shortened wait gives: at the reduced raster 200 us is about eight frames, at 1080p
    1.2% of one. With the 200 us wait `co_timed` and `sdram_deadline_miss`, run once each,
    failed on their frame counts, SDRAM beat counts and pictures, not studied further.
