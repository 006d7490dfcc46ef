# Host link

The host link is everything that runs in the 100 MHz bridge clock, plus the register
crossings into the other domains and the processing domain's register file. `host_link`
contains the bridge bus, the packet receiver and transmitter, the register bus with the host
registers and the I2C master, the curve and statistics queues, interrupt packets and one
`reg_cdc` per target domain. `proc_regs` sits in the processing domain behind the proc
crossing and is wired by the device top.

| File | Contents |
|---|---|
| host_link.sv | host-domain top, register queue, curve queue, statistics queue, host registers, interrupts, bus arbitration and domain decode |
| host_bridge.sv | 245-mode bus: turnaround, read strobes, transmit buffer |
| host_rx.sv | receive ring, sync hunt, header, length and payload checks, time-out, rescan |
| host_tx.sv | packet transmitter for four sources |
| host_crc.sv | CRC-16 of the packet format |
| host_i2c.sv | I2C master for one register write or read per command |
| reg_cdc.sv | four-phase register crossing, both sides |
| event_cross.sv | toggle crossing for interrupt causes |
| proc_regs.sv | processing-domain registers and table upload rules |

## How a request flows

A packet from the host is written into a 4096-word ring as the bridge delivers it. The
receiver scans the ring one word every three clocks, so it never loses bridge words but reads
the bus only while at least eight words are free. Each scanned word is read on the first of the
three clocks, registered in the fabric on the second, once for the consumers and once for the
scan, and checked on the third. A packet that passes its checks is handed to
the register queue, the curve queue or the statistics queue, and the ring keeps its words until
that queue releases it. The three queues share the register bus. A request to another domain
goes through that domain's `reg_cdc`, and the answer comes back to the queue that asked. The
bus issue and the answer are both registered, which costs two host clocks per access. Each
queue then gives the transmitter a packet, and the transmitter sends one packet at a time in the
order interrupt, register acknowledge, curve status, statistics status.

Words to the host go out one every three clocks. Our strobes and the bridge's flags pass
through I/O-cell registers, so we learn whether a word was taken two clocks after we decided to
send it, and we send the next word only then. A refused word is sent again and can never be
overtaken, whatever txe_n does. That gives 66 MB/s towards the host, far more than the
acknowledges and status descriptors need. Reads from the bridge stream at one word a clock.

For example, in the unit testbench a register read of H_TOTAL takes 0.44 us from its last word
on the bridge to the acknowledge's first word, most of it in the synchronizers of the proc
crossing. A tone curve upload of 1024 entries with a commit reaches the host model 231 to
252 us after it was sent, with a frame start every 27 us.

## Ports of host_link

| Port | Direction | Width | Clock | Meaning |
|---|---|---|---|---|
| clk, rst | in | 1 | host | bridge clock from the ULC PLL and the host reset |
| usb_data, usb_be | inout | 16, 2 | host | bridge data and byte enables, registered in the I/O cells |
| usb_rxf_n, usb_txe_n | in | 1 | host | bridge flags, registered in the I/O cells |
| usb_rd_n, usb_wr_n, usb_oe_n | out | 1 | host | bridge strobes, high in reset |
| usb_siwu_n, usb_reset_n | out | 1 | host | held high |
| i2c_scl, i2c_sda | inout | 1 | host | open-drain I2C to the video chips |
| domain_reset | out | 7 | host | DOMAIN_RESET bits: 0 proc, 1 vout, 2 sdram, 3 to 6 vin0 to vin3 |
| target_clk, target_rst | in | 7 | each target | each target domain's clock and synchronized reset, same order |
| target_link_reset | out | 7 | each target | host reset as seen in each target domain, for proc_regs.link_reset |
| target_rq_valid, target_rq_write | out | 7 | each target | register target port, one per domain |
| target_rq_addr, target_rq_wdata | out | 7 x 17, 7 x 32 | each target | target-domain copies, loaded a clock before rq_valid and held until the next access |
| target_rs_valid, target_rs_rdata, target_rs_status | in | 7, 7 x 32, 7 x 3 | each target | the target's answer |
| proc_event | in | 8 | proc | one-clock events: 3:0 lock change, 7:4 upload finished |
| sdram_event | in | 1 | sdram | deadline miss |
| vout_event | in | 1 | vout | reference realigned |

## Ports of proc_regs

All ports are in the processing clock. The register target port and the raster and channel
outputs are as in the interface document.

| Port | Direction | Width | Meaning |
|---|---|---|---|
| clk, rst | in | 1 | processing clock and reset |
| link_reset | in | 1 | host reset as seen in proc (`target_link_reset[0]`), discards a partial load |
| rq_*, rs_* | | | register target port |
| frame_start | in | 1 | processing frame start, where an armed swap flips the live index |
| h_total, h_active, v_total, v_active, v_start | out | 12, 12, 11, 11, 11 | raster geometry |
| ch_control, contrast_gain, chroma_gain | out | 4 x 5, 4 x 10, 4 x 12 | CH_CONTROL and gains |
| knee_default, knee_min, knee_max, hl_fraction, target_peak | out | 4 x 16 each | curve parameter registers |
| output_peak, rolloff_width | out | 4 x 16, 4 x 3 | CH_OUTPUT_PEAK and CH_ROLLOFF_WIDTH as stored, already limited to their ranges |
| curve_wr, curve_addr, curve_data | out | 4, 4 x 10, 4 x 16 | tone curve write port to the idle half |
| range_wr, range_addr, range_data | out | 4, 4 x 11, 4 x 12 | range table write port to the idle half, entries in LOG16 after the upload rules |
| curve_select, range_select | out | 4 each | live index, set at configuration and flipped only by a swap |
| curve_live, range_live | in | 4 each | live index that each unit latched at its own frame flag |
| hist_addr, hist_data | out, in | 4 x 6, 4 x 32 | histogram read port, data one clock after the address |
| lock_state, search_entry, fill_at_frame, base_valid, params | in | | channel status for CH_STATUS, CH_LOCK_EVENTS and CH_STATS_* |
| rolloff_count | in | 4 x 22 | each tone unit's count of rolled-off pixels, read as CH_ROLLOFF_COUNT |
| lock_changed, upload_done | out | 4 each | one-clock events for IRQ_STATUS, wired to `proc_event` |

## Crossings

Every signal that leaves the host clock domain, or enters it, passes one of these. The held
buses have no synchronizer, since the handshake keeps them still while the other side samples
them, so their routed delay must stay within the bound of the specification's crossing table.
Each held bit goes straight into a flip-flop of the receiving domain, with no logic between, so
that bound covers a single net. The request bundle lands in `target_rq_write`,
`target_rq_addr` and `target_rq_wdata`, loaded on the clock that issues the access, and the
response in `answer_cut`, `answer_rdata` and `answer_status`, loaded with the synchronized
acknowledge.

| Signal | From, to | Kind | Instance or register in reg_cdc and event_cross |
|---|---|---|---|
| request | host, target | level, two flops preset to 1 | `u_request_sync` |
| request bundle | host, target | held bus | `bundle_write`, `bundle_addr`, `bundle_wdata` |
| acknowledge, ready | target, host | level, two flops | `u_host_sync` |
| response | target, host | held bus | `response_cut`, `response_rdata`, `response_status` |
| target reset (cut flag) | target, host | asynchronous set, synchronous release | `u_cut` |
| host reset (partner reset) | host, target | asynchronous set, synchronous release | `u_partner` |
| interrupt causes | proc, vout, sdram, host | toggle, two flops, edge detector | `u_sync` in event_cross |
| sender reset of an event crossing | proc, vout, sdram, host | asynchronous set, synchronous release | `u_hold` in event_cross |
| SCL and SDA inputs | pins, host | I/O register, then two flops | `u_sync` in host_i2c |

## Choices the interface document leaves open

- A swap stays pending, in CH_STATUS and for the upload rules, until the unit reports the new
  live index. A write between our flip and the unit's latch would otherwise land in the half
  the unit is still reading. The upload-finished event is raised at that point too.
- Register reads of CH_CURVE and CH_RANGE are answered with outcome 4, because the units'
  table ports only write.
- A commit that names both tables is accepted only if both may be committed.
- The statistics status carries 8 descriptor words, 134 words of bins, knee, peak and mean, and
  2 zero words to make up the interface document's length of 144.
- A curve upload's D3 is the live half from the queue's last CH_STATUS read. The queue keeps
  polling through a processing reset after its commit, so result 0 means the uploaded half is
  live and result 4 means it is not.
- An I2C command while the master is busy is answered with outcome 4. The master does not
  support clock stretching.

## Assumptions about the board and the bridge

These are assumed, not taken from a datasheet, and the interface timing budget must confirm
them.

- The board resets the bridge from the same reset pin as the FPGA. We never pull usb_reset_n
  low, because the bridge supplies the clock that our own reset needs for its release. A host
  reset therefore always comes with empty bridge FIFOs, as the protocol model assumes.
- The bridge releases the data bus within one clock of usb_oe_n going high.

## Resources

Yosys 0.69 (`synth_ecp5 -nowidelut`) gives these counts for the two tops alone. Together
they are above the requirement's estimate of 2,600 LUTs for the host link, mostly because the
estimate did not include the processing domain's register file with its four channels' upload
state. The timing changes of `TIMING.md` cost 520 flip-flops, 350 of them the target-domain
copies of the seven request bundles, and saved 251 LUTs in the ring's read multiplexer and the
receiver's checks.

| Module | LUT4 | Flip-flops | Carry cells | Block RAMs | LUT RAMs |
|---|---|---|---|---|---|
| host_link | 2,073 | 2,778 | 190 | 5 | 8 |
| host_link before the timing changes | 2,324 | 2,258 | 189 | 5 | 8 |
| proc_regs | 1,422 | 1,148 | 102 | 0 | 0 |
| proc_regs of 51bbabe, before the output peak registers | 1,243 | 1,068 | 89 | 0 | 0 |

Both `proc_regs` rows come from `synth_ecp5 -nowidelut -top proc_regs` on the file alone. The
output peak registers add 80 flip-flops, and most of the 179 LUTs go to the read multiplexer
of the 22-bit count and the limits of CH_OUTPUT_PEAK.

The block RAMs are the 4096-word receive ring (four, one per four bits) and the statistics
buffer (one). The
transmit buffer of the bridge is in LUT RAM. `TIMING.md` gives the out-of-context timing of
`host_link`.

## Unit testbenches

```
make -C rtl/host/tests lint test planted
```

`tb_reg_cdc` runs one crossing with target reset pulses of 1 ns to 40 ns at 200 phases of a
write, host reset pulses at 120 phases, a stopped target clock with its reset held, and a slow
target. Every write carries its own number, so the target model can count how often each one
acted. `tb_host_link` drives the pins through a bridge model and a host that builds and parses
packets, with `proc_regs` and stand-ins for the units in the processing domain.
`tb_proc_regs` drives the target port of `proc_regs` directly, one access at a time as the
proc crossing issues them, and covers the registers of the output peak (its cases are in the
second table).

| Case | What is checked |
|---|---|
| host registers and decode | ID, VERSION, SCRATCH, a read-only write, an unmapped address, DOMAIN_READY, RX_TIMEOUT |
| crossings | proc and vin register writes and reads |
| failed packets | payload check, header check and length rule, with PKT_DROPPED and PKT_LAST_ERROR |
| curve upload | 1024 entries copied to the idle half, swap at a frame start, result 0 and the live half |
| table owned by the queue (C5) | register writes to the table and its commit during an upload answer 4 |
| write after the swap (C5) | a register write while the queue still polls answers 4 |
| load and commit rules | out-of-order entry, commit of a broken or incomplete load |
| truncated upload | a read behind a truncated upload is answered after RX_TIMEOUT |
| interrupts | masked causes, one packet until the clear, a new cause after the clear |
| statistics | 144-word status while the bridge holds txe_n high for 1 to 4 clocks at random |
| range table | an entry outside the support and phi(0) = 1 each give result 2, a good table result 0 |
| range rise rule | an upload to channel 0 rising by 8 at d = 10 gives result 2, and one rising by 7 there result 0. CH_RANGE writes on channel 1 from d = -576 on: steps of +7, -7, -8 and +7 answer 0, one of +8 answers 4, the entry after it 4 and the commit 4 |
| proc reset in a copy (C5) | result 4, and a register write of the next entry answers 4 |
| proc reset after the commit | result 4 and the old half live |
| host reset in a copy (C6) | a register write of the next entry and a commit answer 4 |
| I2C | a write with no device ends with no acknowledge, a write and a read to a device model succeed, a command while busy answers 4 |
| proc registers | every global and channel register written and read back, read-only and write-only rules, sdram and vout targets |
| bad descriptors | result 5 for a bad curve or statistics descriptor, result 1 for a failed payload check on either queue |
| commit through the register queue | an upload without commit, then CH_TABLE_COMMIT, swaps to the uploaded half |
| swap pending | an upload to a table with a swap pending gives result 3, and the pending table goes live |
| header cut short | a header with no more words fails after RX_TIMEOUT with cause 3 |
| domain reset | outcome 3 while held, reset values and the kept live half after release |

| Case of tb_proc_regs | What is checked |
|---|---|
| reset values | CH_CONTROL 0x05 with bit 4 clear, CH_OUTPUT_PEAK 0x167D, CH_ROLLOFF_WIDTH 3, on the ports and by reads |
| CH_CONTROL | bit 4 written and read back, bits above 4 dropped |
| CH_OUTPUT_PEAK | -2049, 0xF7FF and -32768 stored as -2048, 5758, 32767, 0x1234167D and 0x1234167E stored as 5757, values inside the range kept |
| CH_ROLLOFF_WIDTH | 6, 7 and 0x0F stored as 5, 0 to 5 kept, bits above 2 dropped |
| channels | each channel keeps its own values |
| CH_ROLLOFF_COUNT | reads return the channel's input, all 22 bits, and a write answers 4 and changes nothing |
| decode | offset 0x11 answers 1, the other read-only offsets still answer 4 to a write, a read of CH_TABLE_COMMIT answers 4 |
| resets | a host-link reset keeps the values, a proc reset restores the reset values, and an access on the first clock after the proc reset is answered |

`make test` also runs `tb_reg_cdc` in Icarus, four-state, where it checks that no control
output of the crossing is unknown outside reset. It then synthesizes `host_link` for the
device and runs `held_paths.py` on the netlist, which fails if any bit of a held bus
(`bundle_*`, `response_*`) drives anything but a flip-flop data input or leaves the module.

| Bench | Result |
|---|---|
| tb_reg_cdc, Verilator | 932 passed, 0 failed |
| tb_reg_cdc, Icarus | 931 passed, 0 failed |
| tb_host_link, Verilator | 315 passed, 0 failed |
| tb_proc_regs, Verilator | 382 passed, 0 failed |
| held_paths.py | 42 held nets, 602 bits, every one into a flip-flop data input |

A line-coverage run of `tb_host_link` (Verilator `--coverage-line`) leaves 14 lines of the
host-link RTL unexecuted. Six are error exits of the curve queue (a failed CH_STATUS read
before a copy, and a rejected commit), four are default branches of case statements, and four
are the crossing's answer to a request that arrives while it still holds an abandoned one.
`tb_reg_cdc` executes every line of `reg_cdc`.

`make planted` builds each bench once more with one fault put into a copy of the RTL, and
passes only when the bench fails. The faults are a target that arms without seeing the request
low, a register queue that ignores the curve queue's table, a proc register file that ignores
the host reset, one that stores CH_OUTPUT_PEAK above 5757, (in the Icarus run) a target
ready flop without its reset, and (for the netlist check) a response register that zeroes its
data on a cut, which puts a LUT behind the held bus.

The top-level testbench's CI set (`make -C tb test`) was run on this RTL with the testbench
of the working tree. 60 of 62 runs pass, and the two that fail, refresh_contention and
force_black_mid_frame, are listed misses outside the host link. Not run on this RTL: the
device's place and route, and an Icarus run of `tb_host_link`, whose unpacked packet
structures Icarus 13 does not support. The host-link RTL itself compiles in Icarus.
