# SDRAM controller timing

We time `sdram_ctrl` alone with `rtl/sdram/timing/run_ooc.sh`, which synthesizes it with `synth_ecp5 -nowidelut` and places and routes it with nextpnr-ecp5 0.11.1 `--out-of-context --freq 178` on the LFE5U-85F-8 in CABGA756, seeds 1 to 4. The aim is 178 MHz, a third above the 133.65 MHz it runs at.

Out of context nextpnr refuses I/O cell registers, ODDRX1F and tristate pins, so the run uses `rtl/sdram/timing/ooc_io.sv` in place of the I/O wrappers. It has the same registers in the fabric, a constant for the forwarded clock and no tristate. The pad paths are therefore not timed here, and the budget in the README covers them.

## Result

| Seed | clk | clk to clk_shift |
|---|---|---|
| 1 | 161.4 MHz | 0.89 ns |
| 2 | 154.3 MHz | 0.96 ns |
| 3 | 156.6 MHz | 1.01 ns |
| 4 | 164.9 MHz | 1.13 ns |

Every seed meets 133.65 MHz, with at least 15% in hand, and none reaches 178 MHz. The run uses 1300 LUT4, 153 CCU2C and 779 flip-flops, against the 2,400 LUTs of the estimate.

The clk to clk_shift figure is the longest path into the command pad registers. Out of context nextpnr reports it as a delay, not as a constrained path, and in the device it has 7.25 ns (T less the 0.234 ns shift).

## What was changed

The first version reached 83 MHz. Its critical path ran from the port requests through the combinational round-robin search and the 8:1 mux of the row and word count into the staging registers. We registered the arbiter's choice and the zero-word flags, and checked the chosen port again at the grant, which gave 134 MHz. The statistics then limited it, because the request level fed the wait counters and the running maximum in the same clock, so the statistics now run one clock behind the engine (156 MHz). Last, each command spacing got its own counter with a registered idle flag (`sdram_timer.sv`), and the burst keeps its remaining count with registered last and near-end flags, instead of comparing counters with zero in the decision logic.

| Step | Seed 1 |
|---|---|
| First version | 83.0 MHz |
| Registered arbiter choice | 134.6 MHz |
| Statistics one clock behind | 156.4 MHz |
| Timer idle flags | 161.4 MHz |

## Open

The remaining critical path runs from the staged-burst state through the activate decision into the command word and the port bookkeeping, nine LUT levels with about 4.5 ns of routing. Precomputing the activate and precharge decisions one clock ahead is the next step toward 178 MHz. The I/O paths have not been placed on the real pins, and the clk to clk_shift path must be timed as a related-clock path in the full design.
