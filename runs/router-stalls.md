# Why router1 stalls on the full-size design

Router1 fails on this design in two different ways, and the status lines of its logs tell
them apart. In the first, nearly every arc of the first thousands of iterations is routed
with ripup and the count of arcs left does not move. This happened on run D seed 2, run E
seeds 1 and 3 and run F seed 2, and it is caused by a single net, the vout reset copy
`target_rst[1]`. In the second, the router makes steady progress but slows down as it
goes, and some seeds are stopped with tens of thousands of arcs left. That follows the
routing demand of the placement, which is highest along the multiplier row at Y58 on
every seed and highest of all on seed 1.

All runs below are nextpnr-ecp5 0.11.1 on the run F netlist (3c93636 through the
carry-chain pass) with the run F LPF, and the scripts are in `flow/analysis/`. Seeds 1
and 4 were placed again with `--placer static --no-route`. Seed 1 repeated run F's
placement exactly (every SA line and HPWL figure), and seed 4 matched it through SA
iteration 20, so we stopped our copy and took seed 4's placement from run F's routed
JSON. Seeds 2 and 3 were also read from run F's routed JSON, and `strip_routing.py`
made seed 2's JSON routable again. The machine ran other jobs at the same time (load
average about 29 on 15 cores), so seconds in this record compare only within one run.
Iteration counts can be compared between runs.

## The stall at the start

`router_progress.py` reads the status lines of every full-size log we have:

| Run and seed | Router1 iterations | Arcs left | Stall at the start | Outcome |
|---|---|---|---|---|
| D seed 2 | 6,000 | 271,233 | yes, whole run | stopped at 1,455 s |
| E seed 1 | 5,000 | 271,351 | yes, whole run | stopped at 1,061 s |
| E seed 3 | 5,000 | 271,458 | yes, whole run | stopped at 690 s |
| F seed 2 | 472,624 | 0 | yes, left it at iteration 9,000 after 1,328 s | routed in 3,008 s |
| every other seed of runs A to F | | | no | |

Run E seed 2 began the same way (752 of its first 1,000 arcs routed with ripup) but left
the stall within 2,000 iterations.

Run F seed 2 shows the pattern. No arc is gained in 7,000 iterations while a thousand
iterations take longer and longer:

```
Info:       1000 |      949         50 |  949    50 |    271729|      25.08      25.08|
Info:       5000 |     4880        119 |  993     7 |    271729|     289.65     625.17|
Info:       7000 |     6863        136 |  997     3 |    271729|     421.39    1244.71|
Info:       8000 |     7104        895 |  241   759 |    271016|      81.10    1325.81|
```

We routed run F seed 2's placement again with `--debug-router` for five minutes and
counted the routes with `ripup_tally.py`. The stall reproduced (271,729 arcs left after
3,000 iterations). Every one of the 3,824 routes was on `target_rst[1]`, and they were
only 4 of its 378 arcs, so the router kept rerouting the same four arcs:

```
  routed  share  distinct arcs of total  wires torn from own tree  net
    3824  100.0%       4 of 378                  83084  target_rst[1]
```

`target_rst[1]` is the vout reset as it leaves the one-stage copy
`channel[0].output_pins.rst`. Its 377 asynchronous reset (LSR) sinks are in the
reference timing (123), the output timing of each channel (40 each), the output pin
stages (20 or 21 each) and the host link's vout crossing (10). On seed 2 the copy sits at
X16/Y27 among the host link, and the four arcs end at the LSR pins of the four slices of
tile X121/Y78. Those slices hold output pin stages of channels 2 and 3, 105 columns and
51 rows away, and the routes to them take 6.45 to 7.35 ns (median 6.65 ns) against the
6.73 ns vout period. Router1 orders its queue by estimated delay times criticality, so
these arcs go first every time they are queued again. It routes each arc from the net's
source, and the bonus for following the net's own wires is scaled by one minus the arc's
criticality. These arcs get almost none (the debug log prints a bonus of 0.00 on all
3,823 finished routes), and each takes its own fastest path. The tile has only two LSR
wires for its four slices, and the four paths enter them and the wires before them
through different pips, so each route rips a wire of the net's own tree:

```
Routing arc 138 on net target_rst[1] (378 arcs total):
  final route delay:       6.93
  final route penalty:     0.11
    ripup wire X118/Y72/V06S0003
```

Router1 puts every arc that used a ripped wire back in the queue. Here that is one of
the other three arcs, which is routed next and rips the path again. Router1 also raises
the penalty of a wire each time it is ripped, and we take that to be what ended the loop
after 7,000 iterations on run F seed 2. On the other three seeds it had not ended when
they were stopped.

To confirm the cause, `net_on_global.py` moved the 377 LSR sinks of `target_rst[1]` behind
a DCCA of their own (X3/Y46/LDCC4) on the same placement, and we routed it with the same
seed and no debug output, next to a control run of the placement as it was. In the first
trial the new global took global 7, and nextpnr left proc_clk and host_clk without a
global, because only globals 0 to 7 reach fabric pins and the clock-only vout_clk and
sdram_shift_clk had taken globals 4 and 5. nextpnr walks the DCCAs in reverse name
order and gives each the lowest free global. For the second trial the two clock-only
buffers were renamed to sort first, and all ten globals were routed:

```
Info:     routing clock net $glbnet$reset$target_rst[1] using global 5
Info:     routing clock net $glbnet$proc_clk using global 6
Info:     routing clock net $glbnet$host_clk using global 7
Info:     routing clock net $glbnet$target_clk[1] using global 8
Info:     routing clock net $glbnet$sdram_shift_clk using global 9
```

The control kept run F's nine buffers, and as loaded nextpnr routed eight of them and
gave host_clk none, so host_clk was off the fabric and unrouted in the control.

| Seed 2 placement, router1 | Ripup in the first 1,000 | Left at iteration 3,000 | Left at iteration 26,000 | Left at iteration 200,000 | End |
|---|---|---|---|---|---|
| As placed (control) | 950 | 271,729 | | | still 271,729 at iteration 7,000 (1,815 s), stopped |
| Reset on global 7, proc_clk and host_clk without a global | 194 | 269,586 | 255,047 | 137,711 | stopped at iteration 270,000 with 90,897 left |
| Reset on global 5, all ten globals routed | 202 | 269,610 | 255,207 | 139,387 | routed at iteration 434,518 (1,380 s) |

With that one net off the fabric, the arc count fell from the first status line.

These three runs share a fault of the method. nextpnr gives the global nets their clock
constraints while packing, derived from the PLLs or copied from the pins, and a placed
JSON loaded with `--no-pack` has none, so the nine global nets were timed against
nextpnr's default of 12 MHz. The stall reproduced all the same, but none of these runs
gives a timing result, and neither do the debug runs of this record. We repeated the
control and the second trial with the constraints restored by an LPF of `FREQUENCY NET`
lines for the nine global nets:

| Seed 2 placement, clocks constrained | Ripup in the first 1,000 | Left at iteration 3,000 | End |
|---|---|---|---|
| As placed (control) | 950 | 271,729 | still 271,729 at iteration 7,000 (1,249 s), stopped |
| Reset on global 5, all ten globals routed | 202 | 269,508 | routed at iteration 456,603 (1,852 s) |

`timing_check.py` on the routed trial (the flow's check, with the nine constraints
restored) gives the figures below next to run F seed 2, which routed the same placement
without the edit. vout_clk now meets with room, because the reset arcs no longer run on
fabric. proc_clk is on a routed global this time. sdram_clk and vin0_clk miss, on paths
we did not read, so the check fails.

| Clock (MHz) | Constraint | Run F seed 2 | Seed 2, reset on a global |
|---|---|---|---|
| proc_clk | 74.25 | 81.51 (clock unrouted) | 82.03 |
| vout_clk | 148.5 | 132.49 | 180.21 |
| vin0_clk to vin3_clk | 148.5 | 146.6 to 182.0 | 146.22 to 177.05 |
| sdram_clk | 133.65 | 129.95 | 132.96 |
| host_clk | 100.0 | 130.11 | 134.66 |
| Hold violations reported by nextpnr, hold bound | | 0, +0.090 ns | 0, +0.027 ns |
| Recursion loop slack | | +3.513 ns | +3.456 ns |
| Global clock buffers routed | | 8 of 9 (nextpnr log) | 10 of 10 |

## Congestion

`congestion.py` estimates each tile's routing demand with RUDY. Every fabric net spreads
its half perimeter, scaled by the Steiner factor for its pin count, evenly over its
bounding box, and the sum is compared with the H01, H02 and H06 wires (and their
vertical twins) that start in the tile. That supply is 84 tile-lengths a tile in each
direction. On the routed seeds the script also counts the wires that were actually
bound, and over 4 x 4 tile windows the estimate follows them closely (correlation 0.89
to 0.92 horizontally and 0.93 to 0.95 vertically on seeds 2, 3 and 4).

| Run F seed | Router1 | Estimated wirelength (tile-lengths) | Peak window | Windows at or above 1.0 | at or above 1.2 | Bands at or above 1.0 |
|---|---|---|---|---|---|---|
| 3 | routed in 1,185 s | 849,633 | 1.14 | 7 | 0 | Y56, Y32 |
| 2 | routed in 3,008 s, 1,328 s of them in the stall | 866,412 | 1.40 | 17 | 9 | Y56 |
| 4 | routed in 3,036 s | 887,867 | 1.40 | 16 | 8 | Y56, Y32 |
| 1 | stopped after 3,843 s, 20,400 arcs left | 906,336 | 1.80 | 28 | 17 | Y56, Y80, Y20, Y60 |

Leaving out seed 2's stall, the seeds routed in the order of their demand, and seed 1,
which has not routed since run B, has the most congested placement of the four. On the
routed seeds 79 to 95% of the horizontal wires of the twelve hottest windows are bound.

The hot spot is the same on every seed. It is the band of windows from Y56 to Y59
between X28 and X91, around the multiplier row at Y58. On every seed all 52 multiplier
sites of that row are used, and the band holds the multiplier units of all four channels
(gamut expansion, linearize and tone expansion) next to base-layer logic. Its logic tiles
are only 53 to 56% full, against 75% over the die, so the demand comes from the nets to
and from the multipliers rather than from dense logic. The demand is horizontal (up to
1.8 times the supply, against at most 0.76 vertically), so these nets run along the row.
Each channel uses 36 multipliers, and every channel has some in all three rows. On seed
4 channel 2 has 9, 11 and 16 in rows Y10, Y34 and Y58, and channel 3 has 6, 13 and 17.
On seed 1 channel 3 has 27 of its 36 in row Y58.

Seed 1 adds a band at Y80 to Y83 around the block RAM row at Y82, filled with tone
expansion of channels 2 and 3, and two windows at the block RAM row at Y22. Seed 4's
map, eight tiles a character, Y0 at the top (`.` below 0.3, `-` 0.3, `+` 0.5, `*` 0.7,
`#` 0.9 and above):

```
  Y  0 .-------+------.
  Y  8 .----++++++++--.
  Y 16 .-++++--++++++--
  Y 24 -----+--++++++-.
  Y 32 .---++*****#*+-.
  Y 40 ---++*+******+-.
  Y 48 ---+++++*****+-.
  Y 56 .--+**#####*++-.
  Y 64 .--++++**++---..
  Y 72 ---++****+---..-
  Y 80 --++++++++---...
  Y 88 ..-------+--..-.
```

## The suspects

| Suspect | What we found |
|---|---|
| A clock not on the global network | proc_clk had no routing at all in run F. Its net in seed 4's routed JSON carries no wires, so router1 did not route it on fabric either, and it causes neither kind of stall. |
| The vout reset on fabric | `target_rst[1]` (377 LSR sinks across the die at 6.73 ns) causes the stall at the start, as shown above. |
| proc_rst and the other high-fanout resets | proc_rst (5,042 sinks, 4,944 of them LSR) spans the whole die and is 3.2% of the estimated wirelength, and sdram_rst (1,356) and host_rst (1,494) are 0.6% each. They are rerouted often (see below) but did not stall the router on their own. |
| The proc_registers channel enables | Four nets of 245 sinks, 0.09% of the estimated wirelength each. Not a hot spot. |
| The multiplier rows | The Y58 row is the hot spot on every seed, above. Y10 and Y34 are not. |
| The block RAM rows | Hot only on seed 1 (Y82, and two windows at Y22). |
| The carry-chain pass | 908 rewritten chain heads, about one per 4 x 4 window on average and none to four in the hot windows. Carry cells are 51 to 57% of the LUT cells in the Y58 band against 47% over the die, which follows from the arithmetic units placed there. Nothing points at the pass itself. |
| The constant nets | `$PACKER_VCC_NET` drives 2,797 pins, 2,384 of them the write enables of distributed RAM, from one LUT at the left edge, and takes 1.85% of the estimated wirelength. Not timing critical. |

Seed 1 was routed again from its placement with `--debug-router`, keeping only the route
and ripup lines (this run had the 12 MHz fault described above). Over its first 544,413
routes proc_rst took 40,729 (7.5%) for 3,324 of its arcs, about twelve routes an arc,
sdram_rst 7,428 and host_rst 2,761. Ripping one trunk wire of such a net queues every
arc behind it, so these nets cost far more routes than their share of the wirelength.
The tail varies. Of the 50,000 routes up to iteration 429,000 no net took more than
2.4%, and of those up to iteration 545,000 proc_rst took 10.7% and sdram_rst 2.5%. The
wires ripped in the latter lie in the lower middle of the die, 6 to 8% in each row of
windows from Y52 to Y75, with the busiest windows at X52 to X63 and Y64 to Y79.

## Fixes we would make

1. Give each vout unit (each channel's output unit and the reference timing) a reset
   copy of its own that the placer keeps beside it, so that no vout reset net with many
   sinks crosses the die within one clock. This is also the fix for the vout_clk misses
   on the same net. Moving the net onto a global removes the stall, and on seed 2 it
   took vout_clk to 180.21 MHz (above), but it takes one of the eight globals that reach
   fabric pins, and seven clocks already need them. It works only if vout_clk and
   sdram_shift_clk are routed on globals 8 to 15, which nextpnr 0.11.1 does only when
   their buffers sort first by name.
2. Treat proc_rst, sdram_rst and host_rst the same way, as per-unit copies, to cut the
   rerouting of their arcs.
3. Relieve the multiplier row at Y58. Every multiplier site there is used, so the
   multiplier units of all four channels meet in one band. A floorplan that gives each
   channel a column range across all three multiplier rows would keep its multiplier nets
   short and vertical. We did not try it.
4. In the flow, report a seed as stalled when three status lines in a row show no
   progress and more than 80% of arcs routed with ripup (the test of
   `router_progress.py`), so a stalled seed can be seen in its first minutes. We would
   not stop it there, because run F seed 2 left the stall and routed.
5. A placement can be judged before routing. `congestion.py` reads only the placement,
   and it ranked the four run F seeds in the order in which they routed. So does the
   placer's own wirelength at the end of SA (691,437, 705,631, 729,126 and 744,050 for
   seeds 3, 2, 4 and 1), which every log already prints.

Flow options did not help. The heap placer failed on the run F netlist with every
setting we tried (default, `--placer-heap-cell-placement-timeout 100000`, the same at 1,
and `--placer-heap-beta 0.7`), each time on the same flip-flop:

```
ERROR: Unable to find legal placement for cell 'channel[0].path.base_filter.u_horizontal.pending_address_TRELLIS_FF_Q_9' of type 'TRELLIS_FF' after 10001 attempts
```

Router1 has no option that changes how it orders or rips up arcs, and router2 diverged
on run B's netlist (`full-size-routed.md`).

## What was run and what was not

| Run | Result |
|---|---|
| Placement of seeds 1 and 4, `--placer static --no-route` | seed 1 placed as in run F (SA 1,414 s on the loaded machine), seed 4 stopped after SA iteration 20, identical to run F so far |
| Seed 2, `--debug-router`, 5 minutes | stall reproduced, 3,824 routes on four arcs |
| Seed 2, control | stall reproduced, with and without the clock constraints |
| Seed 2, `target_rst[1]` on a global | no stall, routed with and without the constraints, vout_clk 180.21 MHz, sdram_clk and vin0_clk miss |
| Seed 1, `--debug-router` with the route and ripup lines kept | 13,287 arcs left at iteration 544,000 (3,440 s), stopped unfinished (run F seed 1 had 20,400 left at 561,000) |
| `congestion.py` on seeds 1 to 4 | above |
| Heap placer, seed 1, four settings | no legal placement |

Not run: the RTL fixes above, a floorplan, router2 on this netlist, and any routing of
the 3cdc6cd run, whose seeds were still in SA refinement while this record was written. The supply figure
counts only the general H and V wires of a tile and leaves out the local H00 and V00
wires and the slice inputs, so a window above 1.0 is congested, not unroutable. The
debug runs were kept to the first minutes on seed 2 and to the route and ripup lines on
seed 1, and we did not look at which wires the four seed 2 arcs fought over beyond the
lines quoted.
