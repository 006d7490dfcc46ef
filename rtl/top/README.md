# Device top

`itm_top` holds the three PLL wrappers, one reset synchronizer per clock domain, the
host link with its register crossings, the processing register file, the reference
timing and processing raster, the SDRAM controller and four `itm_channel` instances.
Each channel runs from its input clock through the processing clock to the output
clock, with its base layer's row buffers on the SDRAM clock. Every video bus, the
reference pulse and the status lights pass through I/O cell registers. The host link
and the SDRAM controller place their own.

## Resets

Each domain's reset is asserted asynchronously and released by `reset_sync` in its own
clock. The proc, vout and sdram synchronizers each feed a one-stage `reset_sync` per
unit (`output_rst[c]`, `base_sdram_rst[c]`, `reference_rst`, `channel_rst[c]` for the
input clock monitor and the shared `proc_rst`, `vout_rst` and `sdram_rst`), so those
domains leave reset four clocks after the input falls, every unit on the same clock.
`itm_channel` takes the proc synchronizer output itself and makes one copy for each of
its units (`input_proc_rst`, `linear_rst`, `statistics_rst`, `base_rst`, `tone_rst`,
`gamut_rst` and `output_proc_rst`).

| Domain | Asserted by |
|---|---|
| host | reset_n low, host PLL unlocked |
| proc | reset_n low, video PLL unlocked, DOMAIN_RESET bit 0 |
| vout | reset_n low, video PLL unlocked, DOMAIN_RESET bit 1 |
| sdram | reset_n low, SDRAM PLL unlocked, DOMAIN_RESET bit 2 |
| vin c | reset_n low, DOMAIN_RESET bit 3 + c, input clock seen stopped from proc |

The input clock monitor runs in the processing domain. It starts out idle after a
processing reset, so its verdict is ignored for the first 128 processing clocks. A
processing reset alone therefore never resets an input domain.

## Pins

The port names are those of `pins/pins.csv`. The forwarded output clocks are inverted
in their DDR cells, so each rising edge sits in the middle of its word at the
receiver. `led[c]` is lit while channel c is locked.

## Building

`files.f` lists every RTL file of the device in compile order, packages first. The
flow synthesizes from the same list.

| Target | Does |
|---|---|
| `make -C rtl/top lint` | Verilator `-Wall` lint of the working tree, with the waivers of `lint.vlt` |
| `make -C rtl/top snapshot-lint` | the same on the committed tree with this folder and `rtl/video` on top |
| `make -C rtl/top synth` | yosys `synth_ecp5 -nowidelut` into `build/video/` |
| `make -C rtl/top snapshot-synth` | the same on the committed tree with this folder and `rtl/video` on top |
| `make -C rtl/top smoke` | Verilator runs of the whole top on a 200 x 40 raster, one for each processing clock phase |

The smoke test sets the geometry by forcing the register file's outputs instead of
writing them through the host link, leaves the SDRAM and the bridge without models,
and checks only that the four co-timed inputs lock and that every output carries the
SAV of its first active line at one fixed distance from the reference pulse. It
reports that distance as the pin-to-pin latency D, which must be the same for both
processing clock phases. The full testbench is in `tb/`.

For simulation, `SIM_PROC_PHASE` picks the reference edge on which the processing clock
rises, and `SDRAM_INIT_CLOCKS` shortens the SDRAM power-up wait.
