Resources and floorplan
-----------------------

Fixed coefficients, such as the colour matrices and luminance weights, are built as
shift-and-add networks in LUTs. DSP multipliers are kept for products of two
variables, and every such product is needed twice per clock, once for each pixel of
a pair. A block RAM (DP16KD) has two ports, so one copy of a table serves two reads
per clock. The counts below follow from the numerics document on those two rules.
The per-unit synthesis report is the judge, and a unit whose synthesized count
differs from this table is recorded here with the reason.

Multipliers
~~~~~~~~~~~

The synthesized column is the per-unit synthesis of the top with every unit in place,
from the run record "First pack with every unit in place".

.. list-table::
   :header-rows: 1

   * - Unit
     - Products of two variables
     - Derived, per channel
     - Synthesized, per channel
     - Requirement estimate
   * - Linearize
     - none, the matrix and weights are constants
     - 0
     - 0
     - 6
   * - Highlight statistics
     - knee threshold, once a frame
     - 1
     - 0
     - 1
   * - Base layer
     - none, the upsampling weights are constants
     - 0
     - 0
     - 4
   * - Tone expansion
     - curve times slope, gain times detail, three mantissa products, per pixel
     - 10
     - 10
     - 5
   * - Gamut expansion
     - two chroma limits, three chroma gains and three interpolations, per pixel
     - 16
     - 16
     - 9
   * - Channel
     -
     - 27
     - 26
     - 25
   * - Device, four channels
     -
     - 108 of 156 (69%)
     - 104 of 156 (67%)
     - 100 of 156 (64%)

The figures section explains the difference between the derived, synthesized and
estimated totals.

Block RAM
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Tables and buffers
     - Derived, per instance
     - Synthesized, per instance
     - Requirement estimate
   * - Host link
     - receive ring of 4096 words, transmit buffer
     - 5
     - 5
     - 8
   * - SDRAM controller
     - none, the row buffers belong to the base layer
     - 0
     - 0
     - 8
   * - Video input
     - FIFO of 1024 pairs of 40 bits
     - 3
     - 3
     - 2
   * - Linearize
     - BT.1886 table split into even and odd entries for interpolation, each in three
       copies (twelve reads a clock), log2 table
     - 7
     - 7
     - 4
   * - Highlight statistics
     - histogram bank per pixel of the pair, result copy for readback
     - 3
     - 3
     - 4
   * - Base layer
     - range table live and idle for each horizontal pass, with the vertical pass
       reading through a spare port (4), line store of pair sums and residuals (2),
       column state (1), row writer (1), row reader (2)
     - 10
     - 10
     - 10
   * - Tone expansion
     - curve live and idle halves, each in one copy per pixel and read at idx and
       idx + 1 (4), exp2 table (1)
     - 5
     - 5
     - 6
   * - Gamut expansion
     - reciprocal table in two copies, PQ and HLG tables split into even and odd entries
       in three copies (twelve reads a clock)
     - 8
     - 8
     - 6
   * - Output timing
     - none
     - 0
     - 0
     - 1
   * - Device
     -
     - 5 + 4 x 36 = 149 of 208 (72%)
     - 149 of 208 (72%)
     - 148 of 208 (71%)

The numerics document counts two block RAMs for the tone curve. Each half must give
four reads a clock (entries idx and idx + 1 for both pixels of a pair), and the idle
half must also take writes, so the RTL keeps two copies of each half, four in all. A
write uses port A of the idle copies, whose reads are not selected.

LUTs and flip-flops
~~~~~~~~~~~~~~~~~~~

LUTs are tracked against the requirement's estimates, which sum to 49,000 of 83,640
(59%), in the same per-unit report. The design does not fit the device yet.

The first flat netlist with every unit needed 74,590 LUT4 equivalents and 97,038
flip-flops, and packing needed 84,294 LUT sites (100.8%) and 96,738 flip-flop sites
(115.7%). After further changes in the colour and base units, the latest flat netlist
needs 76,081 LUT4 equivalents and 79,472 flip-flops, so the
flip-flops now fit, but packing still needs 86,925 LUT sites (103.9%). Both builds
are in the run record "First pack with every unit in place", and no seed has been
placed on either.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - LUTs
     - Estimate
     - Source
   * - Host link with the processing register file
     - 1
     - 4,608
     - 2,600
     - host-link README, yosys on the two modules alone
   * - SDRAM controller
     - 1
     - 1,673
     - 2,400
     - run record "Resources per unit, first synthesis with the host link and gamut in place"
   * - Video input
     - 4
     - 2,740
     - 3,600
     - as the SDRAM controller
   * - Linearize
     - 4
     - 15,798
     - 5,600
     - run record "First pack with every unit in place"
   * - Highlight statistics
     - 4
     - 5,012
     - 5,200
     - as the SDRAM controller
   * - Base layer
     - 4
     - 6,688
     - 10,400
     - as linearize
   * - Tone expansion
     - 4
     - 8,037
     - 7,600
     - as linearize
   * - Gamut expansion
     - 4
     - 31,655
     - 8,800
     - as linearize
   * - Output
     - 4
     - 2,128
     - 2,800
     - as the SDRAM controller

The host link is over its estimate mostly because the estimate left out the
processing domain's register file, which holds the upload state of four channels.
Linearize and gamut expansion are the units to reduce. Placed alone, out of context,
one channel's colour units need 16,992 LUT sites and 16,361 flip-flops after the
area work described in the colour units' timing record, about 68,000 LUT sites for
four channels against 27,200 estimated. Most of that follows from the arithmetic of
the numerics document, and the reductions that remain (products of Y' moved into
spare multipliers, coefficients with fewer signed digits, a cheaper BT.1886
interpolation) would change that document. Until the logic fits, every timing and
floorplan figure of this section is provisional, and the LUT budget is a known miss.

Site map
~~~~~~~~

The device has multipliers and block RAMs in a few full-width rows only. We read the
site map from nextpnr's own chip database for the LFE5U-85F (a pre-pack script that
lists every MULT18X18D and DP16KD bel), and it agrees with the tile types of the
Trellis tilegrid.

.. list-table::
   :header-rows: 1

   * - Row
     - Sites
     - Columns
   * - R10, R34, R58
     - 52 MULT18X18D each
     - 4 to 63 (28 sites) and 69 to 119 (24 sites), four to a group of nine columns
   * - R22, R46, R70, R82
     - 52 DP16KD each
     - 4 to 64 (28 sites) and 69 to 120 (24 sites), four to a group of nine columns

The upper half of the device (rows 0 to 47) therefore holds two multiplier rows and
two block RAM rows, and the lower half one multiplier row and two block RAM rows.
The lower half has 52 multiplier sites for two channels that need 52 with the
statistics products in LUTs, and 54 if they ever move to DSP blocks.

Regions
~~~~~~~

Each channel flows left to right, from its input bank to its output bank. Channels 0
and 1 sit in the upper half beside banks 7 and 2, channels 2 and 3 in the lower half
beside banks 6 and 3. The host link and the SDRAM controller run along the top edge,
next to banks 0 and 1, and the row buffers of all four channels sit beside the
controller, so the long wires are on the slow processing side of their crossings.

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - Columns
     - MULT sites
     - DP16KD sites
     - Holds
     - MULT needed
     - DP16KD needed
   * - Top
     - 1 to 9, plus R22
     - all, R22 at 4 to 13 and 96 to 120
     - 0
     - 17
     - host link, SDRAM controller, all twelve row buffers
     - 0
     - 17
   * - Channel 0
     - 10 to 28
     - all, R22 at 15 to 93
     - 52 (R10)
     - 35 (R22)
     - channel 0 without its row buffers
     - 26
     - 33
   * - Channel 1
     - 29 to 52
     - all
     - 52 (R34)
     - 52 (R46)
     - channel 1 without its row buffers
     - 26
     - 33
   * - Channel 2
     - 53 to 76
     - all, R58 at 4 to 59
     - 26 (R58)
     - 52 (R70)
     - channel 2 without its row buffers, tone and gamut RAMs of channel 3
     - 26
     - 46
   * - Channel 3
     - 59 to 94
     - R58 at 62 to 119, rows 77 to 94 elsewhere
     - 26 (R58)
     - 52 (R82)
     - channel 3 without its row buffers, tone and gamut RAMs
     - 26
     - 20

Channel 3's tone and gamut need 26 multipliers, which takes the right part of R58,
so those two units are placed up against channel 2, and their 13 block RAMs come from
R70 next to them. R58 is then full, with no spare site. Any multiplier that synthesis
adds in the lower channels, such as a statistics product moved to a DSP block, goes to
R34, which has 26 spare sites. Such a unit computes one product a frame with registers
at both ends, so the distance costs nothing.

The flow places the regions and the per-region counts are compared with the routed
utilization in each full-size run record.
