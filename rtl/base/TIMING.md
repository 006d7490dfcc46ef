# Base layer timing out of context

We time `base_layer` alone to see where the recursion loop stands before the unit goes
into the device. The aim is a third above the device rates, 99 MHz (10.1 ns) for the
processing clock and 178.6 MHz (5.6 ns) for the SDRAM clock, with the loop on its own
line.

## How it was run

The flow's own run is

    make -C flow ooc UNIT=base_layer LOOP_CLOCK=clk

which synthesizes the unit with `flow/synth.tcl` (yosys `synth_ecp5 -nowidelut`), runs
the carry-chain pass and places and routes with the heap placer at `--freq 99` for both
clocks. `timing_check.py --loop-only` then finds the loop by its names (`phi_table`
address pins driven from `u_loop_adder`) and prints its slack with the setup taken from
the routed path.

For four seeds we run `make -C rtl/base/tests ooc SEED=n`, the same synthesis and
carry-chain pass followed by

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer heap
      --seed n --sdc rtl/base/ooc.sdc --report report.json --detailed-timing-report

with both clocks constrained by `rtl/base/ooc.sdc`. One synthesis serves the four seeds,
each of which places into `build/base/ooc/seed<n>`, so they can run side by side once
`build/base/ooc/base_layer.json` is made. `loop_slack.py` takes every net from a loop
adder into a range-table address pin out of the detailed report and prints the worst
arrival of each of the two loops, named by the pass of the adder, because both passes
now share the tables. It uses a setup of 0.17 ns and fails if it finds no loop or a
negative slack. Where nextpnr stopped on the SDRAM clock, the same command with
`--timing-allow-fail` was run by hand into a folder of its own, so that its report
could be read.

The figures below come from the worktree of the finer horizontal loop state (52a619e
with this change, not committed) and, for release 1.2, from this file's earlier run of
the fine vertical pass, both on a machine shared with other runs.

## Results

The flow's run, heap placer at its default seed:

| | Release 1.2 | Finer horizontal state |
|---|---|---|
| proc clock | 123.27 MHz | 125.91 MHz |
| SDRAM clock | 189.29 MHz | 183.96 MHz |
| Loop arrival (worst of both loops) | 7.224 ns | 7.047 ns |
| Loop slack at 10.1 ns, `timing_check.py` | +2.428 ns | +2.605 ns |
| TRELLIS_COMB after packing (LUT sites) | 1,966 | 2,372 |
| LUT4 / CCU2C / TRELLIS_DPR16X4 from yosys, 52a619e and new | 798 / 506 / 31 | 945 / 586 / 31 |
| TRELLIS_FF from yosys, 52a619e and new | 1,933 | 2,251 |
| DP16KD | 13 | 13 |
| MULT18X18D | 0 | 0 |

Four seeds with `rtl/base/ooc.sdc`:

| Seed | proc clock, 1.2 / new | SDRAM clock, 1.2 / new | Worst loop arrival, 1.2 / new | Causal / anti-causal arrival, new | Worst loop slack at 10.1 ns, new |
|---|---|---|---|---|---|
| 1 | 127.96 / 125.30 MHz | 173.49 / 173.49 MHz | 6.844 / 7.218 ns | 6.957 / 7.218 ns | +2.712 ns |
| 2 | 129.67 / 121.23 MHz | 173.19 / 173.52 MHz | 6.860 / 7.053 ns | 7.053 / 6.997 ns | +2.877 ns |
| 3 | 115.93 / 122.91 MHz | 198.57 / 182.18 MHz | 8.452 / 7.090 ns | 6.982 / 7.090 ns | +2.840 ns |
| 4 | 123.12 / 124.44 MHz | 189.29 / 179.99 MHz | 6.800 / 7.101 ns | 7.101 / 7.078 ns | +2.829 ns |

The loop is still the block RAM clock-to-output, one net into the carry chain, the carry
cells and one net back to the address pins, now seven cells for the 14-bit sum and four
block RAMs on the net instead of two. Its arrival stays from 6.96 to 7.22 ns on every
seed, against 6.80 to 8.45 ns before. At the device's 74.25 MHz (13.47 ns) the worst
slack is 13.47 - 7.22 - 0.17 = +6.08 ns out of context. The processing clock meets
99 MHz on every seed, from 121.2 MHz up. Seeds 1 and 2 miss the SDRAM clock's 5.6 ns
aim by 0.17 ns on the writer buffer's read, the same path as in release 1.2 below, and
nextpnr stopped on it, so those two were run by hand.

## Horizontal tables and the copy

Both passes now read one FINE table (1024 x 9, one DP16KD) and one COARSE table
(4096 x 10 in the 4096 x 4 shape, three DP16KD), the causal pass on port A and the
anti-causal pass on port B. The copy engine writes the idle half on port A. The block
RAM count stays at 13.

The first build of this change put the causal loop at 9.00 to 9.27 ns on the four seeds,
against 7.20 to 7.48 ns for the anti-causal loop. The path had a LUT between the fine
table's output and the carry chain:

    clk-to-q  4.10  4.10  u_horizontal.u_tables.phi_table_fine.0.0.DOA0
    routing   1.77  5.87  u_horizontal.u_tables.phi_table_fine.0.0_DOA0[1]
    logic     0.18  6.05  u_horizontal.u_tables.causal_fine_LUT4_Z_1.F

In a DP16KD the read reset of a port also blocks a write on that port in the same
clock, which yosys models as `block_wr`. Our copy wrote in consecutive clocks, so a
write could land in the clock where the next write's clear was asserted, and yosys kept
the RTL's meaning by emulating the reset in fabric on port A. We now never let a write
land in a clock with a clear: the engine makes no request in the clock after a request,
and none in a clock whose pair enters the sample register, since that sample's clear
would fall on the landing clock. The RTL gates the write with the clear, as the RAM
does, so yosys maps the reset into the block RAM, and the testbench asserts that the two
never meet. The causal loop then fell to 6.96 to 7.10 ns. The cost is copy time: 2,496
writes now take 4,998 free clocks of the causal pass instead of 2,503, about 36 lines
at full size.

On the device the copy's read of the vertical table became the processing clock's
longest path. The engine moved to the next entry in a free clock, and the read address
was the index of the next clock, so a pair on the channel bus, known only in its own
clock, reached the vertical table's address through the free-clock decision, the move
and the port's address select. On seeds 1 and 4 of the four-seed run at eb37703 with
the FIFO regions (`runs/release-1.3-seeds.md`) that path took 14.13 and 14.58 ns
against 13.47, for 70.78 and 68.57 MHz, 12.09 and 12.37 ns of it routing between
linearize's raster flags, the engine and the table:

    routing  3.31  7.13  Net channel[1].path.linear_bus[156] (89,32) -> (28,18)
    logic    0.18  7.31  Source channel[1].path.base_filter.u_copy.slot_LUT4_Z.F
    ...
    routing  3.01 13.93  Net channel[1].path.base_filter.u_vertical.port_address[9] (22,33) -> (22,82)

The engine now reads ahead into a queue of up to three entries from a fetch counter
that only its own flops drive, issuing a read while the queue and the read in flight
leave room, and a move takes the head of the queue. The free clock then reaches only
flops of the engine. The entries and the order of the writes are unchanged, and the
base layer's unit testbench gives the same free-clock counts for every swap.

The unit grows by 406 LUT sites and 318 flip-flops. Most of it is the copy engine (the
read sequence, the interpolation and rounding of every entry, and a six-stage pipeline
that advances only in free clocks), and the rest is the wider state. The residuals are
now 12 bits instead of 9 through the delay lines and the line store, the pass input is
z in 16 bits instead of x in 13, and the limit of dz needs an exact 17-bit compare on
its lower side (README, Data path).

## Fine vertical pass (release 1.2)

The release 1.2 unit took 70 more LUT sites than release 1.1 (1,966 against 1,896). The fine
vertical pass brings an 18-bit interpolation with three weight products, the position
adder, the k + 1 index and the truncation and rounding of v. We kept the growth down in
three places:

- Each of the three weight products, two bits of f times the rise, is one carry chain
  whose cells gate both terms inside their own LUTs. Written as gated adds, the gates
  took 78 LUT4 on their own.
- The limit of dv is decided from bits 16 to 9 of the difference, at -6656 and 6655,
  which is equivalent to 6152 for every accepted table (README, Data path). The exact
  limit took two 17-bit carry chains.
- q of the row above is the word plus v >>> 3 with bit 2 of v as the carry in, one
  adder instead of two.

The horizontal passes lost the side read of the anti-causal table and the write holding
register. Synthesized alone they take 54 LUT4 fewer and six carry cells more, for the
truncation of each entry as it is written. The 448 further flip-flops are mostly the
pipeline of the vertical pass, which carries the block total and v of the row above for
ten stages to the state write. The three block RAMs hold the fine table, one 4096 x 12
memory in the 4096 x 4 shape.

## Earlier loop structure

The first version inferred each range table as one 4096 x 9 memory. yosys split it by
address bit 11 into two block RAMs and put a multiplexer on their outputs, and the sign
bit of the index was inverted after the add to form the RAM address. With the heap
placer the loop reached 102.29 MHz. We now keep each half as its own memory and read
both at the loop address, the carry cells of `base_loop_adder` select the live half in
their own LUTs, and the step register carries the offset of 1024, so the sum is the
address. The loop path is the block RAM clock-to-output (4.26 ns without the output
register), one net into the carry chain, six carry cells for the 11-bit sum and one net
back to the address pins of both halves.

## Not covered here

These are out-of-context figures with no pins and no neighbours. The loop's slack in
the routed device, on its own line, comes from the flow's full-size runs, which were
not run for this change. Hold is not judged here.
