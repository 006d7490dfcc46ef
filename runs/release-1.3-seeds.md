# Seeds before release 1.3

Runs of `make -C flow seeds` on 2026-12-23 and 24 that fixed the committed seed of
release 1.3, and the routing attempts that came before. Every run used nextpnr-ecp5
0.11.1 with the static placer and router1, each seed on one core. The machine ran up to
sixteen nextpnr processes beside Verilator builds (load average 8 to 20 on 15 cores), so
seconds compare only roughly between runs. Timing figures do not depend on the load: a
netlist and a seed give the same placement and routes whenever they run.

## Attempt 1: FIFO regions on the ramp-fix RTL (eb37703)

The flow as committed at eb37703: the RTL of the LOG16 horizontal residual, and the
input FIFOs' block RAMs held by region (`FLOORPLAN_KINDS=fifo`). The pack had 62,643
TRELLIS_COMB (74%), 59,982 TRELLIS_FF, 205 DP16KD and 144 MULT18X18D.

| Seed | Result | Router1 | proc_clk | vin0 / vin1 / vin2 / vin3 (MHz) | Loop slack | FIFO block RAMs in region |
|---|---|---|---|---|---|---|
| 1 | FAIL, proc_clk | 2,566 s | 70.78 MHz | 187.79 / 217.58 / 201.73 / 215.15 | +2.116 ns | 10 of 12 |
| 2 (committed) | PASS | 1,732 s | 80.93 MHz | 196.31 / 209.51 / 155.69 / 181.23 | +0.836 ns | 11 of 12 |
| 3 | PASS | 1,068 s | 83.51 MHz | 176.21 / 176.93 / 179.89 / 175.44 | +1.886 ns | 10 of 12 |
| 4 | FAIL, proc_clk and vin3_clk | 1,463 s | 68.57 MHz | 172.71 / 224.01 / 186.85 / **129.68** | +2.810 ns | 10 of 12 |

Every seed finished within the flow's hour, against two of four without the regions at
a1af707 (`ramp-fix-seeds.md`). The hold bound was +0.027 ns on every seed and R58 was
full on every seed, with 19 to 28 of its multipliers from channel 3.

Seeds 1 and 4 missed proc_clk on the same path of the base layer's copy engine. A pair
on the channel bus, which linearize drives through three LUTs, reached the vertical
table's address through the engine's free-clock decision and its move to the next
entry, because the read address was the next clock's index:

    routing  3.31  7.13  Net channel[1].path.linear_bus[156] (89,32) -> (28,18)
    logic    0.18  7.31  Source channel[1].path.base_filter.u_copy.slot_LUT4_Z.F
    ...
    logic    0.18  8.86  Source channel[1].path.base_filter.u_copy.move_LUT4_Z.F
    ...
    routing  3.01 13.93  Net channel[1].path.base_filter.u_vertical.port_address[9] (22,33) -> (22,82)
    setup    0.20 14.13  Source channel[1].path.base_filter.u_vertical.vertical_table.0.1.ADA11
    Info: 2.04 ns logic, 12.09 ns routing

Seed 4 also missed vin3_clk, from channel 3's vin register request flops, which the
placer left at (54,47) between the crossing and the input, through the control write's
decode into the enables of the decoder's settings at (3,42):

    routing  3.86  4.26  Net channel[3].path.video_in.registers.request_offset[7] (54,47) -> (2,16)
    ...
    setup    0.00  7.71  Source channel[3].path.video_in.decode.preamble_LUT4_C_D_TRELLIS_FF_Q_CE_TRELLIS_FF_CE.CE
    Info: 1.12 ns logic, 6.60 ns routing

Both are fixed at b45db79 (section Final run). Seed 2's loop slack of +0.836 ns is
below the release's +1 ns: its arrival of 12.183 ns at a coarse table's address is 5 ns
above the unit alone, most of it the route from the loop adder to the four block RAMs
of the shared tables.

## Attempt 2: router2 on attempt 1's placements

Seeds 1 and 2 of attempt 1 were placed again (the same placements, to the wirelength of
every SA line) and routed with `--router router2 --threads 2`. Router2's overused wires
fell to a lowest count and then grew at every iteration until we stopped both runs
after 26 minutes of routing:

| Seed | Lowest overuse | Last iteration |
|---|---|---|
| 1 | 16,516 wires at iteration 9 | 27,839 at iteration 15 |
| 2 | 12,486 wires at iteration 11 | 31,446 at iteration 20 |

As on run B of the first full-size runs (`full-size-routed.md`), router2 diverges on
this design, and the flow keeps router1.

## Attempt 3: local constant drivers

`flow/local_constants.py` (ed15f46) gives every distributed RAM's write enable and every
multiplier's SIGNEDA, SIGNEDB, SOURCEA and SOURCEB a LUT4 of its own per memory or per
four multipliers, in place of nextpnr's two device-wide constant nets, which had led
the router's last iterations in the release 1.1 analysis
(`router-congestion-1.1.md`). On eb37703's netlist that moved 1,312 pins off the VCC
net and 576 multiplier pins off both, for 116 LUT4s (62,759 TRELLIS_COMB). Two runs
used it:

- The RTL of eb37703 with the pass and the FIFO regions. Seeds 1 and 4 routed in 1,934
  and 1,808 s: seed 1 missed sdram_clk at 131.30 MHz in the SDRAM controller's command
  logic, and seed 4 passed with loop slack of +1.161 ns. Seeds 2 and 3 were stopped
  after 2,820 and 2,701 s of routing, with 21,830 and 16,206 arcs left, when the RTL
  fix above made the run moot.
- ed15f46, the pass with each FIFO block RAM fixed to a site of its region. Seed 4
  routed in 2,157 s with all twelve FIFO block RAMs in their regions and missed
  sdram_clk at 120.44 MHz, on the base layer writer's row store (4.26 ns clock to
  output, then 4.04 ns from X4/Y70 to the transfer register at (54,37)). Seeds 1 to 3
  were stopped after 2,082 to 2,249 s of routing with 15,368 to 56,790 arcs left.

Neither run routed faster than attempt 1 on the seeds that finished, on a machine that
was busier, so the pass has not shown a gain in router time. It is kept, because it
takes the constant nets out of the router's way at a cost of 116 LUT sites, and the
final run below uses it. Its net names were changed at fd53fc8, which changes the
placements, so ed15f46's seeds are not those of the final run.

## Final run: b45db79 with the flow of fd53fc8

`make -C flow seeds` in a clean worktree of fd53fc8 with the RTL of b45db79 applied
(the commit that followed, whose RTL files are the same): the copy engine reading the
vertical table ahead from its own fetch counter, the vin register write through a
registered strobe, the local constant drivers, and each FIFO block RAM fixed to a site
of its region. The pack has 63,092 TRELLIS_COMB (75%), 60,210 TRELLIS_FF, 205 DP16KD and
144 MULT18X18D.

| Clock (MHz) | Constraint | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| proc_clk | 74.25 | 83.15 | 82.46 | 85.89 | ended at the hour |
| vout_clk | 148.5 | 165.62 | 165.34 | 185.43 | |
| vin0_clk | 148.5 | 181.55 | 188.04 | 185.94 | |
| vin1_clk | 148.5 | 227.74 | 167.08 | 200.40 | |
| vin2_clk | 148.5 | 202.68 | 184.03 | 207.68 | |
| vin3_clk | 148.5 | 210.35 | 176.40 | 187.51 | |
| sdram_clk | 133.65 | 153.54 | 144.99 | 162.42 | |
| host_clk | 100.0 | 127.60 | 123.73 | 116.43 | |
| Hold violations reported by nextpnr | | 0 | 0 | 0 | |
| Hold bound, assumed skew (ns) | | +0.107 | +0.027 | +0.027 | |
| Recursion loop slack (ns) | | +1.414 | +2.644 | +1.550 | |
| FIFO block RAMs in their regions | | 12 of 12 | 12 of 12 | 12 of 12 | |
| SA placement (s) | | 395 | 500 | 488 | 449 |
| Routing, router1 (s) | | 1,722 | 1,379 | 1,607 | 9,804 arcs left at 2,833 |

Seeds 1, 2 and 3 meet every clock and hold with every crossing within its bound. The
committed seed in `flow/Makefile` stays 2: it meets every clock, has the largest loop
slack, which is the release's tightest bar, and routed in the shortest time. Seed 4
had 39,829 arcs left after 1,943 s of routing when the seed was fixed and the release
run started, and the flow's hour then ended it with 9,804 arcs left after 2,833 s of
routing (nextpnr exit status 124). `seeds.md` of the run:

    | 1 | PASS | +11.5% (vout_clk) | +1.414 ns | +0.107 ns |
    | 2 (committed) | PASS | +8.5% (sdram_clk) | +2.644 ns | +0.027 ns |
    | 3 | PASS | +15.7% (proc_clk) | +1.550 ns | +0.027 ns |
    | 4 | FAIL, no summary | | | |

    Committed seed passes, 2 of 3 other seeds pass: met
    Committed seed and two others: met

    Recursion loop slack: +2.644 ns (arrival 10.375 ns at channel[3].path.base_filter.u_horizontal.u_tables.phi_table_coarse.0.0.ADB11, period 13.468 ns, setup 0.449 ns)
    Hold bound: worst +0.027 ns at channel[1].path.statistics.result.0.0.ADB6 (proc_clk), global skew 0.300 ns, PLL output skew 0.200 ns
    FIFO block RAMs in their regions: 12 of 12

![placement of seed 2](release-1.3-seed2.png)
