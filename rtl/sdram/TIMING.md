# SDRAM controller timing

We time `sdram_ctrl` alone with `rtl/sdram/timing/run_ooc.sh`, which synthesizes it with `synth_ecp5 -nowidelut` and places and routes it with nextpnr-ecp5 0.11.1 `--out-of-context --placer heap --freq 178` on the LFE5U-85F-8 in CABGA756, seeds 1 to 4. The same netlist goes through `make -C flow ooc UNIT=sdram_ctrl FREQ=178 FILES=rtl/sdram/timing/files.f`. The aim is 178 MHz, a third above the 133.65 MHz it runs at.

Out of context nextpnr refuses I/O cell registers, ODDRX1F and tristate pins, so `rtl/sdram/timing/files.f` lists `ooc_io.sv` in place of the I/O wrappers. It has the same registers in the fabric, a constant for the forwarded clock and no tristate. The pad paths are therefore not timed here, and the interface budget in the specification covers them.

## Result

| Seed | clk at 9180934 | clk at f947521 | clk at 92feeeb | clk at 8c342d0 | clk, tree of ebe8df6 | clk to clk_shift, same tree |
|---|---|---|---|---|---|---|
| 1 | 161.4 MHz | 186.2 MHz | 203.1 MHz | 214.3 MHz | 200.8 MHz | 1.13 ns |
| 2 | 154.3 MHz | 186.7 MHz | 194.7 MHz | 202.3 MHz | 195.2 MHz | 0.96 ns |
| 3 | 156.6 MHz | 191.1 MHz | 200.1 MHz | 197.8 MHz | 194.6 MHz | 0.96 ns |
| 4 | 164.9 MHz | 189.8 MHz | 205.3 MHz | 217.7 MHz | 201.9 MHz | 0.96 ns |

All figures are from `run_ooc.sh`. The SDRAM sources of 51bbabe are those of 8c342d0, and `run_ooc.sh` on a clean export of 51bbabe gave the 8c342d0 column again (214.32, 202.31, 197.82 and 217.72 MHz). `make -C flow ooc` gave 228.2 MHz on the tree of ebe8df6 and 207.5 MHz on 51bbabe itself, as at 8c342d0 (196.4 MHz at 92feeeb, 189.9 MHz at f947521). Every seed meets 178 MHz with at least 9.3% in hand. `run_ooc.sh` puts 51bbabe with the files of ebe8df6 1% to 7% below 8c342d0 on the same seeds and `make -C flow ooc` 10% above it, so out of context the changes are within the spread of the placer. At ebe8df6 the run uses 1066 LUT4, 150 CCU2C and 1005 flip-flops, against 1211, 150 and 1054 at 8c342d0 (1202, 150 and 1026 at 92feeeb, 1274, 149 and 835 at f947521, 1300, 153 and 779 at 9180934). At 8c342d0 the 28 new flip-flops were the arbiter's `upper` vector and the register file's request stage. The saving comes from the command timers, and its eight new flip-flops are the grant check's copy of the requests (section Seed 4 of the release run). The clk to clk_shift figure is the longest path into the command pad registers. Out of context nextpnr reports it as a delay, not as a constrained path, and in the device it has T less the 0.701 ns lead of the shifted clock, 6.78 ns.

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

### Seed 4 of the release run

Seed 4 of the release run (3af721b) missed the sdram clock at 130.77 MHz, 7.65 ns against 7.48. The path started at `burst_last`, which the placer had put at tile (52,8) beside the beat counters that it enables. It took 2.79 ns of routing to the command decision at (118,7), where it met `burst_active` to form `terminate`, and then went through the precharge decision and a bank timer's load into that timer's count, seven LUT levels in all. Routing was 5.99 ns of the 7.65, and every LUT on the way had two or three inputs, which is abc9 trading the path's depth for area in the flat netlist.

```
clk-to-q  0.40  0.40 Source sdram.engine.start_due_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q.Q   (52,8)
routing   2.79  3.18 Net ..._LUT4_Z_B[1] (52,8) -> (118,7)
...
setup     0.00  7.65 Source sdram.engine.command_next_..._TRELLIS_FF_Q_CE_TRELLIS_FF_CE.DI            (121,9)
1.65 ns logic, 5.99 ns routing
```

We made two changes at that path. The command decision now reads `terminate_due`, a flag loaded a clock ahead like the other decision flags, from `start_burst ? staged_words == 1 : burst_active && !terminate && burst_left == 1`. The beat counters keep `burst_last` for their own enable, so the decision's flag has no reader beside the counters to pull it away. The simulation check compares `terminate_due` with `burst_active && burst_last` on every clock, and a copy loaded with `staged_words == 2` stopped the unit testbench on that check.

The command timers are now shift registers of busy clocks instead of down-counters. A load fills the register with ones and each clock shifts a zero in from the top, so `idle` is bit 0 clear and `soon` is bit 1 clear. A timer of n clocks always holds, as its count of ones, the count that the old counter held, from reset on, so both flags are the same on every clock. Each bit is one LUT of the load and the bit above it, where the counter needed the load mux, the decrement and its enable. Timers loaded by the same command share their lower bits after synthesis (tRRD with tRCD, tRAS with tRC), which is where the flip-flops went.

The counts below are from `levels.py` on the flat netlists of `make -C flow synth`, at the release (3af721b) and on a clean export of 51bbabe with the `sdram_ctrl.sv`, `sdram_engine.sv`, `sdram_timer.sv` and `host_rx.sv` of ebe8df6. The RTL of 51bbabe is that of the release.

| Path | Flat, release | Flat, 51bbabe with ebe8df6's files |
|---|---|---|
| Deepest into the timers' flip-flops | 7, from `burst_last` through the precharge decision | 4, from the activate decision |
| Deepest in `sdram_engine` | 6 | 6, from the arbiter's grant through `grant_take` into `activate_ready` |
| Flip-flops of the timers | 107 | 49 |

At ebe8df6 the engine's deepest path is the grant, which was the sdram clock's critical path on seeds 2 and 3 of the release run at 5.82 and 6.50 ns. A first full-size run with the two changes above, before the request copy below, (seeds 1, 2 and 4 side by side) met the sdram clock on seed 4 at 157.38 MHz, but seed 2 fell from 171.97 to 135.46 MHz on the grant. That path started at the edge register of a reader's request at (38,9), which also feeds `port_pending` and through it the register target beside the host link, and took 5.73 ns of routing over seven LUT levels to a decision flag at (85,3).

The engine's grant check now reads `request_grant`, a second edge register of the requests with no other reader. It is cleared until initialization ends, when the arbiter sees no request and no grant is made, so the check gives the same answer on every clock. That difference also keeps yosys from merging it with `request`, which it does with two identical flip-flops even under a `keep` attribute. A simulation check compares the two copies under `grant_select` on every clock.

### In the device after the fix

We placed and routed seeds 1, 2 and 4 side by side twice, each time on a clean export of 51bbabe with the SDRAM and host files as they then stood (`make -C flow synth pack`, then `make -C flow pnr SEED=n PNR_LIMIT=5400`, with BUILD outside the checkout). The first try had the terminate flag, the shift-register timers and the first version of the receiver change in `rtl/host/TIMING.md`, the second the files of ebe8df6. The release figures are from its run record.

| Seed | sdram_clk, release | sdram_clk, first try | sdram_clk, 51bbabe with ebe8df6's files | host_clk, release | host_clk, first try | host_clk, 51bbabe with ebe8df6's files |
|---|---|---|---|---|---|---|
| 1 | 160.82 MHz | 168.75 MHz | 161.06 MHz | 117.61 MHz | 87.34 MHz | 133.74 MHz |
| 2 | 171.97 MHz | 135.46 MHz | 152.28 MHz | 105.71 MHz | 106.78 MHz | 126.74 MHz |
| 4 | **130.77 MHz** | 157.38 MHz | not finished | 124.88 MHz | 96.41 MHz | not finished |

At ebe8df6 seed 2's sdram_clk path runs from a refresh debt register through the activate decision into a decision flag, 6.57 ns with 78% routing over six LUT levels. Seed 1 of 51bbabe with the files of ebe8df6 missed proc_clk at 70.13 MHz, on the processing register file's address decode (14.26 ns, 11.9 ns of it routing), a path outside the SDRAM and host units that the register file of 7165ce0 registers. Seed 2 of the first try missed hold on the proc_clk to vout_clk pair by 0.023 ns on the assumed skew, also outside these units. Seed 4 of 51bbabe with the files of ebe8df6 was stopped unfinished after 62 minutes, still in routing with 16,184 overused wires at iteration 684,000, so this tree has no seed 4 figure yet. Seed 4 of the first try, with the same SDRAM logic less the grant check's request copy, met sdram_clk at 157.38 MHz, and its worst sdram_clk path was the register file's decode at 6.35 ns.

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

The terminate flag and the shift-register timers were checked with `equiv.sh 51bbabe` from the tree of ebe8df6, whose controller is that of 8c342d0.

| Run of `equiv.sh 51bbabe` | Clocks | Dones | Refreshes | Resets | Differing clocks |
|---|---|---|---|---|---|
| busy, refresh every 60 clocks | 400,000 | 6,864 | 6,721 | 17 | 0 |
| sparse | 1,000,000 | 12,391 | 16,811 | 33 | 0 |
| medium | 1,000,000 | 11,882 | 16,805 | 51 | 0 |
| refresh every 15 clocks | 400,000 | 3,765 | 21,931 | 27 | 0 |
| refresh every 1044 clocks, rows up to 511 words | 1,500,000 | 6,059 | 1,911 | 65 | 0 |

On the same tree `make -C rtl/sdram/tests lint test check-fails` passed with the figures of 92feeeb (sweep -17 to 31 beats, last done 3921 clocks after the request, longest request to done 3929 clocks, SDRAM_MAX_WAIT 3441, 5 misses in the tight build), and `make -C tools/faults ci` caught F003 with the same evidence as before ("debt counted with 8 beats left, next burst went ahead of the refresh"). F003's line now sits in the beat-counter block, unchanged, and `make -C tools/faults anchors` applied all 13 rows.

## Open

The I/O paths have not been placed on the real pins, and the clk to clk_shift path must be timed as a related-clock path in the full design. The miss flags rest on a counter saturating at 65,535 clocks.

The edge register did not shorten the arbiter's own choice, which was nine levels deep in the flat netlist and was the sdram clock's critical path in run E. The search from registers only brought it to seven, and `make -C rtl/sdram/tests levels` with its limit of five fails on the flat netlist of 8c342d0 and on that of the tree of ebe8df6. The release run routed this search, and the arbiter was on no failing path there. If it becomes one, the next steps are a clock of latency between the group search and the grant, which would move every grant a clock later and must be carried into the schedule in the specification, or synthesis of `sdram_ctrl` in its own abc9 run.
