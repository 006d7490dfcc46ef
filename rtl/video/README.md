# Video input, raster and output

Each channel's input is decoded in its own clock, written into a 1024-pair FIFO and
read by the processing raster, which all four channels share. The processing raster
follows the reference pulse by a fixed lag, so the input's place against the
reference shows up only as the FIFO fill. At the far end every channel builds complete
lines of 20-bit words in the processing clock, two words a clock, and the output clock
sends them one at a time.

| Module | Clocks | Job |
|---|---|---|
| `vin_decode` | vin | EAV/SAV search on the Y words, protection-bit check and single-bit correction, flywheel, packing of active words into pairs |
| `vin_regs` | vin | VIN_STATUS, VIN_CORRECTED, VIN_UNCORRECTABLE, VIN_CONTROL, decoded from its own request stage |
| `vin_fifo` | vin, proc | 1024 x 40-bit dual-clock RAM, gray pointers, re-alignment |
| `vin_lock` | proc | lock state machine, line-phase check, fill windows |
| `video_input` | vin, proc | the four above, clock-activity monitor, 4:2:2 to 4:4:4 |
| `ref_timing` | vout | reference pulse, frame counter, strobe to proc, parity, REF_STATUS, REF_REALIGNS |
| `proc_raster` | proc | the processing raster (`raster_t`) and its column count |
| `video_output` | proc, vout | output raster, EAV, LN, CRC, SAV, blanking, black, serializer |

## Timing codes

Codes are searched for on the Y words only. The C copies are not checked, so a code
damaged on Y and intact on C still counts as damaged. The XYZ word is checked by its
syndrome, the XOR of the received protection bits with those computed from the
received F, V and H.

| Syndrome (P3 P2 P1 P0) | Bit 9 | Verdict |
|---|---|---|
| 0000 | 1 | exact |
| 1000, 0100, 0010, 0001 | 1 | one protection bit flipped, F V H kept |
| 0111, 1011, 1101 | 1 | F, V or H flipped, corrected |
| 0000 | 0 | bit 9 flipped |
| anything else | | uncorrectable |

A single-bit verdict counts in VIN_CORRECTED only while VIN_CONTROL bit 0 is set. With
correction off such a code is dropped like a missing one and is counted nowhere.

The decoder acquires when two SAV-to-SAV intervals in a row are equal and each held an
EAV, so lock comes at the third SAV. The learned line length is what VIN_STATUS shows.
From then on the position counter runs free. A line whose SAV is missing or damaged is
bridged, and the decoder unlocks at the first missed SAV after VIN_CONTROL[7:4]
bridged lines in a row. The V bit of a bridged line is predicted from the active and
total line counts of the last frame, so a frame start survives a damaged code too. A
good code away from its predicted place means the input timing has moved. The decoder
then unlocks at once instead of bridging, and no pairs are written on the old timing
after that code. The words between the jump and that code, at most the rest of one
line, still pass.

## FIFO, accept window and keep bounds

The FIFO is written with every active pair once the writer is armed and read at every
active pair of the processing raster. For an input whose active pairs arrive f pairs
ahead of the raster, every pair stays in the FIFO for the same time, and the fill
peaks at f while f is at most 960, the active pairs of one line. Above 960 the peak
stays one line until the offset passes the blanking (140 pairs at 1080p) and then
grows again. The fill at a processing frame start is therefore the offset itself, one
to one, up to 960. We keep to that range.

The low end is set by the pointer crossing. A pair written at vin edge n is visible to
the reader about six vout cycles later (write register, two synchronizer stages and
the fill register), so any fill above a few pairs is safe. The high end is the depth,
less the write side's stale view of the read pointer, a few pairs.

| Bound | Fill at frame start (pairs) | Input against co-timed (samples) |
|---|---|---|
| Keep | 32 to 944 | 954 late to 870 early |
| Accept | 96 to 880 | 826 late to 742 early |
| Nominal | 509 | 0 |

The nominal fill was measured at 1080p (`tb_vin_lock` built with the full geometry,
run with `+nominal`). It follows from the lag of 512 processing clocks between the
reference origin and the raster origin, less the capture and crossing latency of the
first pair. Each sample an input comes later lowers the fill by half a pair. The
accept window is 64 pairs inside the keep bounds on each side, and the keep bounds
leave 80 pairs to the depth and 32 above an empty FIFO.

Neither side of the FIFO is reset with the other, but neither keeps anything of an
earlier alignment across the other's reset. A vin reset zeroes the write side, and
the processing side sees the input's ready flag fall within three clocks, goes to lost
and holds its read pointer at zero. A processing reset sets the align request, which
the write side obeys like any other.

The reduced raster of the unit testbench (200 x 40) shows a nominal fill of 329,
because its 512-clock lag spans several lines with their blanking.

## Lock

The state machine is described in the specification. The numbers it needs are these.

| Item | Value |
|---|---|
| Align hold | at least 8 processing clocks, and until the writer reports zeroed pointers |
| Line-phase check | every 8th input line start against the one 8 lines before, at most 1 clock apart modulo the line |
| Phase stable | 2 checks in a row, about 17 lines after the decoder locks |
| Clock-activity timeout | 64 processing clocks without a change of the vin/16 beat |
| Monitor settle after a processing reset | 128 processing clocks, no vin reset from the monitor before that |

A 59.94 Hz feed moves 1.1 processing clocks a line at 1080p, nine clocks in eight
lines, and never passes the phase check. The recovery bound of one frame and 21 lines
after the input returns comes from decoder lock (3 lines), the phase check (17 lines)
and at most one missed processing frame start.

## Latency

With the output raster set from the channel latency, a word at raster position p
leaves the output pins

    D = 2 (LAG + L) + 12 output clocks

after the word at position p of a co-timed input reached the input pins. LAG is the
processing raster's lag of 512 clocks behind the reference origin. L is the channel
latency in processing clocks from the raster to the output unit, the sum of the unit
latencies exported by `color_pkg` and `base_pkg` plus 4 for the video input (FIFO
read 2, chroma neighbour 1, output 1). The constant 12 covers the I/O registers,
finding the pulse edge, the strobe, the raster and output registers and the parity
delay, and it was measured rather than counted. The specification's latency section
carries the current figure. The top smoke test (`make -C rtl/top smoke`) and the
top-level testbench both measure D from the pins, compare the SAV of the first active
line at the inputs and at all four outputs, and check that the four outputs agree.

## Output line

Each output unit measures the channel latency as the time from the processing
raster's frame flag to the frame flag that comes out of gamut expansion, and replays
the processing raster's origin that much later to set its own raster at line 0. The
frame flag alone would come too late, after the codes of every blanking line, so a
jump of the processing raster would leave one frame of blanking codes on the old
timing. The frame flag still resets the raster too.

The output raster counts pairs from the EAV, so the active pairs are the last
H_ACTIVE / 2 of a line. The EAV, line number and SAV at the start of a line belong to
that line.

| Pair column | Word 0 (Y, C) | Word 1 (Y, C) |
|---|---|---|
| 0 | 3FF, 3FF | 000, 000 |
| 1 | 000, 000 | XYZ (H = 1), same |
| 2 | LN0, LN0 | LN1, LN1 |
| 3 | CR0 of Y, CR0 of C | CR1 of Y, CR1 of C |
| 4 to B - 3 | 040, 200 | 040, 200 |
| B - 2 | 3FF, 3FF | 000, 000 |
| B - 1 | 000, 000 | XYZ (H = 0), same |
| B to H_TOTAL / 2 - 1 | Y0, Cb | Y1, Cr |

B is (H_TOTAL - H_ACTIVE) / 2, 140 at 1080p. Lines outside V_START to
V_START + V_ACTIVE - 1 carry 040, 200 in the active columns and V = 1 in their codes.
F is always 0. The line number L is the line index plus one, and LN0 is
{not L6, L6..L0, 0, 0}, LN1 is {1, 0, 0, 0, L10..L7, 0, 0}.

The CRC of each of Y and C is CRC-18 with polynomial x^18 + x^5 + x^4 + 1, cleared to
zero before the first active word of a line and fed with every word from there up to
LN1 of the next line, each word least significant bit first. For each bit b the
register c is updated as f = b XOR c0, c = c >> 1, and if f is set, c = c XOR 0x23000.
CR0 is {not c8, c8..c0} and CR1 is {not c17, c17..c9}.

A pair is black (Y 040, C 200) when the channel is not locked, when force black is set
or when the channel is disabled. Pairs read while searching enter the channel as black
already, so nothing of an unlocked input reaches the statistics.

## Reference and parity

The frame counter in the output clock runs on H_TOTAL x V_TOTAL and is moved onto the
reference pulse whenever a pulse finds it elsewhere than at its origin (REF_REALIGNS).
Each origin, from the pulse or from the counter alone, sends a strobe two output
clocks long, so exactly one processing edge sees it. The output clock records whether
the strobe started on a processing edge. If not, the processing edge came one output
clock early and every output is delayed by one output clock. The parity is recorded at
every origin, so a new PLL lock, a pulse that moves by one clock and a reset of either
domain are all followed within a frame. A pulse that arrives a clock or two after the
counter's own origin merges its strobe into the counter's. Every strobe restarts the
raster's lag countdown, so the last processing edge that sees the merged strobe wins,
and that is the edge whose parity was recorded. The frame must therefore be longer than
the lag of 512 processing clocks.

The phase signal comes from a processing toggle sampled in the output clock. The toggle
has no reset, so the output clock keeps its phase while the processing domain is in
reset. The pair register is read by the output clock one output period after the
processing edge, and that is the only processing-to-output path. It is a related-clock
path of one output period.

## Tests

`make -C rtl/video test` builds and runs the unit testbenches, five with Verilator and
a four-state one with Icarus. Each has a fault run that must fail.

| Testbench | Covers | Fault run |
|---|---|---|
| `tb_vin_decode` | acquisition, one-bit correction of SAV and EAV, four bridged lines, a damaged code on the first active line, five lost preambles and re-acquisition, correction off | `+no_correction` |
| `tb_vin_fifo` | the FIFO alone, reader stopped until it holds 1024 pairs and one more taken per pair read, occupancy from the binary pointers never above 1024, every pair read back in order, overflow flag at a full FIFO | a copy whose registered full flag ignores this clock's write |
| `tb_vin_lock` | co-timed lock and picture, pulled clock, lost codes, vin reset, proc reset, timing jump, line starts jittering across the column wrap, fill 96 locks and 95 does not, fill 880 locks and 881 does not, a locked input 2% fast holds past the accept window up to the keep bound and then searches, a feed nine clocks per eight lines off never locks | `+ignore_phase` |
| `tb_video_output` | latency from the pulse to the first SAV with both proc phases, a phase flip, pulse moves of one and two cycles followed from the first frame, vout and proc resets, Cb first after SAV, every line's CRC words against an MSB-first recomputation, line numbers stepping by one | `+no_compensation` |
| `tb_video_regs` | every VIN and REF register read, written and at an unused offset through the real crossings, the code counters, rs_valid exactly two target clocks after rq_valid with the request held until then, a vin reset at 40 phases of a VIN_CONTROL write, the first read after a vin reset released at 8 phases, a vout reset at 20 phases of a read | a copy of `vin_regs` that answers from rq_valid, ahead of its request stage |
| `tb_video_xcheck` (Icarus) | no unknown bit on any control or output of the input, raster, reference and output units after the resets, with a co-timed input that locks | `+plant_unknown` |

On a checkout of 0331d06 with `tb_vin_fifo` added, five pass and `tb_video_output` stops
on its `serializer_load_phase` assertion at 210 ns. All six fault runs fail as they
must. `tb_vin_lock` also checks
every active pair while locked against the source pattern at its raster position,
including the 4:2:2 to 4:4:4 rounding. A phase change or a moved pulse makes the
raster jump at line 0 of the next frame and breaks that one line, so the CRC and
line-number checks pause for two frames after each. A CRC polynomial changed by one bit
was seen to fail every line.

`make -C rtl/video ooc UNIT=...` places and routes one unit out of context with the
video clocks at 198 MHz and the processing clock at 99 MHz. The figures are in
`TIMING.md`.

## Known limits

- Timing codes are taken from the Y words alone.
- When an input's timing jumps, the rest of the line on the old timing still enters
  the FIFO before the moved code unlocks the decoder.
- A jump of the processing raster, after a moved reference pulse or a new PLL phase,
  breaks line 0 of the next output frame.
- A raster must be longer than 512 processing clocks a frame, the lag of the
  processing raster.
