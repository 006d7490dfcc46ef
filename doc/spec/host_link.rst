Host link
---------

The bridge is a 16-bit synchronous USB FIFO bridge in 245-style FIFO mode that
supplies the 100 MHz host clock. Its bus is shared between the two directions, so a
transmit controller decides when to turn it around. Every word on the link belongs
to a packet in the format of the interface document. A packet is received whole into
a buffer and checked before anything in it is committed, which means its header
check, its type's length rule and its payload check all pass.

Receiving
~~~~~~~~~

The receiver hunts for the sync word. After a sync it reads three more header words
and checks H3. A header that fails its check (cause 1), or times out before H3
(cause 3), is counted and not answered, because its type and tag cannot be trusted,
and the hunt resumes at the word after the sync. A header that passes gives the type,
queue and length. Only a host-to-FPGA type on a queue that the interface document's
type table gives it is known. An unknown type or queue is counted with cause 4 and not
answered, since there is no answer type for it. A length that breaks the type's rule
fails the packet at once. Otherwise the payload and its check word are buffered. A
packet with a good header that fails its length rule, payload check or receive timeout
is dropped, counted in PKT_DROPPED with its cause in PKT_LAST_ERROR, and answered with
an error (outcome 5 for a register request, result 1 for a control descriptor). The
hunt then resumes at the word after the failed header, so the words that followed it
are scanned again and a truncated packet loses only itself.

The receive timeout closes the one case the length rule cannot. A partly received
packet, one whose sync has been seen, fails after RX_TIMEOUT host clocks (1 ms at the
reset value of 100,000) without a new word.

For example, the host starts a curve upload with a declared length of 1032 words,
sends only 200 of them, then sends one register read of seven words and nothing more.
The receiver takes the read's words as payload words 201 to 207 of the upload and
waits. After 1 ms the upload fails with cause 3, and its status descriptor goes out
with result 1. The hunt restarts at the word after the upload's header, runs through
the 200 payload words, finds the read's sync at word 201, and answers the read from
words that are already in the buffer. Without the timeout the receiver would wait
for 825 more words and the read would never be answered.

The buffer therefore keeps every word of a packet in progress until it is committed
or rescanned. It is a ring of 4096 words, which holds the longest packet (4 + 2056 + 1
words) with the words that follow it. A false sync inside
a failed payload can only start a packet that must pass a 16-bit header check and a
16-bit payload check before it commits anything. A false header with a long length
is ended by the timeout like any other.

Register bus
~~~~~~~~~~~~

The register bus has a 17-bit address and 32-bit data and lives in the host domain.
Registers of other domains are reached through a four-phase handshake crossing per
domain. The protocol model in the formal folder checks this crossing clock by clock,
and these are the rules it settled.

- The host raises a request only while the target's synchronized ready is high and
  its cut flag is low. Otherwise the request is answered outcome 3 (target in reset)
  and never reaches the target.
- The request and its address and data are held until the target acknowledges. The
  target's reset sets a cut flag asynchronously, released through the host clock,
  which answers the request outcome 2 (outcome unknown) at once because the target
  may or may not have acted. The crossing then keeps holding the request until the
  acknowledge comes, and answers every further request to that domain outcome 3.
- A reset clears the target's ready, and ready rises again only once the target has
  seen the request line low since the reset ended. Its request synchronizer is
  preset to 1 by the reset so that a stale low cannot count. A target that finds the
  request high before it is ready acknowledges with status cut and does not act.
  A request left high from before a reset can therefore never act twice.
- The target copies the request's direction, address and data into its own
  registers on the clock that it issues the access, and raises rq_valid from a flop
  a clock later. Only the target's reset clears that flop, so an issued access
  reaches the register file even if the host reset arrives in between.
- The crossing's copy is placed beside the host link, far from most register files.
  Each register file therefore takes the request again into a stage of its own unit
  on the clock after rq_valid, and decodes only that stage. The crossing holds its
  copy still from rq_valid until rs_valid, so the stage always takes the request
  that is being answered.
- The target's response data and status registers are not reset, so an acknowledge
  already in the host's synchronizer still carries its own data.
- A register-file access that is open when the host reset arrives is allowed to
  finish and its answer is dropped.
- The host link does not retry. After outcome 2 the host software reads the
  register back or repeats the access if that is harmless.

Every request gets exactly one answer, with the tag of its packet echoed. Requests
from the register queue and from the curve queue share the bus one at a time.

In the device, a register write can meet a table load only while the curve queue
commits and polls, never between two of its entry writes. The receiver takes packets
in arrival order and keeps an upload's packet at least until the curve queue reaches its
commit, so a register packet sent behind an upload reaches the register queue only
after the last entry write. A register packet sent ahead of the upload holds the
register bus first, and the curve queue starts the copy only after it is released. The
case C5 below, a write between two entries, therefore exists only in the message
model, whose queues run independently. The outcome-4 rule still covers the commit and
the polls, where the top-level tests meet it.

The request stage costs one target clock. Each register file answers a fixed number
of its own clocks after rq_valid.

.. list-table::
   :header-rows: 1

   * - Register file
     - Domain
     - rs_valid after rq_valid
   * - vin_regs
     - vin0 to vin3
     - 2 clocks
   * - ref_timing
     - vout
     - 2 clocks
   * - proc_regs
     - proc
     - 5 clocks (a histogram bin is read from the statistics RAM)
   * - sdram_regs
     - sdram
     - 2 clocks

Protocol model findings
~~~~~~~~~~~~~~~~~~~~~~~

Two Murphi models were checked before the host-link RTL was written, one of the
message protocol between the host software, the host link and the processing domain,
and one of the register crossing clock by clock in both domains. Both hold every
property with no error. Each counterexample they found on an earlier version became a
rule above and a directed test in the test plan.

.. list-table::
   :header-rows: 1

   * - Case
     - What went wrong
     - Rule now
   * - C1
     - A host reset reached the target's ready flop a clock late, so after a fast
       release the target acted on a request nobody held.
     - The host reset clears the target side's ready, acknowledge and request
       synchronizer asynchronously.
   * - C2
     - A target reset cleared its request synchronizer to 0, so at release it saw a
       low, armed, and acted again on the request the host still held.
     - The synchronizer is preset to 1, and ready rises only after a real low.
   * - C3
     - The host gave up on a short dip of ready while its request was still in the
       synchronizer, and the re-armed target later took the next request's data.
     - The host never gives up on a ready dip. A cut flag answers outcome 2, and the
       request stays held until the acknowledge.
   * - C4
     - A request held across a target reset was never acknowledged, so the host held
       it for good.
     - A target that leaves reset with its request high acknowledges with status cut
       and does not act.
   * - C5
     - An upload and register writes continued one load between them, and a commit
       made a table of two writers live.
     - While the curve queue loads a table, register writes to it and its commit are
       answered outcome 4.
   * - C6
     - After a host reset in the middle of a copy, a register write continued the
       load at the next entry.
     - A host reset discards a partial load and keeps a pending swap.

The message model has one channel and one table kind of two entries, allows one
reset of each end per run, and treats packet framing as one packet that fails its
check. It leaves out the statistics queue, which only reads. The crossing model
issues three requests and represents a stopped target clock as a target reset with
no clock. Its register file answers one to five clocks after rq_valid, with or
without the request stage, which covers every register file in the table above. It
checks that the stage copies only a request the crossing holds and that the
crossing's copy does not change before the answer. The formal README gives the
state counts and the planted faults that each model is seen to catch.

Interrupts
~~~~~~~~~~

An interrupt packet carries the bitmap of IRQ_STATUS bits that are set and unmasked.
One packet is sent when such a bit is set while the link is armed, and sending
disarms it. Any write to IRQ_STATUS re-arms the link and clears the bits written as
1. A cause set in the same clock as its clear stays set, and a cause still set after
the clear sends a new packet, so at most one interrupt is ever unhandled and none is
lost. Causes from other domains cross as toggles and set their bits in the host
domain. An event still in flight is lost if either end is reset, so the host software
reads the status registers after any reset and relies on no event across it.
