# First place and route of the device

This was the first run of `make -C flow pnr SEED=1` on the whole top, with the base
layer, gamut, host link and proc registers still stubs (file list of the top at that
point). nextpnr finished normally in 12 min 51 s (static placer 333 s of annealing, router
200 s) and every clock met its constraint. The run decided how the flow finds and bounds
clock crossings.

## What failed, and why

The first version of `timing_check.py` judged crossings from the per-net entries of the
detailed timing report. It failed the run on a vout to proc path:

```
  vout_clk         -> proc_clk         related       8.896 ns of  6.447 ns  FAIL  processing_raster.active_..._TRELLIS_FF_DI.DI
```

nextpnr's own worst path for that pair took 1.66 ns. The net in question is reached from
both vout_clk and proc_clk registers, and the report lists the same endpoint twice with
arrivals of 1.66 ns and 8.90 ns under the one launch clock of the net. The 8.90 ns arrival
belonged to a proc to proc path with 13.47 ns available. The report cannot say which
arrival came from which clock.

## Fix

The checker now finds crossings in the routed netlist by walking every register input
back to its launching registers, and bounds each crossing pair with nextpnr's worst path
for that pair. The per-net entries are used only for the hold bound and the recursion loop,
where every arrival counts. The same run then gave:

| Check | Before | After |
|---|---|---|
| vout_clk to proc_clk | 8.896 ns of 6.447 ns, FAIL | 1.662 ns of 6.734 ns, PASS |
| proc_clk to vout_clk | 1.251 ns, PASS | 1.614 ns of 6.734 ns, PASS |
| sdram_clk to sdram_shift_clk | 1.605 ns of 3.424 ns, PASS | 1.705 ns of 3.741 ns, PASS |
| vin and proc synchronizers (8 pairs) | at most 1.14 ns, PASS | at most 1.95 ns, PASS |
| outputs outside an I/O cell register | not checked | 24 pins, FAIL |

The related bounds also grew by the setup time, which is already in nextpnr's path total.

## Figures of the run

```
  proc_clk              86.56 MHz of   74.25 MHz  PASS
  sdram_clk            154.25 MHz of  133.65 MHz  PASS
  vout_clk             203.71 MHz of  148.50 MHz  PASS
  vin3_clk             170.56 MHz of  148.50 MHz  PASS
Hold bound: worst +0.090 ns at channel[0].path.linear.g_pixel[0].g_inverse[1].u_rom.mem.0.0.ADA8 (proc_clk)
  TRELLIS_COMB    38760 of  83640 (46%)
  DP16KD             60 of    208 (29%)
  MULT18X18D         16 of    156 (10%)
```

## Still failing

The run does not pass. The recursion loop is not in the netlist yet, because the base
layer is a stub. The four LEDs and usb_reset_n leave from fabric flip-flops instead of
I/O cell registers. The bridge data, byte enables and I2C pins are undriven, because the
host link was a stub. The stubs also make these figures optimistic, since about 40% of
the estimated logic was missing.
