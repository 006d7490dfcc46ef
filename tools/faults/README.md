# Planted faults

We plant known bugs in copies of the design and its constraints, and expect the project's own checks to catch each one. `draw.py` picks the lines and the faults and appends them to `faults.csv`. `run.py` applies each fault to its own copy of the tree and runs the check named in its row, which must fail.

```
make -C tools/faults ci            # CI set, also run by make faults at the top
make -C tools/faults run           # every active row except place and route
make -C tools/faults full          # every active row, place and route included
make -C tools/faults anchors       # every row still finds its line, no check is run
make -C tools/faults check-fails   # the runner must fail on bad rows
make -C tools/faults equiv         # proofs of the equivalent rows that induction reaches
make -C tools/faults equiv-fails   # the proof must fail on a fault that is not equivalent
```

## The table

Each row of `faults.csv` is one fault.

| Column | Content |
|---|---|
| `id` | F001, F002 and so on, never reused |
| `file` | file that the fault goes into |
| `anchor` | the line's whole text with runs of white space made single, or the first field of a pin or clock table row |
| `operator` | one of the operators below |
| `original` | text that the fault replaces, which must occur exactly once in the anchored line (for a table, `column=value`) |
| `faulty` | replacement text |
| `check` | the check that must fail |
| `status` | `active`, or `equivalent` for a fault shown to change nothing observable |
| `note` | line number at the draw, and any later remark |

The table is committed before anything is run on it. A row leaves the table only if it does not build or its logic is deleted from the design. When its line is renamed, moved or rewritten, the row is edited so that the same fault follows it, and `run.py` fails on a row whose anchor it can't find (it also says which other files hold that line). Later draws only add rows. A fault shown to be equivalent keeps its row with status `equivalent`, and another fault is drawn in its place.

## Drawing

`draw.py --rtl N --constraints M` adds N faults in the RTL of `rtl/top/files.f` and M in `pins/pins.csv` and `flow/clocks.csv`. It reads these files from a commit (`--revision`, HEAD by default), never from the working tree. Row k is drawn from its own random stream, seeded from the fixed seed in the script and k, so a draw can be repeated on the commit it was made from. F001 to F012 were drawn from the working files of a shared checkout, before the script read the commit, so they can't be drawn again exactly. F013 was drawn from f947521 with `--check fourstate`, and its note names that commit. A line is drawn uniformly from all candidate lines, then an operator from those that apply to it, then a site within the line. `--check NAME` limits an RTL draw to the lines and operators that NAME judges, which we use to give every kind of check at least one fault. `--new-since REV` limits it to lines that the earlier commit REV does not hold, which aims a draw at logic added since then.

Candidate RTL lines are design code whose text occurs once in its file. Comments and `ifdef` regions are left out, because they differ between simulation and synthesis.

| Operator | Applies to | Fault |
|---|---|---|
| `invert_condition` | an `if` whose condition names no reset | `if (c)` becomes `if (!(c))` |
| `swap_equality` | `a == b` or `a != b` | the other comparison |
| `off_by_one` | a number outside brackets and braces | one more, or one less where one more overflows its width |
| `swap_operands` | `a - b`, `a < b`, `a > b`, `a >= b` | operands exchanged |
| `swap_logic` | `&&`, `\|\|`, `&` or `\|` between two simple operands | the other operator of the pair |
| `drop_reset` | one assignment in an `if (rst) begin` block of two or more | the assignment is removed |
| `change_bank` | a pin table row | another bank of the bank plan |
| `change_io_type` | a pin table row | LVCMOS18 and LVCMOS33 exchanged |
| `change_frequency` | a clock in the pin table or in `flow/clocks.csv` | 150 MHz |

The check is the cheapest one that must catch the fault. A colour or video unit, the SDRAM controller, the host link and the base layer have unit testbenches, and a fault there goes to its testbench. Faults anywhere else in the RTL go to the top-level testbench. A dropped reset goes to the four-state run, because Verilator starts every register at zero and would not see it. Bank and I/O standard faults go to the pin check, and frequency faults to the timing check of a routed run. F012 moved to `pack` once packing compared the clock table with the frequencies of the packed design, and `draw.py` still gives a new frequency fault the timing check.

| Check | Runs |
|---|---|
| `pins` | `make -C pins check-table` |
| `lint` | `make -C rtl/top lint` |
| `unit:color:<unit>` | `make -C rtl/color/tests <unit>` |
| `unit:video:<target>` | `make -C rtl/video <target>` |
| `unit:sdram:test`, `unit:host:test`, `unit:base:run` | the unit testbench of that folder |
| `tb` | `make -C tb test` |
| `tb:<test>+<test>` | the named tests of `tb/run_tests.py` on the phase 0 build |
| `fourstate` | `make -C sim fourstate` |
| `pack` | `make -C flow pack`, synthesis, packing and the packed netlist's crossing and clock frequency checks |
| `timing` | `make -C flow pnr`, synthesis, place and route and `timing_check.py` (full set only) |

## Running

`run.py` first runs every check that the selected rows name on an unmodified copy of the tree, and a check that fails there leaves its faults not judged. Each fault then gets `build/faults/<run>/<id>/tree`, a copy of the files that `git ls-files` lists (`--from-head` takes the committed tree instead). An RTL fault is first elaborated with Verilator, so that a fault that does not build is told apart from one that is caught. The run passes only if every selected fault is caught.

| Verdict | Meaning | Run |
|---|---|---|
| `caught` | the check failed | passes |
| `ESCAPED` | the check passed with the fault in place | fails |
| `timed out` | the check gave no verdict within its time limit (15 min, 30 min for `tb` and `pack`, 2 h for `timing`) | fails |
| `does not build` | the RTL does not elaborate, so the row must be removed | fails |
| `not applied` | the anchor or the original text was not found exactly once | fails |
| `not judged` | the check fails on the unmodified tree | fails |

The report goes to `report.md` in the run's build folder. The evidence of a caught fault is the line of its check's log that failed. A check's own verdict that starts with FAIL (`FAIL clock ...`, `fourstate: FAIL ...`) comes first. Otherwise it is the first line that reports a failure: FAIL, ERROR, `%Error` or another error message, a failed assertion, a reported mismatch, a pin table difference, a nonzero count of mismatches, failures, errors or failed cases, or the make target that failed. A count of zero is a passing line (`0 mismatches pass`, `0 of 16 cases failed`) and is never quoted. Where no line reports a failure, the evidence says so and gives the last two lines of the log.

## CI set

`make faults` at the top runs `make -C tools/faults ci check-fails equiv equiv-fails`, and `make ci` depends on it. The CI set holds the faults whose checks take under a minute.

| Fault | Line | Operator | Check |
|---|---|---|---|
| F003 | `sdram_engine.sv`, `burst_near` during a burst | `off_by_one` | `unit:sdram:test` |
| F004 | `base_horizontal.sv`, rounding of `loaded_fine` | `off_by_one` | `unit:base:run` |
| F005 | `vout3_data[0]` in the pin table | `change_bank` | `pins` |
| F006 | `vout1_data[9]` in the pin table | `change_bank` | `pins` |

On a fresh clone of 44f4513, `make -j3 faults` took 1 min 23 s of wall time and 4 min 16 s of processor time (1 min 36 s at b38855d). The SDRAM testbench is the long pole, at 39 s for its baseline and 28 s with the fault. The host link faults F001 and F002 stay out of the set, because that testbench takes about 150 s a run, and so does F013, whose four-state run takes about 2 min. F012 stays out too, because its check synthesizes the whole design (652 s for the baseline and 624 s with the fault).

## Equivalent faults

`equiv.py` proves that a fault changes no output of the module that holds it. It reads the module twice with yosys, once as committed and once with the fault, as synthesis reads it: SYNTHESIS is defined, so the simulation-only checks are left out, and a device primitive is a black box. It flattens both, turns asynchronous resets into synchronous ones and matches the two by signal name. The faulted register and the logic that it feeds up to the next flip-flop get no match, since they may differ while their readers are masked. Then `equiv_induct` assumes every matched signal equal for two clocks and proves them equal in the next. Every port is matched, so a proof covers the outputs. The base case is the reset, after which both copies hold the same values except the faulted register. `equiv-fails` runs the same proof on a dropped reset of the decoder's `line_start`, which toggles `line_toggle` whether or not the decoder is locked, and passes only if the proof fails.

F011 and F018 are proved this way. F008 to F010 are kept as equivalent on the arguments in their notes, and the proof does not reach them. The registers of F008 and F009 differ until a later load (the first clock in HUNT for F008, the next grant for F009). Once they are unmatched, the induction no longer knows that they are equal after that load, and it fails on states in which the receiver or the engine reads them. For F010, yosys has no SAT model of the bridge's tristate buffers, and the flattened host link took 9 min before it stopped there.

F027 and F028 are also kept on their arguments. F027 changes the write offset of the anti-causal pass, whose write request is tied to 0, and `base_recursion` reads the offset only in the load of `loop_offset` that the request selects. The proof of `base_horizontal` stopped after 5 min 38 s, because yosys has no SAT model of the loop adder's CCU2C cells. F028 leaves `range_last` out of the proc reset. It is read only by the rise check of a range entry other than 0, and such an entry is accepted only when it equals `range_next`, which the reset clears and which only an accepted entry, loading `range_last` as well, makes nonzero. The proof of `proc_regs` took 8 s and proved 1336 of 1337 cells. It stopped at `range_in_bounds`, which does differ after a reset but is masked in `range_accept`, and the induction can't know that `range_next` is 0 whenever `range_last` differs.

## Results

| Fault | Check | Verdict | Tree | Evidence |
|---|---|---|---|---|
| F001 | `unit:host:test` | caught | first full run | statistics bin 17 of channel 2 wrong |
| F002 | `unit:host:test` | caught | first full run | statistics bin 17 of channel 2 wrong |
| F003 | `unit:sdram:test` | caught | 44f4513 | debt counted with 8 beats left, next burst went ahead of the refresh |
| F004 | `unit:base:run` | caught | 44f4513 | stored word mismatch at (0, 0, 0) |
| F005 | `pins` | caught | 44f4513 | ball T32 is in bank 3, table says 6 |
| F006 | `pins` | caught | 44f4513 | ball H27 is in bank 2, table says 6 |
| F007 | `tb:force_black` | caught | 9478743, again at a96cbbf | `force_black` fails with the fault ("output 1 frame after the set is X"). With the earlier check `tb` at 7d20072 it escaped, because no test set force black on a locked channel |
| F008 to F010 | `fourstate` | equivalent | | argued in the table notes |
| F011 | `fourstate` | equivalent | 44f4513 | 266 matched signals proved equal by `equiv.py` |
| F012 | `pack` | caught | 6db7b6c, baseline 8273351 | `FAIL clock vin0_clk runs at 148.50 MHz in the packed design, the table says 150.0` |
| F013 | `fourstate` | caught | 8ee6abb | `sdram.port_error` unknown from 100 ns |
| F018 | `fourstate` | equivalent | b9b28b2 with the proof reading as synthesis does | 9158 matched cells proved equal in `stats` by `equiv.py`, `pair_ok` not matched |
| F021 | `unit:base:run` | caught | dff9718 with the changes below | `mismatch: stored word (frame, row, column) (6, 0, 0)` |
| F023 | `unit:base:run` | caught | dff9718 with the changes below | `mismatch: stored word (frame, row, column) (0, 0, 45)` |
| F026 | `unit:base:run` | caught | dff9718 with the changes below | `mismatch: stored word (frame, row, column) (6, 0, 0)` |
| F027 | `unit:base:run` | equivalent | dff9718 | escaped, the anti-causal pass has no write request |
| F028 | `fourstate` | equivalent | dff9718 | escaped, `equiv.py` proves all but `range_in_bounds` |
| F029 | `unit:base:run` | caught | dff9718 with the `copy_end_reset` case | `mismatch: swap taken before its copy could end (frame, free clocks) (23, 695, 0)`. With the earlier check `fourstate` it escaped |
| F030 | `unit:base:run` | caught | dff9718 with the changes below | `%Error: base_table_copy.sv:235: Assertion failed ... live half flipped during a copy` |
| F031 | `unit:base:run` | equivalent | 87e01a8 | escaped, the hold only changes the coarse entry of a near k, whose steps are never selected |
| F032 | `unit:base:run` | equivalent | 87e01a8 | escaped, the sums differ only at a pair sum of 0, whose entry is 0 with either sign |
| F033 | `unit:base:run` | caught | 101bec7 | `mismatch: swap taken before its copy could end (frame, free clocks) (5, 660, 0)` |
| F034 | `unit:base:run` | caught | 101bec7 | `mismatch: stored word (frame, row, column) (5, 0, 0)` |

F003 makes `burst_near` rise one beat early in the middle of a burst, so the next port is chosen with nine beats left instead of eight. Every command still waits for its bank timers and the data are unchanged, so the SDRAM model saw nothing. The specification says that a refresh waits for the staged burst only if that burst was chosen in the running burst's last eight beats, and no request is chosen while the refresh debt is not zero. The SDRAM testbench now sweeps the request time against the refresh interval with two writers waiting, and checks that a debt counted by the clock with eight beats left puts the refresh first, while a later debt lets the chosen burst go first. The sweep must land on both sides of the boundary, or the case fails. With the fault the debt counted with eight beats left lost to the next burst.

Two faults of the SDRAM testbench came up on the way. Its `make test` piped the testbench into `grep`, so a failing run still passed, and the target now looks for the PASS line in the log. The new case also moved the mid-traffic reset onto a write burst, and the SDRAM model then reported a write recovery violation at the precharge that ends initialization. The model counted masked beats as written data. A masked beat writes nothing, so write recovery now counts from the last unmasked beat.

F011 drops the reset of `line_end` in the timing-code decoder. `line_end` is read only together with `locked`, which reset clears, and `locked` can't rise in the first clock after reset, in which `line_end` is loaded again from `locked` and the position. So the fault is equivalent, and `equiv.py` proves it. We drew F013 in its place, a dropped reset of `port_error` in the SDRAM registers. Without it, `port_error` is X from power-up until the first clock after reset, although the interface requires it high throughout reset, and in a reset in mid-traffic it keeps its old level. Every device output stayed known, and the four-state run passed at b9355c0. A side run of the SDRAM testbench on the same fault failed with `port_error low in reset`, but the row names the four-state run, which the draw gives every dropped reset. The run now also judges the SDRAM controller's `port_error` and row strobes, and fails on the fault.

F029 drops the reset of `stage_valid`, the valid bits of the copy engine's entry pipeline. The draw gave it the four-state run, which passed because its inputs are idle and its only reset comes before any copy. The fault needs a processing reset during a copy. A reset clears `output_valid` and the item sequence, so the copy starts again from entry 0, but with the fault the entries still in stages 2 to 5 go on and are written. That is harmless until the last entry, COARSE[1023], is among them. Its write then completes the copy a few clocks after the reset, the flag of the half is set, and the unit takes the new half one frame early. The entries lost at the reset lie beyond k = 577 and are zero in every accepted table, so the tables hold the right values, but the interface requires that a copy cut off by a reset is made again with the old half live until it ends. The base layer's `copy_end_reset` case makes sixteen swaps, each with a reset after one of the last 16 free clocks of its copy (4,983 to 4,998), and on the clean tree every copy starts again. With the fault the resets after free clocks 4,988 to 4,995 let the copy end early, and 8 of the 16 swaps fail. The row's check is now `unit:base:run`.

The evidence of F021, F026 and F030 used to be `r1_steps 106968 checks 0 mismatches pass`, the first line with the word mismatch in it. The line that failed came later (for F030 the assertion above). With `python3 tools/faults/run.py --only F021 F023 F026 F027 F028 F029 F030 --jobs 2` on dff9718 with these changes the rows above were caught in 10 to 11 s each, after a 10 s baseline, and F027 and F028 were not run as equivalent.

F007 swaps `|` for `&` in the black select of the output unit, so a locked channel with force black set is not blacked, and an unlocked channel is blacked only by its input unit. The top-level testbench has no case that sets force black (CH_CONTROL bit 3) on a locked channel, and the input unit's own black pixels hide the other half. The `force_black` test, which sets force black on a locked channel, now catches it. The line was rewritten twice since the draw, when force black and enable moved to the output unit's frame flag, and the row follows it.

## The runner's own failures

`check-fails` first runs `test_reason.py`, which gives the evidence rule six logs typed in from real checks and fails if any of them is quoted wrongly. The rule that quoted the first line naming a mismatch got four of them wrong. Then it runs the runner on three bad tables from the committed tree. Each run must fail, and for the reason listed.

```
S001 ESCAPED        lint                   change_io_type      16 s  check passed with the fault at line 240
S002 not applied    pins                   change_bank          0 s  anchor not found in pins/pins.csv
S003 does not build lint                   swap_logic           0 s  %Error: rtl/top/itm_top.sv:7:3: syntax error, unexpected import, expecting '['
```

F012 was run once with `run.py --only F012 --from-head`, outside CI. Neither the full set nor a whole `make ci` with the faults stage in it has been run.
