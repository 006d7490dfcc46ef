# How nextpnr 0.11.1 treats this design's clocks and I/O

We needed to know what nextpnr-ecp5 0.11.1 checks on its own before writing the
constraints and the timing checker. We built four small designs in `flow/facts/` with
the same yosys and nextpnr commands as the device flow, on the LFE5U-85F-8 in CABGA756
with the project's LPF. `make -C flow facts` rebuilds all of them in about a minute and
collects the lines quoted below into `build/flow/facts/lines.txt`. The delays move by a few
tenths of a nanosecond whenever a wrapper changes the netlist, and the figures here are
from the last change to `io_input_reg`.

| Design | What it holds |
|---|---|
| pin_demo | every pin of the table, all I/O and clock wrappers, the three PLLs, a related proc to vout path, unsynchronized vin to proc and sdram to host paths, and `cdc_sync` crossings |
| hold_demo | a clock delayed by ten LUTs, with a register pair launched from each side of the delay |
| io_conflict | one bidirectional pin whose input register has another clock than its output register |
| input_delay | two inputs captured through `io_input_reg` with INPUT_DELAY set to 40 |

## I/O cell registers

IFS1P3DX, OFS1P3DX, OFS1P3BX and ODDRX1F all pack into the I/O cell, as does a BB whose
output, enable and input are each registered by those primitives. The packer reports every
one with a line such as

```
Info: IOLOGIC component usb_bus.bit_reg[9].tristate_ff connected to PIO Bel X15/Y0/PIOB
```

and pin_demo places no fabric flip-flop for any of them (IOLOGIC 167 of 224 and SIOLOGIC
68 of 141 used). One I/O cell has one clock and one set or reset signal. A second clock or
a second LSR on the same pin stops the packer:

```
ERROR: IOLOGIC 'buffer$IOL' has conflicting clocks 'clk_a$TRELLIS_IO_IN' and 'clk_b$TRELLIS_IO_IN'
ERROR: IOLOGIC 'usb_bus.bit_reg[9].buffer$IOL' has conflicting LSR signals 'host_rst' and 'usb_bus.bit_reg[9].in_ff.LSR$const'
```

The second message came from the first version of `io_bidir_reg`, whose input register
had no reset. DRIVE on an LVCMOS18 pin is dropped with
`Warning: Trellis limitation: DRIVE can only be set on 3V3 IO pins.`, so the pin table
sets drive strength only on 3.3 V outputs.

In input_delay, a DELAYG in front of IFS1P3DX packs into the same cell, and its value reaches the
configuration (`word: IOLOGICA.DELAY.DEL_VALUE 0101000` for 40). The timing model does not
follow it. The SDF that nextpnr writes with `--sdf` gives the delay line a fixed 100 ps,
the pad 50 ps to the cell, the clock pad 250 ps to its global buffer and every global
clock connection 0 ps:

```
(INTERCONNECT \$gbuf\$clk\$TRELLIS_IO_IN/CLKO pin\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT clk\$tr_io/O \$gbuf\$clk\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
(INTERCONNECT pin\$tr_io\$IOL/INDD pin\$tr_io\$IOL/DI (100:100:100) (100:100:100))
```

So the clock insertion delay of a video input, which sets its capture window, is not in
any routed figure, and an input budget must take it from the family data sheet.

## PLLs and their input pins

Each PLL was placed at the corner of its GPLL input pin without a location constraint,
and its outputs got derived constraints from the FREQUENCY of that pin:

```
Info: placed PLL 'video_pll.pll' at bel 'X124/Y94/EHXPLL_LR'
Info: placed PLL 'sdram_pll.pll' at bel 'X125/Y4/EHXPLL_UR'
Info: placed PLL 'host_pll.pll' at bel 'X1/Y4/EHXPLL_UL'
Info:     Derived frequency constraint of 148.5 MHz for net vout_clk
Info:     Derived frequency constraint of 74.3 MHz for net proc_clk
```

The routed net of `ref_clk_lrc` uses only the dedicated path from the pad to the PLL
(`JPADDIC_PIO`, `JREFCLK1_3`, `REFCLK1`, `CLK1_PLLREFCS`, `PLLCSOUT_PLLREFCS`, `CLKI_PLL`),
and the URC and ULC inputs look the same. No general routing lies between a GPLL input
pin and its PLL.

## Related and unrelated clocks

nextpnr gives a frequency for each clock and judges it, but a path between two PLL outputs
is only reported. vout_clk and proc_clk come from one PLL with coinciding edges, so a proc
to vout path has one vout period (6.73 ns). In pin_demo it took 7.38 ns after routing and
nothing failed:

```
Info: Max delay posedge $glbnet$proc_clk               -> posedge $glbnet$vout_clk       : 7.38 ns
```

Unrelated pairs (two PLLs, or a pin clock and a PLL) are listed the same way, and so are
paths from unclocked inputs (`<async>`). The only cross-clock paths that nextpnr did judge
were those between a clock and one made from it through logic. hold_demo's delayed clock
got no derived constraint at all and fell back to the 12 MHz default:

```
Info: Max frequency for clock          'late_clk': 1406.47 MHz (PASS at 12.00 MHz)
Info: Max frequency for posedge clk$TRELLIS_IO_IN -> posedge late_clk         : 232.77 MHz (PASS at 12.00 MHz)
```

So a clock made in logic passes unnoticed unless something compares the clock list with
the plan. `flow/timing_check.py` fails on any clock missing from `flow/clocks.csv` or
constrained to another frequency, and it judges every pair of outputs of one PLL itself,
with the edge relation worked out from the PLL's dividers and phases. In `make -C flow pack`
it also works out every clock's frequency in the packed netlist, a pin clock from the
`constraining clock net` line that nextpnr prints for its LPF FREQUENCY and a PLL output from
its input pin and the EHXPLLL dividers, and fails where the clock table says otherwise. The
facts target changes vin0_clk to 150 MHz and proc_clk to 75 MHz in a copy of the table and
expects both to fail.

## Hold

nextpnr 0.11.1 does analyse hold on ECP5, and a violation fails the run. It sees clock
delay only on a clock made in logic, though, and it applies that delay with the wrong sign.
hold_demo delays `clk` through ten LUTs into `late_clk`. Neither net is promoted to a
global, so both clocks are routed in the fabric. One pair launches on `clk` and captures on
`late_clk`, whose edge comes 3.38 ns late by nextpnr's own figures (1.80 ns of LUTs and
1.58 ns of clock routing), so its hold is broken in silicon. The
other pair launches on `late_clk` and captures on `clk`, whose edge comes first, so its hold
is safe. nextpnr reports exactly the opposite:

```
Info: Clock to clock delay posedge clk$TRELLIS_IO_IN -> posedge late_clk         : 1.80 ns
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge late_clk' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.80 -1.80 Net  (2,12) -> (2,11)
Info:   clk-skew -1.58 -3.38 Net  (2,12) -> (2,11)
Info:   clk-to-q  0.33 -3.05 Source late_launch_TRELLIS_FF_Q.Q
Info:    routing  0.55 -2.51 Net late_launch (2,12) -> (2,11)
Info:       hold -0.23 -2.74 Source late_capture_TRELLIS_FF_Q.M
ERROR: Max frequency for posedge late_clk          -> posedge clk$TRELLIS_IO_IN: -555.56 MHz (FAIL at 12.00 MHz)
Info: Max delay posedge clk$TRELLIS_IO_IN -> posedge late_clk         : 4.30 ns
```

The early-to-late pair gets the same 1.80 ns and its clock routing added to its path
(4.30 ns for a 0.95 ns path), so it passes hold with room and looks slow for setup, and
the late-to-early pair gets them subtracted. The clock-to-clock figure holds only the LUTs'
own delay. `make -C flow facts` fails if nextpnr stops reporting this violation or starts
reporting the other one, so a fixed nextpnr will show up there.

On a global network nextpnr gives every clock connection 0 ps (the SDF lines below) and
finds no clock-to-clock delay between two PLL outputs, since they have no common driver
through logic. Its hold check on the device therefore compares the routed arrival with
the pin's hold time alone, and that can't fail, because the least clock-to-output of the
speed 8 database (0.328 ns, a slice flip-flop) is above its largest hold time (0.323 ns,
DP16KD write enable). None of the device runs printed a hold line. We do not rely on
nextpnr for hold.

`timing_check.py` judges hold on every routed run instead. The arrival of an endpoint in
nextpnr's report JSON counts from the launching clock edge at the launching register and
contains its clock-to-output, the routing and the logic. For a global clock it contains no
clock delay. The checker takes the least arrival at every register, block RAM, multiplier
and I/O cell input, and for each launching clock that is the capture clock itself or a
related output of the same PLL it subtracts the hold edge, the clock skew of that class
and the hold time of the capturing pin from the database. Inputs launched only from other
clocks are crossings and are bounded separately, and inputs from the pads are judged in
the I/O budgets. It prints one line per clock and one per direction of each related pair,
and fails on any negative margin. With the specification's assumed skews, pin_demo gives
+0.107 ns (a vout reset synchronizer stage), and the run F seeds fail on the proc to vout
pair, as described in the specification's I/O timing section. The facts target also
plants skews larger than the margins and expects the hold lines to fail:

```
  vout_clk                           -0.093 ns  FAIL  vout_reset.reset_chain_TRELLIS_FF_Q.M (0.639 - 0.500 - 0.232)
  proc_clk -> vout_clk               -0.691 ns  FAIL  vout[0].word_TRELLIS_FF_Q_15.M (5.041 - 5.500 - 0.232)
```

## Bounding crossings

`--detailed-timing-report` adds every net's endpoints to the report JSON, with a launch
clock for the net, the capture clock of each endpoint and the routed arrival as a least and
greatest value:

```
{"cell": "vout[2].word_TRELLIS_FF_Q", "delay": [5.962, 6.757], "event": "posedge $glbnet$vout_clk", "port": "DI"}
```

We first built the crossing check on these entries and found two faults in them. A net
reached from several clocks carries only one launch clock, so on the device an endpoint of
the proc raster was listed as launched by vout_clk with an arrival of 8.90 ns, while
nextpnr's own worst vout to proc path was 1.66 ns. And in pin_demo no net launched by the
shifted SDRAM clock appeared at all, although nextpnr lists its path to host_clk
(`Max delay posedge $glbnet$sdram_shift_clk -> posedge $glbnet$host_clk`).

`timing_check.py` therefore finds crossings in the routed netlist. For every register, RAM
and I/O cell input it walks back through the combinational cells to the launching
registers and compares clocks. An input reached from another clock must be in a related
pair (two outputs of one PLL) or in a cell built from `rtl/clock/cdc_sync.sv` or
`rtl/clock/reset_sync.sv`, which it finds by the `src` attribute that nextpnr keeps in the
routed JSON. Cell names are no use for this, because yosys names a flip-flop after any net
alias (the last reset stage of vout was called `vout[0].launch.rst_TRELLIS_FF_Q`). The request and response registers of the
register crossing (held buses, kept still by its handshake) are named as launch cells in
`flow/crossings.csv` in the same way. Each crossing pair is then bounded by nextpnr's worst
path for that pair, which is complete. Since the walk needs no placement, it also runs on
the packed netlist in `make -C flow pack`.
In pin_demo the deliberate faults all failed:

```
FAIL unclocked input <pll lock> -> host_clk: 3 pins, for example led[3]$tr_io$IOL.TXDATA0
FAIL unlisted crossing sdram_shift_clk -> host_clk: 16 pins, for example host_count_TRELLIS_FF_Q_9.DI
FAIL unlisted crossing vin0_clk -> proc_clk: 20 pins, for example proc_word_TRELLIS_FF_Q_9.DI
  proc_clk         -> vout_clk         related       7.383 ns of  6.734 ns  FAIL  vout[1].word_TRELLIS_FF_Q_1.DI
```

The first of these was not planted. pin_demo shows the PLL lock bits on the LEDs through a
host_clk register, and the check caught it. Paths through a dual-clock block RAM do not
appear at all, because nextpnr does not time from one port of a DP16KD to the other.

## The static placer out of context

On the base layer out of context (`make -C flow ooc UNIT=base_layer`, about 1,600 LUT4
equivalents and 10 block RAMs), the static placer had not converged after 30 minutes and
27,700 iterations, with its density penalty still growing (`penalty=[27232.55, ...]`).
The heap placer placed and routed the same netlist in 30 s. Out-of-context runs therefore
use the heap placer, and every nextpnr run of the flow has a time limit, after which the
run fails. The device runs keep the static placer, which converged on the whole top.

## set_false_path

nextpnr 0.11.1 reads an SDC file with `--sdc`. It accepts `create_clock`, and it accepts
`set_false_path` between nets only to warn that it has no effect:

```
Warning: set_false_path from: proc_word[0], to: vout[0].word[0] does not do anything(yet).
```

Nothing in the flow relies on it, nor on `--timing-allow-fail` or
`--lpf-allow-unconstrained`.

## Not checked

The skew figures that the checker subtracts are assumed, not measured or read from the
data sheet. PLL output jitter is in no figure here. We did not check whether nextpnr
models any clock delay on a global network that is fed from the fabric instead of a
dedicated clock pin or PLL.
