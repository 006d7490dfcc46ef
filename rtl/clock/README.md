# Clocks, resets and synchronizers

Three corner PLLs make the internal clocks. Each is fed from a dedicated GPLL input pin,
and nextpnr places each PLL at the corner of its pin.

| Module | PLL | Input | Outputs | VCO | Dividers (CLKI, CLKFB, outputs) |
|---|---|---|---|---|---|
| pll_video | LRC | ref_clk_lrc, 148.5 MHz | vout_clk 148.5 MHz, proc_clk 74.25 MHz | 594 MHz | 1, 1, CLKOP 4, CLKOS 8 |
| pll_sdram | URC | ref_clk_urc, 148.5 MHz | sdram_clk 133.65 MHz, shift_clk 133.65 MHz | 534.6 MHz | 10, 9, CLKOP 4, CLKOS 4 |
| pll_host | ULC | usb_clk, 100 MHz | host_clk 100 MHz | 600 MHz | 1, 1, CLKOP 6 |

All three VCOs lie inside the 400 to 800 MHz range of the ECP5 PLL, and the phase detector
runs at 148.5, 14.85 and 100 MHz, above its 3.125 MHz minimum. The divider values were
computed with ecppll. Every PLL feeds back from CLKOP through the global network, so the
clock tree insertion delay is removed from the pin timing of its domain.

`shift_clk` lags `sdram_clk` by `SHIFT_STEPS` eighths of a VCO period (0.234 ns or 11.25
degrees each, 0 to 31). The default of 16 is half a period. The SDRAM timing budget sets
the real value.

`proc_clk` and `vout_clk` have the same coarse phase, so every rising edge of `proc_clk`
falls on a rising edge of `vout_clk`. Which `vout_clk` edge that is, relative to the
reference frame pulse, is not fixed from one lock to the next.

## Simulation

Without `SYNTHESIS` the PLLs are behavioural models that need no timing delays. They
raise `locked` after `SIM_LOCK_CYCLES` input clocks.

| Module | Outputs in simulation |
|---|---|
| pll_video | `vout_clk` is the input, `proc_clk` toggles on every input rising edge, starting low or high as set by `SIM_PROC_PHASE` |
| pll_sdram | both outputs are the input, so the testbench drives `ref_clk_urc` at the SDRAM frequency |
| pll_host | `host_clk` is the input |

The `proc_clk` divider uses a blocking assignment. That way proc flip-flops see the vout
values from before the shared edge, as in hardware, in both Verilator and Icarus. A
nonblocking divider would make every proc and vout transfer look like a hold violation.
The testbench should run with both values of `SIM_PROC_PHASE`.

## Resets and synchronizers

| Module | Does |
|---|---|
| reset_sync | Reset asserted asynchronously by `rst_in` and released after `STAGES` clocks of its own domain. It starts in reset at configuration. |
| cdc_sync | Level synchronizer of `STAGES` flip-flops for independent bits or a gray-coded word, reset to `RESET_VALUE` |
| clock_monitor | `active` while the monitored clock has been seen toggling within the last `TIMEOUT` sampling clocks |

Each domain reset is made by one `reset_sync` whose `rst_in` combines the pin reset, the
lock of its PLL and its DOMAIN_RESET bit. The top gives the proc, vout and sdram resets
a one-stage `reset_sync` per unit after that. Its flops carry `keep`, because yosys
would otherwise merge copies that share their clock and input. The first stage of every
`cdc_sync` is named `cdc_meta`. The flow finds every crossing by that name and bounds its
routed delay, so a crossing built without `cdc_sync` shows up as an unlisted cross-clock
path.

`clock_monitor` divides the monitored clock by 2**DIVIDE_LOG2 with a free-running counter
that has no reset, because the monitored clock can be absent while everything else is in
reset. With the default values, a 148.5 MHz clock seen from the 74.25 MHz proc clock
changes the synchronized bit every two sampling clocks, and `active` falls 64 proc clocks
(0.86 us) after the last change.

## Testbench

`make -C rtl/clock/tests test` runs `clock_tb.sv` in Icarus. It checks both proc phases of
the video PLL model and that proc samples vout values from before the shared edge, the
reset synchronizer and a one-stage copy of it from configuration and after an
asynchronous assertion, the two-clock latency of `cdc_sync`, the monitor falling within
64 to 72 sampling clocks of a stopped clock (67 in the run) and rising again when it
returns, and the bidirectional pin wrapper releasing its pin in reset. The same
testbench is then run with a wrong timeout expectation and must fail.
