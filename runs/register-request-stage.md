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
copy. This was done in `vin_regs`, in the REF registers of `ref_timing` and in `proc_regs`.
Every answer comes one target clock later (two clocks after rq_valid for VIN and REF, five
for proc). The crossing already held its copy from rq_valid until rs_valid, so
`reg_cdc.sv` is unchanged. `sdram_regs` has the same shape and still decodes the crossing's
copy directly.

## What was run

Everything below ran on a `git archive` of 59faf5e, except the baseline columns, which ran
on 2754703, the commit before the change.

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

| Unit and method | Clock | Goal | 2754703 | 59faf5e |
|---|---|---|---|---|
| `video_input`, `make -C rtl/video ooc`, seeds 1 to 4 | vin_clk | 198 | 215.7 (seed 1 only) | 177.0, 202.0, 183.2, 190.9 |
| `video_input`, same runs | clk | 99 | 125.0 (seed 1) | 131.5, 129.7, 135.9, 128.1 |
| `video_input`, `make -C flow ooc FREQ=198` (heap) | vin_clk | 198 | 188.0 | 166.2 |
| `ref_timing`, `make -C rtl/video ooc`, seed 1 | clk | 198 | 231.6 (video TIMING.md) | 249.1 |
| `host_link`, `rtl/host/timing/run_ooc.sh`, default and seeds 1 to 3 | clk | 133 | | 144.3, 138.5, 142.4, 145.8 |
| `proc_regs`, `make -C flow ooc FREQ=99` (heap) | clk | 99 | | 120.7 |

Seeds 2 to 4 were not run on the baseline here. The video TIMING.md gives 208.5, 206.7
and 213.4 MHz for them from an earlier commit with the same FIFO and decoder.
`host_link` and `ref_timing` keep their margin. `video_input` now misses 198 MHz on seeds
1, 3 and 4, but not on the register file. Every failing seed ends in the input FIFO's
write enable, which drives the clock enables of `write_pointer` and `write_overflow`:

```
clk-to-q  0.40  0.40 Source fifo.write_gray_TRELLIS_FF_Q_9.Q
...       (six LUT levels through the full compare into fifo.write_enable)
routing   0.98  5.65 Net fifo.write_enable_LUT4_D_Z (59,44) -> (61,48)
setup     0.00  5.65 Source fifo.write_overflow_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE
```

`vin_fifo.sv` did not change. In the unit-alone synthesis, ABC mapped this cone deeper
than before. The clock enables of `write_pointer` sit seven LUT levels deep, and the
number of flip-flop inputs at depth 7 went from 20 to 43. In the full-design synthesis the
same enables are not deeper (write_pointer CE inputs at depth 5, 6 and 7: 11, 20 and 10
now, against 10, 10 and 21 in run F), and the VIN read decode keeps its five to six levels,
now fed from local flops. The routed effect on the device is not known until the next
full-size run.

## Not run

The full-size place and route was not run here. `sdram_regs` was not changed. `proc_regs`
was timed out of context on one run, with no earlier figure to compare.
