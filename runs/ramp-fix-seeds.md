# Four seeds of the LOG16 horizontal residual

`make -C flow seeds` at a1af707 in a clean worktree, run beside other jobs on the same
machine, without the input FIFO regions (they came later, at 72b5927). The RTL is
release 1.2's with the base layer's new horizontal loop, its shared fine and coarse
tables and copy engine, and the rise rule in proc_regs.

The pack has 62,556 TRELLIS_COMB (74%), 59,978 TRELLIS_FF, 205 DP16KD and 144
MULT18X18D, against 61,344, 58,706, 205 and 144 in the release 1.2 run. Seeds 3 and 4
routed and meet every clock and hold with every crossing bounded. Seeds 1 and 2, the
committed seed among them, were still routing when the flow's one-hour limit ended
nextpnr, with 12,281 and 28,090 wires overused.

| Seed | Result | Router1 | proc_clk | Loop slack | Hold bound | vin0 / vin1 / vin2 / vin3 (MHz) |
|---|---|---|---|---|---|---|
| 1 | ended at the hour, 12,281 wires overused | | | | | |
| 2 (committed) | ended at the hour, 28,090 wires overused | | | | | |
| 3 | PASS, smallest margin +2.0% (proc_clk) | 1,975 s | 75.70 MHz | +2.013 ns | +0.027 ns | 172.38 / 198.10 / 163.85 / 188.96 |
| 4 | PASS, smallest margin +3.8% (sdram_clk) | 957 s | 85.82 MHz | +3.066 ns | +0.027 ns | 196.58 / 199.08 / 174.89 / 175.72 |

    Recursion loop slack: +2.013 ns (arrival 11.006 ns at channel[0].path.base_filter.u_horizontal.u_tables.phi_table_fine.0.0.ADB11, period 13.468 ns, setup 0.449 ns)
    Recursion loop slack: +3.066 ns (arrival 9.953 ns at channel[1].path.base_filter.u_horizontal.u_tables.phi_table_coarse.0.1.ADB9, period 13.468 ns, setup 0.449 ns)
    Info:     703000 |   235978     453017 |  453   536 |     12281|      12.88    2833.66|   (seed 1, last router line)

The loop keeps more than the +1 ns that the release bar asks on both routed seeds, and
seed 3's proc_clk margin of 2.0% is set by a path other than the loop. The new loop
reaches the fine table's address through the 14-bit carry chain as planned. Release
1.2's seeds 1 and 2 routed in 1,998 and 941 s, so the 1,212 LUT sites and 1,272
flip-flops that the copy engine and the wider residual added were enough to push two
seeds past the hour again. Release 1.3 needs either headroom back or the FIFO regions
of 72b5927 run on all four seeds, and neither has been run on this RTL. The committed
seed in `flow/Makefile` is still 2, which failed here.

Placement of seed 3: `runs/ramp-fix-seed3.png`.
