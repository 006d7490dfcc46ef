# Release 1.5 run

`make release` at 653e162, on a clean clone of that commit, ran from 11:26 to 14:53 UTC on
2026-12-25 and passed every stage. Release 1.5 is release 1.4 laid out again, with the same pins,
clocks, registers, VERSION and outputs: the timing-code decoder loads its line counts
and flags a vin clock after each line start, and the place-and-route fixes each
channel's four residual tables side by side and each SDRAM writer's row store under the
controller. The record that `tools/release/release.py` writes (`record.md` of the run's
build folder, not committed) gives these stages.

| Stage | Result | Time | Figures |
|---|---|---|---|
| ci (`make -j4 ci`) | passed | 48 min | top-level testbench 116 of 116 with `decoder_lock_edges` on both phases, planted faults of the CI set 4 of 4 |
| tb-full (`make -C tb full`) | passed | 37 min | 119 of 119; `latency_full_size` below |
| coverage (`make -C tb coverage`) | passed | 42 min | 95.4%, 3468 of 3635 RTL lines |
| netlist-smoke (`make -C sim netlist-smoke`) | passed | 31 min | `co_timed` passes on both divider slips, SAV 1964 and latency 1230 on each, as on the RTL |
| fourstate (`make -C sim fourstate`) | passed | 2 min | 59,672 port values judged, 33 outputs known after reset |
| faults (`make -C tools/faults anchors`, `full`, `equiv`) | passed | 78 min | 34 of 34 anchors; the 22 active rows all caught, each with the line that failed, F007 by `FAIL force_black: 3 failed checks, 5 errors` in 2,248 s (its baseline 2,326 s, inside the runner's 3,600 s); F011 and F018 proved equivalent, 10 rows equivalent on written arguments |
| seeds (`make -C flow seeds PNR_LIMIT=14400`) | passed | 65 min | seeds 1 (committed), 3 and 4 meet every clock and hold, 2 misses sdram_clk; verdict met, product's bar met |
| bitstream (`make -C flow bitstream SEED=1`) | passed | 0 min | 1,877,410 bytes (not committed) |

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
| 1 (committed) | PASS | +9.3% (proc_clk) | +4.690 ns | +0.027 ns | 12 of 12 |
| 2 | FAIL, nextpnr exit status 1 | -14.4% (sdram_clk) | +5.065 ns | +0.027 ns | 12 of 12 |
| 3 | PASS | +10.0% (vout_clk) | +4.972 ns | +0.041 ns | 12 of 12 |
| 4 | PASS | +12.4% (vin0_clk) | +4.896 ns | +0.027 ns | 12 of 12 |

Committed seed passes, 2 of 3 other seeds pass: met
Committed seed and two others: met
```

| Figure | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| proc_clk (MHz) | 74.25 | 81.12 | 90.28 | 86.14 | 85.56 |
| sdram_clk | 133.65 | 155.28 | **114.47** | 172.47 | 165.04 |
| vin0_clk | 148.5 | 163.53 | 226.71 | 219.39 | 166.97 |
| vin1_clk | 148.5 | 203.67 | 234.19 | 233.05 | 204.08 |
| vin2_clk | 148.5 | 178.38 | 216.12 | 205.25 | 183.25 |
| vin3_clk | 148.5 | 192.05 | 218.29 | 239.58 | 228.62 |
| vout_clk | 148.5 | 171.38 | 161.68 | 163.35 | 181.36 |
| host_clk | 100.0 | 112.18 | 120.09 | 111.73 | 123.24 |
| Hold violations reported by nextpnr | | 0 | 0 | 0 | 0 |
| Hold bound, assumed skew (ns) | | +0.027 | +0.027 | +0.041 | +0.027 |
| Recursion loop slack (ns) | | +4.690 | +5.065 | +4.972 | +4.896 |
| Crossings within their bounds | | 27 of 27 | 27 of 27 | 27 of 27 | 27 of 27 |
| FIFO block RAMs in their regions, judged by the stage | | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| nextpnr exit status | | 0 | 1 | 0 | 0 |
| SA placement (s) | | 566 | 591 | 519 | 652 |
| Routing, router1 (s) | | 2,184 | 1,230 | 2,062 | 2,038 |
| Router iterations | | 581,698 | 462,685 | 565,483 | 572,787 |
| nextpnr ended, minutes after the pack | | 54 | 38 | 53 | 53 |
| Windows at or above 1.0 before routing (`congestion.py`) | | 22 | 18 | 27 | 15 |
| R58 multipliers, channels 0/1/2/3 | | 2/13/13/24 | 6/6/16/24 | 5/4/14/29 | 9/6/13/24 |

Placement and router times are the release's own, on a machine loaded with its other
stages. nextpnr exits with 1 on a missed clock.

Seeds 1, 3 and 4 meet every clock and hold with every crossing bounded, so both the
requirements' verdict (the committed seed and one other) and the product's bar (the
committed seed and two others) are met. Every seed keeps more than +4.6 ns of loop
slack, and every seed ended within the flow's hour. Seed 2 misses sdram_clk at 114.47
MHz on the SDRAM arbiter: the placer split the controller's engine along the top edge
(its cells from column 29 to 123 at the 10th and 90th percentiles, against 12 to 66 on
the other seeds), and the path crosses 80 columns twice.

```
clk-to-q 0.40  sdram.engine.initialized...TRELLIS_FF_Q.Q (120,3)
routing  3.22  -> (40,3) channel[3].path.base_filter.u_writer.port_done...LUT4_Z.C
logic    0.18, routing 0.33, logic 0.18  sdram.engine.arbiter.seen_next...
routing  3.27  sdram.engine.debt_next... (40,3) -> (112,3)
... three LUT levels at (112,3) into sdram.engine.bank_timer[2].rp.load ... .DI, 8.74 ns
1.29 ns logic, 7.44 ns routing
```

The committed seed's report lines:

```
Info: Max frequency for clock               '$glbnet$proc_clk': 81.12 MHz (PASS at 74.25 MHz)
Info: SA placement time 565.78s
Info: Router1 time 2184.45s
Hold bound: worst +0.027 ns at channel[3].path.linear.u_red_products.mem.0.0.ADB4 (proc_clk), global skew 0.300 ns, PLL output skew 0.200 ns
Recursion loop slack: +4.690 ns (arrival 8.329 ns at channel[1].path.base_filter.u_horizontal.u_tables.phi_table_coarse.0.0.ADB8, period 13.468 ns, setup 0.449 ns)
FIFO block RAMs in their regions: 12 of 12
```

The pins and clocks are those of release 1.4: `git diff 5963be0 653e162 --
pins/pins.csv flow/clocks.csv` prints nothing.

![placement of seed 1](release-1.5-seed1.png)

Seed 1's placement, coloured as in the earlier records. `doc/handoff.rst` (Floorplan)
describes it, `doc/handoff_placement.rst` lists each unit's position and
`doc/handoff_bram.rst` each block RAM's site.

## The mends

Release 1.4 met the requirements' verdict (the committed seed and one other), but lost
three figures of the product's bar: vin3_clk on seeds 2 and 3, the loop's +1 ns on seed
4, and routing within the flow's hour on seeds 2 to 4. The causes and their mends, each
in every channel:

| Cause at release 1.4 | Mend | Commits |
|---|---|---|
| The timing-code decoder's `acquire`, two LUT levels behind the code flags, drove `new_line` into the clock enables of the line counts and flags, and the synchronous reset of `out_position`, so vin paths of four levels spread along the left edge | `new_line`, `v_next` and `frame_start` registered, the frame and active line-count loads registered, and `out_position` and `out_locked` restarted by any SAV met while unlocked; every pair, frame flag and lock keeps its clock, `line_toggle` leaves one vin clock later | fae841f, 186f13d |
| The four residual tables of each channel's LOG16 loop were spread over two or three block RAM rows (seed 4: 13.0 ns arrival, +0.017 ns) | each channel's four tables fixed side by side in one block RAM tile group of R22 or R46 (`loop` regions) | 71de1ec |
| Found in the trial below: with the tables fixed, the SDRAM writer's row store, read in the SDRAM clock straight from the block RAM output, landed in R70 or R82 and missed sdram_clk | each writer's row store fixed in R22 under the controller (`writer` regions) | 4c1e685 |

The first release run at 4c1e685 was stopped 35 minutes in, when its ci stage failed
in `placement-check`: `flow/analysis/unit_placement.py` refused the new kinds of
`regions.csv`. c0e06d4 reads and skips them, and the run at 653e162 followed. The
commits after 653e162 add the router-time scripts (`flow/analysis/routing_study/`),
mend `unit_placement.py` for logic that yosys shares between channels (it stopped on
this run's seed 1) and the `debug-route` target, both outside CI and the release, and
change documents and records.

## Trial before the release

`make -C flow seeds PNR_LIMIT=14400` ran on the netlist of fae841f with the residual
tables fixed (71de1ec), from 09:14 to 10:26 UTC, beside testbench builds. The loop slack
rose on every seed and vin3_clk met on three of four, but two seeds missed sdram_clk on
the writer's row store and seed 3 missed vin3_clk on a path that still went through
`acquire`.

| Seed | Result | vin3_clk (MHz) | sdram_clk (MHz) | Loop slack (ns) | Router1 (s) | Iterations |
|---|---|---|---|---|---|---|
| 1 | sdram_clk missed | 194.06 | 129.27 | +4.941 | 3,072 | 605,827 |
| 2 | sdram_clk missed | 187.62 | 132.70 | +4.603 | 1,653 | 488,982 |
| 3 | vin3_clk missed | 142.78 | 136.05 | +4.659 | 3,033 | 640,377 |
| 4 | passed | 165.29 | 161.71 | +5.079 | 2,566 | 586,761 |

The failing paths:

```
seed 2, sdram_clk: clk-to-q 4.26 channel[2].path.base_filter.u_writer.row_store.0.0.DOB4
                   routing  3.27 store_data[4] (58,70) -> (49,17) xfer_rdata_TRELLIS_FF_Q_4.M
seed 1, sdram_clk: clk-to-q 4.26 channel[1].path.base_filter.u_writer.row_store.0.0.DOB7
                   routing  3.47 store_data[7] (37,82) -> (34,23)
seed 3, vin3_clk:  preamble register -> acquire (4,51) -> routing 4.38 ns -> (75,20)
                   channel[3].path.video_in.decode.out_position_TRELLIS_FF_Q.LSR, 7.00 ns in all
```

The `out_position` bit of seed 3 has a single reader at (2,52), yet the placer put it 73
columns away. Its synchronous reset was `acquire`, a control set of its own. 186f13d
takes `acquire` off it, and 4c1e685 fixes the row stores.

## The decoder change in the top-level testbench

`decoder_lock_edges` (with `decoder_lock_edges_phase1`, `tb/README.md`) restarts inputs
1 and 2 so that the decoder's third SAV falls on the first active line of a frame and on
the line after it, checks the frame flag and pairs where the FIFO takes them, the first
picture at the pins, the accept window's lower edge and the latency on both processing
phases. It ran on the RTL before the decoder change (aa1dace) and after its first step
(fae841f), both phases, with the same figures:

| Run | aa1dace | fae841f |
|---|---|---|
| decoder_lock_edges, both phases | passed: SAV 1964, latency 1230; input 1 locked on line 4 of frame 8 and flagged that line's first pair, input 2 locked on line 5 and flagged line 4 of frame 9 after 480 pairs; 512 pairs between flags; fills 96 and 95 at the window's edge | the same |
| accept_window_edges | passed: co-timed fill 224, fills 96 and 95 at eight frame starts | the same |
| accept_window_upper_edge | passed: fills 880 and 881 | the same |
| co_timed, co_timed_phase1 | passed: SAV 1964, latency 1230 | the same |
| decoder_lock_edges_must_fail | fails all 18 checks | the same |

On the RTL of the release (186f13d's decoder) the cases ran in the release's ci stage
(below). A random comparison of the decoder against that of aa1dace, 6,000 runs of
random rasters with odd and even line lengths, flipped code bits, correction and
flywheel settings and resets (18.1 million clocks, 5,833 locks), found every output
equal on every clock, with `line_toggle` one clock later. It was run once by hand and
is not part of the tree.

## Router time

The router time of a seed follows how much wiring its placement leaves in the middle of
the die, and this is a chance result of the placer, not something that the release 1.4
netlist changed. The study below used the release 1.4 seed folders (run at 5963be0) and
the scripts of `flow/analysis/routing_study/`, and routed seed 3 again with
`--debug-router`.

Every seed places the same logic in the middle of the die (columns 16 to 79, rows 32 to
79, which hold R34, R46, R58 and R70: 16,187 to 16,330 LUTs), but on seeds 2 and 3 its
nets are longer. The number of 4 x 4 windows whose estimated horizontal demand
(`congestion.py`, before routing) is at or above the supply puts the four seeds in the
order of their router iterations, and so do the windows at or above 0.8.

| Release 1.4 seed | Iterations | Arcs routed again | Windows at or above 1.0 | At or above 0.8 | Middle H demand | Router1 (s) |
|---|---|---|---|---|---|---|
| 1 | 493,011 | 223,115 | 16 | 52 | 0.645 | 1,593 |
| 4 | 636,177 | 366,359 | 23 | 94 | 0.708 | 3,324 |
| 2 | 702,338 | 432,394 | 27 | 95 | 0.717 | 4,491 |
| 3 | 786,266 | 516,355 | 35 | 127 | 0.802 | 6,060 |

The same order holds for the four seeds of release 1.1 (windows at or above 1.0
against iterations, r = 0.98 on release 1.4 and 0.96 over the eight seeds). The
placer's own wirelength ranks them less well (r = 0.80), and the channel 2 and 3
multipliers in R58 not at all (r = 0.10). The slow seeds fall behind from the first
100,000 iterations, and every tail is short (the last 10,000 arcs take 4% to 6% of the
router time), so the constant-net tail of release 1.1 is gone.

In the debug run of seed 3 (7,626 s of router1, every status line equal to the
release's), windows with a horizontal demand of 0.6 or more are 41% of the die and take
83% of the ripped horizontal wires. The rips are spread over columns 16 to 79 (83%),
with rows 56 to 59 (8.2%) only a little ahead of rows 44 to 47 (8.1%). Four fifths of
the arcs routed again are datapath arcs of every channel. The resets (`proc_rst` and the
unit resets, 7.50 routes per arc) and the register bus (`proc_registers`, 6.26) are 4.9%
of the arcs and 17.7% of the extra routes. The residual tables' nets take 0.1% and the
decoders' 0.9%, so neither mend of this release was expected to shorten routing.

On the four seeds of this run the same count, from `congestion.py` on each seed's
`placement.txt` (converted with `placed_json.py`), is 22, 18, 27 and 15 windows at or
above 1.0, with 462,685 to 581,698 iterations. Over so narrow a range it does not rank
the seeds (r = 0.28; 0.88 over all twelve seeds of releases 1.1, 1.4 and 1.5), and every
seed routed within 2,184 s and ended within the hour. The mends of this release did not
target router time, so that this run meets release 1.3's figure is the placement's
draw; the flow still has nothing that bounds it.

The release 1.3 logs are gone, so its window counts are not known. The data supports
three changes, none of them made here: a registered copy of the register bus and reset
per channel, multiplier columns for channels 2 and 3 across R10, R34 and R58, and a
congestion count on `placement.txt` about 20 minutes into each seed, which would show
the seeds that will run past the hour.

## Model

The model and its inputs (`model/`, `formal/`, `rtl/tables/`, `tests/cases/`) are
those of 5963be0, so the model figures of release 1.4, which are those of release 1.3,
stand: no error in either Murphi model, 48 reduced cases every target met, 74 of 74
register corners met, 648 sweep ramps 0 missed, 302 held-out cases with the 2 listed
misses, 7 full-size cases every target met. They were not run again.

## Before and after

Before is release 1.4 (`release-1.4.md`, 5963be0), whose own before was release 1.3.

| Figure | Release 1.3 (947b1e1) | Release 1.4 (5963be0) | Release 1.5 (653e162) |
|---|---|---|---|
| Seeds meeting every clock and hold | 4 of 4 | 2 of 4 (1 and 4) | 3 of 4 (1, 3 and 4) |
| Lowest vin3_clk (MHz) | passed on all four | 127.23 | 192.05 |
| Lowest sdram_clk (MHz) | passed on all four | 143.62 | 114.47 (seed 2) |
| Recursion loop slack (ns) | +1.414 to +3.020 | +0.017 to +1.999 | +4.690 to +5.065 |
| Router1 (s) | 1,453 to 3,170 | 1,593 to 6,060 | 1,230 to 2,184 |
| Seeds ended within the flow's hour | 3 of 4 | 1 of 4 | 4 of 4 |
| LUT sites, flip-flops | 63,092, 60,210 | 63,068, 60,212 | 63,062, 60,232 |
| Top-level CI set | 108 of 108 | 112 of 112 | 116 of 116 |

## Not checked, and what stays open

- Seed 2 misses sdram_clk on the SDRAM arbiter, whose cells the placer split along the
  top edge (README known issues 2 and 36). The product's bar is met by seeds 1, 3 and 4.
- The residual tables' and row stores' fixed sites are not read back from the routed
  netlist; only the FIFO block RAMs' are (README known issue 37).
- Router time was not mended at its cause: the release's seeds route within the hour,
  but nothing in the flow bounds the congestion of the middle of the die (README known
  issues 1 and 34).
- The random comparison of the decoder against aa1dace's was run once by hand on the
  decoder alone and is not part of the tree; the top-level cases of the decoder change
  are in CI.
- VERSION still reads 0x00010300 (README known issue 38).
