Raster, latency and input loss
------------------------------

The processing raster and all four output rasters come from the reference, never
from an input. The vout domain samples the reference frame pulse and keeps a frame
counter on it. The processing raster follows that counter's origin by a fixed lag,
and each output raster follows the processing raster by the channel's fixed latency.
The output unit measures that latency as the time from the processing raster's frame
flag to the frame flag that comes out of gamut expansion, and replays the processing
origin that much later, so a jump of the processing raster moves the output timing
from the first frame on. The outputs therefore have a fixed phase to the reference
pins. An input only writes its FIFO. Where the input stands against the reference
decides the FIFO's fill, and nothing else.

Input FIFO
~~~~~~~~~~

Each input FIFO holds 1024 pairs (two 20-bit words each) in a dual-clock RAM with
gray-coded pointers. The input writes one pair per active pair it receives. The
processing raster reads one pair per active raster pair, at raster positions, with
no empty or full handshake. The fill at the processing frame start is therefore the
number of pairs the input has written ahead of the raster, which is its offset from
the processing raster in processing clocks.

For an offset of f pairs, the fill during the frame peaks at f as long as f is no
more than 960, the active pairs of one line, because the input writes a pair and the
raster reads one in every active clock. Between 960 and 1100 the peak is a whole
line, 960, and beyond that it grows again. We use only offsets up to 960, where the
frame-start fill measures the offset one to one. A depth of 1024 leaves 64 pairs
above the largest offset we keep. The lower limit is set by the write-to-read delay
through the RAM and the pointer synchronizers, a few clocks.

The write side takes no pair into a full FIFO and sets the overflow flag instead, which
the lock state machine treats like a fill outside the keep bounds. The full flag is a
register, loaded from the write pointer that the current clock leaves behind and the
synchronized read pointer of that clock. It can therefore stay set for one vin clock
after a read frees a place. With the reader stopped the FIFO takes exactly 1024 pairs,
and one more for every pair read after that. The flag matters only above the keep
bounds, so it moves none of the fills, windows or latencies given here.

Accept window and keep bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lock state machine judges the fill at every processing frame start.

.. list-table::
   :header-rows: 1

   * - Bound
     - Fill at frame start (pairs)
     - Input against a co-timed one
   * - Keep bounds
     - 32 to 944
     - 954 samples late to 870 samples early
   * - Accept window
     - 96 to 880
     - 826 samples late to 742 samples early
   * - Co-timed input
     - 509
     - 0

A searching channel locks only if the fill is inside the accept window. A locked
channel stays locked while the fill is inside the keep bounds and the FIFO neither
runs over nor under. The window is 64 pairs narrower than the bounds on each side,
so an input that sits at the edge of the window either locks and stays locked or
never locks. Before this rule a single window made such an input alternate between
locked and black.

Latency
~~~~~~~

The processing raster's origin follows the reference origin by LAG = 512 processing
clocks. A co-timed input has written its first pairs by then, less the pairs its
capture and pointer crossing hold, so its fill at the frame start is 509 pairs,
measured at full size. Each sample the input arrives later lowers the fill by half a
pair. The pin-to-pin latency is

  D = 2 (LAG + L) + 12 output clocks,

where L is the channel latency in processing clocks, the sum of the unit latencies,
and the 12 clocks cover the I/O registers, finding the pulse edge, the strobe, the
raster and output registers and the parity delay. The 12 was measured, not counted.
The capture latency does not appear, because it only lowers the fill. Every channel
is built from the same units and the output raster follows the raster flags that
travel with the pixels, so D is one constant on every channel.

.. list-table::
   :header-rows: 1

   * - Unit
     - Latency (processing clocks)
   * - Video input (FIFO read, chroma neighbour, output)
     - 4
   * - Linearize
     - 25
   * - Base layer
     - 7
   * - Tone expansion
     - 29
   * - Gamut expansion
     - 32
   * - L
     - 97

With these, D = 2 (512 + 97) + 12 = 1230 samples, which is 8.28 us or 0.56 lines.
The roll-off added seven clocks to the tone unit, on every channel and whether it is
on or off. The first release had 22 there and D = 1216, which the top-level smoke
test (make -C rtl/top smoke) measured at commit 2708e6f from the SAV of the first
active line at the inputs and at all four outputs, with both proc clock phases. The
unit latencies follow the RTL's exported constants and can change as units are
retimed, so the testbench measures D from the pins rather than taking this figure.
The requirement is at most eight lines, 17,600 samples, which leaves a large margin
because nothing the pixel path needs comes from later in the frame than the current
lines.

An input that arrives earlier or later than the reference, by as much as the accept
window allows, still locks. Its output timing does not move, since the output
follows the reference, and only its latency changes.

Raster limits
~~~~~~~~~~~~~

The geometry registers reset to 1080p60, and the testbench runs reduced rasters
through the same registers. Any raster must keep these limits, which come from the
units that depend on them.

.. list-table::
   :header-rows: 1

   * - Limit
     - Reason
   * - H_ACTIVE a multiple of 8, at most 1920
     - quarter-resolution columns and the pair datapath
   * - V_ACTIVE a multiple of 4, at most 1080
     - four-line blocks of the base layer
   * - Horizontal blanking of at least 3 pairs
     - the base layer's last blends of a line run 5 clocks past its last pair
   * - Vertical blanking of at least 2 lines, and enough for the last row write and
       the first two row reads
     - the last anti-causal and vertical passes end before the next frame flag
       latches the live table, and the reader needs rows 0 and 1 before the first
       active line
   * - Vertical blanking of at least 130 processing clocks, counted as the clocks
       without an active pair between the last pair of a frame and the first pair of
       the next
     - the statistics scan, which merges the histograms and forms the next frame's
       curve parameters after the last active line, and the tone unit's frame setup,
       which borrows table ports of the pixel path after the frame flag
   * - A frame longer than 512 processing clocks
     - the processing raster's lag, which every strobe restarts
   * - At least 99 active pairs within the first 512 processing clocks from the
       first active pair
     - a co-timed input's fill at the frame start, 3 pairs fewer, then reaches the
       accept window

Lock state machine
~~~~~~~~~~~~~~~~~~

Each channel has three states in the processing domain.

.. list-table::
   :header-rows: 1

   * - State
     - Output
     - Left when
   * - lost
     - black
     - the input clock runs, the vin domain is out of reset and the timing codes are locked, to searching
   * - searching
     - black
     - a processing frame start finds the fill in the accept window and the line phase stable, to locked
   * - locked
     - picture
     - the fill at a frame start leaves the keep bounds, or the FIFO runs over or under, to searching

From any state the channel goes to lost when the clock-activity monitor sees the
input clock stop (64 processing clocks without a change of the divided input clock),
when the vin domain is in reset, or when the timing codes have failed for longer than
the flywheel allows (VIN_CONTROL bits 7:4, in lines). A good timing code away from its
predicted place means the input's timing has moved, and the decoder unlocks at once
instead of bridging. A disabled channel (CH_CONTROL bit 0 clear) is held in lost.
Pairs read while the channel is not locked enter the channel as black, so nothing of
an unlocked input reaches the statistics.

Every entry to searching re-aligns the FIFO. The processing side holds both
pointers at zero for at least eight clocks and until the write side confirms. The
writer then starts at the input's next frame start, and the reader starts at the
next processing frame start. If that frame start does not lock, the FIFO is
re-aligned again and the next frame is tried. Re-aligning on every entry, and not
only when the input clock was absent, is what makes a vin reset in mid-traffic
recover. Without it the fill after a reset had nothing to do with the input's
position, and the channel stayed black or showed a shifted picture.

The line phase is the processing raster's column at each input line start. Every
eighth input line it is compared with the value eight lines earlier, modulo the line
length, so that a line start jittering across the column wrap still compares as
close. The phase is stable after two comparisons in a row that differ by at most one
clock, which is the synchronizer's jitter. A 59.94 Hz feed is 1001/1000 of a line
long and moves about nine clocks in eight lines, so it never becomes stable and
never locks. At reduced rasters the drift per line shrinks with the line, so the
testbench sets the input's clock offset to give the same nine clocks in eight lines.

Valid flags
~~~~~~~~~~~

Each channel keeps a base valid flag for each base-layer buffer and a statistics
valid flag. They are cleared by loss, drift, a processing reset and, for the base,
an SDRAM error, and set only by a whole frame that was locked from its first pair to
its last. The numerics document gives the exact rule. The first locked frame after
searching therefore has neither flag and is shown through the global curve with
CH_KNEE_DEFAULT, and the next frame is fully processed.

Recovery
~~~~~~~~

The requirement is that an output recovers within two frames of its input's
return. We count from the moment the input clock and valid timing codes are back.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - Clock-activity monitor sees the clock, vin reset released, decoder sees two agreeing lines
     - 3 lines
   * - Searching, up to the first processing frame start that can lock
     - 1 frame and 17 lines
   * - First locked pair reaches the output pins
     - D, under one line
   * - Total
     - 1 frame and 21 lines, 17.0 ms

The FIFO alignment and the line-phase check run side by side, and the phase is
stable 17 lines after the decoder locks. The first processing frame start after
entry to searching comes within one frame. It fails only if it comes before the
phase is stable or before the writer was armed, that is within 17 lines of entry,
and then the next one, a frame later, locks. The worst case is therefore about one
frame and 21 lines against the 33.3 ms allowed. The first recovered frame uses the
global curve and the next one is fully processed, so full processing returns within
two frames and 21 lines.

Reference and output parity
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proc clock is vout divided by two in the same PLL, and which vout edge it shares
with the reference pulse is random at every PLL lock. The vout domain derives a
phase signal that marks the vout cycle of each proc edge, from a proc-domain toggle
sampled as a related-clock path. The rising edge of the reference pulse moves the
output raster's origin onto it. At each origin the raster sends a strobe of two vout
clocks to the processing raster, so exactly one proc edge sees it, and records which
of the two that was. When the proc edge came first, every channel's output is
delayed by one vout cycle. The latency from the reference pulse to the first SAV is
then a fixed number of vout cycles, and Cb stays first after SAV, whichever parity
the PLL came up with.

The parity is recorded again at every origin of the output raster, that is at every
frame and at every alignment to a reference pulse, not only after PLL lock. The
raster aligns at the first pulse after a vout or proc reset and whenever a pulse
finds the running raster anywhere but at its origin, which REF_REALIGNS counts. The
first pulse after a vout reset counts too, since the counter leaves the reset one clock
past its origin. A proc reset alone leaves the counter running. A reference that moves by one vout
cycle with the PLL locked therefore flips the recorded parity, and the compensation
follows it within the same frame. The proc
toggle that the phase signal comes from has no reset, so the phase signal keeps
running through a proc reset and vout never loses track of the proc edges. After a
vout reset the phase detection restarts, and the next origin records the parity
afresh. REF_STATUS bit 2 shows the recorded parity.

A jump of the processing raster, after a moved reference pulse or a new PLL phase,
still breaks line 0 of the next output frame, and we list that as a known limit.

A pulse that arrives a clock or two after the counter's own origin merges its strobe
into the counter's. Every strobe restarts the processing raster's lag countdown, so
the last proc edge that sees the merged strobe wins, and that is the edge whose
parity was recorded. A frame must therefore be longer than the lag, 512 processing
clocks, which every reduced raster of the testbench has to respect.
