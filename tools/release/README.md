# Release run

`make release` at the top clones the last commit into `build/release/checkout`, runs every
full-size stage there and writes `build/release/record.md`, whose path it prints at the end.
Uncommitted files never enter the run, and the record says when the checkout it started from
had any. The target fails unless every stage ran and every figure that the stage must report
was found and within its target. Before the run, `make -C tools/release test` checks the
parsers and the generated pin tables.

| Stage | Command in the clone | Figures in the record |
|---|---|---|
| ci | `make -j4 ci` | closing line, testbench summary, listed misses, planted faults of the CI set |
| tb-full | `make -C tb full` | summary, verdicts of the three long tests, and from `latency_full_size` the SAV offset, latency in samples and lines, frames compared on each output, the SDRAM model's summary, pairs per processing clock at each output, SDRAM bytes per frame against 124.4 MB/s demanded and 187 MB/s available, SDRAM_MAX_WAIT and SDRAM_MISSES |
| coverage | `make -C tb coverage` | RTL line coverage against 90% |
| netlist-smoke | `make -C sim netlist-smoke` | verdict, SAV offset and latency of both proc phases, which must agree |
| fourstate | `make -C sim fourstate` | ports judged, SDRAM commands, every unknown output |
| faults | `make -C tools/faults anchors`, `full JOBS=3`, `equiv` | the verdict of every row of `faults.csv` |
| seeds | `make -C flow seeds PNR_LIMIT=14400` | per seed the result, each missed clock, hold violations and bound, loop slack, crossings, a non-zero nextpnr exit status and the FIFO block RAMs in their regions, or the stall line, then the committed seed's verdict, checked against the verdict that the seed records give |
| bitstream | `make -C flow bitstream SEED=<committed>` | size of the bitstream of the seed named by `COMMITTED` in `flow/Makefile` |

The stages run in three lanes side by side, each in the order above: the seeds and the
bitstream on four cores, the netlist smoke test on about one, and the rest one after another
on four. The record lists them in the order of the table whatever the lanes did.
`--serial` runs them one after another, and `--only NAME ...` runs some of them, which
leaves the others as not run and the target failed. A stage is stopped after eight
hours. A failed command is listed first in the record with its reason. Where a make target
failed, the reason names the innermost one, by the command line that started its make when
the log holds exactly one such line (for example `` `make -C flow floorplan-check` failed
(Makefile:108, Error 1) ``). Only a log without a failed target gets its first `%Error`,
`ERROR` or `FAIL` line as the reason, because the planted-fault checks print their
expected FAIL lines in passing runs. A seed gets four hours before nextpnr is cut off,
because the flow's own limit is one hour and seeds of the release 1.1 netlist need up to
two hours to route. A seed whose router stalls is stopped by the flow's stall rule
(`flow/README.md`) and recorded as stalled with its iteration and arcs left.

An equivalent row of the fault table is recorded as proved when `equiv` proves it, and as
resting on a written argument otherwise. Neither fails the run. An active row without the
verdict `caught` fails it, and so does a row that the full set could not run, with the
runner's reason.

## Lines the full-size test must print

`latency_full_size` is the `co_timed` scenario at 2200 x 1125. Besides its timing, the frame
history of each output and the SDRAM model's summary, `co_timed` prints these lines:

```
rate: output <c> pairs_per_proc_clock=<x>
sdram: bytes_per_frame=<n>
sdram: SDRAM_MAX_WAIT=<n> SDRAM_MISSES=<n>
```

The rate of each output is the active pairs of the frames that its checker compared, over
the processing clocks between two frame ends of that output, so that the window holds whole
frames only; at the reduced raster of the CI set (64 x 16 active of 160 x 24) it reads
0.2667, which is 64 x 16 / (160 x 24). The bytes per frame are the SDRAM model's unmasked
data beats, two bytes a beat, over as many whole frames of each SDRAM port as the window
holds, each port's frames starting at its burst to quarter row 0, divided by the frames; at
the reduced raster they read 1,024, which is four channels writing and reading a 16 x 4
base layer of two bytes a sample. `SDRAM_MAX_WAIT` and `SDRAM_MISSES` are the values that
`check_sdram_clean` reads from the registers.

## Checks of the parsing

`make -C tools/release test` runs each parser on a case in `tests/cases/release/` and then on
a copy with one figure removed or spoiled, which must fail and name that figure. The same
target checks the reason line with `release.py --reason LOG`, which prints the reason that
the record would give a failed stage with that log.

| Case | Source | Spoiled copies |
|---|---|---|
| `fourstate.txt` | `make -C sim fourstate` at 52d3f66 | verdict line removed, port count malformed |
| `coverage.txt` | the per-file report of `make -C tb coverage` at 908eafb, last file and total | percent sign dropped from the total |
| `seed4_timing.txt` | `timing_check.py` of run F seed 4 | sign dropped from the loop slack, crossing header removed |
| `seeds_summary.md` | `seeds.md` of the release 1.3 run at 386e7f6, whose last line, the product's bar, the verdict's parser read in place of the verdict | the verdict line removed |
| `seed_timing_pass.txt` | `seed4_timing.txt` edited by hand to pass, with vin2_clk at 151.37 MHz, its FAIL line removed and the result PASS | none, it stands for the timing of all four seeds |
| `seed_fifo_sites.txt` | `flow/fifo_sites.py` on `tests/cases/fifo_sites/inside.json` with `flow/regions.csv` | one block RAM moved outside its region with status 1 (the table that `outside.json` gives), 11 of 12 with status 0, count malformed or removed, table or status removed |
| `seed_status.txt` | an exit status of 0, written by hand, for both `fifo_sites.status` and `nextpnr.status` | 1, 124 (the time limit), empty, removed |
| `seeds_1_4/` | `seeds.md` and each seed's `timing.txt`, `fifo_sites.txt`, `fifo_sites.status` and `nextpnr.status` of the release 1.4 run at 6c6bc5f, where seeds 2 and 3 missed vin3_clk and nextpnr exited with 1 | the committed seed's exit status set to 1 |
| `seed1_stall.txt` | the stall line of `router_watch.py` on `tests/cases/router_watch/tail_stall.txt` | "arcs left" cut to "arcs" |
| `ci_failed_target.txt` | made up after the ci log of the release 1.1 run, with a planted check's expected FAIL line before the failed floorplan check | make lines removed, which must give the FAIL line instead |
| `latency_full_size.txt`, `tb_full_output.txt` | the hand-run full-size log at 7f38bca, and summary lines in the format of `run_tests.py` | SAV offset malformed |
| `faults_report.md`, `faults_anchors.txt`, `faults_equiv.txt` | a `run.py` report of a set in which F007's baseline failed, and lines in the formats of `run.py --anchors` and `equiv.py` | anchor count malformed |

The three cases `seed_timing_pass.txt`, `seed_fifo_sites.txt` and `seed_status.txt` make a
run of four seeds that passes every gate of `make pnr`. The parser must accept it and fail
the release on a seed, committed or not, whose FIFO-site check failed or left no record, or
whose nextpnr exit status is missing. A non-zero exit status only keeps the seed from
passing, because nextpnr exits with 1 on a missed clock, so the records of the release 1.4
run, with two seeds missing a clock, must pass. The same target copies the cases
into seed folders as `make pnr` leaves them and runs `flow/summarize_seeds.py` on them, which
must give the verdict "Committed seed fails" with the seed's FAIL row for the same faults on
seed 2, and must pass folders without FIFO-site records under `--without-fifo-sites`. A table
without channel 3's rows, a count of 0 of 0, and a committed seed whose own timing fails under
a summary that says met must fail too.

The full-size log was run by hand and has no command line, so its case must also fail on
the raster check, and on the three rate lines above. The fault case must fail too, on
F007 not judged and on every active row that its report does not hold.

| Run | Commit | Result |
|---|---|---|
| `make -C tools/release test` | 7104e79 | every case read, every spoiled copy failed on its figure |
| `release.py --only fourstate` | ce83327 | stage passed in 2 min, 59,669 port values judged, 32 control outputs known after reset |
| `release.py --only coverage` | 2754703 | stage passed in 10 min, 94.6% (3067 of 3242 RTL lines) |
| `release.py --only ci` | 01e3899 | stage passed in 31 min on a loaded machine, testbench 61 passed and 1 failed (refresh_contention, listed), planted faults 4 of 4 caught |
| `release.py --only bitstream`, no routed seed in its folder | 92feeeb | stage failed on the missing configuration and the missing size line, as it must |
| `release.py --only faults` | 0b397cc | stage passed in 26 min: 13 of 13 anchors found, every active row caught (F001 to F007, F012 by the pack check, F013), F011 proved equivalent, F008 to F010 equivalent on their written arguments |
| `release.py --only netlist-smoke` | 40c170c, again at 30a31b5 | stage failed within a minute: the primitive check of `sim/netlist` does not build, because the PLL wrappers now instance `DCCA`, which neither `primitives.sv` nor the installation's `cells_sim.v` models |
| `make release` | 1b74a26 | ci failed on a lint warning of the input FIFO, run stopped |
| `make release` | ece41e8 | failed: the netlist smoke test could not extract its scenarios (a generate loop in the testbench), and the fault stage's report was written outside the clone because the stages inherited the top make's `BUILD`; every other stage passed |
| `make release` | 3af721b | passed in 40 minutes, every stage (`runs/release-1.0.md`) |

Each `--only` run also failed as a whole, because `--only` leaves the other stages not
run. The release record of 3af721b counted 31 crossings a seed, because the parser also
took the four related pairs of the hold section. It now reads the crossing section only
and fails when the section is missing, and each seed has 27.

## Pin-plan tables

`pin_plan.py` writes `doc/handoff_pins.rst` from `pins/pins.csv` and the Trellis I/O database,
and `pin_plan.py --check` fails when the committed file differs from what it would write.
Run it again after any change to the pin table.
