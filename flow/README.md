# Implementation flow

The flow turns the RTL listed in `rtl/top/files.f` into a routed, judged and packed design for
the LFE5U-85F-8 in CABGA756. Everything runs from `flow/` with make and writes only under
`build/flow/`. yosys synthesizes the whole design flat for nextpnr, and a second synthesis
keeps every instance as its own module so that resources can be counted per unit. nextpnr
places and routes with the static placer and the LPF made from `pins/pins.csv`.
`timing_check.py` then decides whether the run meets its targets, because nextpnr itself
judges only each clock on its own (see `runs/nextpnr-facts.md`).

## Targets

| Target | Does | Time |
|---|---|---|
| `make synth` | flat synthesis into `build/flow/synth/itm_top.json` through the carry-chain and local-constants passes below, then the pin table is compared with the top's ports | about 4 min |
| `make -j2 units` | per-unit synthesis beside the flat one, and `build/flow/units/units.md` against the estimates | about 5 min |
| `make pack` | nextpnr packing only, for CI, then the crossing and output-register checks on the packed netlist (`build/flow/pack/crossings.txt`), failing also when any resource is used beyond the device | about 1 min after synthesis |
| `make pnr SEED=n` | after `pack`, place and route of one seed into `build/flow/pnr/seed<n>/`, with the PNG, `timing.txt` and `fifo_sites.txt`, each input FIFO block RAM, each channel's four residual tables of the horizontal recursion and each SDRAM writer's row store fixed to sites of their regions in `regions.csv`, and the run failed if a FIFO block RAM is found elsewhere | see the run records |
| `make seeds` | seeds 1 to 4 side by side and `build/flow/pnr/seeds.md`, where a seed passes only with `timing.txt` passing, nextpnr's exit status 0 and every FIFO block RAM in its region, and a missing record fails it | as one seed, four cores |
| `make bitstream SEED=n` | ecppack of the routed configuration that `pnr` left for that seed | 4 s |
| `make ooc UNIT=name FREQ=mhz` | one unit out of context, every clock at FREQ, or per clock from `SDC=file` (a path from the repository root, like `FILES`), on nextpnr's default seed or `OOC_SEED=n` into `build/flow/ooc/<unit>-seed<n>/` | under 1 min for most units |
| `make carry-test` | the carry-chain pass on `tests/carry_arith.sv`, proved equal to its input by SAT, and both planted errors caught | about 20 s |
| `make constants-test` | the local-constants pass on `tests/constants_demo.sv`: each kind of pin moved, a planted wrong driver refused by its check, the result packed | about 10 s |
| `make facts` | the small designs behind `runs/nextpnr-facts.md`, and the checks that `timing_check.py` rejects pin_demo's unsynchronized paths and a clock table with a wrong frequency | about 30 s |
| `make stall-test` | the stall rule below on the logs of `tests/cases/router_watch/`, and a stand-in router that must be stopped | about 10 s |

With `LOOP_CLOCK=clk` (the unit's name for the proc clock port), `ooc` also prints the
recursion loop's slack line, for example
`make ooc UNIT=base_layer FILES=rtl/base/files.f SDC=rtl/base/ooc.sdc LOOP_CLOCK=clk`.

`ROUTER` (router1 by default) and `THREADS` (nextpnr's own default when empty) pass
nextpnr's router and thread count to `pnr`, and a run with another router goes to `seed<n>-<router>/`.

Out-of-context runs use the heap placer (`OOC_PLACER`), because the static placer did not
converge on the base layer alone. Each nextpnr run is cut off after `PNR_LIMIT` or
`OOC_LIMIT` seconds and then fails.

CI runs `make -C pins check`, `make -C rtl/clock/tests test`, `make -C flow -j2 units`
(which builds both syntheses), `make -C flow pack`, `make -C flow facts`,
`make -C flow floorplan-check` and `make -C flow stall-test`. On the full
design the two syntheses take about 12 minutes side by side, and the rest about 2 minutes.
`make seeds` and `make bitstream` are the full-size runs outside CI.

`TOP` and `FILES` can be overridden to run the same steps on another top. A target whose
check fails exits non-zero, and `pnr` runs the checker even when nextpnr has failed, so
the figures of a failing run are still written.

## Carry chains

nextpnr's packer adds a whole CCU2C in front of every carry chain whose carry input is a
constant, and another one behind every chain whose last COUT is connected, even when
nothing reads that net. yosys ties every adder's carry input to a constant and connects
every COUT, so each chain cost four extra LUT sites. On the full design at 3f92fa8 that
was 9,104 of the 82,683 LUT sites after packing.

`carry_chains.py` rewrites the flat netlist before nextpnr reads it. The first half of a
chain's head cell becomes the carry generator for bit 0 (its LUT4 is held at zero, so the
stray carry from the neighbouring slice is ignored, and its LUT2 gives the carry into
bit 1), the sum of bit 0 moves to a LUT4 of its own when anything reads it, and a COUT
that nothing reads is disconnected. Every rewritten head is checked against the
CCU2C equations for all inputs before the netlist is written, and `carry-test` proves a
small design equal before and after the pass with a SAT miter on yosys's primitive
models. The pass leaves alone a head whose carry input, C0 or D0 is not a constant.

| Netlist of 3f92fa8 | LUT sites after packing |
|---|---|
| As yosys writes it | 82,683 (98.9%) |
| After `carry_chains.py` (2,250 heads rewritten, 1,032 bit-0 LUTs, 1,948 COUTs disconnected) | 75,319 (90.1%) |

## Local constants

nextpnr-ecp5 ties every constant input that has no configuration bit of its own to one
of two nets, each driven by one LUT. In this design those are the write enable of every
distributed RAM, which is always on, and the SIGNEDA, SIGNEDB, SOURCEA and SOURCEB pins
of every multiplier. On the packed netlist of eb37703 that put 1,312 pins on the VCC net
and 576 multiplier pins on the two nets, besides the I/O cells' own constant pins, and
the router reached all of them from two LUTs at one place on the die. In the release 1.1
analysis the VCC net led the rips of the slowest seeds' last iterations
(`runs/router-congestion-1.1.md`).

`local_constants.py` runs after the carry-chain pass. It gives each distributed RAM (by
its memory name) and each group of four multipliers of a unit a LUT4 of its own, with
INIT all ones or all zeros and no input connected, and moves those pins to it. It then
reads both netlists and stops unless every difference is such a pin moved to a LUT4 that
gives that pin's constant, and unless no such pin is left on a constant. On the netlist
of eb37703 it adds 116 LUT4s (62,643 to 62,759 LUT sites after packing) and leaves 304
pins on the VCC net and 506 on the GND net: I/O cell, PLL and clock buffer pins, 144 flip-flop
data inputs and 48 LUT inputs.
`constants-test` runs it on a small design, where a planted wrong INIT must be refused,
and the netlist smoke test simulates the full netlist after it.

An SDC file for `ooc` holds one `create_clock -period <ns> [get_ports <clock>]` line per
clock port. nextpnr reads nothing else from it that has an effect.

## What a routed run must show

`timing_check.py` reads the report JSON (written with `--detailed-timing-report`), the
log and the routed JSON. It fails the run on any of these:

- a clock below its constraint, a clock that is not in `clocks.csv`, or one constrained to
  another frequency than the table gives. The table names each clock by its source, a
  PLL wrapper file and output port or a pin, because the net that reaches nextpnr can carry
  any of its aliases (vout_clk arrives as `target_clk[1]`).
- any `ERROR` line or hold violation in the nextpnr log
- a register input that is reached from another clock, unless the two clocks are related,
  the register belongs to `cdc_sync.sv` or `reset_sync.sv`, or the launching register
  belongs to a held bus (the register crossing's request and response registers, whose
  handshake keeps them still). `crossings.csv` names these by source file and cell name.
- a register input reached from an input pad or a PLL lock output, other than the I/O cell
  capture itself and those two synchronizers
- an output or enable pin that is driven from the fabric instead of an I/O cell register,
  or not driven at all
- a crossing whose worst routed path in the nextpnr report is longer than its bound, which
  is the time to the next capture edge for related clocks and the shorter of the two
  periods for synchronized and held ones
- a negative hold bound, which is the least routed arrival at any register input other than
  a synchronizer, less the largest hold time of the speed 8 database
- a recursion loop with negative slack, or no loop found

The crossings are found in the netlist itself, so the same walk also runs on the packed
netlist in `make pack` (with `--structure-only`), where it needs no placement and gives
no delays. For every register, RAM or I/O cell
input the checker walks back through the combinational cells to the registers that launch
its data and compares their clocks. The report's own per-net timing is no use for this,
because it writes one launch clock per net even where several clocks reach it.

Two clocks are related when they are outputs of one PLL. The checker reads the dividers
and phases of every EHXPLLL from the routed JSON and works out, for each pair, the time
from a launch edge to the next capture edge. For vout_clk and proc_clk both directions get
one vout period, 6.73 ns. For sdram_clk and the shifted clock the figure follows
SHIFT_STEPS, so changing the shift needs no change in the flow.

The recursion loop is found as the proc_clk address pins of cells whose name contains
`LOOP` (default `phi_table`, the range table RAMs of `base_recursion`) that are driven from
cells whose name contains `LOOP_DRIVER` (default `u_loop_adder`, the loop's carry chain).
Other paths into the same RAMs, such as table writes, are left out. The slack is the proc
period less the worst arrival at those pins and the RAM's setup time, and it has its own
line in `timing.txt`.

`make seeds` passes when the committed seed (`COMMITTED`, now 2) and at least one of the
other three pass. Every seed's result is in the table whether it passes or not.

## Stalled router runs

Router1 never lets two nets share a wire. An arc that can only be routed through wires of
other nets takes them, and the arcs that used them go back into the queue. The router
therefore has no overused wires, and a run that cannot converge keeps rerouting the same
arcs. Every 1,000 iterations it prints a status line whose fifth figure is the number of
arcs in the queue, the arcs left.

`pnr` starts nextpnr through `router_watch.py`, which reads the log as it is written. The
router makes progress when the arcs left fall below the lowest count printed so far. When
it has routed for `STALL_LIMIT` seconds (1,800 by default) without a new lowest count,
the watcher stops nextpnr and writes its verdict to `stall.txt` in the seed's folder:

```
STALLED at iteration 8000 with 271729 arcs left, the lowest count 271729 was reached at iteration 1000 (25 s of routing), stopped at 1825 s, limit 1800 s
```

The time is the router's own, from the last status line, plus the wall time since that
line was read, so a router that stops printing is stopped as well. The rule ends at the
router's closing `Router1 time` line, because the timing analysis and the outputs that
follow can take minutes. A stopped seed fails with exit status 3 in `nextpnr.status`, has
no `timing.txt`, and is listed as stalled by `summarize_seeds.py` and by the release
record. Before routing, `pnr` also writes every cell's position to `placement.txt`
(`analysis/placement_dump.py`), so that a stalled seed's placement can still be studied. A status line that the watcher cannot
parse leaves the run going but fails it, with an `UNWATCHED` line in `stall.txt`.
`PNR_LIMIT` still ends a run that stalls before the router starts.

A slow run is not a stalled one. On the release 1.1 netlist seeds 1 and 4 route in 3,124
and 3,843 s, and seed 1 spends 1,705 s of it on its last 10,000 arcs, with status lines
up to 190 s apart. Its count still reaches a new low at least every 190 s. The table gives
the longest time without a new lowest count of each full-size log on hand, as
`make -C analysis progress` prints it:

| Run | Seed | Router time (s) | Longest time without a new lowest count (s) |
|---|---|---|---|
| b9b28b2, `make pnr SEED=n PNR_LIMIT=9000` | 1 | 3,124 | 190 |
| | 2 | 1,143 | 72 |
| | 3 | 1,544 | 32 |
| | 4 | 3,843 | 105 |
| Release 1.1 run (592ae60) | 1 | 2,845, stopped by hand | 155 |
| | 2 | 1,362 | 83 |
| | 3 | 1,711 | 34 |
| | 4 | 2,600, stopped by hand | 50 |
| Release 1.0 run (3af721b) | 1 to 4 | 642 to 876 | 9 to 33 |

The limit is nine times the longest of these, which leaves room for a machine several
times busier, because router time grows with the load while the iterations stay the same.

The stall at the start of run F seed 2 (`runs/router-stalls.md`) held its count for 1,300 s
and then routed, so the limit must be above that. The start stalls of runs D and E held
their counts for the whole run, and the rule ends such a run after 1,800 s of routing
instead of at `PNR_LIMIT`.

`make stall-test` replays recorded and made-up logs of `tests/cases/router_watch/` through the
rule with the limit of the Makefile, and must find:

| Log | Source | Verdict |
|---|---|---|
| `seed1_converging.log`, `seed4_converging.log` | status lines of seeds 1 and 4 at b9b28b2 (`make pnr SEED=n PNR_LIMIT=9000`) | no stall, routed |
| `start_escape.log` | made up after run F seed 2, count held for 1,300 s | no stall, routed |
| `start_stall.log` | made up after runs D and E, count held past the limit | stalled at iteration 8,000 |
| `tail_stall.log` | made up, the last arcs ripping each other up | stalled at iteration 683,000 |
| `unparsed.log`, `no_status.log` | a status line cut short, and a log without a router | refused |

It then runs the watcher on a stand-in router that copies `start_stall.log` into its log
and hangs, which must be stopped with exit status 3, on one that copies
`start_escape.log`, which must end with its own status and no `stall.txt`, and on one
that hangs after its first line with a limit of 2 s, which checks the wall-clock part, and on
one that hangs for 4 s after the router has finished, which must not be stopped.

## Resource report

`unit_report.py` sums LUT4 equivalents (a CCU2C counts two, a 16x4 distributed RAM four),
flip-flops, DP16KD and MULT18X18D over every instance of each unit in `units.csv` and
prints them against the estimates of the requirements. The flat netlist is always somewhat
smaller than the sum of the units, because flattening lets constants and unused outputs
cross unit boundaries, so both totals are printed. A unit that is still a stub is marked.
