Number formats
--------------

Inside a channel, light travels in two forms. Linear light is a short unsigned
float (LF15), so that every product of two variables fits one 18-bit multiplier
port. Luminance for statistics, the base layer and the tone curve is a signed
fixed-point log2 (LOG16), in which gains become additions. The base-layer loop and
its range table work in a coarser log format of their own. Every format crossing a
unit boundary is listed here. The interface document gives their bit layouts for
the RTL, and the numerics document gives every rounding and table formula.

.. list-table::
   :header-rows: 1

   * - Format
     - Bits
     - Layout
     - Between
   * - Video word
     - 20
     - Y in 19:10, C in 9:0, 10-bit narrow range, Cb first after SAV
     - pins, video input, output
   * - LF15
     - 15
     - exponent e in 14:10, mantissa m in 9:0, value 2^(e-25) x (1 + m/1024), e = 0 is zero
     - linearize, tone, gamut
   * - LOG16
     - 16
     - signed Q5.10 stops, log2 of an LF15 value, zero light reads as -25.0 (0x9C00)
     - linearize, statistics, base layer, tone, SDRAM, registers
   * - Loop sample
     - 13
     - signed Q5.7 stops (1/128 stop)
     - inside the base layer
   * - Range table entry
     - 9
     - signed 1/128 stop, 2048 entries for d from -1024 to 1023
     - host, base layer
   * - Tone curve entry
     - 16
     - signed Q5.10 boost at unit slope, 1024 entries
     - host, tone
   * - SDRAM word
     - 16
     - one quarter-resolution base sample, LOG16
     - base layer, SDRAM

Before tone expansion 1.0 is SDR nominal white. After it 1.0 is HDR reference
white, 203 cd/m2. The tone unit moves a pixel from one scale to the other, and
every later unit works on the HDR scale.

Linear light
~~~~~~~~~~~~

The format is set by two limits, one at each end of the range.

In the highlights the limit is relative. One 10-bit narrow-range PQ code is at
least 1.05% of linear light anywhere between 100 and 10,000 cd/m2. We evaluated
the ST 2084 curve ourselves and get 1.14% at 100 cd/m2, 1.05% at 1000 cd/m2 and
1.10% at 10,000 cd/m2, so 1.05% is the smallest step. For the output to stay within
one code of the reference, the linear value reaching the PQ encoder should be off
by less than half a code, 0.525%. A float with an m-bit mantissa that is rounded to
nearest is off by at most 2^-(m+1) of its value after each rounding. Between the
input and the encoder, the numerics document rounds each component four times at
LF15 precision (the BT.1886 entry, the interpolation between two entries, the exp2
entry and the gain product). The gain itself is rounded three times in LOG16, at
2^-11 stop or 0.034% each, whatever the mantissa. The worst case is then

  4 x 2^-(m+1) + 3 x 0.034%.

With m = 10 this is 0.20% + 0.10% = 0.30%, which leaves 0.22% of the half code for
the BT.1886 table position, the gamut unit and the encoder's table interpolation. The
position is kept to 1/8 code, which is off by at most 0.02% of linear light near SDR
white. The gamut unit aligns a pixel's components with two guard bits, so one unit is
at most 2^-12 (0.024%) of the largest component, and its matrix and expansion each
round to half a unit, 0.024% together. A component d binades below the largest, with
d above 2, is also truncated by up to 2^(d-12) of its own value (0.2% at d = 3). With
m = 9 the LF15 roundings alone would take 0.49%, and nothing would be left for the
encoder.
Truncation would double the float errors and bias them downward, so every
conversion into LF15 rounds to nearest, with a mantissa carry moving into the
exponent.

Near black the limit is absolute, and it sets the exponent range instead of the
mantissa. On the SDR side, BT.1886 code 65 (gamma 2.4, black at zero) is
(1/876)^2.4 = 8.67e-8 of SDR white, which is 2^-23.46. The smallest nonzero LF15
value is 2^(1-bias), so code 65 can be held only if the bias is at least 24.46. On
the HDR side one PQ code near black is about 9e-5 cd/m2, or 4.4e-7 of reference
white (2^-21.1). With a bias of 25 the smallest value is 2^-24, which is
1.2e-5 cd/m2, and the mantissa step in the lowest octave is 1.2e-8 cd/m2. Both are
far below one PQ code.

At the top, 10,000 cd/m2 is 49.3 times reference white (2^5.62). The largest LF15
value is 2^(31-bias) x (2 - 2^-10), so the bias must be at most 26. We take 25,
which leaves 1.38 stops above the PQ peak for intermediate values such as the
BT.2020 matrix output and chroma expansion before they are limited. A bias of 26
would leave only 0.38 stops. The span from 2^-24 to 2^7 is 31 octaves, which needs
a 5-bit exponent. A 4-bit exponent covers only 15.

LF15 has no subnormals, infinities or sign. A result that rounds below 2^-24 becomes
zero, and a result above the largest value saturates at e = 31, m = 1023. With the
hidden bit the mantissa is an 11-bit unsigned operand, so the product of two LF15
values, or of an LF15 value and an 18-bit gain, takes one MULT18X18D. The exponents
are added in LUTs.

.. list-table:: LF15 examples
   :header-rows: 1

   * - Light
     - Value
     - e
     - m
     - Word
     - Error
   * - BT.1886 code 65
     - 8.669e-8
     - 1
     - 465
     - 0x05D1
     - -0.027%
   * - SDR white, or 203 cd/m2 after expansion
     - 1.0
     - 25
     - 0
     - 0x6400
     - 0
   * - 1000 cd/m2 after expansion
     - 4.926
     - 27
     - 237
     - 0x6CED
     - -0.007%
   * - 10,000 cd/m2 after expansion
     - 49.26
     - 30
     - 552
     - 0x7A28
     - -0.022%

For comparison, a 24-bit fixed-point format scaled to 10,000 cd/m2 has a step of
6.0e-4 cd/m2. BT.1886 codes 67 and 68 (2.5e-4 and 4.9e-4 cd/m2 once SDR white is at
203 cd/m2) then truncate to PQ black, and the product widths would need 164
multipliers for the device.

Log luminance
~~~~~~~~~~~~~

LOG16 is log2 of an LF15 value in signed Q5.10, so the exponent minus 25 gives the
integer part and a table of log2(1 + m/1024) gives the fraction. LF15 covers
-24 to +7 stops and LOG16 covers -32 to +32, so no LF15 value saturates. Zero light
reads as -25.0, one stop below the smallest nonzero value, to keep it apart from
real black codes in the histogram. One LSB is 1/1024 stop, and half an LSB is
0.034% of linear light, less than one LF15 rounding. A LOG16 value turns back into
linear light only once, as the gain that the tone unit applies.

The register fields that hold levels use LOG16 in bits 15:0. For example the
default CH_TARGET_PEAK of 0x0933 is 2.300 stops above reference white, which is
4.92 x 203 = 1000 cd/m2. CH_KNEE_DEFAULT of 0xFC00 is one stop below SDR white.

Base-layer formats
~~~~~~~~~~~~~~~~~~

The base-layer recursion runs on 13-bit Q5.7 samples, 1/128 stop per step. Its
resolution is set by the range table, whose index must cover the largest loop
input, plus or minus (PHI_W + 2 PHI_M + 1) = 961, which is 7.5 stops (the next
section derives it). At 1/128 stop that index fits 11 bits, and the whole table is
2048 9-bit entries, exactly one DP16KD in its 2048 x 9 mode. A finer step would
halve the range the table can cover, and a coarser one would make the range weight
visibly stepped across its support.

Only the residual lives in the loop format. The signal itself stays at Q5.10 on its
way past the loop, through the two passes, the block mean, the vertical pass and the
stored words. A rounding of the base to 1/256 stop is multiplied by the tone slope,
which can reach 3, and would then take a third of a PQ code by itself.

Range table entries are phi(d) in signed 1/128 stop. They are 9 bits wide because
abs(phi) never exceeds PHI_M = 192, which is within plus or minus 255. A tone curve
entry is the boost in LOG16 units that a pixel gets at unit slope. The tone unit
multiplies it by the frame's slope before adding it to the base, so one uploaded curve
serves every frame peak. The 1024 entries fit one DP16KD in its 1024 x 18 mode. Both
tables are double-buffered and read by more than two ports a clock, and the
resources section counts their copies. Stored base samples are LOG16
words, one per SDRAM column.
