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

with both clocks constrained by `rtl/base/ooc.sdc`. `loop_slack.py` takes every net
from a loop adder into a range-table address pin out of the detailed report and prints
the worst arrival of each of the two loops, with a setup of 0.17 ns. It fails if it
finds no loop or a negative slack. Where nextpnr stopped on the SDRAM clock, the same
command was run by hand into a folder of its own, so that its report could be read.

The figures below come from commit 532a285 for the release 1.1 unit and from the
worktree of the fine vertical pass (532a285 with this change, not committed) for the
new one, both on a machine shared with other runs.

## Results

The flow's run, heap placer at its default seed:

| | Release 1.1 unit | Fine vertical pass |
|---|---|---|
| proc clock | 123.32 MHz | 123.27 MHz |
| SDRAM clock | 198.61 MHz | 189.29 MHz |
| Loop arrival (worst of both loops) | 6.861 ns | 7.224 ns |
| Loop slack at 10.1 ns, `timing_check.py` | +2.791 ns | +2.428 ns |
| TRELLIS_COMB after packing (LUT sites) | 1,896 | 1,966 |
| LUT4 / CCU2C / TRELLIS_DPR16X4 from yosys | 791 / 431 / 31 | 754 / 482 / 31 |
| TRELLIS_FF | 1,454 | 1,902 |
| DP16KD | 10 | 13 |
| MULT18X18D | 0 | 0 |

Four seeds with `rtl/base/ooc.sdc`:

| Seed | proc clock, 1.1 / new | SDRAM clock, 1.1 / new | Worst loop arrival, 1.1 / new | Worst loop slack at 10.1 ns, new |
|---|---|---|---|---|
| 1 | 122.94 / 127.96 MHz | 198.61 / 173.49 MHz | 6.856 / 6.844 ns | +3.086 ns |
| 2 | 122.19 / 129.67 MHz | 194.25 / 173.19 MHz | 6.844 / 6.860 ns | +3.070 ns |
| 3 | 123.95 / 115.93 MHz | 196.23 / 198.57 MHz | 6.945 / 8.452 ns | +1.478 ns |
| 4 | 120.70 / 123.12 MHz | 180.54 / 189.29 MHz | 8.111 / 6.800 ns | +3.130 ns |

The loop keeps its structure, so its arrival moves only with the placement, from 6.74
to 8.45 ns on the new unit against 6.74 to 8.11 ns before. At the device's 74.25 MHz
(13.47 ns) the worst slack is 13.47 - 8.45 - 0.17 = +4.85 ns. The processing clock
meets 99 MHz on every seed, from 115.9 MHz up.

The SDRAM clock misses its 5.6 ns aim on seeds 1 and 2 of the new unit, by 0.17 ns. In
both the path is the writer buffer's read on the SDRAM side, the block RAM's
clock-to-output of 4.26 ns and then 1.51 ns of routing from the RAM row at y = 22 to
the `xfer_rdata` flip-flop at y = 7:

    clk-to-q  4.26  4.26  u_writer.row_store.0.0.DOB0
    routing   1.51  5.77  u_writer.store_data[0] (58,22) -> (59,7)
    setup     0.00  5.77  u_writer.xfer_rdata_TRELLIS_FF_Q.M

That path did not change. The placer puts its flip-flop further from the RAM row now
that the unit has three more block RAMs and more logic beside them. In the device the
SDRAM clock is 133.65 MHz (7.48 ns), where 5.77 ns leaves 1.7 ns.

The static placer, which `rtl/base/tests` used before, no longer converges on the new
unit. On seed 1 its block RAM overlap was still 15.4% after 9,946 iterations, and we
stopped it after about five minutes. The release 1.1 unit placed with it in 26 s.

## Where the LUT sites went

The new unit takes 70 more LUT sites than release 1.1 (1,966 against 1,896). The fine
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

## Before this change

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
