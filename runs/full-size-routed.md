# First routed runs of the whole design

The first full-size run (`full-size-first.md`) placed every seed at 98.9% of the LUT
sites but did not route in 80 minutes. Two changes brought the fill down, and the six
runs after them (A to F) routed on at least one seed each, except run C, which was
stopped. Between runs, each miss found in the routed reports was fixed in the RTL. The
best seeds now miss only vout_clk and sdram_clk. All runs are `make -C flow seeds` (nextpnr-ecp5 0.11.1, static placer,
router1, seeds 1 to 4 side by side, `PNR_LIMIT=14400`), each from a checkout of the
commit named, and every figure below is from `flow/timing_check.py` on the routed
design unless it says otherwise.

## What brought the fill down

Packing the 3f92fa8 netlist showed 9,104 TRELLIS_COMB cells that no RTL asked for. They
were whole CCU2C cells that nextpnr's packer puts in front of every carry chain whose
carry input is a constant (2,259 chains) and behind every chain whose last COUT is
connected (2,293 chains, 1,948 of them with nothing reading the COUT). The carry-chain
pass (`flow/carry_chains.py`, a6e8bc8, see the flow's README) makes the head cell
generate its own carry and disconnects the unread COUTs. Then the colour units were
reduced with every result kept bit-exact to the model (`rtl/color/README.md`).

| Netlist | LUT sites after packing | Flip-flops | DP16KD | MULT18X18D |
|---|---|---|---|---|
| 3f92fa8 as yosys writes it | 82,683 (98.9%) | 64,919 | 149 | 144 |
| 3f92fa8 after the carry-chain pass | 75,319 (90.1%) | 64,919 | 149 | 144 |
| 7d20072 after the pass (run A) | 75,418 (90.2%) | 63,074 | 149 | 144 |
| 2a251ec after the pass (run B) | 63,074 (75.4%) | 58,554 | 177 | 144 |

## Results

Run A is the netlist of 7d20072 through the pass of a6e8bc8. Run B is 2a251ec, with the
reduced colour units and the pipelined SDRAM controller. Run A routed seed 4 only before
its seeds were stopped (see below), and run B seeds 4, 3 and 1.

| Clock (MHz) | Constraint | Run A seed 4 | Run B seed 4 | Run B seed 3 | Run B seed 1 |
|---|---|---|---|---|---|
| proc_clk | 74.25 | 76.93 | 82.67 | 76.95 | 74.05 |
| vout_clk (net target_clk[1]) | 148.5 | 133.94 | 146.93 | 133.99 | 93.04 |
| vin0_clk to vin3_clk | 148.5 | 173.8 to 192.6 | 158.4 to 174.3 | 160.2 to 201.1 | 138.0 to 179.6 |
| sdram_clk | 133.65 | 101.30 | 143.39 | 128.77 | 111.36 |
| host_clk | 100.0 | 87.04 | 85.54 | 78.33 | 67.09 |
| Hold violations reported by nextpnr | 0 | 0 | 0 | 0 | 0 |
| Hold bound of the checker | | +0.090 ns | +0.090 ns | +0.090 ns | +0.090 ns |
| Recursion loop slack | | +4.112 ns | +3.697 ns | +2.535 ns | +1.913 ns |
| Crossings within their bounds | | 26 of 27 | 26 of 27 | 26 of 27 | 26 of 27 |
| Placement (SA refinement), routing | | 1,165 s, 3,560 s | 649 s, 3,801 s | 666 s, 4,012 s | 678 s, 5,899 s |

Run B's recursion loop line, as the checker prints it:

```
Recursion loop slack: +3.697 ns (arrival 9.322 ns at channel[0].path.base_filter.u_horizontal.u_causal.gen_half[1].phi_table.0.0.ADB12, period 13.468 ns, setup 0.449 ns)
```

## Causes of the misses and their fixes

- **vout_clk.** Both runs fail on one path, the vout reset synchronizer driving the
  asynchronous clear of all 80 video output registers across the die (6.97 ns and 6.31 ns
  of routing against 6.73 ns). Fixed in 6a77a39: each video bus takes its reset through a
  flop of its own, which yosys cannot merge, so the bus leaves reset a clock later while
  its output is black anyway.

  ```
  clk-to-q 0.40  channel[0].output_pins.rst_TRELLIS_FF_Q
  routing  6.31  target_rst[1] (13,31) -> (126,83)   vout3_data[19]$tr_io$IOL.LSR
  ```
- **host_clk.** The receiver read its packet ring (a DP16KD with 4.26 ns clock-to-out)
  straight into eleven LUT levels of scan and header logic (11.49 ns in run A). Fixed in
  cf1e3b4: the ring is read through a fabric register on a fixed three-clock scan, and the
  register bus issue and answers are registered (host link alone 134 MHz).
- **host_clk to proc_clk crossing.** The held register bundle was decoded in the proc
  domain before its first register (12.4 to 13.3 ns against the 10 ns bound). Fixed in
  cf1e3b4: the crossing copies the bundle into proc flops before it raises the request.
- **sdram_clk.** In run A, ten LUT levels of the old command selection. Run B has the
  controller that decides from flags registered a clock ahead and passes on seed 4, but
  seed 3 misses on eleven levels from the requests through the arbiter's compare with
  the last slot served to grant_port (7.77 ns). Fixed in 4b14d54: the slots above the
  last one are a mask register. The controller stays clock for clock the same (0
  differing clocks over 4.3 million in `rtl/sdram/timing/equiv.sh`) and reaches 208.9 MHz
  alone.
- **vout_clk on run B seeds 3 and 1.** On seed 3 the reference origin compare fed the
  clock enables of the 32-bit realign counter (7.46 ns, two long nets). Fixed in
  74c37cf: the counter takes the registered realign event. On seed 1 the origin compare
  itself was placed half a die from the counters it reloads (10.75 ns, nets of 3.34 and
  3.13 ns). Fixed in b020014: the origin position is registered a clock ahead, with a
  simulation assertion that it equals the counter position.
- **proc_clk on run B seed 1.** yosys had merged the base layer's input sums and the
  statistics' pair compares into one 30-level cone, placed across the two units (13.50
  ns). Fixed in 89597b7: the statistics read the linearize output through registers of
  their own.
- **Seed 1 otherwise.** Its placement spread the SDRAM controller over 86 columns of the
  top edge (8.98 ns on four LUT levels) and put channel 2's FIFO block RAM 43 columns
  from its writer (vin2_clk 138.0 MHz). Neither has a fix yet. Applying the floorplan
  regions of the specification would address both.

## Run D, after the fixes

Run D is 74c37cf: the vout reset flops, the host link retiming and its register-to-register
crossing, the arbiter mask and the realign count. It packs to 62,968 LUT sites (75.3%).
Seed 3 routed in 1,735 s after 665 s of SA refinement:

| Clock (MHz) | Constraint | Run D seed 3 |
|---|---|---|
| proc_clk | 74.25 | 75.91 |
| vout_clk (net target_clk[1]) | 148.5 | 105.51 |
| vin0_clk to vin3_clk | 148.5 | 157.2 to 186.9 |
| sdram_clk | 133.65 | 152.23 |
| host_clk | 100.0 | 129.62 |
| Hold violations reported by nextpnr, hold bound | | 0, +0.090 ns |
| Recursion loop slack | | +2.268 ns |
| Crossings within their bounds | | 27 of 27 |

Every clock but vout met, and every crossing is within its bound for the first time. The
vout miss is the reference origin again, now on the pulse edge and the OR with the
origin position (9.48 ns, nets of 2.52 and 2.35 ns to a LUT 50 columns away). Fixed in
3c93636: the pulse edge and the origin are registers loaded a clock ahead, checked
against their combinational forms by a simulation assertion. In run D, seeds 2 and 4
slowed to 429 and 225 s per thousand router iterations with 271,233 and 156,520 arcs left
and were stopped.

## Run E

Run E is b020014, run D with the statistics inputs registered and the origin position
registered. It packs to 63,094 LUT sites (75.4%). Run F is 3c93636, which also registers
the pulse edge and the origin, and packs to 63,103 LUT sites. Seeds 2 and 4 of run E and
seeds 3, 4 and 2 of run F routed:

| Clock (MHz) | Constraint | E seed 2 | E seed 4 | F seed 3 | F seed 4 | F seed 2 |
|---|---|---|---|---|---|---|
| proc_clk | 74.25 | 80.80 | 83.72 | 83.11 | 81.45 | 81.51 |
| vout_clk (net target_clk[1]) | 148.5 | 141.68 | 141.84 | 147.10 | 161.52 | 132.49 |
| vin0_clk to vin3_clk | 148.5 | 161.5 to 195.2 | 164.6 to 181.7 | 172.7 to 185.2 | 147.75 to 183.6 | 146.6 to 182.0 |
| sdram_clk | 133.65 | 132.43 | 131.10 | 95.31 | 134.83 | 129.95 |
| host_clk | 100.0 | 120.67 | 108.24 | 131.04 | 117.08 | 130.11 |
| Hold violations reported by nextpnr, hold bound | | 0, +0.090 ns | 0, +0.090 ns | 0, +0.090 ns | 0, +0.090 ns | 0, +0.090 ns |
| Recursion loop slack | | +2.236 ns | +2.778 ns | +2.494 ns | +3.128 ns | +3.513 ns |
| Crossings within their bounds | | 27 of 27 | 27 of 27 | 27 of 27 | 27 of 27 | 27 of 27 |
| Placement (SA refinement), routing | | 444 s, 2,041 s | 702 s, 3,130 s | 653 s, 1,185 s | 922 s, 3,036 s | 829 s, 3,008 s |

Run F seed 4 is the closest yet: every clock but vin2_clk meets, and vin2_clk misses by
0.75 MHz (6.77 ns against 6.73). Its path runs from the vin2 copy of a register request's
address (host.crossing[5].u_cdc.target_rq_addr, placed at (26,14) beside the host link)
over 2.69 ns of routing into channel 2's register read decode at (4,44), then six LUT
levels to rs_rdata. The read decode needs the copied address registered by the
register file itself, or the copy placed by its readers.

The placement picture of run F seed 3 is `full-size-routed-f3.png` (colour units
orange, base layer red, video blue, host green, SDRAM purple, I/O black).

The other seeds miss vout_clk and sdram_clk on paths that have no fix yet:

```
E2 vout_clk  clk-to-q 0.40  channel[0].output_pins.rst_TRELLIS_FF_Q (17,31)
             routing  6.38  -> reference.proc_phase_..._TRELLIS_FF_Q.LSR (124,72), 7.06 ns
F3 vout_clk  clk-to-q 0.40  channel[0].output_pins.rst_TRELLIS_FF_Q (13,27)
             routing  6.12  -> channel[3].output_pins.d_..._TRELLIS_FF_Q.LSR (118,66), 6.80 ns
E2 sdram_clk sdram.regs.port_pending ... channel[3].path.base_filter.reader_done ...
             sdram.engine.arbiter.grant_port, 9 LUT levels, 7.55 ns
F3 sdram_clk sdram.regs.max_step, 3 LUT levels, nets of 3.86 ns (9,21) -> (105,21) and
             4.03 ns back to (10,21), 10.49 ns
```

The vout reset synchronizer is placed at the left edge, beside the host link that drives
its DOMAIN_RESET input, and its flop reaches the asynchronous resets of the reference
timing and of channel 3's output registers at the right edge in one net. The video
output pins already take their reset through a flop of their own, but a second flop on
the same net has the same recovery path, so the fix is a reset synchronizer of its own
for each channel's output unit and for the reference timing, placed by its loads. The
SDRAM paths run from the port requests through logic that yosys merged with the base
layer's row reader into the arbiter's choice (E2, E4), and through the longest-wait
register of the SDRAM register file, which the placer split between the host side and
the controller (F3). Both need a register at the edge of the controller's own logic.

## What failed or went unchecked

Router1 is slow and often stalls on this design. In run A seeds 2 and 3 still had 42,604
and 84,659 arcs to route after 75 minutes and were stopped, and seed 1 was stopped after
it slowed to 90 s per thousand iterations. In run B seed 2 still had 58,144 arcs after 97
minutes. Run C (38648d6) was stopped during routing when run D superseded it. In run D
seeds 2 and 4 slowed to 429 and 225 s per thousand iterations and seed 1 to 151 s, and
all three were stopped. In run E seeds 1 and 3 ripped up nearly every arc from the first
iteration and were stopped after 18 and 12 minutes with over 271,000 arcs left. We have
not found the cause. A router2 run of run B's netlist (seed 1, one thread) was stopped
at its iteration 15 with 23,740 overused wires and rising, so the flow keeps router1. A
placement with two regions (the SDRAM controller and the host link beside their pins,
through a `--pre-place` script, run D's netlist, seed 1) did not finish strict
legalisation in 10 minutes and was stopped, so the floorplan of the specification is still
not applied.

The bitstreams of run B seed 4 and run F seed 4 pack (`make -C flow bitstream SEED=4`,
ecppack with compression, 1,765,197 and 1,770,022 bytes), though both seeds miss a clock. No seed of any run has
met every clock, so the requirement of the committed seed plus one other is not met.

## proc_clk was never routed (found after run F)

Reading run F seed 4's routed JSON for the router stalls, we found `$glbnet$proc_clk`
(56,307 clock pins) with an empty `ROUTING` attribute, and the global router's log lists
eight of the nine promoted clocks:

```
Info:     routing clock net $glbnet$sdram_shift_clk using global 0
Info:     routing clock net $glbnet$vin2_clk$TRELLIS_IO_IN using global 1
...
Info:     routing clock net $glbnet$host_clk using global 7
```

nextpnr 0.11.1 takes the global buffers in the reverse order of their fan-out. A clock
that drives only flip-flop and I/O cell clock pins gets the lowest free global, and a
clock that also drives a block RAM clock pin needs one of globals 0 to 7. sdram_shift_clk
and vout_clk took globals 0 and 5, so proc_clk, last in the order, found none of the eight
free and was skipped without a message. router1 does not route a global net, and the
timing analysis treats clocks as ideal, so every figure still came out. Every routed run
of runs A to F has this fault: their proc_clk figures are those of an unrouted clock, and
the bitstreams of run B and run F seed 4 would leave the processing domain without a clock.

Since 3cdc6cd, pll_video and pll_sdram give vout_clk and sdram_shift_clk a DCCA of their
own. nextpnr routes buffers that come with the netlist after those it inserts, so the
seven clocks that reach block RAM take globals 0 to 6 first. `flow/facts/global_demo.sv`
shows the skip and the fix with nine clocks (`make -C flow facts`: eight clocks routed
without the two buffers, nine with them), and `timing_check.py` now fails any global
buffer whose net has no routing. On run F seed 4 it prints

```
Global clock buffers routed: 8 of 9
FAIL global clock net left unrouted: proc_clk ($gbuf$proc_clk)
```


## Release run

With the fixes named above, the release run at 3af721b meets every clock and hold on the
committed seed 1 and on seeds 2 and 3, and seed 4 misses sdram_clk at 130.77 MHz. No seed
stalled. `runs/release-1.0.md` is its record.
