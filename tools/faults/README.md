# Planted faults

We plant known bugs in copies of the design and its constraints, and expect the project's own checks to catch each one. `draw.py` picks the lines and the faults and appends them to `faults.csv`. `run.py` applies each fault to its own copy of the tree and runs the check named in its row, which must fail.

```
make -C tools/faults run           # CI set
make -C tools/faults full          # every active row, place and route included
make -C tools/faults anchors       # every row still finds its line, no check is run
make -C tools/faults check-fails   # the runner must fail on bad rows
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

`draw.py --rtl N --constraints M` adds N faults in the RTL of `rtl/top/files.f` and M in `pins/pins.csv` and `flow/clocks.csv`. It reads these files from a commit (`--revision`, HEAD by default), never from the working tree. Row k is drawn from its own random stream, seeded from the fixed seed in the script and k, so a draw can be repeated on the commit it was made from. F001 to F012 were drawn from the working files of a shared checkout, before the script read the commit, so they can't be drawn again exactly. A line is drawn uniformly from all candidate lines, then an operator from those that apply to it, then a site within the line. `--check NAME` limits an RTL draw to the lines and operators that NAME judges, which we use to give every kind of check at least one fault.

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

The check is the cheapest one that must catch the fault. A colour or video unit, the SDRAM controller, the host link and the base layer have unit testbenches, and a fault there goes to its testbench. Faults anywhere else in the RTL go to the top-level testbench. A dropped reset goes to the four-state run, because Verilator starts every register at zero and would not see it. Bank and I/O standard faults go to the pin check, and frequency faults to the timing check of a routed run.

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
| `timing` | `make -C flow pnr`, synthesis, place and route and `timing_check.py` (full set only) |

## Running

`run.py` first runs every check that the selected rows name on an unmodified copy of the tree, and a check that fails there leaves its faults not judged. Each fault then gets `build/faults/<run>/<id>/tree`, a copy of the files that `git ls-files` lists (`--from-head` takes the committed tree instead). An RTL fault is first elaborated with Verilator, so that a fault that does not build is told apart from one that is caught. The run passes only if every selected fault is caught.

| Verdict | Meaning | Run |
|---|---|---|
| `caught` | the check failed, or ran out of time | passes |
| `ESCAPED` | the check passed with the fault in place | fails |
| `does not build` | the RTL does not elaborate, so the row must be removed | fails |
| `not applied` | the anchor or the original text was not found exactly once | fails |
| `not judged` | the check fails on the unmodified tree | fails |

The report goes to `report.md` in the run's build folder, with the first line of each check's log that says why it failed.

## Results

`run.py --from-head --set ci` on the committed tree took 24 min on two cores. About 5 min of that are the baselines, and the host link testbench alone takes about 150 s a run.

| Fault | Line | Operator | Check | Verdict | Evidence |
|---|---|---|---|---|---|
| F001 | `host_link.sv`, statistics item count | `invert_condition` | `unit:host:test` | caught | statistics bin 17 of channel 2 wrong |
| F002 | `host_link.sv`, statistics word | `swap_equality` | `unit:host:test` | caught | statistics bin 17 of channel 2 wrong |
| F003 | `sdram_engine.sv`, `burst_near` during a burst | `off_by_one` | `unit:sdram:test` | ESCAPED | |
| F004 | `base_horizontal.sv`, rounding of `loaded_fine` | `off_by_one` | `unit:base:run` | caught | stored word mismatch at (0, 0, 0) |
| F005 | `vout3_data[0]` | `change_bank` | `pins` | caught | ball T32 is in bank 3, table says 6 |
| F006 | `vout1_data[9]` | `change_bank` | `pins` | caught | ball H27 is in bank 2, table says 6 |
| F007 | `itm_channel.sv`, black output select | `swap_logic` | `tb` | not judged | the testbench does not build on the committed RTL (`base_filter.read_error`) |
| F008 | `host_rx.sv`, `idle_clocks` | `drop_reset` | `fourstate` | equivalent | |
| F009 | `sdram_engine.sv`, `staged_row` | `drop_reset` | `fourstate` | equivalent | |
| F010 | `host_link.sv`, `irq_sent` | `drop_reset` | `fourstate` | equivalent | |
| F011 | `vin_decode.sv`, `line_end` | `drop_reset` | `fourstate` | ESCAPED | |
| F012 | `vin0_clk` in `flow/clocks.csv` | `change_frequency` | `timing` | not run | full set only, which needs synthesis and a routed run (over 20 min), and we have not run it |

F003 makes `burst_near` rise one beat earlier in the middle of a burst, so the next port is granted nine beats before the end of the burst instead of eight. Every command still waits for its bank timers, so the SDRAM model sees no violation and the data are unchanged. The unit testbench does not check when the next burst is chosen, and we have not shown the fault to be equivalent, so it stays an escape.

Three of the four dropped resets are equivalent. Each register is loaded in the same clock as the flag that guards every read of it, or is cleared by the state that reset leaves behind, so its value after reset never matters. The notes in the table give the argument for each. F011 is not equivalent in four-state terms. Without its reset, `line_end` is X at the first clock after reset and makes the decoder's `position` X until the decoder locks. The four-state run drives the inputs idle, though, and without timing codes `sav_seen` stays low and masks the X before it reaches the lock state machine. So the run can't see unknowns that only live traffic would bring to an output.

F007 could not be judged on the committed tree, because the testbench did not build there. On the working files at that time the full testbench baseline failed in `refresh_contention`, so we ran the same fault against only `co_timed`, `output_parity` and `pulled_input_clock_stop`, and all three passed with it. With the fault, an unlocked channel is no longer blacked by the output unit, and the input unit's own black pixels hide this in those tests. That run does not count as a verdict, but it suggests the testbench does not check the lines that are still in the pipeline when an input is lost.
