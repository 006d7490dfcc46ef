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
checks, runs the top-level testbench, plants drawn faults in copies of the design and
the pin table and requires each to be caught, synthesizes the whole design for the
device with a per-unit resource report, proves the carry-chain pass on a small design,
packs the design with nextpnr and checks every clock crossing on the packed netlist.
The FPGA tools (yosys with read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046,
Icarus 13) come with the machine image, and `.ci/run` fails at once if one is missing.
Build outputs go to `build/`. On a clean clone at b7f5b47 with an empty HOME the whole
CI set took 12.5 minutes on this machine with place-and-route runs beside it.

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
| `make -C sim netlist-smoke` | top-level smoke test on the synthesized netlist |

## Status

Figures name the commit and the command that made them. The design is complete in
function at full size (four channels, every unit, real pins and PLLs), passes its
testbenches, synthesizes, packs at 75% of the LUT sites and routes on the device. It
does not meet the requirements' resource estimates, and the whole device has not yet met
every clock on two seeds.

| Target | State | Figure and source |
|---|---|---|
| Model within one 10-bit code of the reference on 99% of pixels | met | every reduced-raster case at 99.595% or better (`model/REPORT.md`, commit f5aba44), all five 1080p cases at 99.63% or better (`model/REPORT_FULL.md`); the numerics have not changed since |
| Hue drift from chroma expansion, reported from the model | reported | ICtCp angle, mean 1.7 to 3.8 degrees, largest 12.0 at the default gain and 20.3 at gain 2.0 on saturated reds (`model/REPORT.md`) |
| Host-link protocol model-checked before its RTL | met | `host_link.m` 10.4 million states and `reg_cdc.m` 176,080 states with the registered request, no error, each seen to fail on a planted bug (`make model`, `formal/README.md`, 03c0937) |
| Every port has its pin and I/O standard, checked against the Trellis database | met | 243 pins in `pins/pins.csv`, eight bad tables each rejected (`make pins`) |
| Top-level testbench against the bit-exact model | 61 of 62 pass | `make -C tb test` at 3c93636 (CI set of 62 runs, including a must-fail run of every new test); the miss is listed below |
| Testbench line coverage of the RTL, 90% | met | 94.5%, 3022 of 3197 lines at 03c0937 (`make -C tb coverage`, `tb/README.md`) |
| Latency at most eight lines, identical on every channel | met | D = 1216 samples (0.55 lines) on all four outputs and both proc phases (`make -C rtl/top smoke`, and every top-level test checks it) |
| Output recovers within two frames of an input's return | met in simulation | 0.5 to 1.5 frames in `pulled_input_clock_stop` and `pulled_input_clock_running` |
| Resources within the device | met | 63,074 of 83,640 LUT sites (75.4%), 58,554 flip-flops (70.0%), 177 of 208 DP16KD, 144 of 156 MULT18X18D after packing at 2a251ec (`runs/full-size-routed.md`) |
| Resources against the requirements' estimates (49,000 LUTs, 148 RAMs, 100 multipliers) | not met | 62,623 LUTs, 177 block RAMs and 144 multipliers in the per-unit synthesis at 2a251ec (`doc/spec/resources.rst`) |
| Recursion loop about a third faster than 74.25 MHz, alone and in the device | met | alone +1.97 ns at 10.1 ns over four seeds (`rtl/base/TIMING.md`); in the device +1.91 to +4.11 ns at 13.47 ns over every routed seed, +2.27 and +2.24 ns on the latest (run D seed 3, run E seed 2, `runs/full-size-routed.md`) |
| Every unit about a third faster than its clock, alone | met | colour units 122 to 152 MHz at 99 (`rtl/color/README.md`), video input 207 to 216 MHz at 198, SDRAM controller 186 to 191 MHz at 178 on four seeds (`rtl/sdram/TIMING.md`), host link 138 to 146 MHz at 133 (`rtl/host/TIMING.md`) |
| Full-size place and route, every clock and hold met on the committed seed and one other | not met | every routed run up to run F left proc_clk without routing (nextpnr gave it no global; found and fixed at 3cdc6cd, see known issue 2), so their proc figures rest on an unrouted clock and their bitstreams do not work; with that caveat the closest was run F seed 4 (3c93636) meets every clock but vin2_clk, which misses by 0.75 MHz (147.75 against 148.5), with no hold violation, every crossing within its bound and the loop at +3.13 ns; the other routed seeds of runs E and F meet proc, host and most vin clocks and miss vout (132.5 to 147.1) and sdram (95.3 to 132.4); seed 1, the committed one, has not routed on these commits (router stalls, see known issue 2) (`runs/full-size-routed.md`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on every seed routed since run D | 27 clock pairs, each synchronized, held by the register handshake or related, all 27 within their bounds on run D seed 3, run E seeds 2 and 4 and run F seeds 2, 3 and 4, after the held bundle was copied into target flops in cf1e3b4 (`runs/full-size-routed.md`) |
| Each external interface has a timing budget with assumed figures marked | closed on paper | `doc/spec/io_timing.rst`, with the input delays and the SDRAM launch phase set in the top at 63215ca; the delay step size and several device figures are assumed |
| Planted faults in CI | met | `make faults` in CI: F003 to F006, one of them in the pin table, each caught; F007 caught by `force_black` outside the CI set (`tools/faults/README.md`) |
| Four-state run shows no unknown control output after reset | met, outside CI | `make -C sim fourstate` at 8ee6abb, with its planted X caught |
| Testbench smoke test on the synthesized netlist | met, outside CI | `make -C sim netlist-smoke` on the flow's netlist of 63215ca after the carry-chain pass: `co_timed` on both proc phases matches the model frame for frame, SAV 1950 and latency 1216 as on the RTL, and a flipped LUT and a corrupted carry head are each caught (`sim/netlist/README.md`) |
| Full-length Verilator runs, bitstream of the full design | partly | one 1080p run of eight frames matched on all four outputs at an earlier commit (`tb/README.md`); the bitstream of run F seed 4 packs (1,770,022 bytes), but that seed misses vin2_clk by 0.75 MHz and its proc_clk is unrouted, so it would not run |

## Known issues

Checks that fail today and still run are listed in `known_misses.txt`.

1. The design is above the requirements' estimates: the colour units take about 2.0
   (linearize) and 2.4 (gamut expansion) times their LUT estimates, and the device uses
   177 block RAMs and 144 multipliers against 148 and 100. What remains follows from the
   float arithmetic of the numerics document (alignment, normalization, chroma limits),
   so a further cut needs the numerics and the model to change together.
2. The whole device has not met every clock on two seeds (`runs/full-size-routed.md`,
   runs E and F). In every run up to run F, nextpnr's global router gave the two clocks
   that drive no block RAM (vout_clk and sdram_shift_clk) two of the eight globals that
   reach block RAM clock pins, and proc_clk, routed last, was left with no routing at all
   and no message. Its timing was still reported as if ideal. Since 3cdc6cd both clocks
   have a DCCA of their own, which the global router takes last, and `timing_check.py`
   fails any global buffer net without routing (run F seed 4 fails it). Run F seed 4 misses only vin2_clk, by 0.75 MHz, on a register read
   decode in channel 2 fed by the crossing's copy of the request address, which was
   placed beside the host link. The other seeds miss vout_clk and sdram_clk. There
   vout_clk misses on the vout reset synchronizer's net, which runs from the
   left edge, where the synchronizer sits beside the host link's DOMAIN_RESET, to the
   asynchronous resets of the reference timing or channel 3's output registers at the
   right edge (6.1 to 6.4 ns against 6.73). A reset synchronizer of its own for each
   output unit and for the reference timing would fix it. sdram_clk misses on port
   requests that reach the arbiter through logic merged with the base layer's row reader
   (9 LUT levels) and, on one seed, on the SDRAM register file's longest-wait logic,
   which the placer split between the host side and the controller. Both need a register
   at the edge of the controller's logic. Router1 stalls on many seeds at 75% fill, some
   from the first iteration with nearly every arc ripped up, so most seeds were stopped
   unfinished and seed 1 has not routed since run B. A router2 trial diverged, and a
   trial with two floorplan regions did not finish legalisation.
3. `refresh_contention` (top-level testbench) never sees an SDRAM round that serves a
   writer last, because with co-timed channels every round ends on a reader at these
   rasters. The R6 case is reached only by the SDRAM unit testbench. Listed miss.
4. The interface budgets close with figures that are not confirmed: the input delay step
   is assumed at 25 ps (the video setting holds from 22 to 57 ps), and the ECP5 switching
   figures come from a summary of the data sheet, not from the data sheet itself. The
   bridge timing figures are assumed, because no full data sheet of the bridge part was
   found. nextpnr times a delay line as a constant 0.1 ns, so no routed report can show
   these windows.
5. Of the drawn planted faults, F012 (a clock frequency) needs a routed run and has not
   been run, F008 to F010 are equivalent on written arguments only, F011 is proved
   equivalent, and F013 is caught by the four-state run outside CI. The full set has not
   been run as one target.
6. The top-level tests cover the accept window's lower edge only (a reduced frame has
   512 active pairs), `sdram_deadline_miss` withholds the controller's grants so every port
   misses at once (an SDR SDRAM cannot stall a transfer), and register writes sent behind
   an upload meet the curve queue only while it commits. CH_CONTROL bit 0 (enable) is not
   tested on a locked channel.
7. Timing codes are read from the Y words alone. After an input's timing jumps, the rest
   of that line on the old timing still enters the FIFO. A jump of the processing raster
   breaks line 0 of the next output frame. A raster must be longer than 512 processing
   clocks a frame.
8. The host link stalls register requests behind a table copy and behind a curve
   upload's swap (up to a frame), and sends one word every three clocks (66 MB/s). Each
   crossing access takes two more host clocks and one more target clock since the held
   bundle is copied at the target. usb_reset_n is held high, so the board must reset the
   bridge.
9. A commit that a processing reset cuts off ends the upload with result 4 although its
   swap may have happened, so the host reads CH_STATUS after any result 4.
10. The model applies an input loss or an SDRAM error to a whole frame, so a frame in
    which one of them changes cannot be compared exactly. The statistics peak is the
    largest single pixel. The HLG table inverts the display transform per component.
    Nothing has been checked with uploaded tables other than the defaults.
11. Range-table writes must be at least two processing clocks apart. The base layer's
    SDRAM side is not held in reset during a processing reset, so it finishes a started
    transfer. A fix to the row handshake's cool-down window has no directed test.
12. The Murphi message model allows one reset of each end per run, one channel and a
    two-entry table, and leaves out the statistics queue (`formal/README.md`).
13. The floorplan regions are derived in `doc/spec/resources.rst` but not applied to the
    placer. The lower half of the device has one multiplier row of 52 sites for two
    channels that need 72, so part of channel 2's and 3's gamut uses multipliers in the
    upper half.
14. Linearize's aligned BT.1886 table depends on a property of the table (neighbours at
    most three binades apart), checked by `rtl/color/split_tables.py --check` and a
    simulation assertion, not by synthesis. `const_mult.sv` shows 5.5% line coverage
    (4 of 73 lines), and the reason has not been looked into.
15. The carry-chain pass rewrites nextpnr's input netlist. Each rewritten head is checked
    against the cell equations, and a small design is proved equal by SAT in CI, but the
    full netlist is checked only by those local checks and by the netlist smoke test,
    which runs without delays and not on the routed netlist.
