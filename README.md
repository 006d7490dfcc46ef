# allalin-itm

allalin-itm is the FPGA image of a four-channel 1080p60 SDR-to-HDR upconverter on an
LFE5U-85F-8 in CABGA756, for a 1RU broadcast card. Each channel takes 10-bit 4:2:2 BT.709
video on its own 148.5 MHz clock, linearizes it, finds highlights from the previous
frame's luminance statistics, expands tone around a recursive bilateral base layer kept at
quarter resolution in SDRAM, expands chroma into BT.2020 and leaves as PQ or HLG 4:2:2 on
the house-reference raster. A USB FIFO bridge carries register access, table uploads,
statistics and interrupts in packets whose format we own on both ends.

## Where things are

| Path | Contents |
|---|---|
| `doc/spec.rst` | Specification: formats, recursion bounds, raster and lock, resets, crossings, SDRAM, resources, interface budgets, test plan |
| `doc/interface.rst` | Pins, packets, register map, upload rules, outcome of colliding requests, unit ports |
| `doc/numerics.rst` | Exact arithmetic of every channel unit, which the model and the RTL share |
| `doc/design_review.rst` | Review findings R1 to R16 with their fixes and covering tests |
| `rtl/` | SystemVerilog: `top`, `video`, `color`, `base`, `sdram`, `host`, `io`, `clock`, `common`, generated `tables` |
| `model/` | Bit-exact C++ model, double-precision reference, accuracy report (`model/REPORT.md`) |
| `formal/` | Murphi models of the host-link protocol and the register crossing |
| `pins/` | Pin table (the single source), LPF generator and the check against the Trellis database |
| `flow/` | Synthesis, per-unit resources, pack, place and route, timing and crossing checks |
| `tb/` | Self-checking top-level Verilator testbench with SDRAM, bridge, host and video models |
| `sim/` | Four-state Icarus run of the device top |
| `tools/` | Table generator, planted-fault draw and runner |
| `tests/cases/` | Inputs the project writes (model case lists, pin-check tables live in `pins/tests/`) |
| `runs/` | Records of the runs that decided something, with report excerpts |

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout, is

    make -j4 ci

It lints the top, checks the pin table (and that each bad table fails), builds and checks
the model and its accuracy report, runs every unit testbench with its planted-fault
checks, runs the top-level testbench, synthesizes the whole design for the device with a
per-unit resource report, packs it with nextpnr and checks every clock crossing on the
packed netlist. The FPGA tools (yosys with read_slang, nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046, Icarus 13) come with the machine image, and `.ci/run` fails at once if
one is missing. Build outputs go to `build/`. On a clean clone at 49fd026 the whole CI set
took 15 minutes on this machine with other work running.

Outside CI:

| Command | Does |
|---|---|
| `make model` | Murphi models of the host link (`apt-get install rumur`) |
| `make accuracy` | model accuracy report on the reduced-raster cases; `make -C model report-full` for 1080p |
| `make -C flow seeds` | full-size place and route on four seeds side by side, judged by `flow/timing_check.py` |
| `make -C flow bitstream SEED=1` | routed seed to bitstream |
| `make -C tb full` | longer testbench cases, full-size latency run |
| `make -C tb coverage` | line coverage of the RTL over the CI set |
| `make -C sim fourstate` | four-state run, no unknown control output after reset |
| `make -C tools/faults run` | planted-fault run |

## Status

Figures name the commit and the command that made them. The design is complete in
function at full size (four channels, every unit, real pins and PLLs), passes its
testbenches, and synthesizes and packs for the device. It does not yet meet the
requirements' resource estimates, and it has not yet closed timing on the full device.

| Target | State | Figure and source |
|---|---|---|
| Model within one 10-bit code of the reference on 99% of pixels | met | every reduced-raster case at 99.595% or better (`model/REPORT.md`, commit f5aba44), all five 1080p cases at 99.63% or better (`model/REPORT_FULL.md`) |
| Hue drift from chroma expansion, reported from the model | reported | ICtCp angle, mean 1.7 to 3.8 degrees, largest 12.0 at the default gain and 20.3 at gain 2.0 on saturated reds (`model/REPORT.md`) |
| Host-link protocol model-checked before its RTL | met | `host_link.m` 10.4 million states and `reg_cdc.m` 174,000 states with no error, each seen to fail on a planted bug (`make model`, `formal/README.md`) |
| Every port has its pin and I/O standard, checked against the Trellis database | met | 243 pins in `pins/pins.csv`, eight bad tables each rejected (`make pins`) |
| Top-level testbench against the bit-exact model | 33 of 34 pass | `make -C tb test` inside `make -j4 ci` on a clean clone at 49fd026, with an empty HOME; the miss is listed below |
| Testbench line coverage of the RTL, 90% | met at 908eafb | 95.3%, 2908 of 3051 lines (`make -C tb coverage`, `tb/README.md`) |
| Latency at most eight lines, identical on every channel | met | D = 1216 samples (0.55 lines) on all four outputs and both proc phases (`make -C rtl/top smoke` at 2708e6f) |
| Output recovers within two frames of an input's return | met in simulation | 0.5 to 1.5 frames in `pulled_input_clock_stop` and `pulled_input_clock_running` |
| Resources within the device | fits, barely | 82,683 of 83,640 LUT sites (98.9%), 64,919 flip-flops (77.6%), 149 of 208 DP16KD, 144 of 156 MULT18X18D after packing at 3f92fa8 (`runs/full-size-first.md`) |
| Resources against the requirements' estimates (49,000 LUTs, 148 RAMs, 100 multipliers) | not met | the colour units take about 15,900 LUT sites a channel against 6,800 estimated (`rtl/color/TIMING.md`) |
| Recursion loop about a third faster than 74.25 MHz, alone | met | worst loop slack +1.97 ns at 10.1 ns over four seeds, proc clock 120 to 128 MHz (`rtl/base/TIMING.md`) |
| Every unit about a third faster than its clock, alone | met except SDRAM | colour units 110 to 141 MHz, video input 207 to 216 MHz at 198, SDRAM controller 154 to 165 MHz against 178 (`rtl/*/TIMING.md`) |
| Full-size place and route, every clock and hold met on the committed seed and one other | not met | first run of the whole design (`make -C flow seeds`, netlist of 3f92fa8): all four seeds placed, with placer estimates of 55 to 60 MHz for proc_clk and every other clock below its constraint too, and none had finished routing after 80 minutes (`runs/full-size-first.md`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | listed and synchronized | 27 clock pairs on the packed netlist, each synchronized, held by the register handshake or related (`make pack`); routed bounds wait for the full run |
| Each external interface has a timing budget with assumed figures marked | written, two margins negative | `doc/spec/io_timing.rst`; see known issues |
| Planted faults in CI | not met | 5 of 8 drawn faults caught, 2 escape, 1 not judged (`tools/faults/README.md`); not in CI |
| Four-state run shows no unknown control output after reset | met, outside CI | `make -C sim fourstate` at 0773116, 59,660 port values judged, and its planted X caught |
| Netlist smoke test, full-length Verilator runs, bitstream of the full design | not done | one 1080p run of eight frames matched on all four outputs at an earlier commit (`tb/README.md`) |

## Known issues

Checks that fail today and still run are listed in `known_misses.txt`.

1. The colour units are about two and a half times their estimates in LUTs, so the device
   is at 98.9% of its LUT sites. Linearize and gamut expansion spend them on carry chains
   and shifters that the numerics call for (`rtl/color/TIMING.md`). Cheaper coefficients,
   a coarser BT.1886 interpolation or table-based products need a change of the numerics
   and the model together.
2. No routed figure of the whole design exists yet, so the recursion loop's slack in the
   device, every clock's frequency, hold, the routed crossing delays, the placement
   picture and the bitstream are open. At 98.9% fill the placer estimates every clock
   at 40 to 80% of its out-of-context figure (proc_clk 55 to 60 MHz against 74.25), so
   timing will not close before the colour units shrink (`runs/full-size-first.md`).
3. `refresh_contention` (top-level testbench) never sees an SDRAM round that serves a
   writer last, because with co-timed channels every round ends on a reader at these
   rasters. The R6 case is reached only by the SDRAM unit testbench. Listed miss.
4. The SDRAM controller reaches 154 to 165 MHz out of context against the 178 MHz aim.
5. The SDRAM read capture has -0.04 ns of setup margin with the assumed ECP5 and board
   figures, and the reference pulse -0.3 ns of hold with placeholder figures. Both
   budgets wait for confirmed figures (`doc/spec/io_timing.rst`).
6. Every video input is built with no input delay in its I/O cell, so by the budget the
   same-edge capture fails hold. The bridge timing figures are assumed, because no full
   data sheet of the bridge part was found.
7. The planted-fault run is not in CI. Of eight drawn faults, F003 (SDRAM burst selection
   off by one) and F011 (a dropped reset in the timing-code decoder) escape, and F007 is
   not judged (`tools/faults/README.md`).
8. Top-level tests not written yet: `accept_window_edges`, `vin_register_near_timeout`,
   `sdram_deadline_miss`, and the protocol counterexamples C1, C2, C3, C5 and C6 through
   the whole device (they run at block level in `rtl/host/tests`).
9. Timing codes are read from the Y words alone. After an input's timing jumps, the rest
   of that line on the old timing still enters the FIFO. A jump of the processing raster
   breaks line 0 of the next output frame. A raster must be longer than 512 processing
   clocks a frame.
10. The host link stalls register requests behind a table copy and behind a curve
    upload's swap (up to a frame), and sends one word every three clocks (66 MB/s). With
    the register file it takes 4,608 LUTs against the 2,600 estimate. usb_reset_n is held
    high, so the board must reset the bridge.
11. A commit that a processing reset cuts off ends the upload with result 4 although its
    swap may have happened, so the host reads CH_STATUS after any result 4.
12. The model applies an input loss or an SDRAM error to a whole frame, so a frame in
    which one of them changes cannot be compared exactly. The statistics peak is the
    largest single pixel. The HLG table inverts the display transform per component.
    Nothing has been checked with uploaded tables other than the defaults.
13. Range-table writes must be at least two processing clocks apart. The base layer's
    SDRAM side is not held in reset during a processing reset, so it finishes a started
    transfer. A fix to the row handshake's cool-down window has no directed test.
14. The Murphi message model allows one reset of each end per run, one channel and a
    two-entry table, and leaves out the statistics queue (`formal/README.md`).
15. The floorplan regions and their per-region counts are derived in
    `doc/spec/resources.rst` but not applied to the placer, and 144 of 156 multipliers
    are now used, more than the 124 the plan expected, because gamut's Y'CbCr products
    moved into multipliers to save LUTs.
16. Linearize's narrowed rounding depends on a property of the BT.1886 table (neighbours
    at most three binades apart), checked by `rtl/color/split_tables.py --check` and a
    simulation assertion, not by synthesis.
