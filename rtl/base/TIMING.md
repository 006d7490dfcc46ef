# Base layer timing out of context

We time `base_layer` alone to see where the recursion loop stands before the unit goes
into the device. The aim is a third above the device rates, 99 MHz (10.1 ns) for the
processing clock and 178.6 MHz (5.6 ns) for the SDRAM clock, with the loop on its own
line.

## How it was run

`make -C rtl/base/tests ooc SEED=n` synthesizes the unit with the flow's script
(`flow/synth.tcl`, yosys `synth_ecp5 -nowidelut`, file list `rtl/base/files.f`) and
runs

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static
      --seed n --sdc rtl/base/ooc.sdc --report report.json --detailed-timing-report

with both clocks constrained by `rtl/base/ooc.sdc`. `loop_slack.py` then takes every
net from a loop adder into a range-table address pin out of the detailed report and
prints the worst arrival of each of the two loops. It fails if it finds no loop or a
negative slack. The figures below are from the tree at commit c1ad48c, seeds 1 to 4.

## Results

| Seed | proc clock | SDRAM clock | Causal loop arrival | Anti-causal loop arrival | Worst loop slack at 10.1 ns |
|---|---|---|---|---|---|
| 1 | 128.19 MHz | 197.01 MHz | 6.988 ns | 7.131 ns | +2.799 ns |
| 2 | 121.24 MHz | 196.97 MHz | 7.964 ns | 6.930 ns | +1.966 ns |
| 3 | 121.54 MHz | 195.24 MHz | 6.963 ns | 6.891 ns | +2.967 ns |
| 4 | 120.25 MHz | 197.47 MHz | 6.855 ns | 6.931 ns | +2.999 ns |

At the device's 74.25 MHz (13.47 ns) the worst loop slack is 13.47 - 7.96 - 0.17 =
+5.34 ns. Arrivals are at the address pin, and the setup of 0.17 ns comes from the
path reports.

The loop path is the block RAM clock-to-output (4.26 ns without the output register),
one net into the carry chain, six carry cells for the 11-bit sum and one net back to
the address pins of both halves, so the nets and the chain take 2.6 to 3.7 ns of each
arrival above. Before the rework described below, the heap placer's path report gave
the same path with a LUT level on each side of the chain:

    clk-to-q    4.26  u_horizontal.u_anticausal.phi_table.0.0 (DOB7)
    routing     1.48
    logic       0.18  live-half multiplexer
    routing     0.62
    logic       0.92  loop_index carry chain
    routing     0.77
    logic       0.18  inverter of the index sign bit
    routing     1.20
    setup       0.17  u_horizontal.u_anticausal.phi_table.0.0 (ADB13)
    9.78 ns in all, 102.29 MHz

Unit utilization is 10 DP16KD, no MULT18X18D, 790 LUT4 and 430 CCU2C (1,924
TRELLIS_COMB after packing) and 2,182 flip-flops. Of the flip-flops, 1,120 are the
seven-clock delay of the channel bus.

## What changed on the way

The first version inferred each range table as one 4096 x 9 memory. yosys split it by
address bit 11 into two block RAMs and put a multiplexer on their outputs, and the
sign bit of the index was inverted after the add to form the RAM address. With the
heap placer the loop reached 102.29 MHz, and the static placer did not converge (the
block RAM overlap stayed at 20% for more than 30,000 iterations, and we stopped it
after 33 minutes).

We now keep each half as its own memory and read both at the loop address. The carry
cells of `base_loop_adder` select the live half in their own LUTs, and the step
register carries the offset of 1024, so the sum is the address. Both extra LUT levels
are gone, the static placer finishes in about a minute, and the loop arrival dropped
from 9.6 ns to between 6.9 and 8.0 ns.

After that the longest processing paths were in the vertical pass (the loop sample
formed from the block mean, 9.77 ns), after the half select of the pass outputs
(9.05 ns) and in the upsampler's line bookkeeping (9.11 ns). We form the loop sample
straight from the block total, register the pass outputs once more and plan each
line's rows a clock after the line before. The processing clock went from 102 to
111 MHz to between 120.3 and 128.2 MHz. The longest paths are now the upsampler's
vertical blend, from the two captured words to the blended column, at 7.8 to 8.3 ns.

## Not covered here

These are out-of-context figures with no pins and no neighbours. The loop's slack in
the routed device, on its own line, comes from the flow's full-size runs. Hold is not
judged here.
