# allalin-itm

allalin-itm is the FPGA image of a four-channel 1080p60 SDR-to-HDR upconverter on an
LFE5U-85F-8 in CABGA756, for a 1RU broadcast card. Each channel takes 10-bit 4:2:2 BT.709
video on its own 148.5 MHz clock, linearizes it, finds highlights from the previous
frame's luminance statistics, expands tone around a recursive bilateral base layer kept at
quarter resolution in SDRAM, expands chroma into BT.2020 and leaves as PQ or HLG 4:2:2 on
the house-reference raster. Each channel can also hold its output below a peak
luminance, with a soft roll-off of the tone curve under that ceiling and the chroma limit
working to the same ceiling. A USB FIFO bridge carries register access, table uploads,
statistics and interrupts in packets whose format we own on both ends.

## Where things are

| Path | Contents |
|---|---|
| `doc/spec.rst` | Specification: formats, recursion bounds, raster and lock, resets, crossings, SDRAM, resources, interface budgets, test plan |
| `doc/interface.rst` | Pins, packets, register map, upload rules, outcome of colliding requests, unit ports |
| `doc/numerics.rst` | Exact arithmetic of every channel unit, which the model and the RTL share |
| `doc/design_review.rst` | Review findings R1 to R21 with their fixes and covering tests |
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
checks, runs the top-level testbench and a copy with the processing phase inverted, which
an assertion must stop, plants drawn faults in copies of the design and
the pin table and requires each to be caught, synthesizes the whole design for the
device with a per-unit resource report, proves the carry-chain pass on a small design,
packs the design with nextpnr and checks every clock crossing on the packed netlist.
The FPGA tools (yosys with read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046,
Icarus 13) come with the machine image, and `.ci/run` fails at once if one is missing.
Build outputs go to `build/`. On a clean clone at 430b606 with an empty HOME, `.ci/run`
took 12.6 minutes on this machine.

Outside CI:

| Command | Does |
|---|---|
| `make release` | every full-size check on a clean clone of the last commit, with a record in `build/release/record.md` (`tools/release/README.md`) |
| `make model` | Murphi models of the host link (`apt-get install rumur`) |
| `make accuracy` | model accuracy report on the reduced-raster cases; `make -C model report-full` for 1080p |
| `make -C flow seeds` | full-size place and route on four seeds side by side, judged by `flow/timing_check.py` |
| `make -C flow bitstream SEED=1` | routed seed to bitstream |
| `make -C flow/analysis placement SEED=1` | where each unit of a routed seed was placed |
| `make -C tb full` | longer testbench cases, full-size run with its rates |
| `make -C tb coverage` | line coverage of the RTL over the CI set |
| `make -C sim fourstate` | four-state run, no unknown control output after reset |
| `make -C tools/faults full` | the whole planted-fault table |
| `make -C sim netlist-smoke` | top-level smoke test on the synthesized netlist |

## Release 1.0

Release 1.0 is the complete four-channel design at commit 3af721b. `make release` ran
every full-size check on a clean clone of that commit, and `runs/release-1.0.md` is its
record. The committed seed (1) and two of the three other seeds meet every clock and
hold, every crossing is within its bound in the routed delays, and the full-length
simulation shows the stated rates. What is open is listed under known issues: seed 4
misses sdram_clk by 2.9 MHz, the hold margins rest on assumed clock skew figures, the
interface budgets rest on assumed device and bridge figures, and the design is above
the requirements' resource estimates.

| Release check | Result at 3af721b |
|---|---|
| `make -j4 ci` | passed, top-level testbench 69 of 69, planted faults of the CI set 4 of 4 caught |
| `make -C tb full` | 72 of 72, including `latency_full_size` at 2200 x 1125 on all four channels |
| Line coverage | 94.7%, 3114 of 3289 RTL lines, against 90% |
| Netlist smoke test | `co_timed` passes on both proc phases on the synthesized netlist, SAV offset 1950 and latency 1216 as on the RTL |
| Four-state run | 59,669 port values judged, 32 control outputs, none unknown after reset |
| Planted-fault table | F001 to F007, F012 and F013 caught, F011 proved equivalent, F008 to F010 equivalent on written arguments |
| `make -C flow seeds` | seeds 1, 2 and 3 meet every clock with no hold violation, seed 4 misses sdram_clk (130.77 of 133.65 MHz) |
| Bitstream | seed 1 packs into 1,785,833 bytes (not committed) |

The hand-off is in `doc/handoff.rst`: the pin and bank plan (section Pin and bank plan,
with the generated tables of `doc/handoff_pins.rst`), the clock and reset plan (sections
Clock plan, Reset plan and What each reset does at the pins) and the floorplan of the
released seed (section Floorplan, with `doc/handoff_placement.rst`). Where requests can
meet on one address or resource, `doc/interface.rst` gives the outcome (section Where
requests meet).

## Status

Figures name the commit and the command that made them. Unless another commit is named,
they come from the release run at 3af721b (`runs/release-1.0.md`).

| Target | State | Figure and source |
|---|---|---|
| Model within one 10-bit code of the reference on 99% of pixels | met | every reduced-raster case at 99.595% or better (`model/REPORT.md`, commit f5aba44), all five 1080p cases at 99.63% or better (`model/REPORT_FULL.md`); the numerics have not changed since |
| Hue drift from chroma expansion, reported from the model | reported | ICtCp angle, mean 1.7 to 3.8 degrees, largest 12.0 at the default gain and 20.3 at gain 2.0 on saturated reds (`model/REPORT.md`) |
| Host-link protocol model-checked before its RTL | met | `host_link.m` 10.4 million states and `reg_cdc.m` 179,588 states with the register file's request stage, no error, each seen to fail on a planted bug (`make model`, `formal/README.md`, 9b27159) |
| Every port has its pin and I/O standard, checked against the Trellis database | met | 243 pins in `pins/pins.csv`, eight bad tables each rejected (`make pins`) |
| Top-level testbench against the bit-exact model | met | 69 of 69 in the CI set, which holds the must-fail runs listed in `tb/README.md`, and 72 of 72 in the full set |
| Full-length runs show the stated rates | met | `latency_full_size` at 2200 x 1125: 0.8378 active pairs per processing clock on every output (1920 x 1080 of 2200 x 1125), five frames compared on each, 2,073,600 SDRAM bytes a frame (124.4 MB/s against 124.4 demanded and 187 available), SDRAM_MAX_WAIT 3,411 clocks against the 3,445 limit, no miss |
| Testbench line coverage of the RTL, 90% | met | 94.7%, 3114 of 3289 lines (`make -C tb coverage`) |
| Latency at most eight lines, identical on every channel | met | D = 1216 samples (0.55 lines) on all four outputs, both proc phases and the full-size raster |
| Output recovers within two frames of an input's return | met in simulation | 0.61 and 0.71 frames in `pulled_input_clock_stop` and `pulled_input_clock_running` |
| Resources within the device | met | 63,178 of 83,640 LUT sites (76%), 59,545 flip-flops (71%), 177 of 208 DP16KD, 144 of 156 MULT18X18D after placement |
| Resources against the requirements' estimates (49,000 LUTs, 148 RAMs, 100 multipliers) | compared | 62,583 LUTs, 177 block RAMs and 144 multipliers in the per-unit synthesis; the estimates are not closure targets, and each unit's reason is in `doc/spec/resources.rst` |
| Recursion loop about a third faster than 74.25 MHz, alone and in the device | met | alone +1.97 ns at 10.1 ns over four seeds (`rtl/base/TIMING.md`); in the device +2.82 to +3.90 ns at 13.47 ns over the four release seeds |
| Every unit about a third faster than its clock, alone | met | colour units 122 to 152 MHz at 99 (`rtl/color/TIMING.md`), video input 235.1 to 245.8 MHz at 198 (30a31b5, `rtl/video/TIMING.md`), SDRAM controller 197.8 to 217.7 MHz at 178 (8c342d0, `rtl/sdram/TIMING.md`), host link 138 to 146 MHz at 133 (`rtl/host/TIMING.md`) |
| Full-size place and route, every clock and hold met on the committed seed and one other | met | seed 1 (committed), 2 and 3 meet every clock with no hold violation; seed 4 misses sdram_clk at 130.77 MHz (`runs/release-1.0.md`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | 27 clock pairs, each synchronized, held by the register handshake or related, all within their bounds on all four seeds |
| Hold on every register path, with clock skew | met on assumed figures | worst +0.027 to +0.041 ns on the four seeds with 0.30 ns skew within a clock, 0.20 ns between PLL outputs and 0.50 ns on the related pairs, figures assumed in `doc/spec/io_timing.rst` (Clock skew and hold inside the device) without a data-sheet source (known issue 3) |
| Each external interface has a timing budget with assumed figures marked | closed on paper | `doc/spec/io_timing.rst`, with the input delays and the SDRAM launch phase set in the top at 63215ca; the delay step size and several device figures are assumed |
| Planted faults | met | CI set 4 of 4; the whole table as one target caught F001 to F007, F012 and F013, proved F011 equivalent, and holds F008 to F010 equivalent on written arguments (`tools/faults/README.md`) |
| Four-state run shows no unknown control output after reset | met | 59,669 port values judged, 32 control outputs known after reset (`make -C sim fourstate`) |
| Testbench smoke test on the synthesized netlist | met | `co_timed` on both proc phases matches the model frame for frame, SAV 1950 and latency 1216 as on the RTL, and the primitive-model check catches a flipped block RAM bit (`make -C sim netlist-smoke`) |
| Bitstream of the full design | met | seed 1 packs into 1,785,833 bytes (`make -C flow bitstream SEED=1`), not committed |

## Known issues

Checks that fail today and still run are listed in `known_misses.txt`, which is empty at
this commit.

1. SEEDS_PLACEHOLDER
2. The SDRAM arbiter's search is seven LUT levels deep in the flat netlist against five
   alone, because abc9 trades the slack of shorter paths for area across the whole
   device. `make -C rtl/sdram/tests levels` (outside CI) fails on the flat netlist for
   that reason. The arbiter is not on a failing path of the release run.
3. The clock skew figures of the hold check (0.30 ns within a clock on the primary
   network, 0.20 ns between two outputs of one PLL, 0.50 ns on the related vout and proc
   pair and on the sdram and shift pair) are assumed. No data-sheet figure was found for
   them. nextpnr 0.11.1 checks hold only on clocks made in logic, and with the clock delay
   reversed (`runs/nextpnr-facts.md`), so `flow/timing_check.py` makes the check itself.
   The worst margins are +0.027 to +0.041 ns, so a larger real skew would break them.
4. The interface budgets close with figures that are not confirmed: the input delay step
   is assumed at 25 ps (the video setting holds from 22 to 57 ps), and the ECP5 switching
   figures come from a summary of the data sheet, not from the data sheet itself. The
   bridge timing figures are assumed, because no full data sheet of the bridge part was
   found. nextpnr times a delay line as a constant 0.1 ns, so no routed report can show
   these windows.
5. The floorplan regions of the specification are built (`flow/regions.csv`,
   `flow/floorplan.py`) but the released run is placed without them. Logic regions cannot
   be legalised by either placer of nextpnr 0.11.1, and block RAM and multiplier regions
   cost proc_clk 8 MHz on two routed seeds (`doc/spec/resources.rst`, Routed with block
   RAM and multiplier regions). The lower half of the device has one multiplier row of 52
   sites for two channels that need 72, so channels 2 and 3 use multipliers in the upper
   half.
6. The design is above the requirements' resource estimates: the colour units take
   about 2.0 (linearize) and 2.4 (gamut expansion) times their LUT estimates, and the
   device uses 181 block RAMs and 144 multipliers against 148 and 100. The estimates are
   not closure targets, and the reasons are in `doc/spec/resources.rst`. The roll-off
   took 893 LUT sites a channel, at the top of its budget of 600 to 900, and the
   placed device is at 81% of its LUT sites.
7. Of the planted faults, F008 to F010, F016, F018 and F019 are equivalent on written
   arguments only, F011 is proved equivalent, and F013 and F020 are caught by the
   four-state run, which is outside CI. `tools/faults/equiv.py` cannot elaborate
   `stats.sv`, whose simulation-only assertion read_slang refuses, so F018 was not
   proved. F015 (a delay line one bit wider) is caught by the width warning that fails
   the tone testbench's build, not by a mismatch. The four-state run judged no
   register-file value until F020, a dropped reset of CH_OUTPUT_PEAK, escaped it, and it
   sends no host traffic, so a register is judged only as the register file holds it.
8. `sdram_deadline_miss` withholds the controller's grants, so every port misses at once
   (an SDR SDRAM cannot stall a transfer). `refresh_contention` reaches an all-eight round
   that serves a writer last only at 128 active samples a line. A register write can meet
   a table load only at its commit and polls, so the case of a write between two entries
   is checked in the message model only (`doc/spec/host_link.rst`).
9. Timing codes are read from the Y words alone. After an input's timing jumps, the rest
   of that line on the old timing still enters the FIFO. A jump of the processing raster
   breaks line 0 of the next output frame. A raster must be longer than 512 processing
   clocks a frame.
10. The host link stalls register requests behind a table copy, and behind a second upload
    queued while the first one's swap is pending (up to a frame). It sends one word
    every three clocks (66 MB/s). Each crossing access takes two more host clocks and
    one more target clock since the held bundle is copied at the target. usb_reset_n
    is held high, so the board must reset the bridge.
11. A commit that a processing reset cuts off ends the upload with result 4 although its
    swap may have happened, so the host reads CH_STATUS after any result 4.
12. The model applies an input loss or an SDRAM error to a whole frame, so a frame in
    which one of them changes cannot be compared exactly. The statistics peak is the
    largest single pixel. The HLG table inverts the display transform per component.
    Uploaded tables other than the defaults are checked by one top-level case
    (`curve_upload_model`, a raised curve and a halved range table on two channels), and
    are not part of the model's accuracy report.
13. Range-table writes must be at least two processing clocks apart. The base layer's
    SDRAM side is not held in reset during a processing reset, so it finishes a started
    transfer.
14. The Murphi message model allows one reset of each end per run, one channel and a
    two-entry table, and leaves out the statistics queue (`formal/README.md`).
15. Linearize's aligned BT.1886 table depends on a property of the table (neighbours at
    most three binades apart), checked by `rtl/color/split_tables.py --check` and a
    simulation assertion, not by synthesis. `const_mult.sv` shows 5.5% line coverage in
    the top-level report because its constant-function lines are evaluated only during
    elaboration (`tb/README.md`).
16. The carry-chain pass rewrites nextpnr's input netlist. Each rewritten head is checked
    against the cell equations, and a small design is proved equal by SAT in CI, but the
    full netlist is checked only by those local checks and by the netlist smoke test,
    which runs without delays and not on the routed netlist.
17. The proc_rst copy drives 1,150 sinks across the processing register file, raster,
    status lights and register crossing. It met timing on every release seed, but it is
    the largest reset net on fabric routing after host_rst (1,494 sinks).
18. `flow/analysis/unit_placement.py` names a cell by its instance path and source file.
    Yosys names some merged logic after a neighbouring net, so about 1,700 cells may be
    counted in a neighbouring unit (for example 546 LUTs in channel 0's own glue, against
    about 60 in the others).
19. The default range table has phi(1) = 1, so after an edge the base stays one loop step
    (8 LOG16) off a flat area, which the tone slope multiplies. At slopes near 3.0 that
    is more than one output code. The roll-off raises the slope where the aimed level
    lies above the ceiling. Scratch runs outside the case list, with CH_KNEE_MAX at -1.5
    stops and the roll-off off, kept only 96.1% (HLG hue chart) to 98.5% (HLG skin) of
    pixels within one code. Every committed case meets 99%. Rounding phi toward zero
    would remove the step, and it would change the tables, the RTL and every figure.
20. With the roll-off on, the Y' code can step back by one code where the level rises,
    because the gain on linear light rounds its LF15 product (model report, sweep
    column). With HLG, whose ceiling is its own peak, the default target is held W/16
    below the ceiling, so the enable alone moves the peak base from 1,000 to 956 cd/m2.
    The transfer bit is now taken at the tone unit's frame flag for both units, so a
    write of it in the 29 clocks between the two flags acts a frame later than in
    release 1.0.
21. The model's largest hue drift on the roll-off case `ro_cramps_pq600` is 18.6 degrees
    against the reference's 6.55, with equal means. It was not investigated.
22. The model leaves CH_ROLLOFF_COUNT at 0 for a frame without lock, while the RTL counts
    whatever pixels arrive, so the testbench compares the count on locked channels only.
    The tone unit reads the roll-off table's upper half and the EXP2 table in the clocks
    after its frame flag on ports that active pairs use, which relies on the raster limit
    of 130 clocks of vertical blanking. No assertion checks that limit in the RTL.
23. The statistics scan of release 1.0 needed 131 clocks of vertical blanking against
    the specification's 130. The pipelined statistics of d50cfe1 fit 130 with two clocks
    to spare, but the statistics testbench's rasters have more than 200 clocks of
    vertical blanking and do not reach the limit.
