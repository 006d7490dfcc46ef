# SDRAM controller timing

We time `sdram_ctrl` alone with `rtl/sdram/timing/run_ooc.sh`, which synthesizes it with `synth_ecp5 -nowidelut` and places and routes it with nextpnr-ecp5 0.11.1 `--out-of-context --placer heap --freq 178` on the LFE5U-85F-8 in CABGA756, seeds 1 to 4. The same netlist goes through `make -C flow ooc UNIT=sdram_ctrl FREQ=178 FILES=rtl/sdram/timing/files.f`. The aim is 178 MHz, a third above the 133.65 MHz it runs at.

Out of context nextpnr refuses I/O cell registers, ODDRX1F and tristate pins, so `rtl/sdram/timing/files.f` lists `ooc_io.sv` in place of the I/O wrappers. It has the same registers in the fabric, a constant for the forwarded clock and no tristate. The pad paths are therefore not timed here, and the interface budget in the specification covers them.

## Result

| Seed | clk at 9180934 | clk at f947521 | clk at 92feeeb | clk at 8c342d0 | clk to clk_shift at 8c342d0 |
|---|---|---|---|---|---|
| 1 | 161.4 MHz | 186.2 MHz | 203.1 MHz | 214.3 MHz | 0.94 ns |
| 2 | 154.3 MHz | 186.7 MHz | 194.7 MHz | 202.3 MHz | 0.94 ns |
| 3 | 156.6 MHz | 191.1 MHz | 200.1 MHz | 197.8 MHz | 1.12 ns |
| 4 | 164.9 MHz | 189.8 MHz | 205.3 MHz | 217.7 MHz | 0.94 ns |

All figures are from `run_ooc.sh`. `make -C flow ooc` gave 207.5 MHz at 8c342d0 (196.4 MHz at 92feeeb, 189.9 MHz at f947521). Every seed meets 178 MHz with at least 11.1% in hand. At 8c342d0 the run uses 1211 LUT4, 150 CCU2C and 1054 flip-flops (1202, 150 and 1026 at 92feeeb, 1274, 149 and 835 at f947521, 1300, 153 and 779 at 9180934). The 28 new flip-flops are the arbiter's `upper` vector and the register file's request stage. The clk to clk_shift figure is the longest path into the command pad registers. Out of context nextpnr reports it as a delay, not as a constrained path, and in the device it has T less the 0.701 ns lead of the shifted clock, 6.78 ns.

## What was changed

The first version reached 83 MHz. Its critical path ran from the port requests through the combinational round-robin search and the 8:1 mux of the row and word count into the staging registers. Registering the arbiter's choice gave 134 MHz, running the statistics one clock behind the engine 156 MHz, and a registered idle flag per command spacing 161 MHz. After that the paths ran from the staged-burst state and the bank timers through the start, precharge, activate and refresh decisions into the command word and back into the timers, seven LUT levels.

We now compute each decision's inputs a clock ahead. `start_due`, `precharge_ready`, `activate_ready`, `refresh_ready` and `grant_open` are registers that hold, in every clock, the value of the expression the decision used to evaluate. Each is loaded from the next state of the registers it reads, cut down by what the command rules already exclude, for example that a closing bank cannot be activated or that no grant happens while a burst is staged. Every timer gives a `soon` flag (idle in the next clock unless loaded) for this. The arbiter registers a one-hot grant next to the port number, and the engine checks only that port's request again, since the arbiter never picks a port in service or just done. The longest wait keeps a registered flag per port that says the port's counter stands level with the maximum, updated from a comparison with the maximum less one, and a deadline miss is found a clock ahead from the counter one short of it.

The command decision is now two LUT levels and the deepest path five. The simulation checks in `sdram_engine.sv` and `sdram_regs.sv` compare every registered flag with its plain expression on every clock from the end of initialization, and fail the run on a difference.

| Step | Seed 1 |
|---|---|
| First version | 83.0 MHz |
| Registered arbiter choice | 134.6 MHz |
| Statistics one clock behind | 156.4 MHz |
| Timer idle flags | 161.4 MHz |
| Decision flags a clock ahead, one-hot grant, level flags for the longest wait | 186.2 MHz |
| Request edge register, longest wait taken at each start (first try, one stage) | 155.7 MHz in `make -C flow ooc` |
| The same with the start mux and the increment in separate stages | 203.1 MHz |

### In the full design

Out of context the controller had margin, but the routed full-size runs at 3c93636 missed the sdram clock. On one seed (95.3 MHz) the path ran from the longest-wait maximum through `max_step` and back into the maximum's enable, with its cells split between x = 9, beside the host link, and x = 105, beside the controller. The register target is placed next to the host link, where its answer goes, and the maximum went with it while the per-port counters stayed with the engine. On two seeds of run E (131 to 132 MHz) the path ended at `grant_port` after nine LUT levels, starting from a register loaded from the request logic. Its cells carry the names of the row reader's done logic, because nextpnr names cells after net aliases. Before this change the requests went from the row ports' registers, beside their channels, straight into the arbiter and the staging muxes.

We now register `port_req`, `port_row` and `port_words` at the edge of `sdram_ctrl`, so the arbiter and the staging registers only see the controller's own flip-flops. The engine masks a third clock after `port_done`, because a request that a port may still hold in the clock after its done reaches the engine a clock late. The register file dropped the level flags. Next to the engine it registers the wait of the starting port (a one-hot mux of the counters), adds the clock of a burst's last waiting cycle in a second stage, and passes the figure through a plain third register. Only then is it compared with the maximum. A path from the engine to the maximum is thus a bare register-to-register wire, wherever the placer puts the two ends.

The first try did the mux, the increment and a saturation compare in one stage and reached only 155.7 MHz. Splitting the mux from the increment, and saturating on the carry out instead of a compare, gave 196.4 MHz in `make -C flow ooc`.

### Round-robin search

The search was five LUT levels deep out of context and nine in the flat netlist. Yosys maps the device in one abc9 run, which recovers area on any path shorter than the deepest one in the whole device, so a cone that is shallow alone can come out much deeper in the flat netlist. The old search ANDed `seen` with `after_last` before its priority chain and fell back to a second chain over all requests, which left abc9 a wide cone to fold.

We now keep `upper`, the requesting slots above the last one served, as a register next to `seen` and `after_last`. It is loaded from `seen_next & after_next`, the values those two registers load, so it needs no new logic ahead of it beyond one AND. The search takes the sixteen bits `{seen by slot, upper}`, finds for each group of four whether a bit is set and which one comes first, picks the lowest group with a bit set, and ORs the two groups that can hold each slot. A bit of `upper` always sits below every bit of the full request vector, so the round order is the one the old search gave. Every input of the search is now a flip-flop of the arbiter, and each step reads at most four signals of the step before. There is no added latency. In every simulation the arbiter compares `upper` with `seen` and `after_last` on every clock and fails the run on a difference.

The register file took the request stage of the other register files at the same time. `rq_addr` and `rq_write` are copied in the clock of `rq_valid`, and the decode and read mux work from that copy. The answer comes a clock later than before, two clocks after `rq_valid`, which the register crossing allows.

The counts below are from `levels.py` on the netlist of `make -C flow synth` (flat, after `carry_chains.py`) and on the out-of-context netlist of `run_ooc.sh`. The earlier flat netlist was made with the SDRAM sources of 57a76fc.

| Path | Flat, before | Flat, 8c342d0 | Out of context, 8c342d0 |
|---|---|---|---|
| Search into `grant_port` | 9 | 7 | 5 |
| Search into `grant_select` and `grant_valid` | 9 | 6 | 4 |
| Into `seen`, `after_last` and `upper` (from the engine's take) | 4 | 6 | 5 |
| Register decode into `rs_rdata` and `rs_status` | 7, from the crossing's copy of `rq_addr` | 7, from `request_address` | 5 |
| Deepest in `sdram_engine` | 7 | 6 | 5 |

The search is two levels shorter in the flat netlist but still seven deep, against the aim of about five. The out-of-context mapping gives five, so abc9 has not kept the four-level structure even alone. Because the slack that abc9 spends on area is set by the deepest path anywhere in the device, no arrangement of the RTL alone bounds the flat count. Only a register, or mapping the controller in its own abc9 run, does that. The decode is as deep as before, but it now starts at flip-flops of the register file, next to the statistics it reads.

`rtl/sdram/timing/levels.py` counts the LUT levels in front of every flip-flop whose `src` attribute names a given file, with a CCU2C counted as one level from its LUT inputs and none along its carry. `make -C rtl/sdram/tests levels NETLIST=<flat netlist>` runs it on the arbiter with a limit of 5 and on the register file with a limit of 7, and `levels-fails` checks that a limit of 2 and a file without flip-flops both fail.

## Same behaviour

The decision flags kept every command and every port strobe on the same clock. We checked this in two ways. The unit testbench's pads, port strobes and register answers, traced on every clock, are identical before and after, in the normal and the tight-deadline build. `rtl/sdram/timing/equiv.sh <commit>` builds the controller of an earlier commit with its modules renamed and runs both side by side on random traffic, with zero-word, one-word and 511-word rows, sdram resets and register reads, and compares everything they drive on every clock.

| Run of `equiv.sh f947521^` | Clocks | Dones | Refreshes | Resets | Differing clocks |
|---|---|---|---|---|---|
| busy, refresh every 60 clocks | 400,000 | 6,864 | 6,721 | 17 | 0 |
| sparse, grants from idle | 1,000,000 | 12,407 | 16,831 | 48 | 0 |
| medium | 1,000,000 | 11,986 | 16,802 | 54 | 0 |
| refresh every 15 clocks, debt builds up | 400,000 | 3,765 | 21,931 | 27 | 0 |
| refresh every 1044 clocks, rows up to 511 words | 1,500,000 | 6,059 | 1,911 | 65 | 0 |

The edge register moves everything by one clock against the request, and the longest wait now changes only when a wait ends. `equiv.sh e491ffd edge` compares the controller at 8273351 with the one at e491ffd fed through a request register of the testbench, with the third clock after each done masked and DEADLINE one shorter.

| Run of `equiv.sh e491ffd edge` | Clocks | Dones | Refreshes | Resets | SDRAM_MAX_WAIT reads | Reads lower than before | Differing clocks |
|---|---|---|---|---|---|---|---|
| busy, refresh every 60 clocks | 400,000 | 6,864 | 6,721 | 17 | 1,216 | 98 | 0 |
| sparse | 1,000,000 | 12,391 | 16,811 | 33 | 3,139 | 160 | 0 |
| medium | 1,000,000 | 11,882 | 16,805 | 51 | 3,026 | 240 | 0 |
| refresh every 15 clocks | 400,000 | 3,765 | 21,931 | 27 | 1,266 | 173 | 0 |
| refresh every 1044 clocks, rows up to 511 words | 1,500,000 | 6,059 | 1,911 | 65 | 4,600 | 500 | 0 |

A copy of the testbench without the mask of the third clock differs on 164 clocks of the sparse run and fails, because the earlier version then takes a request that a port still holds in the clock after its done for a new one.

The new search and the register file's request stage were checked with `equiv.sh 57a76fc stage` against the commit before them. In `stage` mode the testbench passes the earlier version's register request through a register of its own, reset with the controller, so both answer two clocks after `rq_valid`.

| Run of `equiv.sh 57a76fc stage` | Clocks | Dones | Refreshes | Resets | Differing clocks |
|---|---|---|---|---|---|
| busy, refresh every 60 clocks | 400,000 | 6,864 | 6,721 | 17 | 0 |
| sparse | 1,000,000 | 12,391 | 16,811 | 33 | 0 |
| medium | 1,000,000 | 11,882 | 16,805 | 51 | 0 |
| refresh every 15 clocks | 400,000 | 3,765 | 21,931 | 27 | 0 |
| refresh every 1044 clocks, rows up to 511 words | 1,500,000 | 6,059 | 1,911 | 65 | 0 |

Without `stage` the same runs differ on 15,703, 39,591, 39,702, 15,515 and 58,991 clocks and fail. The differences the runs print are register answers a clock apart.

At 8c342d0 the unit tests gave the figures of 92feeeb, `check-fails` caught both broken models, the planted fault F003 was caught by the unit testbench (`tools/faults/run.py --only F003`), the top-level testbench from an export of the commit passed 69 of 69 runs, and `make -C sim fourstate` passed with 5486 SDRAM commands in the run.

Against 5701266^, whose arbiter was still combinational, the same runs differ on most clocks, and a copy of the engine with the planted fault F003 differs within the first run. The sparse run was needed to reach a grant in the clock where a refresh falls due with the banks idle. A copy without the grant term of `refresh_ready` passed the busy runs and failed the sparse one on the flag check.

## Open

The I/O paths have not been placed on the real pins, and the clk to clk_shift path must be timed as a related-clock path in the full design. The miss flags rest on a counter saturating at 65,535 clocks. No full-size place and route has been run with the edge register or the new register file, so whether they close the sdram clock in the device is still open.

The edge register did not shorten the arbiter's own choice, which was nine levels deep in the flat netlist and was the sdram clock's critical path in run E. The search from registers only brought it to seven, and `make -C rtl/sdram/tests levels` with its limit of five fails on the flat netlist of 8c342d0. No routed run has been made with this search, so whether seven levels close the sdram clock in the device is open. If they do not, the next steps are a clock of latency between the group search and the grant, which would move every grant a clock later and must be carried into the schedule in the specification, or synthesis of `sdram_ctrl` in its own abc9 run.
