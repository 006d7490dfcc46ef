Base layer
----------

The base layer is a recursive bilateral filter on log luminance. The unit averages
each pair's LOG16 luminance into one half-resolution sample, so a line of 1920
pixels becomes 960 samples, one per processing clock. Each sample exists twice, as a
Q5.7 loop sample x that drives the recursion and as a Q5.10 sample z that carries
the signal past it. A causal pass runs along the line as it arrives. An anti-causal
pass runs the same recursion backwards over the line, reading it from a line store
while the next line is written into it. Every other line is written in reverse
address order, so the backward read and the forward write visit each address in the
same order with the read ahead, and one store does the work of a ping-pong pair. The
two passes are averaged, decimated 2:1 again to quarter resolution, and averaged
over four lines, which gives 480 x 270 samples a frame. A causal vertical recursion
then runs down each column, with the state of every column in a row memory. It needs
only one sample every nine clocks on average (480 samples in the 4400 clocks of four
lines), and the RTL runs it inline with the anti-causal pass of each block's fourth
line, one column every other clock, pipelined freely. Finished quarter rows go to
SDRAM. In the next frame they are read back and upsampled bilinearly to every pixel,
and that is the base the tone unit sees. The numerics document gives the averaging,
rounding, start values and upsampling weights.

The recursion
~~~~~~~~~~~~~

Each horizontal pass computes

  y[n] = x[n] - a w(abs(d[n])) d[n], with d[n] = x[n] - y[n-1].

The feedback weight a w falls to zero across a strong edge, so the output follows
the input there and keeps smoothing within flat regions. A first sketch put the
range weight on the update instead. It held its old level across an edge, and a
4-stop step was still not followed after 100 samples.

With the default table (a = 3/4, a Gaussian weight of 0.75 stop that is zero beyond
2.6 stops) the causal pass follows a 1.8-stop step within 1/16 stop after one
sample, and a 4-stop step at once, because phi is already zero there. A 1.2-stop
step, inside the weight's support, is smoothed for five samples. The model report
gives these figures for every step case, and its bound of eight samples for the
causal pass is the one the tests apply.

We carry the residual e[n] = x[n] - y[n] instead of y. Since d[n] = x[n] - x[n-1] +
e[n-1], the loop becomes

  e[n] = phi(dx[n] + e[n-1]), with dx[n] = x[n] - x[n-1] and phi(d) = a w(abs(d)) d.

One block RAM holds phi, indexed by d. The loop is then the RAM clock-to-output
delay, one 11-bit carry chain and the RAM address setup, and it carries one sample
per processing clock. Both halves of the double-buffered table are read at the loop
address every clock, and the adder's carry cells pick the live half inside their own
LUTs, so no multiplexer level sits between the RAMs and the chain. The difference
dx, already limited and offset by 1024 so that the sum is the RAM address itself,
and the output y[n] = z[n] - 8 e[n] (Q5.10) are formed outside the loop, where they
can be pipelined. The loop cannot be, because every index depends on the previous
read. The routed report gives the loop's slack on its own line, found by the loop's
register and RAM names that the base-layer RTL documents. Out of context the worst
loop arrival on four seeds of the heap placer is 8.45 ns, which leaves 1.5 ns against a
10.1 ns aim (a third above the processing rate) and 4.9 ns against the 13.47 ns period
(``rtl/base/TIMING.md``).

Bounds and saturation
~~~~~~~~~~~~~~~~~~~~~

Two bounds describe every table we accept.

.. list-table::
   :header-rows: 1

   * - Bound
     - Value
     - Meaning
   * - PHI_W
     - 576 (4.5 stops)
     - phi(d) = 0 for every abs(d) > PHI_W
   * - PHI_M
     - 192 (1.5 stops)
     - abs(phi(d)) <= PHI_M for every d
   * - PHI_DX_SAT
     - PHI_W + PHI_M + 1 = 769
     - dx is limited to plus or minus this value before the loop
   * - Index range
     - plus or minus (PHI_W + 2 PHI_M + 1) = 961
     - the largest abs(d) the loop can form

Neighbouring samples can differ by about 25 stops (zero light next to SDR white),
which no 11-bit index can take, so dx must be limited. Limiting it at plus or minus
S changes no result if S >= PHI_W + PHI_M + 1. Since every residual is a table
output, abs(e[n-1]) <= PHI_M. If abs(dx) >= S, then abs(dx + e[n-1]) >= S - PHI_M >
PHI_W, and the same holds for the limited dx, so both read zero. If abs(dx) < S the
limit does nothing. The two loops therefore produce the same e[n] at every n, by
induction from the line start.

The plan first stated the limit as PHI_W + PHI_M, which is one short, because phi
need not be zero at exactly PHI_W. For example, with e[n-1] = -192 and dx = 775 the
true index is 583 and reads zero, while a limit of 768 gives an index of 576, where
a legal table may hold a nonzero value. The interface document and the package carry
769.

With the limit in place abs(d) <= 769 + 192 = 961, inside the table's range of
-1024 to 1023, so the index never wraps. This is the failure the limit exists to
prevent. Before it, a ramp of 20 codes a sample into a 1000-code step drifted the
state by 780 codes in 200 samples, and a falling ramp wrapped the index and reversed
the sign of the correction.

The vertical recursion has the same form and the same bounds, with the sample above
in place of the sample to the left. It carries its residual in 1/8 LOG16 and
interpolates between two entries of the fine table, and its limit is 6152 LOG16, the
same 769 loop steps.

Table check
~~~~~~~~~~~

A range table arrives from the host over the curve queue or through the CH_RANGE
registers. Entry i holds phi(i - 1024) in LOG16 units. Each entry is checked as it is
written into the idle half, and the load is broken by the first entry that fails a
rule:

- abs(phi) <= 1536,
- phi = 0 wherever abs(i - 1024) > 576,
- phi = 0 at i = 1024, and abs(phi) <= 8 abs(i - 1024) - 1 elsewhere.

A broken load cannot be committed, and the live table is unchanged. The upload rules
in the interface document say how a load restarts. Each write goes to three tables of
the idle half: the fine table of the vertical pass as written, and the causal and
anti-causal tables rounded to loop steps and held one step inside abs(d) (numerics
document, Horizontal passes). The vertical pass reads its
own table on port B, so port A of every table takes writes only and a write can come
in any clock. The entries beyond plus or minus 961 are never read, but they are
checked like the rest, so a table is either valid everywhere or rejected.

The third rule asks for a contracting table. Release 1.1 accepted any table inside the
first two, and its default table held the residual one loop step off a flat area after
an edge for ever (numerics document, Residual on flat areas and gentle gradients). A
contracting table lets the residual die out in every pass. Inside the rules the
residual stays within plus or minus 1.5 stops, so a poor table can blur or ring but
never overflow.

Frame use
~~~~~~~~~

Frame N writes its quarter-resolution layer to SDRAM buffer N mod 2 and reads
frame N-1's layer from the other buffer. base_ok is high at the start of frame N only
if the channel stayed locked from frame N-1's first active pair to frame N's, blanking
between them included, every row of frame N-1 was written within the writer's
deadline, and no SDRAM error or SDRAM reset was seen from
frame N-1's flag to frame N's. Otherwise base_ok is low for the whole of frame N.

base_ok can also fall within a frame. It falls on loss of lock, on port_error, on an
SDRAM reset and when a reader row is missing as its line starts, and it stays low for
the rest of the frame. While base_ok is low the base word reads 0, and the tone unit
uses the pixel's own log luminance as the base, which leaves the global curve alone.
After a processing reset the partly processed frame is not used, so the second full
frame after the reset is the first with base_ok high.
