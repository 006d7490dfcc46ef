# SDRAM controller

The controller moves base-layer rows between the eight row buffers and one 16-bit SDR SDRAM. Port 2c is the row writer of channel c and port 2c+1 its row reader, and channel c lives in bank c. A request moves one row, `{buffer, quarter row}`, from column 0 in a single full-page burst that a burst terminate ends, and the bank is precharged after every burst. Everything runs in the sdram clock (133.65 MHz) except the command pads and the forwarded clock, which use a copy of it shifted 33.75 degrees earlier.

## Operation

After reset the engine waits 200 us with DQM high, precharges all banks, issues eight refreshes and loads the mode register (0x037: full page, sequential, CAS latency 3). From then on `SDRAM_STATUS[0]` is set and requests are served.

Every `port_req`, `port_row` and `port_words` passes one plain register in `sdram_ctrl` before the engine, the arbiter or the statistics see it. The ports sit beside their channels, so without the register a request crossed the die and entered the arbiter's logic in the same clock. The controller therefore sees a request one clock after the port raises it. The engine's grant check reads a second copy of the request register, held clear until initialization ends, so that it can be placed beside the command decision.

Each clock the engine issues at most one command, in this priority: the READ or WRITE that starts a staged burst, the burst terminate, a precharge, the activate of the staged burst, and a refresh. The next request is chosen and staged when the running burst has at most eight beats left, so its activate falls inside the running burst whenever the two use different banks. Requests are granted round robin in this order of ports:

| Slot | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| Port | 0 | 2 | 4 | 6 | 1 | 3 | 5 | 7 |

The search starts at the slot after the last one served. With all eight ports busy, two grants in a row therefore never share a bank except at the wrap from port 6 to port 1.

A refresh falls due every 1044 clocks (7.81 us) and adds one to the refresh debt. While the debt is not zero no request is granted, and the refresh is issued as soon as the banks are idle. A refresh that falls due while a burst runs waits for that burst, and for the staged one if it was chosen in the last eight beats, so it waits at most one burst and eight clocks (490 clocks, 3.7 us).

A burst of n words occupies the bus for n + 1 clocks. The gaps between bursts come from the activate and tRCD when two bursts share a bank, and from the nine-clock turnaround before a write that follows a read. The turnaround keeps the shared `xfer_col` free until the last read beat has reached its buffer.

## Ports

| Signal | Direction | Meaning |
|---|---|---|
| clk | in | sdram clock, 133.65 MHz (`pll_sdram.sdram_clk`) |
| clk_shift | in | same clock 33.75 degrees earlier (`pll_sdram.shift_clk` with `SHIFT_STEPS` = 29) |
| rst | in | sdram domain reset, asserted asynchronously, released in clk |
| port_req, port_row, port_words, port_done | | row ports as in the interface document |
| xfer_col, xfer_rd, xfer_rdata, xfer_wr, xfer_wdata | | beat strobes as in the interface document |
| port_error | out | high in reset, until initialization ends, and for ERROR_HOLD clocks after a miss |
| deadline_miss | out | one-clock pulse for each clock with a miss, pulses at least four clocks apart, low in reset; the SDRAM deadline interrupt cause |
| rq_*, rs_* | | register target port |
| sdram_* | | pads, `sdram_dq` bidirectional |

The interface document leaves two points open, which the controller settles as follows. A port's `port_req` is ignored in the clock of its `port_done` and the clock after it, so it must fall within two clocks. A request that is still high after that is a new request. Behind the edge register the engine masks the three clocks from `port_done` to keep that rule. A zero-word request is answered with `port_done` and no SDRAM access.

| Parameter | Default | Meaning |
|---|---|---|
| INIT_CLOCKS | 26731 (200 us) | power-up wait, shortened in simulation |
| REFRESH_INTERVAL | 1044 | clocks per refresh |
| DEADLINE | 7920 | clocks from the rise of `port_req` to done before a transfer counts as a miss (one row period of four lines), 3 to 65,535 |
| ERROR_HOLD | 2227500 | clocks that port_error stays high after a miss (one frame) |

## Registers

| Address | Name | Fields |
|---|---|---|
| 0x00100 | SDRAM_STATUS | 0 initialized, 7:4 refresh debt, 8 set by the first miss after an sdram reset |
| 0x00101 | SDRAM_MAX_WAIT | longest wait in clocks, from the first clock the edge register holds a request to the clock its READ or WRITE is issued (a zero-word request to its done) |
| 0x00102 | SDRAM_MISSES | transfers whose done came DEADLINE or more clocks after the request |

All three are read-only. A write is answered with status 4 (rejected) and any other address with status 1. Like the other register files, `sdram_regs` copies the request into a stage of its own in the clock of `rq_valid` and decodes that copy, so the response comes two clocks after `rq_valid`. The crossing holds its copy until `rs_valid`, and the stage loads only while `rq_valid` is high.

A wait enters SDRAM_MAX_WAIT when it ends. The side next to the engine registers the wait of the port that starts, and the compare with the maximum happens three registers later, beside the register target, which the placer puts next to the host link. The register shows a wait within five clocks of its READ or WRITE, and a request that is still waiting does not count until it starts.

## Reset

A reset of the sdram domain alone puts the pads into command inhibit with DQM high and the data pins released, so a burst that the reset cuts off writes nothing more. No port sees `xfer_rd`, `xfer_wr` or `port_done` while the reset is asserted or during the following initialization, and `port_error` stays high through both. A request that is held across the reset is served again from column 0 once initialization ends, and the SDRAM contents of the row it was moving are undefined until then. A register request in the first clock after the reset is answered normally, two clocks later, with `SDRAM_STATUS[0]` still clear.

## Part timing

The figures come from the AS4C16M16SA data sheet (256M (16M x 16 bit) Synchronous DRAM, table of A.C. operating conditions, -7 column), the same part as the specification's. `sdram_pkg.sv` holds them and derives the clock counts at 7.482 ns.

| Parameter | Figure | Clocks |
|---|---|---|
| tRCD, tRP | 21 ns | 3 |
| tRAS | 42 ns | 6 |
| tRC, tRFC | 63 ns | 9 |
| tRRD, tWR, tMRD | 14 ns | 2 |
| tAC at CAS latency 3 | 5.4 ns maximum | |
| tOH | 2.5 ns minimum | |
| tIS, tIH (also tDS, tDH) | 1.5 ns, 0.8 ns | |
| Refresh | 8192 in 64 ms | 1044 |

## I/O timing

The command, address and DQM pads are registered in the I/O cell on clk_shift, and the forwarded clock leaves through an ODDRX1F on clk_shift, inverted. The SDRAM therefore samples commands half a period after they launch. The data pads hold their output, enable and input registers in the I/O cell on clk, because an ECP5 I/O cell has one clock for all three. This is why the shift goes on the launch side rather than on the capture side.

The budget and the choice of `SHIFT_STEPS` are in the SDRAM bus part of the specification's interface timing section. It gives the read beat a window around the clk edge four periods after the READ leaves its pad, which is why read data reach the I/O cell register CAS latency plus two clocks after the READ leaves the command pipeline (`CAPTURE_EXTRA` in `sdram_pkg.sv`). The READ reaches the pads in the fourth clock after the engine issues it, and the beat is captured in the eighth and handed to the buffer in the ninth. Only `SHIFT_STEPS` changes with the phase, as long as the eye stays around that edge, which holds from 26 to 31 steps.

## Simulation

The controller only works in simulation if the SDRAM model drives read data between T/2 + L and 3T/2 + L after the rising edge of `sdram_clk`, where L is the lead of clk_shift, because the beat must be stable at the clk edge that the board delays put it at. That is 4.0 to 11.5 ns with the 0.234 ns lead of the unit testbench, 4.4 to 11.9 ns with the 0.701 ns of the device, and 3.7 to 11.2 ns with the unshifted clocks of the simulation PLL model. Our model uses 8 ns.

In Verilator 5.046 an intra-assignment delay on a non-blocking assignment (`x <= #8000 y`) longer than the clock period took effect one period early in our model, so the model schedules its output from a forked process instead.

## Tests

`make -C rtl/sdram/tests test` builds the unit testbench twice and runs it against our behavioural SDRAM model, which checks every command spacing above, the refresh rate (at most eight refreshes behind), the initialization order, auto-precharge, bus contention and unknown write data. The testbench compares every read row and, at the end, the whole SDRAM contents with what was written. `make -C rtl/sdram/tests check-fails` passes only if the testbench fails with a model that needs one more clock of tRCD and with a model that drives read data 3 ns after the clock edge.

| Case | Result |
|---|---|
| Write and read back one 480-word row per channel, and a 511-word row | pass |
| Short rows on one bank back to back, a one-word and a zero-word row | pass |
| Two writers swept against the refresh interval | pass, debt counted with -17 to 31 beats left, both sides of the eight-beat boundary |
| All eight ports in one clock with a refresh due and writer 6 served last | pass, refresh first, last done 3921 clocks after the request |
| 40 full-size row periods, all eight ports each period with up to 40 clocks of jitter | pass, longest request to done 3929 clocks, SDRAM_MAX_WAIT 3441 |
| Registers, decode and reject answers, one response per request | pass |
| sdram reset in mid-traffic, request and register read in the first clock after it | pass |
| DEADLINE of 1500 with all eight ports (second build) | pass, 5 misses counted as expected, port_error held for ERROR_HOLD then released |

The figures are from commit 92feeeb, and 8c342d0 gave the same ones. The same testbench at e491ffd, before the edge register, gave -18 to 30 beats in the sweep, 3921 and 3928 clocks to the last done, and SDRAM_MAX_WAIT 3441. The edge register thus moved the done of a busy period by its one clock and left the wait alone. The tight-deadline build counted the same 5 misses.

In every simulation the engine and the register target also compare each decision flag they keep a clock ahead with its plain expression, and the arbiter its `upper` vector with the requests above the last slot served. Each stops the run with an error on a difference (`rtl/sdram/TIMING.md`). The register target also stops the run if two ports start in one clock, because its start mux takes one port. `rtl/sdram/timing/equiv.sh <commit>` runs the controller side by side with its version at an earlier commit on random traffic and fails on any clock where the two drive something different. It takes about a minute. For a commit before the edge register, `equiv.sh <commit> edge` gives the earlier version the requests through a register of the testbench, masks the third clock after its done as the engine does and shortens its DEADLINE by one. Its SDRAM_MAX_WAIT answers may then only be higher than ours, because it counted waits still under way. For a commit before the register file's request stage (57a76fc and earlier), `stage` must be given as well, and the testbench then passes the earlier version's register request through a register reset with the controller.

The measured figures agree with the specification's schedule, which allows 3445 clocks of waiting. Nothing here was run against the netlist or with real I/O delays.
