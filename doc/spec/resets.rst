Resets
------

Each clock domain has its own reset. It is asserted asynchronously and released
through a synchronizer in the domain's own clock. The pin reset_n and the lock of
the domain's PLL reset every domain fed by that PLL. The DOMAIN_RESET register can
hold proc, vout, sdram and vin0 to vin3 in reset one by one. The host domain is reset
only by the pin and its own PLL.

Three rules hold at every boundary.

- No port accepts a transfer while the logic behind it is in reset. The table below
  says what each port does instead.
- No crossing keeps state in a toggle's parity across a reset. The receive side of
  every toggle crossing is held in reset while its partner is, so both sides restart
  from the same value, and handshakes and slot crossings use plain levels and row
  numbers that each side reads afresh after the other's reset.
- A double-buffered table is owned by the domain that uses it. That domain keeps the
  live index, sets it only at configuration, and reports it. The host writes only
  the idle half.

Reset distribution
~~~~~~~~~~~~~~~~~~

The proc, vout and sdram synchronizers are three stages deep, and none of them drives
a unit directly. Each drives a one-stage copy per unit, and the copy drives that unit's
flip-flops. A copy is asserted together with its synchronizer, without a clock edge,
and released one clock after it. These three domains therefore leave reset four clocks
after the synchronizer input falls, and every unit of a domain leaves on the same
clock. The order between units is the same as with one synchronizer per domain. The
sink counts are cell inputs in the flat synthesis of 1c63b38, before packing, except
the copies inside a channel, which come from the flat synthesis of the tree that
added them (``make -C flow synth`` on b9b28b2 with the changes of the section Headroom
levers of the resources document).

.. list-table::
   :header-rows: 1

   * - Domain
     - Copy
     - Loads
     - Sinks
   * - proc
     - proc_rst
     - processing register file, processing raster, status lights, the proc side of
       the register crossing and the interrupt sources
     - 1,150
   * - proc
     - channel_rst[c]
     - channel c's input clock monitor
     - 9 each
   * - proc
     - base_rst in channel c
     - base layer, its range index copy and the linear RGB line beside it
     - 412 each
   * - proc
     - output_proc_rst in channel c
     - proc side of the output unit and the black decision
     - 205 each
   * - proc
     - statistics_rst in channel c
     - highlight statistics and their input registers
     - 161 each
   * - proc
     - input_proc_rst in channel c
     - FIFO read side, lock state machine and input raster
     - 134 each
   * - proc
     - tone_rst, gamut_rst, linear_rst in channel c
     - tone expansion, gamut expansion, linearize
     - 115, 47 and 10 each
   * - vout
     - vout_rst
     - the vout side of the register crossing and the realign interrupt source
     - 8
   * - vout
     - reference_rst
     - reference timing and REF registers
     - 129
   * - vout
     - output_rst[c]
     - channel c's output unit and output pins
     - 61 each
   * - sdram
     - sdram_rst
     - controller, arbiter, PHY, SDRAM registers, the sdram side of the register
       crossing and the miss interrupt source
     - 808
   * - sdram
     - base_sdram_rst[c]
     - the sdram side of channel c's row writer and reader
     - 142 each

We added the stage because one synchronizer per domain gave one reset net across the
die. In run F the vout synchronizer was placed at the left edge beside the host link,
and its net reached the reference timing and channel 3's output registers at the right
edge with 6.1 to 6.4 ns of routing against the 6.73 ns vout period. The proc reset
was one net of 5,042 sinks in the same run. A channel then had one copy of its own,
and in the routed seed 2 of release 1.1 that copy drove 1,094 sinks spread over 73 to
91 rows from a flop at the top left, because a channel's units are spread over
most of the die's height. The channel therefore makes one copy per unit from the
synchronizer output. A copy's net stays inside its unit. The proc synchronizer's net
reaches its 33 copies and the others at most six, one flop input each, so the placer
can keep them short. The copies share their clock and input, so yosys would merge them
into one flop. reset_sync keeps its flops for that reason, and the crossing check finds
the copies as reset chains by their source. No routed run of the copies inside a
channel has been made yet, so where the placer puts them is still to be seen.

The output pins still take their reset through a flop of their own in the I/O cell
wrapper, so they leave reset one clock after the rest of their channel. The vin and
host domains keep a single synchronizer each, because every one of their loads lies
in one unit.

Each domain alone
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What stops and restarts
     - What the other domains see
     - Recovery
   * - vin c
     - decoder, flywheel, FIFO write side and VIN registers of input c
     - channel c goes to lost and its output is black. The other channels, the
       output timing and the tables are unchanged.
     - the decoder relocks, searching re-aligns the FIFO, and the output returns
       within two frames of the release
   * - proc
     - all channel processing, the processing raster, lock state machines, statistics,
       the proc side of the base layer, the proc registers, table load state and
       valid flags
     - every output carries black words without timing codes, because the output
       words are built in the proc domain, and the forwarded clocks keep running. No new
       row request is raised, and a transfer already started runs to its end.
     - the raster aligns at the next reference pulse and the parity is measured
       again. Each channel searches and locks, and its first frame uses the global
       curve.
   * - vout
     - output rasters, reference pulse sampling, parity, output I/O and REF registers
     - the outputs carry black words without timing codes, and the forwarded clocks
       keep running. Processing and locks go on.
     - the raster aligns at the next reference pulse, the parity is measured again,
       and the outputs return with the same latency
   * - sdram
     - controller, arbiter, PHY and SDRAM registers. The pads go to command inhibit
       with DQM high and the data pins released, and the SDRAM contents are lost
       because refresh stops.
     - every base valid flag is cleared, so all channels use the global curve.
       The video goes on.
     - the init sequence runs (200 us of power-up wait, then precharge, eight
       refreshes and the mode register). The next whole frame writes a new base, and
       the frame after it uses that base.
   * - host
     - bridge I/O, receiver, transmitter, register bus master, host registers, I2C
       master and the curve and statistics queues
     - the channels go on with their live tables, and a partial load is discarded.
       Nothing the host had asked for is answered.
     - DOMAIN_RESET returns to 0 and releases any domain it held. The host software
       treats every request it had not seen answered as outcome unknown.

Note that a proc reset returns the raster geometry registers to 1080p60 along with
every other proc register. A testbench running reduced rasters must write the geometry
registers again after each proc reset, before the raster aligns. The roll-off is off
after the reset, with the output peak and width at their reset values and
CH_ROLLOFF_COUNT at 0, and the tone and gamut units hold the roll-off off and the PQ
ceiling until their first frame flags.

Ports in reset
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Behind it
     - While that side is in reset
   * - Register target port of a domain
     - the domain's register file
     - its synchronized ready is low, and the host answers outcome 3 without issuing.
       A request already issued is answered outcome 2.
   * - Register bus master
     - host domain
     - nothing is issued. A target sees its request line held low.
   * - Input FIFO write side
     - vin c
     - no pair is written. The write side is also held in reset from the proc domain
       while the input clock is absent, and released when the clock returns.
   * - Input FIFO read side
     - proc
     - no pair is read, and the lock state machine is in lost
   * - Row writer and reader, proc side
     - proc
     - no request is raised, because the request level is low in reset. A transfer
       that the controller has already started runs to its end, into a layer that is
       no longer valid.
   * - Controller ports, sdram side
     - sdram
     - no transfer starts and no port_done is sent. The base layer sees the sdram
       side report a fresh reset, abandons its request and clears its valid flags.
   * - proc to vout pixel path
     - proc
     - vout sends black words without timing codes
   * - Bridge bus
     - host
     - usb_rd_n, usb_wr_n and usb_oe_n stay high, so no word is taken from or given to
       the bridge

Toggle, slot and table rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Event crossings (interrupt causes) use a toggle in the sender and an edge detector in
the receiver. Both are reset to zero, and the receiver is held in reset while the
sender's domain is in reset, so an odd number of events before a reset cannot look
like one more event after it. The base layer's row requests use a four-phase
handshake of plain levels instead. The sdram side acts only on a request it sees rise
after its own reset, and the proc side raises a request only while the sdram side's
busy, acknowledge and fresh-reset levels all read low. Neither side is held in reset
with the other, and neither keeps anything in a parity.

The two sides of an input FIFO are not reset together, and neither keeps anything of
an earlier alignment across the other's reset. A vin reset zeroes the write side, and
the processing side sees the input's ready fall within three clocks, goes to lost and
holds its read pointer at zero. A proc reset raises the align request, which the
write side obeys as it does on every entry to searching.

Slot indices (the writer's two rows, the reader's three rows) return to zero at every
processing frame start, on both sides of the crossing. A slot index that a reset has
separated from its partner is therefore corrected within one frame, and the base
layer does not trust its buffers until a whole frame has run without a reset.

Each channel holds two double-buffered tables, the tone curve and the range table.
Their live indices in the register file, the tone unit's latched curve half and the
base layer's latched range half are flip-flops with a configuration value of zero and
no reset. The base layer also keeps one flag a half that says its horizontal tables
hold a copy of that half of the vertical table. Both flags are set at configuration,
cleared by any write to their half and set when a copy of it ends, with no reset, so
a processing reset in mid-copy leaves the flag clear and the copy is made again.
Register writes to CH_CURVE and CH_RANGE always go to the idle half. A commit is
accepted only for a complete, unbroken load with no swap of that table pending, and
the swap takes effect at the next processing frame start, where the live index
flips, or for the range table once the base layer has copied the new half after that
(interface document, Tables). The pending bit clears only when the unit reports that it has latched the new
index at its own frame flag, so no write can land in a half that the unit is still
reading. That report is the swap's acknowledge, which the host sees as the pending
bit clearing in CH_STATUS and as the channel's upload-finished interrupt. The host
waits for it before it starts the next upload of that table.

A proc reset discards a pending swap and a partial load and leaves the live index as
it was. A host reset, seen in the proc domain through the register crossing's partner
reset, discards a partial load but keeps a pending swap, because its commit was
accepted. An sdram reset touches neither. A reset of any domain, after any number of
uploads, therefore leaves every channel on the last table whose swap it performed.

While the curve queue works on a table, register writes to that table and to that
channel's CH_TABLE_COMMIT from the register queue are answered outcome 4. Without
this rule a load could be split between the two writers, and a commit would make a
mixed table live.

Reset during a table copy
~~~~~~~~~~~~~~~~~~~~~~~~~

The curve queue copies a table into the idle half through register writes, commits
it and polls CH_STATUS until the swap is seen. If a proc reset falls anywhere in this
copy, the channel keeps the last acknowledged table live.

- During the entry writes, the write in flight is answered outcome unknown and later
  ones are not issued. The proc side has discarded the partial load.
- After the commit and before the frame start, the pending swap is discarded and the
  old half stays live.
- After the frame start, the register file has already flipped its live index,
  which the reset does not touch, and the unit takes it at its next frame flag. The
  new half stays live.

A reset during the entry writes or the commit ends the upload with result 4 (target
in reset). A reset while the queue polls for the swap does not end it, because the
queue retries its CH_STATUS reads through outcomes 2 and 3. When the pending bit is
seen clear, the result is 0 if the live half differs from the one read before the
copy, and 4 if the swap was discarded. The status descriptor's D3 gives the live half
the queue last read, so the host knows which table is live and restarts the upload
from entry 0 when it needs to. The test is listed in the test plan.

One case is not decided by the poll. When the reset cuts off the commit itself
(outcome 2), the queue ends with result 4 at once, and its D3 is the half read before
the copy. The commit may still have acted, and if a frame start fell between the
commit and the reset, the new half is live. After a result 4 the host therefore reads
CH_STATUS before it trusts D3.
