# Four seeds of the headroom levers and the base-layer fix

This run was made to see whether the levers of `doc/spec/resources.rst` (Headroom levers)
bring routing back within the flow's hour. It is not a release run. The netlist is
`make pack` at 0e5a273, whose RTL is unchanged through ae2a337: the base-layer fix with
its fine vertical table, the linear RGB in one block-RAM line a channel, a reset copy
for each unit of a channel, and the narrower alignment of linearize and gamut expansion.
`make -C flow seeds` ran the four seeds side by side with the flow's one-hour limit and
the stall rule of `flow/README.md`. The testbench and coverage runs shared the machine
for the first half hour (load about 10 on 15 cores).

All four seeds finished routing inside the hour, none stalled, and the committed seed
and seeds 1 and 3 meet every clock and hold with every crossing bounded:

    | 1 | PASS | +0.9% (host_clk) | +2.588 ns | +0.027 ns |
    | 2 (committed) | PASS | +12.0% (vout_clk) | +4.138 ns | +0.027 ns |
    | 3 | PASS | +8.7% (sdram_clk) | +2.540 ns | +0.107 ns |
    | 4 | FAIL | -1.1% (vin3_clk) | +2.403 ns | +0.027 ns |
    Committed seed passes, 2 of 3 other seeds pass: met

The packed design takes 61,344 of 83,640 LUT sites (73%), 58,706 flip-flops, 205 of 208
DP16KD and 144 of 156 MULT18X18D.

## Before and after

Before is the release 1.1 netlist (b9b28b2) with every seed run to the end
(`runs/router-congestion-1.1.md`). After is this run.

| Figure | Release 1.1, seeds 1 / 2 / 3 / 4 | This run, seeds 1 / 2 / 3 / 4 |
|---|---|---|
| Router1 time (s) | 3,124 / 1,143 / 1,544 / 3,843 | 2,121 / 941 / 1,143 / 1,531 |
| SA placement (s) | 405 / 429 / 505 / 563 | 466 / 456 / 542 / 532 |
| proc_clk (MHz, 74.25) | 88.00 / 88.19 / 91.59 / 78.01 | 92.34 / 94.83 / 86.33 / 85.19 |
| vout_clk (MHz, 148.5) | | 158.78 / 166.33 / 163.99 / 162.18 |
| vin0 to vin3 (MHz, 148.5), lowest | | 156.37 / 190.59 / 163.37 / **146.91** |
| sdram_clk (MHz, 133.65) | | 159.77 / 149.88 / 145.22 / 163.77 |
| host_clk (MHz, 100) | | 100.86 / 122.85 / 117.16 / 125.38 |
| Recursion loop slack (ns) | +3.692 / +2.982 / +4.075 / +0.374 | +2.588 / +4.138 / +2.540 / +2.403 |
| Hold bound (ns) | +0.027 on every seed | +0.027 / +0.027 / +0.107 / +0.027 |
| Crossings within their bound | 27 of 27 on every seed | 27 of 27 on every seed |
| R58 multipliers, channels 0/1/2/3 | 1/6/21/24, 1/11/16/24, 9/7/18/18, 7/4/19/22 | 5/8/15/24, 5/7/15/25, 2/6/20/24, 8/6/19/19 |
| LUT sites (packed) | 67,351 (81%) | 61,344 (73%) |
| DP16KD | 181 | 205 |

R58 stays full (52 of 52) on every seed, and channels 2 and 3 still place 34 to 45 of
their 72 multipliers there, because no lever moved a multiplier. With 6,007 fewer LUT
sites the router time fell by 18 and 26% on seeds 2 and 3 and by 32 and 60% on seeds 1
and 4. The release 1.1 clock figures other than proc_clk are in
`runs/release-1.1.md` for seeds 2 and 3 only.

## Seed 4 misses vin3_clk

Seed 4 reaches vin3_clk at 146.91 MHz against 148.5. The path is the write enable of
channel 3's input FIFO into its block RAMs:

    clk-to-q 0.395 channel[3].path.video_in.fifo.align_sync.cdc_stage_TRELLIS_FF_Q
    routing  0.963 -> fifo.write_enable_LUT4_Z_D_LUT4_Z
    logic    0.18
    routing  1.178 -> fifo.write_enable_LUT4_Z
    logic    0.18
    routing  3.709 -> channel[3].path.video_in.fifo.memory.0.2
    setup    0.202

The FIFO's input logic sits at X2 to X10, Y45 to Y52 beside bank 6, but its three block
RAMs were placed at X69/Y22, X42/Y22 and X17/Y82. With 205 of 208 block RAMs in use the
placer has almost no free site near the input, which the release 1.1 netlist (181) still
had. Registering the write enable, address and data in front of the FIFO memory, or
giving back block RAMs, would remove the long route from the combinational enable. Neither
was tried in this run.

## Registered FIFO write port, tried on the full device

To remove the combinational write enable from the path above, 863c7f9 drove the FIFO
RAM's write enable, address and data from registers one vin clock behind the write
pointer, with the pointer that crosses to the processing side held back by the same
clock. `make -C flow seeds` ran on that netlist (61,315 LUT sites, 58,954 flip-flops,
205 DP16KD, 144 MULT18X18D), sharing the machine with the top-level testbench for its
first half hour. It was worse:

| Figure | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Router1 time (s) | over 2,830, stopped | 1,953 | 1,349 | 1,266 |
| proc_clk (MHz) | | 91.36 | 89.50 | 86.45 |
| Lowest vin clock (MHz) | | 181.36 (vin1) | **143.64 (vin2)** | **135.61 (vin2)** |
| Hold bound (ns) | | **-0.020** (proc to vout) | +0.027 | +0.107 |
| Recursion loop slack (ns) | | +2.344 | +2.200 | +3.968 |
| R58 multipliers, channels 0/1/2/3 | | 5/12/16/19 | 3/5/24/20 | 3/5/16/28 |

The vin2_clk misses of seeds 3 and 4 run from the decoder's `acquire` through `new_line`
into the FIFO's write side, four LUT levels with 5.9 and 6.3 ns of routing:

    routing  1.81  4.03 Net channel[2].path.video_in.decode.acquire (4,47) -> (6,77)
    routing  0.83  5.05 Net channel[2].path.video_in.decode.new_line (6,77) -> (6,86)
    routing  2.15  7.37 Net channel[2].path.video_in.fifo.write_enable_..._Q_DI ...

On seed 4 channel 2's pins lie in rows 47 to 65, but its input flip-flops spread from
row 8 to row 90 (242 of 746 in rows 80 to 89), following FIFO block RAMs placed at rows
46, 70 and 82. The registers in front of the RAM gave the placer cells to pull toward
the far block RAMs, and the decoder's logic went with them. Seed 1 was stopped after
2,830 s of routing with 4,251 arcs left, once the change had been taken back. The RTL
went back to that of 0e5a273 in db5743c, and the long write enable stays known issue 27.
Freeing block RAMs near the inputs, or a block RAM region for the input FIFOs alone,
would address the cause. Neither was tried.

## Not checked

No bitstream was packed from these seeds, the netlist smoke test was not run on this
netlist, and the run is not the release 1.2 run from a clean clone. The placement
picture of the committed seed is `headroom-seed2.png`.
