# Host-link protocol models

Two Murphi models check the host link before and alongside its RTL. `host_link.m` is the message
protocol between the host software, the host link and the processing domain. `reg_cdc.m` is the
register-bus handshake crossing to one target domain, stepped clock by clock in both domains with
every reset asserted asynchronously at any point. Both are checked with rumur.

```
make -C formal model      # both models, fails on any error, time-out or missing "No error found"
make -C formal planted    # passes only if each model catches its planted bug
```

The generated C is compiled with `gcc -O2 -mcx16` into `build/host/formal/`, and each run has a
limit of 300 s. Deadlock is checked as liveness: from every reachable state, a state with every
request answered must still be reachable. Rumur's stuttering check is off because the finished
state only stutters.

## Results

| Model | States | Rules fired | Time (2 threads) | Result |
|---|---|---|---|---|
| reg_cdc | 179,588 | 1,355,552 | 2 s | no error |
| host_link | 10,389,834 | 50,767,725 | 120 to 135 s | no error |
| reg_cdc, planted | | | under 1 s | "a request acts at most once" failed |
| reg_cdc, early acknowledge | | | under 1 s | "rq_valid while the register file is busy" failed |
| host_link, planted | | | under 1 s | "the live half holds one whole table" failed |

Each planted run flips one design constant in a copy of the model (`READY_WAITS_FOR_LOW_REQUEST`,
`ACCESS_OPEN_UNTIL_ANSWER` and `QUEUE_OWNS_TABLE`), so the same properties are seen to fail once.
With `ACCESS_OPEN_UNTIL_ANSWER` false the crossing acknowledges as soon as the register file has
its own copy, and the next request reaches the file while it is still answering.

## What the crossing model checks

The host side holds the request and its bundle, the target side has a two-flop synchronizer for
the request, and the host side has synchronizers for acknowledge, ready and a cut flag. A
request that arrives while the host side still holds an abandoned one is answered target in
reset at once, as in the RTL. The
target copies the bundle on the clock that issues the access and raises `rq_valid` from a flop a
clock later, and only its own reset clears that flop. The register file takes the request into
its own stage on the next clock and decodes it a clock after that, or decodes the crossing's copy
at once (sdram has no stage). It answers on the clock after the decode or up to three clocks
later, so `rs_valid` comes one to five clocks after `rq_valid`. The properties are:

- a request acts on the register file at most once;
- an answer of done means it acted exactly once and returned its own data;
- an answer of target in reset means it never acted, then or later;
- the target samples the request bundle only while the host holds it;
- `rq_valid` never reaches a busy register file;
- the register file copies only a request that the crossing holds, and the crossing's copy does
  not change before the answer;
- every request is answered (liveness).

## What the message model checks

The host software sends register writes to the two entries of one table, a commit, a packet that
fails its check, interrupt clears and curve-queue uploads, at most four packets and two uploads.
The bridge is two FIFOs of two packets with a shared bus that turns between directions. The
register engine and the curve queue share one register bus to the processing domain, where the
table has two halves, an in-order load, a pending swap and frame starts at any time. A message
that a state does not expect is an error. The properties are:

- the live half always holds one whole table from one writer;
- a status of done means the upload is live, and a failure means it is not;
- no second interrupt reaches the host before it clears the first, and no interrupt has an empty
  cause bitmap;
- a raised cause is always signalled (liveness);
- every request and upload is answered (liveness).

## Counterexamples and the decisions they forced

Each of these was found by the checker on an earlier version of the models, and the fix is now
part of the design.

| Case | Counterexample | Decision |
|---|---|---|
| C1 | A host-link reset while the target's request synchronizer still held a 1. The partner reset reached the target's ready flop only at its next clock, so after a fast release the target acted on a request nobody held. | The host-link reset clears the target side's ready, acknowledge and request synchronizer asynchronously. |
| C2 | A target reset cleared its request synchronizer to 0. At release the target saw "request low", armed at once and acted a second time on the request that the host still held. | The request synchronizer is preset to 1 at reset and a fill flag marks when it carries real samples. Ready rises only after a real low has been seen. |
| C3 | The host issued on a stale ready, saw the ready dip of a short target reset and gave up with outcome unknown while its request was still in the synchronizer. The target had already re-armed, acted later and could sample the next request's bundle. | The host never gives up on a ready dip. A cut flag, set asynchronously by the target's reset and released through the host clock, ends the wait with outcome unknown, but the request and bundle stay held until the target acknowledges. |
| C4 | (follows from C2 and C3) A request held across a target reset must still be acknowledged, or the host would hold it for good. | A target that leaves reset with its request high acknowledges without acting, with status cut. The host answers outcome unknown for it. |
| C5 | A curve-queue upload wrote entry 0, then lost the bus to a processing reset. A later register write of entry 1 continued the load, and a commit made a table of two writers live. With the register path free to write during an upload, the same mix happens without any reset (the planted bug). | While the curve queue works on a table, register writes to that table and its commit from the register queue are rejected (outcome 4). A reset of the processing domain seen by the host link ends every request to it with outcome unknown or target in reset. |
| C6 | A host-link reset in the middle of a copy left the processing domain's load at entry k, and a register write of entry k then continued it. | A host-link reset, seen in the processing domain through the crossing's partner reset, discards a partial load. A pending swap is kept, because its commit was accepted. |

## Decisions for the specification

Register crossing:

1. The host side issues a request only while the target's synchronized ready is high and its cut
   flag is low. Otherwise the request is answered with outcome 3 and never issued.
2. The host side holds the request and its bundle until the target acknowledges. A cut seen first
   answers outcome 2 at once, and the crossing then waits for the acknowledge while answering
   every further request to that domain with outcome 3.
3. The target acts only when ready, with its request synchronizer filled and high and no access
   open. Ready is cleared by either reset and set again only after the target has seen the request
   low since the reset ended.
4. A target that finds its request high before it is ready acknowledges with status cut and does
   not act.
5. The target's response data and status registers are not reset, so an acknowledge already in
   the host's synchronizer still reads its own data.
6. A register-file access that is open when the host-link reset arrives is allowed to finish, and
   its answer is dropped. No new `rq_valid` is given before the old `rs_valid`.

Uploads:

7. The curve queue first reads CH_STATUS. A swap pending there gives result 3. It then writes the
   table in order, commits and polls CH_STATUS until the pending bit is clear, retrying through
   outcomes 2 and 3 while it polls. The result is 0 only if the live half then differs from the
   one read first, and 4 otherwise.
8. During the copy or the commit, outcome 2 or 3 gives result 4 and outcome 4 gives result 3.
9. While the curve queue is busy with a table, the register path's writes to that table and to
   CH_TABLE_COMMIT of that channel are answered with outcome 4.
10. A processing reset discards a pending swap and a partial load. A host-link reset discards only
    the partial load. The live half changes only at a frame start with a swap pending.

Interrupts:

11. One interrupt packet is sent when a masked-in cause is set and the link is armed. Any write to
    IRQ_STATUS re-arms it and clears the bits written as 1. A cause that is set in the same clock
    as its clear stays set, and a cause still set after the clear sends a new packet.
12. An event in flight from another domain is lost if either end is reset. The host reads the
    status registers after any reset, so nothing depends on the event.

## What the models leave out

The message model has one channel and one table kind of two entries, since the channels and
kinds are independent and two entries are the fewest at which an in-order load can be split
between writers. It allows one reset of each end per run, so that liveness cannot be met by
resets alone, and it models packet framing only as one packet that fails its check. The
statistics queue is left out because it only reads. The crossing model issues three requests,
which is enough for a request to follow an abandoned one, and it represents a stopped target
clock as a target reset with no clock.

## Directed tests from the counterexamples

The unit testbenches in `rtl/host/tests` already run these cases against the RTL at block
level. The top-level testbench should run them again through the whole device.

| Test | Stimulus | Expected |
|---|---|---|
| C1 | Host-link reset one host clock after a register write to a proc register is issued, released at once, then a write in the first host clock after release | Each write acts at most once, and the second is answered 0 or 3 |
| C2 | Processing reset while a read of CH_STATUS is in flight, released within two proc clocks | Answer 0 or 2, one access at most, and the next read answered 0 with its own data |
| C3 | Processing reset of one proc clock just before the host link issues a write, repeated at every phase over 20 host clocks | No write acts twice, no answer carries another request's data, and the link never hangs |
| C4 | DOMAIN_RESET of vin0 held for 1 ms with a VIN_CONTROL write in flight, then released | Answer 2 for the write, answer 3 for requests during the reset, and the first request after release answered 0 |
| C5 | Curve-queue upload of channel 0's tone curve, with register writes to CH_CURVE of channel 0 and a CH_TABLE_COMMIT between its packets | The register writes answer 4, the upload answers result 0 and the live curve is the uploaded one |
| C5 with reset | Processing reset during the copy, then register writes continuing the load and a commit | Upload result 4, the commit answers 4 and the live half is unchanged |
| C6 | Host-link reset during a curve-queue copy, then register writes continuing from the next entry and a commit | The writes answer 4 and the commit answers 4 |
