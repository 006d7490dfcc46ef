# Router congestion of the release 1.1 netlist

Router1 routes all four seeds of the release 1.1 netlist when it is given the time, and
every seed then meets every clock and hold. Seeds 1 and 4, which the release 1.1 run
stopped by hand after 2,845 and 2,600 s of routing, finished here in 3,124 and 3,843 s.
Neither had stalled. They have the two most congested placements, with 27 and 37 windows
whose estimated horizontal demand is at or above the supply, against 19 and 20 on seeds
2 and 3, most of them in tile rows 56 to 63 around the multiplier row R58 (tile row 58,
one of the three rows of 52 multiplier sites). Seed 4 needs the most
iterations (858,942), and its last 10,000 arcs fight over the wires of rows 48 to 63
between the gamut expansion, tone expansion and linearize nets of the channels. Seed 1
spends 1,508 s, half of its routing, on its last 4,514 arcs, and there the rips come
mostly from the constant net `$PACKER_VCC_NET`. That net drives 2,912 distributed RAM
write enables (WRE, on the slices' LSR1 wires) and 416 other pins from one LUT at
X124/Y41, and it also leads the last few thousand iterations of seed 2, whose tail is
five times shorter.

Router1 has no overused wires. It never lets two nets share a wire: an arc that needs a
wire of another net rips it up, and the arcs behind that wire go back into the queue. The
fifth figure of its status lines is the length of that queue, the arcs left. The "348
wires overused" (seed 1) and "14,493 wires overused" (seed 4) of the release 1.1 record
are these arc counts, and that record now says so. What stays contested over the
iterations is read here from the wires that the router rips up.

## What was run

The netlist was built with `make -C flow pack` in a clean worktree at b9b28b2 (67,351 LUT
sites, 144 MULT18X18D). Seeds 1 to 4 ran side by side with the flow's nextpnr command
line (static placer, router1, the LPF of `pins/pins.csv`) and a limit of 9,000 s, plus a
`--pre-route` script that only writes the cell positions (`analysis/placement_dump.py`,
now part of `pnr`). The machine ran other jobs too, with a load of 15 to 20 on 15 cores.
Every SA line of the four placements is that of the release 1.1 run, and seeds 2 and 3
gave its figures to the picosecond, so these are the release 1.1 placements and routes.

`make -C flow/analysis debug-route SEED=n` then ran seeds 1, 2 and 4 again with
`--debug-router`, keeping only the route, ripup and status lines. Their status lines
match the flow's runs line for line, so each ripup belongs to the same iteration of the
flow's run. Debug output makes routing about 10% slower (seed 1: 3,420 s against 3,124 s).
`ripup_map.py` (`make -C flow/analysis ripup-map`) counts the ripped wires by tile and
phase, and by the unit of the net being routed, from the net's name. `mult_rows.py`
(`make -C flow/analysis mult-rows`) counts the multipliers per row and channel from the
positions that `pnr` writes before routing, and `placed_json.py` gives `congestion.py`
the same positions in a JSON.

## Seeds

| Seed | SA placement (s) | Router1 (s) | Iterations | Arcs at the start | Last 10,000 arcs (s) | Slowest 1,000 iterations (s) | Longest time without a new lowest count (s) |
|---|---|---|---|---|---|---|---|
| 1 | 405 | 3,124 | 672,009 | 289,821 | 1,705 | 190 | 190 |
| 2 | 429 | 1,143 | 523,648 | 289,656 | 236 | 52 | 72 |
| 3 | 505 | 1,544 | 646,292 | 289,800 | 241 | 32 | 32 |
| 4 | 563 | 3,843 | 858,942 | 289,806 | 1,278 | 79 | 105 |

Every seed fills all 52 sites of R58. The estimate is `congestion.py` (RUDY) on the
placement, in 4 x 4 tile windows against the H and V wires of a tile.

| Seed | R58 multipliers of channels 0/1/2/3 | R10 and R34 (upper half) of channels 0/1/2/3 | Estimated wirelength | Windows at or above 1.0 | Peak window | Rows of those windows |
|---|---|---|---|---|---|---|
| 1 | 1 / 6 / 21 / 24 | 35 / 30 / 15 / 12 | 951,154 | 27 | 1.86 at X64/Y56 | Y56 22, Y8 3, Y36 2 |
| 2 | 1 / 11 / 16 / 24 | 35 / 25 / 20 / 12 | 901,247 | 19 | 1.63 at X52/Y56 | Y56 19 |
| 3 | 9 / 7 / 18 / 18 | 27 / 29 / 18 / 18 | 943,418 | 20 | 1.25 at X68/Y32 | Y56 14, Y32 6 |
| 4 | 7 / 4 / 19 / 22 | 29 / 32 / 17 / 14 | 1,003,472 | 37 | 1.58 at X60/Y56 | Y56 16, Y60 12, Y36 6, Y68 3 |

The seeds routed in the order of their windows at or above 1.0 (19, 20, 27 and 37). The
hot windows are horizontal (demand up to 1.86 times the supply, against at most 0.78
vertically), and after routing 85 to 97% of the horizontal wires of the twelve hottest
windows of each seed are bound. Channels 2 and 3 put 36 to 45 of their 72 multipliers
into R58 on every seed, so the multiplier nets of both channels run along the same row. Seed 3, the only seed with fewer than 40
channel 2 and 3 multipliers in R58, has the lowest peak.

## The tail of seed 1

Rips of the debug copy of seed 1, by phase of 10,000 iterations (R58 is rows 56 to 60):

| Iterations | Arcs left at the end | Router time at the end (s) | Ripped wires | Rows with most rips | Nets whose routes rip most |
|---|---|---|---|---|---|
| 0 to 10,000 | 286,304 | 25 | 8,708 | R58 76% | channel 3 gamut expansion 76% |
| 300,000 to 310,000 | 109,650 | 562 | 2,582 | Y24 to Y31 10%, Y48 to Y55 10% | host 12%, channel 2 gamut expansion 10% |
| 600,000 to 610,000 | 9,877 | 1,640 | 3,752 | R58 14%, Y48 to Y55 9% | `$PACKER_VCC_NET` 7%, proc_registers 7% |
| 640,000 to 650,000 | 2,165 | 1,988 | 4,933 | R58 13%, Y48 to Y55 11% | `$PACKER_VCC_NET` 27% |
| 650,000 to 660,000 | 1,182 | 2,275 | 5,256 | R58 12%, Y48 to Y55 8% | `$PACKER_VCC_NET` 24% |
| 660,000 to 670,000 | 148 | 3,202 | 5,880 | R58 15%, R10 10% | `$PACKER_VCC_NET` 42% |
| 670,000 to 672,009 | 0 | 3,420 | 1,164 | R58 17%, Y56 to Y63 12% | `$PACKER_VCC_NET` 32% |

The last 32,009 iterations took 48% of the router time of the flow's run (from 1,616 s
to 3,124 s). In them the constant net took 22% of all routes, `$PACKER_GND_NET` 2% and the
four `channel_rst` nets 3.4%:

```
Nets routed most often over the last 2 phases
    7023  21.9%  $PACKER_VCC_NET
     604   1.9%  $PACKER_GND_NET
     512   1.6%  channel_rst[2]
     313   1.0%  channel_rst[1]
     285   0.9%  proc_rst
Wires ripped most often over the last 2 phases
       6  X40/Y56/LSR1
       6  X51/Y54/LSR1
       6  X26/Y66/LSR1
```

A thousand iterations took up to 190 s in this tail, against 1 to 3 s at the start. The
constant net's routes start at X124/Y41 and cross up to 120 columns, and a rip of one of
its trunk wires queues every arc behind it, which we take to be why these iterations are
so slow. The rips of the tail lie in the left and middle of the die, in the R58 band, in
rows 60 to 70 and along R10:

![rips of seed 1, iterations 640,000 to 672,009](router-congestion-1.1-seed1.png)

Ripped wires per tile of seed 1's last 32,009 iterations (17,233 rips, at most 34 in one
tile), darker for more, with the multiplier rows in blue and the block RAM rows in green.
X0 is at the left and Y0 at the top. It was drawn by
`make -C flow/analysis ripup-map SEED=1 PHASE=20000`.

The same count for the ends of seeds 2 and 4:

| Seed | Iterations | Arcs left at the end | Ripped wires | Rows with most rips | Nets whose routes rip most |
|---|---|---|---|---|---|
| 2 | 500,000 to 510,000 | 6,980 | 2,739 | R58 16%, Y24 to Y31 12% | host 14%, `$PACKER_VCC_NET` 12% |
| 2 | 510,000 to 520,000 | 960 | 2,761 | R58 20%, Y48 to Y55 13% | `$PACKER_VCC_NET` 34% |
| 2 | 520,000 to 523,648 | 0 | 1,741 | R58 18%, Y72 to Y79 17% | `$PACKER_VCC_NET` 45% |
| 4 | 780,000 to 790,000 | 8,020 | 5,660 | Y48 to Y55 17%, R58 15% | channel 3 gamut expansion 9%, channel 0 tone expansion 7% |
| 4 | 800,000 to 810,000 | 5,769 | 5,469 | R58 19%, Y56 to Y63 10% | channel 0 tone expansion 10%, channel 3 gamut expansion 7% |
| 4 | 830,000 to 840,000 | 2,007 | 5,557 | Y48 to Y55 16%, R58 13% | `$PACKER_VCC_NET` 12%, channel 0 tone expansion 8% |
| 4 | 850,000 to 858,942 | 0 | 4,627 | R58 17%, Y48 to Y55 15% | `$PACKER_VCC_NET` 31% |

On seed 2 the constant net also leads the last phases (20% of the routes of its last
13,649 iterations), but they took 225 s of the flow's run. On seed 4 the rips stay with the channel nets in
and above the R58 band until about 2,000 arcs are left, and only its last 8,943
iterations are led by the constant net (31% of the rips).

## Timing of the four seeds

`timing_check.py` on each routed seed (`timing.txt`):

| Clock (MHz) | Constraint | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| proc_clk | 74.25 | 88.00 | 88.19 | 91.59 | 78.01 |
| vout_clk | 148.5 | 158.60 | 178.86 | 189.93 | 166.50 |
| vin0_clk | 148.5 | 178.95 | 213.08 | 151.70 | 197.16 |
| vin1_clk | 148.5 | 201.17 | 218.96 | 189.11 | 200.84 |
| vin2_clk | 148.5 | 173.76 | 213.27 | 167.28 | 179.44 |
| vin3_clk | 148.5 | 184.40 | 189.50 | 177.87 | 188.57 |
| sdram_clk | 133.65 | 157.46 | 152.74 | 150.22 | 145.73 |
| host_clk | 100.0 | 125.88 | 120.38 | 120.74 | 122.61 |
| Recursion loop slack | | +3.692 ns | +2.982 ns | +4.075 ns | +0.374 ns |
| Hold bound, hold violations | | +0.027 ns, 0 | +0.027 ns, 0 | +0.027 ns, 0 | +0.027 ns, 0 |
| Crossings within their bounds, globals routed | | 27 of 27, 9 of 9 | 27 of 27, 9 of 9 | 27 of 27, 9 of 9 | 27 of 27, 9 of 9 |

```
Info: Router1 time 3124.45s
Info: Max frequency for clock               '$glbnet$proc_clk': 88.00 MHz (PASS at 74.25 MHz)
Recursion loop slack: +3.692 ns (arrival 9.327 ns at channel[0].path.base_filter.u_horizontal.u_causal.gen_half[0].phi_table.0.0.ADB11, period 13.468 ns, setup 0.449 ns)
Info: Router1 time 3842.59s
Info: Max frequency for clock               '$glbnet$proc_clk': 78.01 MHz (PASS at 74.25 MHz)
Recursion loop slack: +0.374 ns (arrival 12.645 ns at channel[1].path.base_filter.u_horizontal.u_causal.gen_half[1].phi_table.0.0.ADB13, period 13.468 ns, setup 0.449 ns)
```

`summarize_seeds.py` reads "Committed seed passes, 3 of 3 other seeds pass: met". Seed 4
has the smallest margins of the four (proc_clk +5.1%, loop +0.374 ns).

## Stopping a stalled router

The flow now ends a router that reaches no new lowest count of arcs left for 1,800 s of
routing, and records the seed as stalled (`flow/README.md`, Stalled router runs). No
converging log on hand goes longer than 190 s without a new lowest count, and the run F
seed 2 start stall, which routed afterwards, held its count for 1,300 s.

| | Before | After |
|---|---|---|
| Seeds 1 and 4 of the release 1.1 netlist | stopped by hand, recorded as "stopped with 348 (14,493) wires overused" | route in 3,124 and 3,843 s, longest time without a new low 190 and 105 s, not stopped |
| A router stalled at the start (runs D and E) | runs to `PNR_LIMIT`, four hours in a release | stopped after 1,800 s, `stall.txt` and the seeds table give its iteration and arcs left |
| ci reason line of the release 1.1 record | `FAIL crossing[0].u_cdc.response_cut drives LUT4 ...` (a planted check's expected failure) | `` `make -C flow floorplan-check` failed (Makefile:108, Error 1) `` |

Two runs of seed 2 through the changed `pnr` target checked the watcher on nextpnr
itself. `make -C flow pnr SEED=2 PNR_LIMIT=9000` (limit 1,800 s) routed and gave seed 2's
figures again (proc_clk 88.19 MHz, loop slack +2.982 ns, PASS). With `STALL_LIMIT=60`,
below the 72 s that seed 2 goes without a new lowest count near its end, the watcher
stopped nextpnr as it must, and the seed failed with status 3 and this `stall.txt`:

```
STALLED at iteration 520000 with 960 arcs left, the lowest count 960 was reached at iteration 520000 (1067 s of routing), stopped at 1127 s, limit 60 s
```

`summarize_seeds.py` then lists it as "FAIL, router stalled at iteration 520,000 with 960
arcs left, no new lowest count for 60 s", and `release.py --parse seeds` fails the stage
on "seed 2 stalled in the router".

## Fixes we would make

1. Give the distributed RAM write enables a constant of their own near each RAM group,
   for example a LUT per unit, so that the 2,912 WRE arcs no longer come from one cell
   at the right edge. This is an RTL or synthesis change and was not tried.
2. Keep the multipliers of channels 2 and 3 out of one row. A floorplan that gives each
   channel a column range across all three multiplier rows, as proposed in
   `router-stalls.md`, would spread the R58 demand. The floorplan bands are still not
   applied in any run.
3. Per-unit copies of `channel_rst`, `proc_rst` and the other high-fanout resets, as in
   `router-stalls.md`.

## What failed or went unchecked

- The debug copies were run for seeds 1, 2 and 4. Seed 3, the fastest, was not.
- The stall rule has not stopped a real stalled full-size run, because no start-stall log
  is left and none of these seeds stalled. It was checked on recorded converging logs,
  made-up stalled logs and stand-in routers (`make -C flow stall-test`), and on real
  runs of seed 2 as above.
- Wire supply counts only the H01, H02 and H06 wires and their vertical twins, as in
  `router-stalls.md`. The LSR wires on which the tail fights are not in the estimate.
- Units are read from net names, so a net named after a cell of another unit is counted
  there, and `$PACKER_VCC_NET` and the resets have no unit.
- `make release` was not run.
