# Register request stage in the target register files

Run F seed 4 met every clock but vin2_clk, which reached 147.75 MHz of 148.5. Its worst
path started at the vin2 crossing's copy of the request address, which the placer had put
beside the host link, and crossed the die into channel 2's read decode:

```
clk-to-q  0.40  0.40 Source host.crossing[5].u_cdc.target_rq_addr_TRELLIS_FF_Q_3.Q
routing   2.69  3.09 Net rq_addr[89] (26,14) -> (4,44)
...       (six LUT levels of the VIN read decode)
setup     0.00  6.77 Source channel[2].path.video_in.registers.rs_rdata_TRELLIS_FF_Q_19.DI
```

We now copy the request (valid, write, the decoded address bits and the used data bits)
into flops of the register file itself, on the clock after rq_valid, and decode only that
copy. The copy loads only when rq_valid is high. This was done in `vin_regs`, in the REF registers of `ref_timing` and in `proc_regs`.
Every answer comes one target clock later (two clocks after rq_valid for VIN and REF, five
for proc). The crossing already held its copy from rq_valid until rs_valid, so
`reg_cdc.sv` is unchanged. `sdram_regs` has the same shape and still decodes the crossing's
copy directly.

## What was run

The change landed in three steps. 59faf5e copied the request on every clock, 26eb18d
loads the copy only on rq_valid, and 83f14dc rewrote the VIN read decode so that the
low two offset bits pick the word and the upper six only decide a decode error. Each
step was judged on a `git archive` of its commit. The checks in this table ran on
59faf5e, and the last section says which of them ran again on the later commits. The
baseline ran on 2754703, the commit before the change.

| Check | Result |
|---|---|
| `make -C rtl/host/tests lint test planted` | reg_cdc 932 passed, host_link 315 passed, Icarus 931 passed, held bus 42 nets and 602 bits into flip-flops, all five plants caught |
| `make -C rtl/video test` | all five benches pass and all five fault runs fail, `tb_video_regs` 84 checks |
| `make -C formal model planted` | reg_cdc 179,588 states, no error, host_link no error, all three plants caught |
| `make -C tb test` | 61 passed, 1 failed (`refresh_contention`, the listed miss) |
| `make -C flow pack` | packs, 27 crossing pairs, the same list as run F, utilization check passes |
| `held_paths.py` on the full synthesized netlist | 40 held nets, 362 bits, every one into a flip-flop data input |
| `held_paths.py --pattern 'crossing\[[013456]\]\.u_cdc\.target_rq_(write\|addr\|wdata)$'` | 17 nets, 99 bits, every one into a flip-flop data input |
| the same for `crossing\[2\]` (sdram) | fails, 40 LUT inputs, as expected while `sdram_regs` has no stage |
| `make -C sim fourstate` | passed, no unknown control output after reset |

The full-design pack uses 62,229 LUT4 and 59,652 flip-flops (run F at 3c93636: 62,383
and 59,360). The stages themselves add 105 flip-flops and no LUTs. The rest of the
difference comes from the commits between the two.

## Out of context

| Unit and method | Clock | Goal | 2754703 | 59faf5e | 26eb18d | 83f14dc |
|---|---|---|---|---|---|---|
| `video_input`, `make -C rtl/video ooc`, seeds 1 to 4 | vin_clk | 198 | 215.7 (seed 1 only) | 177.0, 202.0, 183.2, 190.9 | 228.7, 183.2, 205.0, 219.8 | 197.6, 216.9, 199.0, 192.2 |
| `video_input`, same runs | clk | 99 | 125.0 (seed 1 only) | 131.5, 129.7, 135.9, 128.1 | 131.0, 132.1, 136.2, 134.5 | 130.9, 130.5, 133.4, 138.6 |
| `video_input`, `make -C flow ooc FREQ=198` (heap, both clocks at 198) | vin_clk | 198 | 188.0 | 166.2 | | |
| `ref_timing`, `make -C rtl/video ooc`, seed 1 | clk | 198 | 231.6 (video TIMING.md) | 249.1 | | |
| `host_link`, `rtl/host/timing/run_ooc.sh`, default and seeds 1 to 3 | clk | 133 | | 144.3, 138.5, 142.4, 145.8 | | |
| `proc_regs`, `make -C flow ooc FREQ=99` (heap) | clk | 99 | | 120.7 | | |

Seeds 2 to 4 were not run on the baseline here. The video TIMING.md gives 208.5, 206.7
and 213.4 MHz for them from an earlier commit with the same FIFO and decoder.
`host_link` and `ref_timing` keep their margin. `host_link` does not contain any of the
changed files.

At 59faf5e `video_input` missed 198 MHz on seeds 1, 3 and 4, and none of those paths ran
through the register file. They ended in the input FIFO's write enable, which drives the
clock enables of `write_pointer`, `write_gray` and `write_overflow`:

```
clk-to-q  0.40  0.40 Source fifo.write_gray_TRELLIS_FF_Q_9.Q
...       (six LUT levels through the full compare into fifo.write_enable)
routing   0.98  5.65 Net fifo.write_enable_LUT4_D_Z (59,44) -> (61,48)
setup     0.00  5.65 Source fifo.write_overflow_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE
```

`vin_fifo.sv` did not change, but ABC maps its write enable differently whenever the
rest of the unit changes. We counted LUT levels in front of every flip-flop input of the
unit-alone netlists. The clock enables of `write_pointer` sit 5 levels deep at 2754703, 7
at 59faf5e, 5 at 26eb18d and 6 at 83f14dc. In the full-design synthesis of 59faf5e the
same enables sit 5, 6 and 7 levels deep (11, 20 and 10 of them, against 10, 10 and 21 in
run F). Seed 2 of 26eb18d failed in the VIN read decode itself, seven levels from the
request stage to rs_rdata (5.46 ns). 83f14dc brought that decode down to four levels, and
its two failing seeds end in the decoder's line-start logic (seed 1, 197.6 MHz) and in the
FIFO write enable again (seed 4, 192.2 MHz). The write enable should be made shallow in
`vin_fifo.sv` itself, for example by registering the full compare, before the unit can
be relied on to keep its margin. The routed effect on the device is not known until the
next full-size run.

## Repeated on 83f14dc

| Check | Result |
|---|---|
| `make -C rtl/host/tests lint test planted` | reg_cdc 932 passed, host_link 315 passed, Icarus 931 passed, held bus check passes, all five plants caught |
| `make -C rtl/video test` | every bench passes and every fault run fails |
| `make -C tb test` | 69 passed, 0 failed (this tree has the other commits since 59faf5e, with more tests and the refresh fix) |
| `make -C sim fourstate` | passed |

The top-level testbench also ran on 26eb18d's tree, but it was stopped during its build
when 83f14dc was ready. `tb_video_regs` and its fault run, the lock bench and the
four-state video bench ran on 83f14dc's `vin_regs` before it was committed.

## Not run

The full-size place and route was not run here. The pack, the held-bus checks on the full
netlist and the crossing model were not repeated after 59faf5e. The later commits touch
only the register files' logic behind the crossing, so we expect the same results there,
but they were not checked. `sdram_regs` was not changed. `proc_regs`
was timed out of context on one run, with no earlier figure to compare.
