Numerics
========

The channel path carries video as 10-bit codes at its two ends and as two internal
number systems in between. Linear light is the short float LF15, and everything that
is filtered or compared in stops is a fixed-point log2 value (LOG16), with the range
table of the base layer indexed in loop steps of 1/128 stop. This document gives the exact integer arithmetic of
every unit in the order of the path. The bit-exact model (``model/``) implements it
line for line, and every table ROM is generated once by ``tools/tables/gen_tables.py``
into ``rtl/tables/``, which both the RTL and the model read.

Conventions
-----------

All arithmetic is on two's-complement integers of unlimited width unless a width is
given. The following operators are used throughout.

.. list-table::
   :header-rows: 1

   * - Notation
     - Meaning
   * - ``a >>> n``
     - Arithmetic right shift, which is floor(a / 2^n) for negative a too
   * - ``rnd(a, n)``
     - ``(a + 2^(n-1)) >>> n``, round half up. Every rounding in the path is this one
       unless stated otherwise.
   * - ``tz(a, n)``
     - ``sign(a) x (abs(a) >> n)``, truncation toward zero
   * - ``clamp(a, lo, hi)``
     - ``min(max(a, lo), hi)``
   * - ``lz1(a)``
     - Position of the leading one of a positive integer, floor(log2 a)
   * - ``T[i]``
     - Entry i of a table ROM listed under Tables

Both pixels of a pair go through identical arithmetic. Where a pair is combined (chroma
and the 2:1 decimation) it is said so. Fixed coefficients are integers that the RTL
builds as shift-and-add networks. Products of two variables are marked *(mult)* and are
the only places an 18x18 multiplier is needed.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Format
     - Bits
     - Value
   * - LF15
     - e[14:10], m[9:0]
     - 2^(e-25) x (1 + m/1024). The all-zero word is zero, and every unit writes zero
       as 0x0000, never as e = 0 with m != 0.
   * - LOG16
     - signed 16, Q5.10
     - log2 of an LF15 value, 1/1024 stop. Zero light reads as -25.0 (-25600).
   * - Loop sample
     - signed 13, Q5.7
     - 1/128 stop
   * - Range entry
     - signed 12
     - phi(d) in 1/1024 stop (LOG16 units) for d = i - 1024 loop steps
   * - Curve entry
     - signed 16, Q5.10
     - Boost at unit slope (see Tone expansion)
   * - Encoded light
     - unsigned 17, Q1.16
     - PQ or HLG signal value E' x 65536, 0 to 65536
   * - SDRAM word
     - 16
     - LOG16, quarter-resolution base sample

Why LF15
~~~~~~~~

The format is set by two limits at opposite ends of the output range.

At the top, one PQ code is 1.05% of linear light between 100 and 10,000 cd/m2. A
10-bit mantissa with round to nearest has a relative error of at most 2^-11 (0.049%),
which is about a twentieth of one PQ code, so rounding in the float never moves an
output code by itself. A 9-bit mantissa would leave a tenth of a code per rounding, and
the path rounds four times in LF15 and three times in LOG16, 0.30% in the worst case
against half a PQ code (0.525%), as the specification's rounding budget counts them. Each mantissa fits an
18-bit multiplier port with its hidden bit (11 bits), which is what keeps the tone and
gamut products to one MULT18X18D each.

At the bottom, BT.1886 code 65 is (1/876)^2.4 = 8.67e-8 of SDR white, which is
2^-23.46. With bias 25 the smallest normal value is 2^-24 = 5.96e-8, so code 65 lands
in the lowest binade (e = 1) with its full 10-bit mantissa. Bias 24 would flush it to
zero. One PQ code near black is about 9e-5 cd/m2, that is 4.4e-7 of reference white
(2^-21.1), and LF15 resolves 2^-32 there, far below a code.

The top binade (e = 31) reaches 2^7 = 128, or 26,000 cd/m2 after tone expansion. The
PQ ceiling of 10,000 cd/m2 is 49.26, so one binade of headroom is left for gains and
matrix overshoot before anything saturates.

Video input, 4:2:2 to 4:4:4
---------------------------

Pair k of a line carries Y0, Y1, Cb[k] and Cr[k]. Pixel 0 takes Cb[k] and Cr[k].
Pixel 1 takes ``(Cb[k] + Cb[k+1] + 1) >> 1`` and the same for Cr, where the last pair of
a line uses its own chroma for pair k+1. The unit therefore looks one pair ahead.

Linearize
---------

Matrix
~~~~~~

With y = Y - 64, u = Cb - 512 and v = Cr - 512 (signed), the R'G'B' index is formed in
units of one luma code, so a grey pixel maps exactly onto the index grid.

.. code-block:: text

   R4096 = 4096*y + 6306*v
   G4096 = 4096*y -  750*u - 1875*v
   B4096 = 4096*y + 7431*u

   xR = clamp(rnd(R4096, 9), 0, 8184)        and the same for xG, xB

The coefficients are 4096 x (876/896) x (1.5748, 0.1873, 0.4681, 1.8556), the BT.709
values rescaled from chroma to luma code steps. xR is the table position in 1/8 of a
code, with the index in its upper ten bits and a 3-bit fraction below them.

Inverse transfer
~~~~~~~~~~~~~~~~

Each component is interpolated between two neighbouring entries of BT1886, whose entry
i holds LF15((min(i, 876) / 876)^2.4). Entries above 876 hold 1.0, so the clamp to
[0, 1] is in the table and superwhite saturates at SDR white.

.. code-block:: text

   i  = xR >> 3            f = xR & 7
   lo = BT1886[i]          hi = BT1886[min(i + 1, 1023)]      hi = 0: R = 0
   Alo = ((1024 + m_lo) << 4) >> (e_hi - e_lo)               0 if lo = 0
   Ahi = (1024 + m_hi) << 4
   S   = Alo * (8 - f) + Ahi * f
   R   = S normalized as under Luminance, with exponent e_hi + lz1(S) - 17

The normalization is the same rounding as in the luminance step (M = rnd(S, p - 10),
carry at 2048, exponent e_hi + p - 17). The weights are eighths, so the interpolation
is shift-and-add. Without it the index would round R' to a whole luma code, which is
up to 0.7% of linear light at code 244, and it moved a saturated colour by two output
codes after chroma expansion. At 1/8 code the position is off by at most 1/16 code,
which is 2.4 x (1/16) / 180 = 0.08% of linear light at code 244 and 0.02% at white.
The RTL reads e_hi, Alo and Ahi - Alo of entry i as one word of a derived table (see
Table reads), so each component takes one read.

Luminance
~~~~~~~~~

Luminance is a weighted sum on mantissas aligned to the pixel's largest exponent.

.. code-block:: text

   E  = max(eR, eG, eB)                      all zero: Y = 0
   Ac = ((1024 + mc) << 2) >> (E - ec)       per component, 0 if ec = 0
   S  = 3483*AR + 11718*AG + 1183*AB          weights sum to 16384
   p  = lz1(S)
   M  = rnd(S, p - 10)                         if M = 2048: M = 1024, p = p + 1
   eY = E + p - 26                             eY <= 0: Y = 0
   Y  = {eY, M - 1024}

White (R = G = B = 1.0) gives S = 2^26 and Y = 1.0 exactly. S stays below 2^27, so eY
never exceeds E.

The two guard bits below the mantissa keep a component exact up to two binades below
the largest. A component further down is truncated by less than one unit of Ac, and
the largest component is at least 4096 units. The sum is therefore short by less than
16384 minus the largest one's weight in units, against at least that weight times 4096.
With green the largest that is below 0.01%, with red about 0.09%, and on a saturated
blue, the worst case, 15201 / (1183 x 4096) = 0.31% (4.6 LOG16 steps).

Log luminance
~~~~~~~~~~~~~

``logy = ((eY - 25) << 10) + LOG2[mY]``, with LOG2[m] = round(1024 x log2(1 + m/1024)).
Zero gives -25600 with no special case, because m is 0 there.

Highlight statistics
--------------------

Every active pixel (both of each pair) of a frame is counted. With N = H_ACTIVE x
V_ACTIVE:

.. list-table::
   :header-rows: 1

   * - Result
     - Definition
   * - Histogram bin
     - ``clamp((logy + 14336) >>> 8, 0, 63)``, 1/4 stop from -14 to +2 stops, 32-bit counts
   * - peak
     - Largest logy of the frame
   * - mean
     - floor(sum of logy / N), exact, rounding toward minus infinity
   * - knee
     - ``clamp(-14336 + 256*k, CH_KNEE_MIN, CH_KNEE_MAX)``, where k is the largest bin
       index whose count summed with all higher bins is at least
       ``(N * CH_HL_FRACTION) >> 16``

The knee threshold is one product (mult), made once per frame in vertical blanking. If
the threshold is zero, k is 63. The knee limits are compared as signed LOG16.

Base layer
----------

Half-resolution sample
~~~~~~~~~~~~~~~~~~~~~~

Each pair gives one sample, its mean log luminance ``z = (logy0 + logy1 + 1) >>> 1``
in LOG16. The recursion, its residual and the output all use z, so the residual is
carried in 1/8 loop step. The range table is still indexed in loop steps (1/128 stop).

Horizontal passes
~~~~~~~~~~~~~~~~~

A line has P = H_ACTIVE / 2 samples z[0..P-1]. The causal pass runs n = 0 to P-1 and
the anti-causal pass runs n = P-1 down to 0 with z[n+1] in place of z[n-1]. Both read
one horizontal table, made from the live range table PHI in two parts. Near zero the
fine part holds phi interpolated at every LOG16 position of s, and beyond it the coarse
part holds phi in whole loop steps at the middle of each loop step.

.. code-block:: text

   FINE[s]   for -256 <= s <= 255, with k = s >>> 3 and f = s & 7
             t = (8 - f) PHI[k + 1024] + f PHI[k + 1025]                    1/8 LOG16
             FINE[s] = sign(t) x min((abs(t) + 3) >> 3, max(abs(s) - 1, 0))   LOG16

   COARSE[k] for -1024 <= k <= 1023
             u = PHI[k + 1024] + PHI[k + 1025]        PHI[2048] reads 0
             COARSE[k] = 8 sign(u) x min((abs(u) + 7) >> 4, max(abs(k) - 1, 0))

   dz[n] = z[n] - z[n-1]                      z[-1] = z[0]
   s[n]  = clamp(dz[n], -6656, 6655) + e[n-1]  e[-1] = 0, LOG16
   k     = s[n] >>> 3
   e[n]  = FINE[s[n]] if -32 <= k <= 31, else COARSE[k]
   yc[n] = z[n] - e[n]

   h[n]  = (yc[n] + ya[n] + 1) >>> 1           rounded mean of the two passes

Both parts round half toward zero and hold every entry inside abs(s), one LOG16 for
the fine part and one loop step of k for the coarse part, so abs(e) <= abs(s) - 1 for
every s. abs(FINE) <= 255 and abs(COARSE) <= 1536, so e is 12 bits signed. The limits
of dz are the ends that keep s within 14 bits (-8192 to 8191). Every accepted range
table has phi(d) = 0 for abs(d) > 576, so COARSE[k] = 0 for k >= 577 and k <= -578,
and any limit of at least 6153 on each side gives the same e. 6152 is not enough below,
because COARSE[-577] is half of phi(-576), so s = -6152 + 1536 would still read it. The
RTL keeps the sum as s + 8192 in 14 bits, so the coarse index is bits 13 to 3 of the
sum and the fine index bits 8 to 0.
The table contents are formed when a committed range table is copied into the
horizontal passes, and the loop is still table read, one add and table address.

Quarter resolution
~~~~~~~~~~~~~~~~~~

Quarter sample (i, j), for i < V_ACTIVE / 4 and j < H_ACTIVE / 4, is the mean of the
2 x 4 block of h covering full-resolution rows 4i to 4i+3 and columns 4j to 4j+3:

.. code-block:: text

   q[i][j] = (sum over r = 0..3 of (h[4i+r][2j] + h[4i+r][2j+1]) + 4) >>> 3

One rounding is made for the whole block. The column accumulator holds eight Q5.10
values (19 bits signed) per quarter column over the four lines.

Vertical pass
~~~~~~~~~~~~~

Each quarter column j runs the same recursion down the rows on the live range table
PHI itself, with a finer residual v in 1/8 LOG16 and a linear interpolation between
two entries. Position and interpolation weight come from s, in which one loop step is
64 units.

.. code-block:: text

   dv[i]  = q[i][j] - q[i-1][j]                        LOG16, q[-1][j] = q[0][j]
   s[i]   = 8*clamp(dv[i], -6152, 6152) + v[i-1]       1/8 LOG16, v[-1] = 0
   k      = s[i] >>> 6        f = s[i] & 63
   t      = 64*PHI[k + 1024] + f*(PHI[k + 1025] - PHI[k + 1024])      1/64 LOG16
   v[i]   = tz(t, 3)                                   1/8 LOG16
   word   = q[i][j] - rnd(v[i], 3)                     LOG16, stored to SDRAM

t lies between 64 PHI[k + 1024] and 64 PHI[k + 1025], so abs(v) <= 8 x 1536, and the
clamp at 6152 = 8 x 769 changes no result, because with abs(v) <= 12288 a limited s
stays at or beyond 577 loop steps, where t reads only zero entries (at s = -36928 with
f = 0). Any limit from 6152 to 6655 reads only zero entries beyond 6152, so the RTL,
which limits dv to -6656 and 6655 to save two carry chains, gives the same words. k stays within plus or minus 961, so k + 1025 is at most 1986. The product is
a 6-bit by 13-bit one, built from shifts and adds, and the column has two clocks for
its two table reads.

The state of a column between its rows is the block accumulator and v of the row
above (15 bits). The RTL recovers q of the row above as that row's word plus
rnd(v, 3), because the word is still in the writer buffer.

Residual on flat areas and gentle gradients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference's residual decays to zero on a flat area after an edge, and on a ramp
of r loop steps a sample it settles at a r / (1 - a) = 3r with a = 3/4. Release 1.1
used one table with phi rounded to the nearest loop step in every pass. Its phi(1) = 1
kept e at one step (8 LOG16) for ever after an edge, and the tone slope, up to 3.0,
made that 24 LOG16 in the output level. One PQ code spans 15.5 LOG16 between 600 and
4,000 cd/m2, so the flat side of an edge could be one to two codes off.

We treat the two cases apart, because a single table cannot serve both.

Flat area after an edge. The range table rule (interface document, Range table
bounds) asks phi(0) = 0 and abs(phi(d)) <= 8 abs(d) - 1 LOG16, and every horizontal
entry is held inside abs(s). With dz = 0 the horizontal residual then shrinks by at
least one LOG16 a sample and reaches exactly 0. In the vertical pass every entry is below 8
abs(d), so the interpolated value between two entries is below abs(s), abs(t / 8) <
abs(s) in units of 1/8 LOG16, and truncation toward zero gives abs(v) <= abs(s) - 1.
v therefore reaches 0 as well. With the default
table each pass takes off a quarter of the residual a sample, as the reference does,
until the last steps.

Gentle gradient. A ramp of r LOG16 a sample holds every residual e with
e = phi(r + e) after rounding. With the continuous phi of slope a near the ramp's s,
the reference's residual is e* = a r / (1 - a) = 3r for a = 3/4, and the rounded
table holds a band of residuals about 1 / (1 - a) states wide around it, four states
at a = 3/4. Where the slope of the image changes along the line the passes arrive at a
ramp from opposite sides and can settle at opposite ends of their bands, and h keeps
half the gap. The band is counted in the loop's own unit. Release 1.2 carried e in
whole loop steps, so on a ramp of one step a sample the default table held {1, 2, 3,
4} steps in the causal pass against the reference's 3, the anti-causal band was its
mirror, and with the causal pass at 4 and the anti-causal pass at -1 h was 1.5 steps
(12 LOG16) off. One HLG code is about 10 LOG16 in the upper part of the signal, and the tone
slope of up to 3 multiplies the base error, so the worst ramps were three codes off.
The development sweep found 59 of 324 ramp cases below 99% at the reset registers,
CH_KNEE_MAX at -1.5 stops and the slope limit (``model/REPORT_SWEEP.md``, release 1.2
column).

With e in LOG16 the same band is four LOG16 wide, and h is at most 2 LOG16 off, about
six LOG16 at the slope limit of 3, under one HLG code. The fine part covers abs(s) <
256 LOG16 (32 loop steps), which holds the residual of every ramp up to 4 loop steps a
sample at a = 3/4 (s = 4r = 16 steps) and at a = 7/8 (s = 8r = 32 steps at the edge).
Beyond it the coarse part reads phi at the middle of a loop step, which is only met
beside edges, where the residual decays by a = 3/4 a sample.

Slope of the range table. The band of a ramp grows as 1 / (1 - a), and it is unbounded
as the local slope a of phi reaches 1. The upload rules therefore bound the rise of phi
between neighbouring entries to 7 LOG16 a loop step, a slope of 7/8 (interface
document, Range table bounds). A fall of any size is accepted, because a falling table
holds no band and a generated table falls to zero at d = 576. The default table rises
by 6 and the steepest corner table (a = 7/8, sigma 0.5 stop) by 7. The bound comes from
the model. Before the rule existed, a scratch run of this loop on grey ramps of 16
lines at widths 256 to 1,920 in steps of 128, full and partial spans, PQ and HLG, met
99% on all 56 cases at every gain from 3/4 to 7/8 with sigma 0.5 and 1.5 stops, but at
a = 15/16 three of the 56 missed with sigma 1.5 stops (lowest 91.4%), and at a = 0.99
sixteen (lowest 86.7%). Release 1.2's loop missed 3 to 14 of the 56 at gains from 3/4
to 7/8.

In the last few samples of a line the anti-causal pass has only started, and h keeps
half of the causal pass's error there, as the reference keeps half of its 3r. The
vertical pass is causal only, so nothing cancels its error, and it carries a residual
of 1/8 LOG16 with interpolation. On a vertical ramp of r LOG16 a quarter row its
residual settles within 0.5 LOG16 of what the table gives (truncation loses less than
1/8 LOG16 a row, and the loop multiplies that by 1 / (1 - a) = 4). The table's own
rounding adds at most four times half a LOG16. Below 12 steps the default entries are
exactly 6d, up to 0.43 LOG16 above the continuous phi, so a ramp settles up to 1.26
LOG16 above the reference (at r = 22). At the slope limit of 3.0 that is about 4 LOG16,
a quarter of a PQ code, and 7.5 LOG16 in the worst case. The model report gives both
cases at 1,080 lines (``make -C model report-full``).

Options not taken:

- A fine read-out of phi(s) at the output of each pass, with the loop still in whole
  steps. The passes still settle anywhere in their coarse bands, and the read-out only
  scales the error by a. On the ramp above it gives phi(5) = 3.75 and phi(-2) = -1.5
  steps, a mean of 1.125 steps, about one HLG code at a tone slope of 1.
- Interpolating between two entries in the horizontal loop, as the vertical pass does.
  It puts a product in the loop, which the loop's margin at 74.25 MHz does not allow.
- A fine table over the whole index range. It needs 15,377 entries a half, eight
  DP16KD a half in place of the one and a half of the fine and coarse parts.
- A fine part of plus or minus 512 LOG16. Its entries need 10 bits, so both halves no
  longer fit one DP16KD, and the live half would become a LUT input of the loop.
- Carrying the fraction of s into the next sum with a table in whole steps. Its
  residual dithers by up to a step from sample to sample, six LOG16 at a = 3/4 before
  the tone slope.
- A contracted table in every pass. It removes the flat-area step, but on a vertical
  gradient under one step a quarter row it reads PHI(1) = 0 where the reference reads
  0.75, so the vertical residual locks at 0 against 3r, up to three steps (24 LOG16).
- Truncating the entries toward zero. It meets the rule with no hold, but the residual
  then decays faster than the reference's after an edge, and release 1.1's HLG hue chart
  with CH_KNEE_MAX at -1.5 stops kept 98.85% of its pixels within one code and the
  textured skin at the top contrast gain 89.99%.

Upsampling
~~~~~~~~~~

Pixel (r, c) of the next frame, in full-resolution active coordinates, reads the stored
words B[i][j] of the previous frame. Quarter sample (i, j) is centred at (4i + 1.5,
4j + 1.5), so the fractions are always odd eighths.

.. code-block:: text

   pr = 2r - 3          i0 = pr >>> 3    fy = pr & 7
   pc = 2c - 3          j0 = pc >>> 3    fx = pc & 7
   rows i0, i0+1 and columns j0, j0+1 clamped to the quarter raster

   base = ((8-fx)*(8-fy)*B00 + fx*(8-fy)*B01 + (8-fx)*fy*B10 + fx*fy*B11 + 32) >>> 6

The weights are constants from {1, 3, 5, 7} x {1, 3, 5, 7}, so no multiplier is needed.
A separable implementation gives the same result if it keeps the vertical sum
unrounded (1/8 units) and rounds once after the horizontal step.

Tone expansion
--------------

Per frame
~~~~~~~~~

The tone unit uses the curve parameters and registers latched at its frame flag. While
the parameters are not valid, knee = CH_KNEE_DEFAULT and peak = 0 (SDR white).

.. code-block:: text

   num   = max(A - peak, 0)
   den   = max(peak - knee, 1024)
   slope = min(floor(num * 1024 / den), 3072)      unsigned Q2.10

A is the aimed level of the frame's peak base. It is CH_TARGET_PEAK, except while the
roll-off is on and the target lies above its start, where A is the level that the
roll-off maps onto the target (see Aimed level below). The division is exact. With
the reset values and no statistics, slope is 2355, so SDR white lands on 2^2.3 x 203 =
1000 cd/m2. Holding den at one stop or more keeps a frame whose knee sits at its peak
(a chart with a large white area) from being stretched to the limit, and the limit of
3.0 bounds how far a base-layer error of one loop step can move the output.

Per pixel
~~~~~~~~~

.. code-block:: text

   L     = logy
   b     = base_ok ? base : L
   d     = L - b
   u     = clamp(b - knee + 8192, 0, 16368)
   idx   = u >> 4            frac = u & 15
   c     = CURVE[idx] + rnd((CURVE[min(idx+1, 1023)] - CURVE[idx]) * frac, 4)
   boost = rnd(c * slope, 10)                                   (mult)
   g     = CH_CONTROL.2 ? CH_CONTRAST_GAIN : 256
   out   = b + boost + rnd(g * d, 8)                            (mult)
   G     = clamp(out - L, -32768, 32767)                        gain in LOG16

The curve covers the knee plus or minus 8 stops with an entry every 1/64 stop, and it
is interpolated between entries. Without the interpolation the boost would move in
steps of slope/64 stop (2.5% of linear light at the default slope), which is more than
two PQ codes. The product by the 4-bit fraction is a shift-and-add, and the RTL can
read idx and idx + 1 in one cycle by keeping even and odd entries in separate RAMs.

A curve entry is the boost at unit slope, and the slope stretches the whole curve. With
the default curve, a pixel whose base lies at the frame peak is lifted exactly to
CH_TARGET_PEAK whenever the peak is at least a stop above the knee and the slope is
below its limit. With unit gain, G is the boost alone.

Roll-off
~~~~~~~~

The output peak bends the curve over below a ceiling instead of letting the gain on
linear light and the encode clip it. It is on while CH_CONTROL bit 4 is set, and it
acts on the output level out of the step above, before G is formed. With it off, out
passes unchanged and every output is bit-exact to the first release.

The ceiling P is the lower of CH_OUTPUT_PEAK and the peak of the latched transfer,
both in LOG16. The transfer peaks are P_PQ = 5757 and P_HLG = 2356, the LOG16 values of
the LF15 peaks of the chroma limit below (9,998 and 1,000 cd/m2). The width is
W = 2^(w + 7) for w = CH_ROLLOFF_WIDTH, from 1/8 stop (w = 0) to 4 stops (w = 5), and
the roll-off starts at S = P - W.

.. code-block:: text

   P     = min(CH_OUTPUT_PEAK, hlg ? 2356 : 5757)
   S     = P - (128 << w)
   u     = out - S                               21-bit signed
   u <= 0:   out' = out
   u >= 512 << w:   i = 511, t = 32               end of the table
   otherwise:       i = u >> w,  t = (u << (5 - w)) & 31
   v     = 32 * F[i] + R[i] * t                   unsigned 17, f in Q0.17
   out'  = S + rnd(v << w, 10)
   G     = clamp(out' - L, -32768, 32767)

F and R are the lower half of the roll-off table, f(x) = tanh(x) sampled every 1/128
from 0 to 4 in units of W, with each entry's rise to the next. t is the position
inside the entry in 1/32, and t = 32 at the end of the table takes the last entry's
full rise, so (out - S) / W saturates at f(4) = 4093/4096. The product R[i] x t has
6-bit operands and is a shift-and-add. Because W is a power of two, the scaling by W
is the shift by w, and the one rounding is the rnd of out'.

Every intermediate is carried wide enough not to wrap. The detail term rnd(g x d, 8)
reaches plus or minus 2^18 (a gain of 4 on a difference of 2^16), the boost plus or
minus 3 x 2^15 and the base plus or minus 2^15, so out and u fit 21-bit signed with
room. A BT.1886 code 65 pixel on the dark side of an edge at a contrast gain of 2 gives
out near -44,000 and u near -45,300, which must stay negative so that the pixel passes
unchanged. Wrapped in 16 bits it would read +20,255 and be shown near the ceiling.

f is increasing, f(0) = 0, its slope is one at zero and f < 1, so out' is
non-decreasing in out, keeps its slope through S and never exceeds P. The Y' code at
the pins can still step back by one code where out rises, because the gain on linear
light rounds its LF15 product. At W = 4 stops
the end of the table stops 3 LOG16 steps (0.2%) short of P, and at W = 1/8 it rounds
onto P. Levels at or below S are untouched, which includes every level of a frame
whose brightest pixel lies below S.

Aimed level
~~~~~~~~~~~

CH_TARGET_PEAK keeps its meaning while the roll-off is on: it is the level at which a
frame's peak base is shown. Where the target lies above S, the slope aims the peak
base at the level A that the roll-off maps onto the target, so the curve lifts it
past S and the roll-off brings it back. The target is held W/16 below P, because f
never reaches one and its inverse grows without limit near the ceiling.

.. code-block:: text

   T     = CH_TARGET_PEAK
   Tm    = min(T, P - (8 << w))
   roll-off off, or Tm <= S:   A = T
   otherwise:
   y     = (Tm - S) << (9 - w)                    (Tm - S) / W in Q0.16, at most 61,440
   j     = y >> 7          s = y & 127
   x     = 128 * GI[j] + GR[j] * s                atanh in Q2.18
   A     = S + rnd(x << w, 11)

GI and GR are the upper half of the roll-off table, atanh(y) sampled every 1/512 from 0
to 15/16, with each entry's rise, so j never exceeds 480. This is one table read and a
7-bit shift-and-add product once a frame. A then reaches at most S + 1.72 W, that is
P + 0.72 W, and fits 17-bit signed. The slope limit of 3.0 still applies. If it binds,
the peak base is shown below the target, as in the first release.

With the reset values (ceiling at the PQ peak, width 1 stop) S is 4733, 5,000 cd/m2,
and the default target of 2355 lies far below it, so setting the enable alone leaves
a frame's peak base exactly where the first release showed it. With HLG the ceiling
is 2356 and the target is held at 2292 (956 cd/m2), because the default target sits
at the HLG peak itself.

For example, with PQ, CH_OUTPUT_PEAK = 1000 cd/m2 (2356), W = 1 stop and the target
also at 1000 cd/m2, S = 1332 and Tm = 2292. Then y = 0.9375 in Q0.16, x = atanh(0.9375)
= 1.717 and A = 1332 + 1758 = 3090, 1.72 stops above the ceiling. A frame with its peak
base at SDR white and its knee a stop lower gets the slope 3.0 limit (3090 against
3072), so its peak base lands at 3072 before the roll-off and is shown at 2290, two
LOG16 steps below Tm. A frame whose knee lies lower reaches A exactly.

Latching
~~~~~~~~

The tone unit latches CH_CONTROL bits 4 and 1 (roll-off and transfer),
CH_OUTPUT_PEAK, CH_ROLLOFF_WIDTH and CH_TARGET_PEAK at its frame flag, together with
the registers it already takes there. It forms P, S, A and the ceiling in LF15 from
that copy and passes the roll-off bit, the transfer bit and the LF15 ceiling to the
gamut unit, which loads them at its own frame flag. Both units therefore use one
frame's values, even when a write lands between their two flags. A write acts from
the first tone frame flag after it is done and changes the picture of that frame as
a whole.

The ceiling that the gamut unit gets is the roll-off's P while the roll-off is on and
the transfer's own peak while it is off, converted once a frame from LOG16:

.. code-block:: text

   Pg    = roll-off ? P : (hlg ? 2356 : 5757)
   ceiling = {(Pg >>> 10) + 25, EXP2[Pg & 1023]}    LF15

The conversion of 5757 and 2356 gives exactly 0x7A28 and 0x6CED, the transfer peaks of
the first release, so the chroma limit is unchanged while the roll-off is off. Note
that in the first release the gamut unit took the transfer bit at its own flag, so a
write of CH_CONTROL bit 1 landing in the 29 clocks between the two flags now acts a
frame later than it did then.

The RTL reads the roll-off table's upper half and EXP2 in the clocks after the frame
flag, on ports that the pixel path uses only for active pairs. The vertical blanking
of at least 130 processing clocks (Raster limits) keeps every pair in the unit's
later stages inactive at that time.

Gain on linear light
~~~~~~~~~~~~~~~~~~~~

Each of R, G, B (LF15, exponent e, mantissa m) is multiplied by 2^G.

.. code-block:: text

   k  = G >>> 10        f = G & 1023
   Q  = (1024 + m) * (1024 + EXP2[f])                            (mult, 11 x 11)
   if Q >= 2^21:  M = rnd(Q, 11), e' = e + k + 1
   else:          M = rnd(Q, 10), e' = e + k
   if M = 2048:   M = 1024, e' = e' + 1
   e' <= 0: zero      e' >= 32: 0x7FFF      input zero: zero
   out = {e', M - 1024}

EXP2[f] = round(1024 x (2^(f/1024) - 1)). After this unit, 1.0 is HDR reference white
(203 cd/m2).

Gamut expansion and encode
--------------------------

Alignment and matrix
~~~~~~~~~~~~~~~~~~~~

The three components are aligned to the largest exponent E as in the luminance step,
``Ac = ((1024 + mc) << 2) >> (E - ec)``, so each value is Ac x 2^(E-37). A pixel with
all components zero is encoded directly as E' = 0. The BT.709 to BT.2020 matrix has
rows that sum to 16384, so grey stays grey.

.. code-block:: text

   T_R = rnd(10279*AR +  5395*AG +   710*AB, 14)
   T_G = rnd( 1132*AR + 15066*AG +   186*AB, 14)
   T_B = rnd(  269*AR +  1442*AG + 14673*AB, 14)
   Yn  = rnd( 4304*T_R + 11108*T_G + 972*T_B, 14)       BT.2020 luminance

Every T and Yn is at most 8188 (13 bits). With two guard bits a component d binades
below the largest keeps min(11, 13 - d) of its 11 bits, so only components more than
two binades down lose any. One unit of T is 2^-12 of the largest component's binade
(0.024%), and the matrix rounds to half a unit. The widths of this unit and of
linearize were chosen against the accuracy cases, with their LUT-site cost, in the
resources document (section Headroom levers).

Chroma limit
~~~~~~~~~~~~

The gain k = CH_CHROMA_GAIN (Q2.10) is lowered where the expansion would push a
component below zero or above the ceiling. The ceiling is the LF15 value that the
tone unit passes for the frame (see Latching), which is the transfer's peak, PQ_PEAK =
0x7A28 (49.25, 9,998 cd/m2) or HLG_PEAK = 0x6CED (4.926, 1,000 cd/m2), while the
roll-off is off, and the roll-off's P while it is on. With exponent eP and mantissa mP
it is aligned to E:

.. code-block:: text

   Pa = ((1024 + mP) << 2) >> (E - eP)      if E >= eP
   Pa = ((1024 + mP) << 2) << (eP - E)      if E <  eP, saturated at 2^15

A limit is a quotient n / D with D > 0, computed by a reciprocal table:

.. code-block:: text

   s = lz1(D)
   r = ((D << 10) >> s) - 1024              10 bits below the leading one, truncated
   q(n, D) = (n * RCP[r] + 2^(s+1) - 1) >> (s + 1)                 (mult)

RCP[r] = ceil(2^21 / (1024 + r)), 1025 to 2048. Truncating D and rounding the
reciprocal up make q an upper bound of n x 1024 / D, at most about 0.3% high. The limited
component is then clamped, so it lands on zero or on the peak exactly as in the
reference.

.. code-block:: text

   Cmin = min(T_R, T_G, T_B)     Cmax = max(T_R, T_G, T_B)
   kneg = Cmin < Yn ? q(Yn, Yn - Cmin) : 4095
   kpos = Pa >= 2^15 ? 4095 : Cmax <= Yn ? 4095 :
          Pa <= Yn ? 0 : q(Pa - Yn, Cmax - Yn)
   k    = min(CH_CHROMA_GAIN, kneg, kpos, 4095)
   Cc'  = clamp(Yn + rnd(k * (Tc - Yn), 10), 0, min(Pa, 2^15 - 1))    (mult, each c)

When Pa is at least 2^15 the peak cannot be reached, because Yn + k(Cmax - Yn) is below
4 x 8188 = 32752. All operands fit 18-bit ports (n below 2^15 unsigned, Tc - Yn 14-bit
signed).

With the roll-off on, a saturated highlight is therefore desaturated along its line
through grey until its largest component meets P, instead of being clipped per
component. Luminance alone does not bound the components, since a saturated pixel
whose luminance lies just under P has a component above it. The bound holds for every
R'G'B' component at the gamut unit's output, which never exceeds E'(P), the encode of
Pa, except by the encode's rounding. At the pins it holds for Y', whose code is at
most 64 + rnd(224256 x E'(P), 24). It does not hold for components that a receiver
rebuilds from 4:2:2. Cb and Cr are pair averages, so a saturated red limited to P
beside a white at P lets a receiver rebuild the white's R at 1.5 to 2.3 times P.

A straight line through grey in linear BT.2020 keeps the direction of the chromaticity
from white, which is not quite perceptual hue. The model report gives the hue drift
that this leaves, measured as an ICtCp angle. It is largest on saturated reds, where a
component is clamped at zero.

Near the ceiling the limit is steep in the level. Scaling a pixel's light by 1 + e moves
kpos by about -e P / (Cmax - Y), and the limited value of a component d below Y moves by
d times that change. On the yellow patch of the HLG hue chart with CH_KNEE_MAX at -1.5
stops (corner ``hue_hlg.knee_max_mid``) a tone slope of 2.51 puts Y at 94% of P, P /
(Cmax - Y) is 20 and blue lies 3.3 below Y, so one LOG16 of output level moves Cb by 5
to 6 codes. A base difference well inside one loop step then shows as tens of Cb codes
while Y' moves by a few. The rows just below the paler band are hit, because the
vertical pass still carries that band's brighter base (24 to 26 LOG16 above the block
mean in the band's first whole quarter row). Further down, kpos in both exceeds the
chroma gain of 1.25.

The table traces the worst pair of that corner in frame 1, at release 1.2 (52a619e, row
684, column 342) and with the horizontal residual in LOG16 (row 687, column 450). It was
made by ``build/model/itm_pixel tests/cases/corners.txt hue_hlg.knee_max_mid 1 ROW
COLUMN``, built on the model and reference of each state. The block mean is the one
under the pixel with the largest weight, and the linear values are relative to HDR
white.

.. list-table::
   :header-rows: 1

   * - Stage
     - 52a619e model
     - Reference
     - LOG16 residual model
     - Reference
   * - Log luminance L (LOG16)
     - -462
     - -462.21
     - -462
     - -462.21
   * - Block mean q (LOG16)
     - -464
     - -469.20
     - -462
     - -463.19
   * - Base b (LOG16)
     - -448
     - -453.04
     - -450
     - -451.03
   * - Output level (LOG16)
     - 2271
     - 2257.89
     - 2266
     - 2262.93
   * - Luminance Y
     - 4.652
     - 4.611
     - 4.637
     - 4.627
   * - P - Y (P = 4.926)
     - 0.273
     - 0.315
     - 0.289
     - 0.299
   * - kpos
     - 1.112
     - 1.290
     - 1.176
     - 1.222
   * - k
     - 1.112
     - 1.250
     - 1.176
     - 1.222
   * - Limited blue
     - 0.980
     - 0.521
     - 0.769
     - 0.615
   * - Encoded B'
     - 0.746
     - 0.639
     - 0.706
     - 0.669
   * - Pixel Cb (codes)
     - 399.32
     - 351.30
     - 381.35
     - 364.15

The same program replaces the reference's stages by the model's one at a time. The base
alone makes most of the difference, and the rounding of the toned light to LF15 most of
the rest.

.. list-table::
   :header-rows: 1

   * - Cb with the model's stages up to
     - 52a619e
     - LOG16 residual
   * - None (reference)
     - 351.30
     - 364.15
   * - Base
     - 397.53
     - 377.42
   * - Gain G
     - 398.35
     - 378.63
   * - Linear light
     - 397.93
     - 378.06
   * - Toned light in LF15
     - 399.59
     - 381.76
   * - Gamut unit (model)
     - 399.32
     - 381.35

The base is high for the same reason in both states. At 52a619e the causal residual
after the orange to yellow edge at column 320 falls by whole loop steps to 0 at half
sample 171, where the reference still holds 12 LOG16 (see Residual on flat areas and
gentle gradients), so the block mean is 5.2 LOG16 high. With the residual in LOG16 the
anti-causal one before the yellow to green edge at column 480 is held inside abs(s) in
the same way. It is 0 at half sample 223, where the reference holds 1.25 LOG16, and the
block mean is 1.2 LOG16 high, half a LOG16 of it from its own rounding. At the pixel the
vertical pass and the upsampling change the difference by less than half a LOG16.
Neither state is a model error, since ``numerics_check.py`` finds both bit-exact on the
whole corner. The reference is not at fault either, because it runs this algorithm
without quantization. The misses come from the gain of the limit near P. One code at
such a pixel needs the output level within about 0.2 LOG16, which is finer than its own
rounding and the LF15 mantissa's, and the model's gamut unit fed the reference's toned
light in LF15 is already 0.8 and 1.5 codes off at columns 450 and 451.

Encode
~~~~~~

Each C' (value C' x 2^(E-37)) is turned into a table index from its binade and top
mantissa bits, and the table is interpolated linearly.

.. code-block:: text

   C' = 0:        E'16 = 0
   s  = lz1(C')   bn = s + E - 11           bn < 0: E'16 = 0
   F  = (C' << (17 - s)) & 0x1FFFF          17 bits below the leading one
   i  = 32*bn + (F >> 12)                    f = (F >> 4) & 255
   E'16 = TF[i] + rnd((TF[min(i+1, 1023)] - TF[i]) * f, 8)      (mult)

Entry i of a transfer table lies at v = 2^(i/32 - 26) x (1 + (i mod 32)/32), with i/32
taken as floor. TF is PQ or HLG after CH_CONTROL.1, latched at the frame flag. Binade
31 ends at 64, above both peaks, so bn never exceeds 31.

Y'CbCr and 4:2:2
~~~~~~~~~~~~~~~~

.. code-block:: text

   SY  =  58912*R' + 152046*G' +  13298*B'          rows of 876 x 256 x weights
   SB  = -32028*R' -  82660*G' + 114688*B'          rows sum to zero
   SR  = 114688*R' - 105464*G' -   9224*B'

   Y   = clamp(64  + rnd(SY, 24), 4, 1019)                  per pixel
   Cb  = clamp(512 + rnd(SB0 + SB1, 25), 4, 1019)           per pair, SB of pixels 0 and 1
   Cr  = clamp(512 + rnd(SR0 + SR1, 25), 4, 1019)

R', G', B' here are the E'16 values. White (65536 each) gives Y = 940 and C = 512.

Output
------

A pair is replaced by black (Y 64, Cb 512, Cr 512) when the channel is not locked, when
CH_CONTROL.3 (force black) is set or when CH_CONTROL.0 (enable) is clear. Forcing black
changes only the output, and statistics and the base layer go on as in a shown frame.

Tables
------

Each table is a text file of hexadecimal words, one entry a line, readable by
``$readmemh``, with a first comment line naming its generator. Real-valued entries are
rounded half away from zero.

.. list-table::
   :header-rows: 1

   * - File
     - Entries x bits
     - Entry i
     - Used by
   * - ``bt1886_lf15.hex``
     - 1024 x 15
     - LF15 of (min(i, 876) / 876)^2.4, mantissa rounded to nearest
     - linearize
   * - ``log2_frac.hex``
     - 1024 x 10
     - round(1024 x log2(1 + i/1024))
     - linearize
   * - ``exp2_frac.hex``
     - 1024 x 10
     - round(1024 x (2^(i/1024) - 1))
     - tone
   * - ``curve_default.hex``
     - 1024 x 16
     - round(1024 x c(t)), t = (i - 512)/64 stops, c = 0 for t <= -1/2,
       (t + 1/2)^2 / 2 for abs(t) < 1/2, t for t >= 1/2
     - tone, half 0 at configuration
   * - ``phi_default.hex``
     - 2048 x 12
     - d = i - 1024, 0 for abs(d) > 576, else round(8 x a x exp(-d^2 / (2 sigma^2)) x d)
       with a = 3/4 and sigma = 96 (0.75 stop), held to abs <= 8 abs(d) - 1 and 1536
     - base, half 0 at configuration
   * - ``recip.hex``
     - 1024 x 12
     - ceil(2^21 / (1024 + i))
     - gamut
   * - ``pq_encode.hex``
     - 1024 x 17
     - round(65536 x PQ(min(v x 203 / 10000, 1))), ST 2084 inverse EOTF, v at entry i as
       above
     - gamut
   * - ``hlg_encode.hex``
     - 1024 x 17
     - round(65536 x OETF((min(v x 203/1000, 1))^(1/1.2))), BT.2100 HLG
     - gamut
   * - ``rolloff.hex``
     - 1024 x 18
     - i < 512: {R[i], F[i]} with F[i] = round(4096 x tanh(i/128)) and R[i] =
       F[i+1] - F[i], F[512] = round(4096 x tanh(4)) = 4093. i >= 512, j = i - 512:
       {GR[j], GI[j]} with GI[j] = round(2048 x atanh(j/512)) for j <= 480, GR[j] =
       GI[j+1] - GI[j] for j < 480, GI[j] = GI[480] and GR[j] = 0 from j = 480 on.
       Rise in bits 17:12, value in bits 11:0
     - tone

The HLG table inverts the reference OOTF (system gamma 1.2, 1000 cd/m2 peak, zero
black) on each component rather than on luminance, because the table sees one
component at a time. The reference model does the same, so this is a property of the
product and not a model error. The default phi peaks at 349 LOG16 (0.34 stop) from d =
92 to 100, is zero beyond abs(d) = 394 (3.1 stops) and is 6d exactly up to d = 11, so it meets
every rule of the range table with room. The generator writes other range tables from
a and sigma in the same way (``gen_tables.py --phi A SIGMA``), which is how the uploaded
tables of the accuracy cases are stated.

The feedback gain a is held at 3/4 by the loop resolution, not by the look. On a smooth
ramp the table index is rounded to 1/128 stop at every step, and that error settles in
the residual multiplied by a / (1 - a). At a = 15/16 this reached 0.03 stop in the base
and three output codes after the tone slope, and at 3/4 it stays within one code. The
spatial smoothing that a lower a gives up is made up in part by the 2 x 4 block mean
and the bilinear upsampling.

The default curve is zero below the knee minus half a stop and follows t exactly above
the knee plus half a stop.

Frame-level behaviour
---------------------

Statistics and the base layer of frame N are used in frame N+1. A frame counts as
locked when the lock state is locked at its first active pair and stays locked through
its last. The channel keeps two valid flags.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set at the end of frame N when
     - Cleared by
   * - statistics valid
     - frame N was locked
     - loss, drift, processing reset
   * - base valid
     - frame N was locked and its whole base was written without an SDRAM error
     - loss, drift, processing reset, SDRAM error (port_error) while frame N+1 reads it

The first locked frame after searching therefore sees neither flag, and it is shown
through the global curve alone (b = logy, knee CH_KNEE_DEFAULT, peak 0). The second
locked frame is fully processed. While only statistics are valid, the curve uses them
and b = logy. The vertical recursion starts afresh at quarter row 0 of every frame and
keeps no state across frames.

For example, a channel whose input is found at frame 1, pulled during frame 3 and hit
by an SDRAM error in frame 5 runs as follows.

.. list-table::
   :header-rows: 1

   * - Frame
     - Input
     - Output
     - Curve parameters
     - Base
   * - 0
     - searching
     - black
     -
     -
   * - 1
     - locked
     - global curve
     - knee default, peak 0
     - none
   * - 2
     - locked
     - full
     - frame 1
     - frame 1
   * - 3
     - lost
     - black
     -
     -
   * - 4
     - locked
     - global curve
     - knee default, peak 0
     - none
   * - 5
     - locked, SDRAM error
     - curve only
     - frame 4
     - none
   * - 6
     - locked
     - curve only
     - frame 5
     - none, frame 5 was not written whole
   * - 7
     - locked
     - full
     - frame 6
     - frame 6

The model takes the lock state and an SDRAM error once per frame, so it applies an
error or a loss to the whole frame. The RTL clears a flag at the pair where the cause
is seen, and a comparison with the model covers only frames in which neither changes.

A committed table swap takes effect at the next processing frame start. The range table
live at the start of frame N shapes every sample of the base stored in frame N, and
therefore first shows in the picture of frame N+1. The curve live at the start of frame
N is used for all of frame N. The picture registers (CH_CONTROL, CH_CONTRAST_GAIN,
CH_CHROMA_GAIN, CH_KNEE_DEFAULT, CH_KNEE_MIN, CH_KNEE_MAX, CH_HL_FRACTION,
CH_TARGET_PEAK, CH_OUTPUT_PEAK, CH_ROLLOFF_WIDTH) are latched at the frame flag of each
unit that uses them, so a register write during a frame acts from the next frame on.
The roll-off settings and the transfer bit are taken once, by the tone unit, for both
units (see Latching).

Multipliers
-----------

Counted for two pixels per clock, the path needs the following products of two
variables. Everything else is shift-and-add or table in these numerics. The RTL builds
the statistics product by shift and add over sixteen clocks, so it uses no multiplier,
and it moves gamut's ten fixed Y'CbCr products of a pair into multipliers to save LUTs
(rtl/color/README.md), which gives 36 multipliers a channel and 144 for the device.
The roll-off adds none, since both of its products have a 6-bit operand and are built
by shift and add.

.. list-table::
   :header-rows: 1

   * - Unit
     - Products per pair
     - MULT18X18D
   * - Linearize
     - none
     - 0
   * - Highlight statistics
     - knee threshold, once per frame
     - 1
   * - Base layer
     - none (upsampling weights are constants)
     - 0
   * - Tone expansion
     - curve x slope, gain x detail, three 11 x 11 mantissa products, per pixel
     - 10
   * - Gamut expansion
     - two chroma limits, three chroma gains and three interpolations, per pixel
     - 16

The channel total is 27, or 108 for the device.

Table reads
-----------

A DP16KD gives two reads per clock, so a table read k times per pair needs k/2 copies.
The RTL stores some tables in a derived form that gives the same results with less
logic. Each derived table is generated from the tables above by
``rtl/color/split_tables.py``, which also checks the properties the RTL relies on.

.. list-table::
   :header-rows: 1

   * - Table in the RTL
     - Word
     - Reads per pair
     - Block RAMs
   * - Cr and Cb matrix terms, indexed by the 10-bit code
     - the rounded chroma products of the three rows
     - 2 each
     - 4
   * - BT.1886 steps
     - entry i aligned to entry i + 1, with the step between them
     - 6 (one per component)
     - 6
   * - LOG2
     - as above
     - 2
     - 1
   * - CURVE, two halves
     - as above, even and odd entries apart
     - 2 interpolated
     - 4, so that the idle half has free ports for its writes
   * - EXP2
     - as above
     - 2
     - 1
   * - RCP
     - as above
     - 4
     - 2
   * - Transfer steps, PQ then HLG
     - entry i with its rise to entry i + 1
     - 6 (one per component)
     - 9
   * - FINE, two halves, shared by both passes
     - 9 bits, LOG16
     - 1 a pass per sample
     - 1
   * - COARSE, two halves, shared by both passes
     - 9 bits in loop steps and a flag for the fine range of k
     - 1 a pass per sample
     - 3
   * - PHI, two halves
     - as above, 12 bits
     - 2 a quarter column
     - 3 or 4
   * - Roll-off
     - as above
     - 2, and one read of the upper half a frame
     - 1

The colour tables of one channel come to 27 block RAMs plus the range tables, against 16
in the requirements' estimates for linearize, tone and gamut. Line, row and histogram
memories are counted by their units.

Reference model
---------------

The double-precision reference runs the same algorithm without quantization. It uses
the exact BT.709 and BT.2020 coefficients, the continuous BT.1886, PQ and HLG
functions, phi(d) = a x exp(-d^2 / (2 sigma^2)) x d for abs(d) <= 4.5 stops and zero
beyond with the a and sigma of the case's range table (3/4 and 0.75 stop by default),
the continuous form of the case's curve, exact divisions for the slope and the chroma
limits, and the same clamps and limits (R'G'B' to [0, 1], log luminance at -25 stops,
the knee limits, the floor and limit of the slope, the LF15 ceiling and the transfer
peaks). Its roll-off is out' = S + W tanh(min((out - S) / W, 4)) above S, its aimed level
is A = S + W atanh((Tm - S) / W), and its chroma limit uses 2^(P/1024) as the ceiling
while the roll-off is on. It rounds only the output codes. The pair decisions (chroma
mean, 2:1 decimation, block mean) are the same means taken exactly.

Verification
------------

``make -C model test`` runs the unit self-test of the model, checks the committed
tables against their generator, runs the report below, and compares five cases stage
by stage with ``model/numerics_check.py``, a second implementation of this document in
Python. Two of the five have the roll-off on (``ro_sat_pq600_chroma`` and
``ro_dark_edge_w5``). It then shows each of these checks failing on a corrupted PQ
table, a corrupted roll-off table, a missing table or a broken case list. ``make -C
model report`` runs every case of ``tests/cases/cases.txt`` through the model and the
reference and writes ``build/model/report/REPORT.md``, with every miss in a file per
case. The committed summary is ``model/REPORT.md``, which names the commit it was made
at. The cases use reduced rasters of 512 to 1024 samples by 16 to 64 lines.

The roll-off cases have names beginning with ``ro_``. They put the output peak at 600,
1,000 and 4,000 cd/m2 with PQ, and at 1,000 and 4,000 cd/m2 with HLG, where both give
the effective ceiling of 1,000 cd/m2. Together they cover the widths 1/8, 1 and 4
stops, the contrast gains 1 and 2, the charts, ramps and skin tones, a saturated-highlight
chart (primaries and secondaries up to superwhite, each beside a white patch) and the
dark edge of R18, a code 65 region beside white at a contrast gain of 2 with W = 1/8
and W = 4. One case sets only the enable. Every roll-off case must meet the 99% target
like the others, and the report adds the following for it.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - Rolled pixels
     - CH_ROLLOFF_COUNT summed over the frames
   * - Above P
     - Pixels that the chroma limit at the transfer's own peak would leave with a
       component above E'(P)
   * - Largest Y', largest component
     - The largest output of all frames in cd/m2, from the Y' code and from the R'G'B'
       components at the gamut unit's output, against P
   * - Bound held
     - No component above E'(P) and no Y' code above 64 + rnd(224256 x E'(P), 24)
   * - Sweep
     - Grey levels from -8 stops to white on a flat base with the case's registers, the
       knee at -8 stops and the slope at 3.0, so that out runs past the end of the table.
       It passes when out' never falls, Y' never falls by more than one code and, above
       S, no Y' code spans more than 64 LOG16 steps of out'.

Y' can fall by one code in the sweep where the roll-off makes the gain fall as the input
rises, because the gain on linear light rounds its LF15 product. A clip below P, as in
R19, shows as a long run of one code. The hue drift table includes every roll-off case
on a colour pattern, with the roll-off on in the model and in both references.

``make -C model report-full`` runs seven cases at 1920 x 1080 outside CI, two of them
with the roll-off, with its summary in ``model/REPORT_FULL.md``. ``make -C model
report-corners`` runs the register corners of ``tests/cases/corners.txt`` at 1920 x 1080,
among them a steep and a flat range table and curve stated by their generator
parameters, and ``make -C model test`` runs their reduced copies. Their summary is
``model/REPORT_CORNERS.md``.

Two ramp sets hold the target on ramps of any width and slope, and
``tools/cases/ramp_sets.py`` writes both. ``make -C model report-sweep`` runs the
development sweep of ``tests/cases/sweep.txt``, horizontal ramps at every width from 256
to 1,920 in steps of 64, which the fix may be tuned on. ``make -C model report-heldout``
runs the held-out set of ``tests/cases/heldout.txt``, drawn from a fixed seed before the
fix of the horizontal residual is chosen and run only once that fix is frozen. Every case
of both sets must keep 99% of its pixels within one code, and the summaries
(``model/REPORT_SWEEP.md``, ``model/REPORT_HELDOUT.md``) give each case's worst pixel.
