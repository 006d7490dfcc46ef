# Host link timing

The host link runs at 100 MHz in the device. We time `host_link` out of context at 133 MHz,
a third above that, so that it keeps its margin at 90% fill. The script synthesizes the unit
with the flow's own `ooc` target and then routes the same netlist on three seeds:

```
rtl/host/timing/run_ooc.sh          # BUILD=... to move the outputs
```

Out of context nextpnr refuses I/O cell registers, so `timing/files.f` lists `timing/ooc_io.sv`
in place of the I/O wrappers. It has the same registers in the fabric and no tristate. The
bridge pad paths are therefore not timed here, and the interface budget in the specification
covers them. Every clock, the seven target clocks too, is constrained to 133 MHz.

## What was wrong

The first routed run of the device reached 87.0 MHz on host_clk. The same RTL out of context
reached 81.1 MHz, with the same kind of path. It started at the receive ring's block RAM
(4.26 ns clock-to-out), went through the 4:1 multiplexer that joins the ring's four RAMs and
then through the sync, header and CRC checks into the scan pointer:

```
clk-to-q  4.26  4.26 Source u_rx.ring.0.3.DOB1
...
setup     0.00 12.33 Source u_rx.scan_TRELLIS_FF_Q_8.DI
6.06 ns logic, 6.27 ns routing
```

The device run also showed the held register bundle crossing into proc through the
register file's address decode (13.33 ns against the 10.0 ns bound), because `rq_addr` of the
proc crossing was the host-domain bundle register itself.

## What we changed

Each fix moved the worst path somewhere else, so we went through them in turn:

1. The ring is four 4096 x 4 memories, one block RAM each with no output multiplexer, and
   its output is registered in the fabric (`ring_data`). The scan keeps one word per three
   clocks on a fixed cadence (address, data, checks), and the fetch is decided from
   registers alone on the address step. The payload's last-word compare and the time-out
   compare are registered. The curve queue waits two clocks for a ring word instead of one.
2. The register crossing copies the bundle into target flops on the clock that issues the
   access, and `rq_valid` follows a clock later. On the way back, the response goes into
   plain enabled host flops and the outcome is formed behind them. Every held bit now ends
   on a flip-flop data input, which `tests/held_paths.py` checks on the synthesized netlist.
3. The register bus issue is registered. Each requester's address is decoded beside the
   grant, and the crossings take `rq_valid` and the bundle from the held request.
4. Host register reads answer a clock after their access, and the answer multiplexer is
   registered before it reaches the three queues.
5. The statistics RAM is addressed with the next payload word's index and read through a
   fabric register, so the transmitter's WAIT state takes it from a flop.
6. The bus grant is written as a table instead of a modulo loop, and the curve descriptor
   check is registered. It decided `packet_taken` and with it the receiver's next scan.

| Step | clk, default seed | Worst path after the step |
|---|---|---|
| Before | 81.1 MHz | ring RAM, scan and CRC checks into `scan` |
| 1 and 2 | 89.6 MHz | bus grant and domain decode into the crossing's bundle enable |
| 3 | 99.8 MHz | host register decode and answer multiplexer into the statistics queue |
| 4 | 133.7 MHz | statistics RAM through the payload multiplexer |
| 5 | 142.3 MHz | bus grant into the host access flop |
| 6 | 144.3 MHz | spread between the queues and the bridge |

## Results

Both netlists were routed with the flow's default seed and on seeds 1 to 3.

| Seed | clk before | clk now | Slowest target clock now | Longest cross-clock path now |
|---|---|---|---|---|
| flow default | 81.1 MHz | 144.3 MHz | | |
| 1 | 76.2 MHz | 138.5 MHz | 275.8 MHz | 1.63 ns |
| 2 | 81.5 MHz | 142.4 MHz | 261.2 MHz | 1.67 ns |
| 3 | 81.3 MHz | 145.8 MHz | 272.6 MHz | 1.65 ns |

The cross-clock figures are single nets from a held register to its copy, or a synchronizer
input. In the device their bound is the shorter clock period (10.0 ns between host and proc).

The latency cost is small. In the unit testbench a register read of H_TOTAL now takes 0.44 us
from its last word on the bridge to the acknowledge's first word (0.39 us before), and a
1024-entry curve upload with a commit about 231 to 252 us. The receive scan and the
transmitter keep their rates.

## Release run

The release run (3af721b) met host_clk on all four seeds, at 117.61, 105.71, 124.98 and 124.88 MHz. Seed 2 came within 10% of the 10.0 ns period. Its path started at a bit of `ring_data` that the placer had put at tile (7,59), because `ring_data` is also `data_word`, which the consumers read. It took 2.81 ns of routing to the receiver at (6,11) and then nine LUT levels of the length, type, sync and CRC checks into the enable of a scan register at (3,14), 9.46 ns with 7.45 ns of routing (79%). Seed 1's worst path (8.50 ns) was of the same kind, from `ring_data` at (6,44) into `scan`.

The checks now read `scan_word`, the scan's own copy of the ring word. It loads from `ring_word` in the same clock as `ring_data`, but only when `fetched` is set, so it holds the same value in every loaded clock and yosys does not merge the two. `ring_data` keeps the consumers. A simulation check compares the two copies on every loaded clock, and a copy that loaded on `loaded` instead of `fetched` stopped the unit testbench on it.

Our first try registered the checks themselves from `ring_word`, beside `ring_data`. That put the ring RAM's 4.26 ns clock-to-out in front of the compares, and a full-size run with it missed host_clk on seeds 1 and 4 (87.34 and 96.41 MHz), from the RAM through the curve length range compare into `length_ok` (11.45 ns on seed 1).

Routed in the device on a clean export of 51bbabe with the SDRAM and host files of ebe8df6, host_clk reached 133.74 MHz on seed 1 and 126.74 MHz on seed 2 (117.61 and 105.71 MHz at the release). Seed 4 was stopped before routing finished. Seed 2's worst host path now runs from the transmitter's packet choice into the bridge's output buffer, 7.89 ns with 72% routing. The runs and the seed-by-seed table are in `rtl/sdram/TIMING.md` (section In the device after the fix).

| Seed | clk, 51bbabe | clk, tree of ebe8df6 |
|---|---|---|
| flow default | 148.5 MHz | 142.8 MHz |
| 1 | 145.9 MHz | 151.5 MHz |
| 2 | 150.7 MHz | 144.3 MHz |
| 3 | 149.8 MHz | 135.4 MHz |

These are `rtl/host/timing/run_ooc.sh` on a clean export of 51bbabe and on the same export with the `host_rx.sv` of ebe8df6. Out of context the ring's consumers are not far away, so the copy changes little there, and the spread between seeds is that of the placer. At ebe8df6 seed 3's worst path runs from the receiver into the transmitter's packet choice, with 5.23 ns of its 7.39 ns in routing. `make -C rtl/host/tests lint test planted` passed on the tree of ebe8df6 (host link 315 of 315, register crossing 932, processing registers 382, every planted bug caught).

## Not run

The whole device was synthesized and packed with these changes (`make -C flow pack`). The
packed netlist's crossing check passes, with every host pair held or synchronized, and it takes
62,969 LUT sites (75.3%), 58,846 flip-flops and 177 DP16KD. The device has not been placed and
routed with these changes here. The held-bus bound and the
in-context host_clk figure come from the next full-size run. nextpnr does not drive placement
by cross-clock paths, so a held net is as long as the distance between the host link and the
flops that the placer puts next to their target logic. The proc bound of 10.0 ns leaves room
for a net across the device, but the vin and vout bound of 6.73 ns is close to the 6.3 ns that
the longest single nets of the first device runs took.
