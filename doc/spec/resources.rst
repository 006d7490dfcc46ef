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

The synthesized column is the per-unit synthesis of the top at commit 2a251ec
(`make -C flow units`), which has the same multipliers as the first full-size run. Gamut expansion builds its ten fixed
Y'CbCr products of a pair in multipliers there, to save LUTs, so it has 26 where the
numerics derive 16.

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
     - 26
     - 9
   * - Channel
     -
     - 27
     - 36
     - 25
   * - Device, four channels
     -
     - 108 of 156 (69%)
     - 144 of 156 (92%)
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
     - Cr and Cb matrix terms (2 each, 35 and 34 bits wide), BT.1886 steps in three
       copies (six reads a clock, 35 bits wide, 2 each), log2 table
     - 11
     - 11
     - 4
   * - Highlight statistics
     - histogram bank per pixel of the pair, result copy for readback
     - 3
     - 3
     - 4
   * - Base layer
     - horizontal fine and coarse tables, both halves, shared by the two passes on
       ports A and B (1 + 3), the vertical pass's fine range table, both halves in one
       4096 x 12 memory (3), line store of pair sums and 12-bit residuals (2), column
       state (1), row writer (1), row reader (2)
     - 13
     - 13
     - 13
   * - Tone expansion
     - curve live and idle halves, each in one copy per pixel and read at idx and
       idx + 1 (4), exp2 table (1), roll-off table (1)
     - 6
     - 6
     - 6
   * - Gamut expansion
     - reciprocal table in two copies, PQ and HLG entries with their rise in three
       copies (six reads a clock, 2048 words of 26 bits, 3 each)
     - 11
     - 11
     - 6
   * - Linear RGB line
     - 45 clocks of both pixels' RGB, 90 bits wide
     - 3
     - 3
     -
   * - Output timing
     - none
     - 0
     - 0
     - 1
   * - Device
     -
     - 5 + 4 x 50 = 205 of 208 (99%)
     - 205 of 208 (99%)
     - 148 of 208 (71%)

The numerics document counts two block RAMs for the tone curve. Each half must give
four reads a clock (entries idx and idx + 1 for both pixels of a pair), and the idle
half must also take writes, so the RTL keeps two copies of each half, four in all. A
write uses port A of the idle copies, whose reads are not selected.

LUTs and flip-flops
~~~~~~~~~~~~~~~~~~~

LUTs are compared with the requirement's estimates, which sum to 49,000 of 83,640 (59%),
in the same per-unit report. The estimates are not closure targets, and the design is
above them. At the release commit 3af721b the flat netlist places in 63,178 of 83,640
LUT sites (76%) with 59,545 flip-flops (71%), after the flow's carry-chain pass (see the
flow's README), which takes the packer's feed cells out. The first flat netlist with
every unit had needed 84,294 LUT sites (100.8%) and 96,738 flip-flop sites (115.7%).
Delay lines in LUT RAM rings, product trees, gamut's Y'CbCr products in multipliers,
derived tables that hold a BT.1886 or transfer entry with its step, and one normalizing
shift per quotient brought it down. The per-unit synthesis keeps every instance as its
own module, so its totals are a few percent above the flat ones, and it counts a CCU2C
as two LUTs before the carry-chain pass. The table is ``make -C flow units`` at 3af721b.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - LUTs
     - Estimate
     - Flip-flops
   * - Host link
     - 1
     - 2,881
     - 2,600
     - 2,795
   * - SDRAM controller
     - 1
     - 1,591
     - 2,400
     - 1,101
   * - Video input
     - 4
     - 2,876
     - 3,600
     - 2,868
   * - Linearize
     - 4
     - 11,022
     - 5,600
     - 11,308
   * - Highlight statistics
     - 4
     - 4,256
     - 5,200
     - 2,840
   * - Base layer
     - 4
     - 7,212
     - 10,400
     - 5,852
   * - Tone expansion
     - 4
     - 7,591
     - 7,600
     - 8,084
   * - Gamut expansion
     - 4
     - 20,783
     - 8,800
     - 24,792
   * - Output
     - 4
     - 2,476
     - 2,800
     - 1,008
   * - Other logic, with the processing register file
     -
     - 1,895
     -
     - 1,728
   * - Total
     -
     - 62,583
     - 49,000
     - 62,376

The host link is 281 LUTs (11%) over its estimate. The processing register file, which
holds the upload state of four channels, is counted under other logic. Linearize and gamut expansion remain at about 2.0 and 2.4 times their estimates. What
is left there follows from the arithmetic of the numerics document (the float
alignment, normalization and chroma limits), so a further cut would need a change of
that document and the model together. Since the estimates are not targets and the
design fitted and met its clocks, the numerics stayed as they were until the routing
headroom of release 1.1 ran out (section Headroom levers).

Output peak and roll-off
~~~~~~~~~~~~~~~~~~~~~~~~

The roll-off was budgeted before its design at one block RAM and no multiplier per
channel, and about 600 to 900 LUTs per channel for the tone and gamut changes together,
which would put the device near 80% of its LUT sites. Block RAMs and multipliers came in
on budget: tone has one DP16KD more (the tanh and atanh table, 6 per channel), and the
device has 181 of 208 DP16KD and still 144 of 156 MULT18X18D. In LUT sites of the units
alone (`rtl/color/tests/area.py`), tone grew by 818 and gamut by 75, 893 a channel, at
the top of the budget. The per-unit synthesis of the top (`make -C flow units`, RTL of
ebe8df6) gives the following against the release.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUTs, release 1.0 (3af721b)
     - LUTs, ebe8df6
   * - Tone expansion (4)
     - 7,591
     - 10,864
   * - Gamut expansion (4)
     - 20,783
     - 21,085
   * - SDRAM controller
     - 1,591
     - 1,461
   * - Highlight statistics (4)
     - 4,256
     - 4,283
   * - Other logic, with the processing register file
     - 1,895
     - 2,227
   * - Total of the units
     - 62,583
     - 66,304
   * - Flat netlist
     - 61,172
     - 65,035

Placed, the flat netlist of ebe8df6 takes 67,351 of 83,640 LUT sites (81%) and 61,066
flip-flops (73%) on seed 2 of the first full-size run of that RTL, against 63,178 (76%)
at the release. The SDRAM controller shrank with its command timers as shift registers.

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
The lower half has 52 multiplier sites for two channels, which needed 52 before gamut's
Y'CbCr products moved into multipliers and need 72 now.

Regions
~~~~~~~

Each channel is a horizontal band that reaches from its input pins on the left edge to
its output pins on the right, in channel order from the top. The host link and the SDRAM
controller share a band along the top edge, under their pins in banks 0 and 1.
``flow/regions.csv`` gives every region as rectangles in nextpnr's tile coordinates, one
row per region and kind of site: ``logic`` for LUTs, flip-flops and LUT RAM, ``ram`` for
DP16KD, ``mult`` for MULT18X18D and ``fifo`` for the DP16KD of one video input FIFO.
Each input FIFO has a region of its own at the three leftmost block RAM sites of its
channel's rows, beside its data pins on the left edge, and the channel's ``ram`` region
leaves those sites out. A slice row holds 984 LUT sites (123 tiles of eight),
and rows 10, 22, 34, 46, 58, 70 and 82 hold only multipliers or block RAMs, so a band's
LUT sites are 984 times its slice rows.

.. list-table::
   :header-rows: 1

   * - Region
     - Logic rows
     - DP16KD sites
     - MULT18X18D sites
     - LUT sites
     - Holds
   * - Top
     - 0 to 9
     - 5 (R22 at 4 to 13)
     - none
     - 7,872
     - host link, SDRAM controller
   * - Channel 0
     - 11 to 30
     - 47 (R22 at 22 to 120, R46 at 116 to 120), input FIFO 3 (R22 at 15 to 19)
     - 48 (R10 at 4 to 110)
     - 18,696
     - channel 0
   * - Channel 1
     - 31 to 52
     - 47 (R46 at 10 to 114, R70 at 4), input FIFO 3 (R46 at 4 to 8)
     - 36 (R34 at 4 to 74, R10 at 114 to 119)
     - 19,680
     - channel 1
   * - Channel 2
     - 53 to 73, and row 74 at 0 to 63
     - 48 (R70 at 13 to 120), input FIFO 3 (R70 at 6 to 10)
     - 36 (R34 at 78 to 119, R58 at 4 to 36)
     - 19,192
     - channel 2
   * - Channel 3
     - row 74 at 64 to 126, and 75 to 95
     - 49 (R82 at 10 to 120), input FIFO 3 (R82 at 4 to 8)
     - 36 (R58 at 40 to 119)
     - 18,200
     - channel 3

``flow/floorplan.py`` is a nextpnr ``--pre-place`` script. It builds one nextpnr region
for every region and kind from exactly the sites listed, and constrains every LUT,
flip-flop, LUT RAM, block RAM and multiplier cell whose name starts with ``host.``,
``sdram.`` or ``channel[n].``. A block RAM under ``channel[n].path.video_in.fifo.`` goes
to the channel's ``fifo`` region instead, and a ``fifo`` region that receives no cell
stops the run, because a renamed FIFO would otherwise be left to the placer unnoticed. The reset synchronizers, the reference timing, the
processing register file and raster, the I/O cells, the PLLs and the global buffers are
left to the placer. The logic bands were moved at ebe8df6, when the roll-off made
channels 0 and 1 too full for their release 1.0 bands at the 85% limit below, and row 74
is split between channels 2 and 3. With the vertical pass's fine range table and the RGB
line each channel holds 50 DP16KD, three more than channel 0's part of R22, so channel
0 takes the last three sites of R46 and channel 1 the first of R70. Row 53 moved from channel 1 to channel 2 with the
RGB line of the section Headroom levers, which gives the reason. A carry chain, a LUT with the flip-flop on its DI input, and a LUT
RAM with its write port are each placed as one cluster. We therefore join cells along
the FCI, DI, WD and WAD inputs and give the whole cluster the region of most of its
cells, because a cluster split across two regions can never be legalised. On run G's
netlist that puts 1,180 cells in the region of their cluster rather than of their own name.

Before it constrains anything, the script counts every region's cells against its sites
and stops nextpnr when a region has fewer sites than cells of some type, or when its
LUTs or flip-flops would fill more than 85%. Run with ``--run`` instead of
``--pre-place``, it packs the design, prints the counts and places nothing, which takes
about 40 seconds. On the netlist of e491ffd (run G) the counts are:

.. list-table::
   :header-rows: 1

   * - Region
     - LUTs
     - Flip-flops
     - DP16KD
     - MULT18X18D
   * - Top
     - 3,594 (45.7%)
     - 2,903 (36.9%)
     - 5 of 5
     - 0
   * - Channel 0
     - 14,393 (81.3%)
     - 13,688 (77.3%)
     - 43 of 47
     - 36 of 48
   * - Channel 1
     - 15,186 (81.2%)
     - 14,022 (75.0%)
     - 43 of 52
     - 36 of 36
   * - Channel 2
     - 14,412 (77.1%)
     - 13,688 (73.2%)
     - 43 of 52
     - 36 of 36
   * - Channel 3
     - 14,464 (70.0%)
     - 13,785 (66.7%)
     - 43 of 52
     - 36 of 36

1,984 LUT, flip-flop and LUT RAM cells are left free.

Multipliers
^^^^^^^^^^^

There are three multiplier rows for four channels, and a channel needs 36. R34 and R58
together hold 104 sites, and channels 1 to 3 need 108, so at least four multipliers of
a lower channel must sit in R10 whatever the bands are. We move each channel's share up
by one row instead of sending one channel's whole gamut far away. Channel 3 takes 36
sites at the right of R58, near its output pins, and channel 2 takes the other 16 and
the 20 at the right of R34. Channel 1 keeps the 32 left in R34 and takes four at the
right end of R10, and channel 0 keeps the other 48. The longest distance from a
multiplier to its own band is then 17 rows (channel 2 in R34) and 21 rows (channel 1's
four in R10). Every multiplier is in the processing domain, with its 13.47 ns period.

Block RAMs
^^^^^^^^^^

A channel needs 43 block RAMs. The earlier plan put the host link's five and all twelve
base-layer row buffers in R22 beside the controller, which leaves 35 for channel 0. That
plan dates from before linearize grew to 11 block RAMs, and channel 0 now needs 40 without
its row buffers. Each channel therefore keeps its row buffers in its own band, and only
the host link's five block RAMs come to R22 (columns 4 to 13, under the USB pins). The
SDRAM side of each row buffer now faces a long route to the controller, at sdram_clk.

Legalisation with regions
^^^^^^^^^^^^^^^^^^^^^^^^^

A region must hold a site of every type its cells need. In nextpnr's source, the static
placer's strict legaliser searches outward from each cell's unconstrained position and
has no limit per cell, so a cell with no site in its region is never placed and the
placer runs on without an error. An earlier trial with two regions beside the top
pins (host link and SDRAM controller) did not finish legalisation, and its script was not
kept. Any such region that stops above row 22 has no DP16KD for the host link's five block
RAMs, which fits what was seen. ``flow/tests/regions_no_host_ram.csv`` is our table with
that fault, and the script refuses it with ``ERROR top needs 5 DP16KD and has 0 sites``.

In the same source, the heap placer's legaliser limits a region cell's search window to
half its region's size around the position that spreading gave it, so a cell that
spreading leaves more than half a band away from its band is never placed. nextpnr 0.11.1 with the
heap placer stops after 10,001 attempts on one cell
(a channel 2 flip-flop with this table, on seeds 2 and 4).

Placement with the regions
^^^^^^^^^^^^^^^^^^^^^^^^^^

We placed the netlist of e491ffd (run G) with the flow's nextpnr command (nextpnr 0.11.1,
two threads) and ``--pre-place flow/floorplan.py``, choosing which kinds of region to
apply with ``FLOORPLAN_KINDS``. The static placer spreads the cells analytically and
legalises block RAMs and multipliers once their overlap is under 15%, then the logic
once its overlap is under 10%. Run G's own seeds, without regions, went from 28% to
under 10% logic overlap within 100 iterations of legalising their block RAMs.

.. list-table::
   :header-rows: 1

   * - Regions applied
     - Placer, seed
     - Outcome
   * - all
     - heap, 2 and 4
     - stopped by nextpnr after 10,001 attempts on one flip-flop, about 11 minutes in
   * - all
     - static, 2 and 4
     - block RAMs and multipliers legalised into their regions, then the logic overlap
       stayed between 20% and 21.5% for 133 and 245 iterations while the wirelength
       rose from 0.66 to 1.05 million (seed 2) and from 0.70 to 1.37 million (seed 4),
       stopped
   * - logic
     - static, 2 and 4
     - the same, 20.3% and 20.5% after about 150 iterations, stopped
   * - block RAMs and multipliers
     - static, 4
     - multiplier overlap stayed near 19% for 200 iterations, stopped
   * - block RAMs and multipliers
     - static, 2
     - legalised after 13 minutes and placed after 1,223 s of SA refinement
       (wirelength 612,345). At SA iteration 20 the wirelength was 613,746 and the
       timing cost 2,705, against 704,286 and 1,867 for run G seed 2
   * - block RAMs
     - static, 4
     - legalised after 11 minutes and placed after 682 s of SA refinement. At SA
       iteration 10 the wirelength was 662,587 and the timing cost 4,524, against 734,500
       and 2,509 for run G seed 4. Estimates after placement were 54.3 MHz for proc_clk,
       99.8 for sdram_clk and 85.8 for vout_clk, against 65.4, 96.0 and 104.1 for run F
       seed 4

With regions, the static placer's first step already differs from the run without them
(a step length of 1.66 against 1.24 at iteration 0), so nextpnr 0.11.1 uses the regions
during its analytic phase too. We think the bands hold their cells while the density
field pushes them across the band edges, so cells pile up along the edges and the logic
overlap never reaches 10%. A multiplier region filled to 100% behaves the same way on
some seeds.

After placement, nextpnr estimated proc_clk at 56.3 MHz, sdram_clk at 85.8 MHz and vout_clk
at 102.7 MHz for seed 2 with block RAM and multiplier regions, and vin0_clk and vin3_clk
failed at 122.2 and 114.5 MHz. Run G's seeds were stopped before that point, and run F
seed 2 (the older netlist of 3c93636) had estimates of 65.1, 99.7 and 88.1 MHz for the
first three.

So the regions do not help. Logic regions cannot be placed by either placer, and
anchoring only the block RAMs and multipliers gives about 10% less wire but a worse
timing cost than the same seed without regions. The routed comparison below confirms
this, and the run without regions stays the flow's default. The wirelength and
timing cost are nextpnr's own placer figures, and run G's seeds were stopped during
SA refinement, so they are compared at the same SA iteration.

Routed with block RAM and multiplier regions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We routed seeds 1 and 2 of the release netlist with ``FLOORPLAN=1
FLOORPLAN_KINDS=ram,mult`` and compared them with the same seeds of the release run,
which has no regions. The netlist was synthesized at 1b74a26, whose RTL differs from
the release commit only in a width cast, and it is identical to the release netlist
apart from the source paths in its attributes.

.. list-table::
   :header-rows: 1

   * - Seed
     - Regions
     - proc_clk (MHz)
     - sdram_clk (MHz)
     - vout_clk (MHz)
     - Placer wirelength
     - Router time
   * - 1
     - none
     - 82.85
     - 160.82
     - 171.94
     - 716,305
     - 790 s
   * - 1
     - block RAM and multiplier
     - 74.85
     - 159.34
     - 200.12
     - 647,378
     - 1,356 s
   * - 2
     - none
     - 80.81
     - 171.97
     - 169.43
     - 704,229
     - 876 s
   * - 2
     - block RAM and multiplier
     - 72.34 (misses 74.25)
     - 147.54
     - 184.88
     - 627,847
     - 881 s

Every other clock, hold and crossing passes on all four. The runs with and without
regions were made at different times beside other work, so their router times compare
poorly. The regions save about 10% of the wire and cost proc_clk 8 MHz on both seeds. On
seed 2 the proc_clk path starts at a luminance gain flip-flop of channel 1's gamut
expansion at tile (109,35), runs through the operand adder beside it, crosses 5.0 ns of
routing to a multiplier at (27,34) in channel 1's share of R34, and returns 3.3 ns to
the product register at (82,33). The region holds the multiplier at the left, while the
placer pulls channel 1's gamut logic to the right towards its output pins. A region that
moves the multiplier does not move the logic around it, and logic regions cannot be
legalised. The released run is therefore placed without regions.

Headroom levers
~~~~~~~~~~~~~~~

Release 1.1 places in 67,351 of 83,640 LUT sites (81%). Release 1.0 placed in 63,178
(76%) and routed on every seed, so the next release aims at 63,178 or fewer, that is
4,173 fewer than release 1.1, with no function cut. The router's demand is highest along
R58, the only multiplier row of the lower half. The device uses 144 multipliers against
104 sites in R10 and R34, so at least 40 sit in R58, and channels 2 and 3, which need 72,
reach across the device for at least 20 of theirs. In the routed seed 2 of the release
1.1 run (``make release`` at 592ae60) R58 is full, with 1, 11, 16 and 24 multipliers of
channels 0 to 3, R34 holds 47 and R10 holds 45, so channels 2 and 3 have 32 multipliers
in the upper half. We counted each lever below in LUT sites and in R58 use before
building it.

Method
^^^^^^

The LUT sites of the whole design are the TRELLIS_COMB count of ``make -C flow pack``.
A TRELLIS_DPR16X4 packs into six of them, four LUTs in RAM mode and two in the slice
that holds its write port, plus one TRELLIS_RAMW. The unit counts below use the weights
of ``rtl/color/tests/area.py`` (four per DPR16X4), so they understate a LUT RAM by two
sites per DPR16X4.

Where the LUT sites of linearize and gamut expansion go was found from each unit alone,
synthesized flat by ``rtl/color/tests/area.tcl`` at b9b28b2. Every LUT and carry cell
was given to the flip-flops, block RAM ports and multiplier inputs that it feeds within
its own clock, split evenly where it feeds several, and the registers were grouped by
the block of the source they come from. A numerics lever was counted on a local edit
of the unit at b9b28b2, synthesized alone by the same script. None of these edits is in
the tree. Its effect on accuracy was taken from a copy of the model with the same
change, run with ``make -C model report`` (the reduced-raster case list) and ``make -C
model report-full``, against the unchanged reference. The nets were read from the
routed seed 2 of the release 1.1 run, with the row of every sink.

Where the arithmetic goes
^^^^^^^^^^^^^^^^^^^^^^^^^

Alone, linearize takes 2,654 LUT sites and gamut expansion 5,166, 1.9 and 2.3 times the
estimates of 1,400 and 2,200 (2.0 and 2.4 in the per-unit report of the whole design).
The figures are per channel, both pixels of a pair together.

.. list-table::
   :header-rows: 1

   * - Gamut expansion block
     - LUT sites
     - Flip-flops
   * - BT.709 to BT.2020 matrix, three digit trees a pixel on 16-bit aligned mantissas
     - 1,206
     - 1,496
   * - Chroma-limit quotients: operands, divisor and numerator normalization, rounding
     - 740
     - 634
   * - Expansion along the line through luminance, rounding and clamp
     - 506
     - 494
   * - Y'CbCr sums of the multiplier products, chroma differences, code clamps
     - 501
     - 605
   * - Normalization of each component for the encode
     - 444
     - 128
   * - Component extremes (224) and ceiling aligned to the pixel exponent (210)
     - 434
     - 208
   * - BT.2020 luminance
     - 406
     - 596
   * - Alignment to the largest exponent
     - 358
     - 206
   * - Delay lines and raster flags
     - 235
     - 319
   * - Encode interpolation, the add after the multiplier
     - 168
     - 480
   * - Limited gain and encode index
     - 158
     - 370

.. list-table::
   :header-rows: 1

   * - Linearize block
     - LUT sites
     - Flip-flops
   * - BT.1886 interpolation, step times the 4-bit fraction by shift and add
     - 660
     - 876
   * - Normalization and LF15 rounding after the interpolation
     - 533
     - 210
   * - Luminance weights, one digit tree a pixel
     - 404
     - 553
   * - Alignment for the luminance
     - 364
     - 206
   * - Matrix sums and table position
     - 316
     - 476
   * - Luminance normalization and rounding
     - 220
     - 95
   * - Delay lines, raster flags, log table and bus
     - 157
     - 150

Most of both units is word width. At b9b28b2 every aligned mantissa carried five guard
bits below its hidden one and ten mantissa bits, so the gamut matrix, luminance, limits
and expansion all worked on 16 to 21 bits, and the BT.1886 mix weighted a 15-bit step
by a 4-bit fraction.

Numerics
^^^^^^^^

Each change keeps the reference algorithm (BT.709 to BT.2020 matrix, constant-hue
chroma expansion, PQ and HLG encode, BT.1886 inverse) and changes only a width or a
rounding. The base for the model columns is the unchanged model, whose lowest case is
99.569% (``ro_skin_hlg4000``) on the reduced rasters and 99.457% (the same case) at
full size. No lever changes a multiplier or a block RAM.

.. list-table::
   :header-rows: 1

   * - Lever
     - Unit alone, LUT sites
     - Saved a channel
     - Model lines that change
     - Lowest case, reduced and full size
   * - G1. Gamut mantissas aligned with two guard bits instead of five, so the matrix,
       luminance, extremes, ceiling, quotient operands, expansion and encode
       normalization are three bits narrower (the quotient operand ring loses 8
       DPR16X4)
     - 5,166 to 4,598
     - 568
     - ``aligned`` for gamut only (shift of 2), ``peak_mantissa`` (shift of 2), the
       three bounds at 2^18 become 2^15, binade offset 14 becomes 11
     - 99.579%, 99.475%
   * - G2. Encode interpolation truncated instead of rounded
     - 5,123
     - 43
     - the ``encoded[c]`` line of ``gamut_encode`` without the 128
     - with G3: 99.565%, 99.419%
   * - G3. Y'CbCr products truncated to multiples of 2^16 before their sums
     - 5,045
     - 121
     - ``output_sums``
     - with G2, as above
   * - G1, G2 and G3 together
     - 4,364
     - 802
     -
     -
   * - L1. BT.1886 position to 1/8 code, 3-bit fraction
     - 2,654 to 2,419
     - 235
     - ``linearize``: position rounded at 9 bits and clamped at 8,184, index and
       fraction, weights out of 8, exponent offset 17
     - 99.532%, 99.457%
   * - L2. BT.1886 position to 1/4 code
     - 2,302
     - 352
     - as L1 at 10 bits
     - 99.624%, 99.295% (``hue_chart_full``)
   * - L3. Luminance mantissas aligned with two guard bits
     - 2,561
     - 93
     - ``luminance``: ``aligned`` with a shift of 2, exponent offset 26
     - 99.569%, 99.457%
   * - L4. LF15 mantissa truncated after the BT.1886 mix
     - 2,492
     - 162
     - ``normalize_to_lf15`` in ``linearize`` replaced by a truncating form
     - 99.552%, 99.256%
   * - L1 and L3 together
     - 2,320
     - 334
     -
     -
   * - L5. Mix normalized over two positions, the lower neighbour held at half the
       upper
     - 2,490
     - 164
     - ``low_aligned`` in ``linearize``
     - 99.569% lowest, but the dark-edge cases fall to 99.740% with errors of up to
       6 codes, because the interval above black spans more than one binade

Together, G1, L1 and L3 save 902 LUT sites a channel, 3,608 for the device. The model
with all three keeps 99.556% on the reduced rasters (worst error 2 codes, 832 pixels
outside one code against 1,286) and 99.492% at full size. G2 and G3 add 164 a channel
but cost 0.04 points on the full-size HLG skin case. L2 and L4 save more in linearize
but take about 0.3 points from the full-size hue chart, and L4 0.2 from the HLG skin
case, margin that the register-corner cases will need. With two guard bits a component
d binades below the largest keeps min(11, 13 - d) of its 11 bits after alignment, so
only components more than two binades down lose any. These figures are for the reset
register values only, and the register-corner cases are not in them.

Gamut's Y'CbCr products
^^^^^^^^^^^^^^^^^^^^^^^

Gamut builds its ten fixed Y'CbCr products of a pair (three luma products for each
pixel, four chroma products on the pair sums) in multipliers. We built them as digit
trees (``const_mult``) instead, at the same widths, in prototypes whose latency was not
matched to the unit's:

.. list-table::
   :header-rows: 1

   * - Home
     - Gamut alone, LUT sites
     - Flip-flops
     - MULT18X18D a channel
     - Device multipliers
     - Lower half needs, R58 has 52
   * - Multipliers, as now
     - 5,166
     - 5,863
     - 36
     - 144
     - 72, at least 20 in the upper half
   * - Chroma products in LUTs
     - 5,436 (+270)
     - 6,259
     - 32
     - 128
     - 64, at least 12 in the upper half
   * - All ten in LUTs
     - 5,891 (+725)
     - 6,591
     - 26
     - 104
     - 52, none in the upper half

Moving all ten costs 2,900 LUT sites for the device and lets channels 2 and 3 take
exactly R58, so no multiplier net has to cross the device. Moving the chroma products
alone costs 1,080 and leaves 12 of the lower channels' multipliers in the upper half.
Either only pays after a numerics lever of at least that size, so we keep the products
in multipliers until routed runs show how much R58 weighs against the fill.

Delay lines in block RAM
^^^^^^^^^^^^^^^^^^^^^^^^

A DP16KD used as a 512 x 36 delay line replaces nine DPR16X4 of a 16-entry ring, 54
LUT sites. The device has 27 block RAMs free, and the finer range table of the base
layer will take about 12, so 15 are counted as free. Flip-flop delay lines are not
counted, because moving them saves no LUT site. The LUT RAM lines of a channel, with
packed LUT sites:

.. list-table::
   :header-rows: 1

   * - Line
     - Width x depth
     - DPR16X4
     - LUT sites
     - DP16KD to move it
     - State
   * - Linear RGB in linearize, the base layer ring and tone's two rings
     - 90 x 11, 90 x 7, 90 x 27
     - 23, 23, 46
     - 552
     - 3, as one 90 x 45 line
     - built
   * - Gamut quotient operands, per pixel
     - 2 x 89 x 6
     - 46
     - 276
     - 5
     - open
   * - Tone level and luma wait, per pixel
     - 2 x 32 x 16
     - 16
     - 96
     - 2
     - open
   * - Tone curve and detail waits, per pixel
     - 2 x 18 x 9, 2 x 17 x 15
     - 20
     - 120
     - 2, with six flops ahead of the curve wait
     - open
   * - Base layer ring, log luminance
     - 32 x 7
     - 8
     - 48
     - 1
     - open
   * - Raster flags of linearize, tone, gamut and the output frame copy
     - 5 x 25, 5 x 29, 5 x 32, 1 x 31
     - 12
     - 72
     - cleared lines, none
     - open

The RGB line is the only one whose saving fits the budget on all four channels. The
three rings that carried the RGB across three units held one word for 45 clocks, so a
single line of three DP16KD beside the units replaces all 92 DPR16X4. The 3 block RAMs
left over cannot move a line on every channel, and the gamut line, the next best, would
need 20. The host link's transmit buffer (8 DPR16X4, 48 LUT sites) is read
asynchronously and would need a register stage in the bridge.

Nets that cross the device
^^^^^^^^^^^^^^^^^^^^^^^^^^

These levers change routing demand, not LUT sites. The largest nets by sinks and span
in the routed seed 2 of release 1.1, leaving out clocks and constants:

.. list-table::
   :header-rows: 1

   * - Net
     - Sinks
     - Rows spanned
     - Loads
     - Lever
     - State
   * - channel_rst[0] to [3]
     - 1,094 each
     - 73 to 91
     - all units of the channel, the base layer 403
     - a one-stage copy per unit inside the channel, largest 412 sinks
     - built
   * - host_rst
     - 1,494
     - 92
     - host link, the I2C block (48 sinks down to row 90), host halves of the crossings
     - copies for the I2C block and each crossing half
     - open
   * - proc_rst
     - 1,235
     - 81
     - per-channel registers of the processing register file, raster, crossing
     - a copy for each channel's registers
     - open
   * - Decoded channel index of the register file, two bits
     - 507 each
     - 52
     - write enables of the per-channel registers and the readback multiplexer
     - a registered select per channel, the readback pipelined
     - open
   * - Read addresses of the RGB rings (linearize, base layer, tone)
     - 92 to 159 each, 16 nets a channel
     - 35 to 55
     - every LUT of the ring
     - the 12 of linearize and tone gone with the RGB line, the base layer's 4 now
       reach 8 DPR16X4 instead of 31
     - built
   * - Read addresses of the gamut operand rings
     - 92 each, 8 nets a channel
     - 40
     - every LUT of the ring
     - the gamut line in block RAM
     - open
   * - proc_phase
     - 162
     - 41
     - 40 in each output unit
     - a copy per channel in the reference timing
     - open
   * - Raster frame flag from the processing raster
     - 146
     - 62
     - register file swaps, each channel's input, base layer and output
     - a copy per channel
     - open
   * - Frame flag into tone (bus bit 159)
     - 108
     - 30 to 78
     - tone's frame registers
     - none yet, the spread is the tone unit's own
     - open
   * - vin0_rst to vin3_rst
     - 306 each
     - 19 to 44
     - the input side of one video input unit
     - none needed
     -

The channel resets are the worst. Each copy sat at the top left of the die and reached
every unit of its channel, whose cells the placer spreads over most of the die's
height. With a copy per unit, the proc synchronizer drives 33 flops and no reset net of
a channel has more than 412 sinks, all in one unit (section Reset distribution of the
resets document).

What was built
^^^^^^^^^^^^^^

The tree on top of b9b28b2 moves the linear RGB into one block RAM line per channel
(``RGB_ON_BUS`` clear in linearize, the base layer and tone, ``u_rgb_wait`` in
``itm_channel``) and gives every unit of a channel its own reset copy. Both are bit
for bit. The colour and base-layer unit testbenches pass on their default setting, and
the top-level testbench, which compares the device setting with the model, passes its
CI set of 89 with the latency unchanged at 1,230 samples. ``make -C flow
floorplan-check`` then found channel 2 at 86.6% of its band (15,775 LUTs), because
yosys had named about 1,000 cells of the register file, statistics and tone after
channel 2's range select net, so row 53 moved from channel 1 to
channel 2 (section Regions), and the four bands now hold 78.9%, 75.2%, 82.2% and 82.8%
of their LUT sites.

.. list-table::
   :header-rows: 1

   * - ``make -C flow pack``
     - b9b28b2
     - This tree
   * - TRELLIS_COMB (LUT sites)
     - 67,351 (80.5%)
     - 64,977 (77.7%)
   * - TRELLIS_FF
     - 61,066
     - 60,010
   * - TRELLIS_RAMW
     - 784
     - 416
   * - DP16KD
     - 181
     - 193
   * - MULT18X18D
     - 144
     - 144

The 368 DPR16X4 that went account for 2,208 of the 2,374 LUT sites, and the ring
counters and address subtracts for the rest. The fill is still 1,799 LUT sites above
release 1.0's. G1, L1 and L3 would take it to about 61,400, below that point, once the
numerics change with the model.

The changed units were placed alone with ``make -C flow ooc``, the colour units at 99
MHz with the static placer as in their timing notes, the base layer with
``rtl/base/ooc.sdc`` and the heap placer. The device column adds ``-G RGB_ON_BUS=0`` to
the same synthesis, and the loop slack is ``rtl/base/tests/loop_slack.py`` on the
report. Every unit stays a third above its clock. Gamut expansion only shares the
changed ``color_delay`` and is the same as before.

.. list-table::
   :header-rows: 1

   * - Unit
     - Default parameters (MHz)
     - As built in the device (MHz)
   * - linearize
     - 166.8
     - 150.9
   * - tone
     - 122.3
     - 119.7
   * - gamut
     - 131.4
     - the same
   * - base_layer, processing clock
     - 119.6, loop slack +2.95 ns at 10.1 ns
     - 124.2, loop slack +2.93 ns at 10.1 ns
   * - base_layer, SDRAM clock, against 178.6
     - 197.0
     - 191.4

Numerics built
^^^^^^^^^^^^^^

G1, L1 and L3 are built on top of 81c68da, with the numerics document, the model, its
second implementation in Python, the RTL and the unit testbenches changed together.
Gamut and the luminance of linearize align with two guard bits, and the BT.1886 table
position is rounded to 1/8 code. The mix then weights the step by a 3-bit fraction, and
the chroma terms of the linearize matrix are stored rounded to 1/8 code. Linearize
keeps its block RAMs, because the Cr and Cb words only get narrower (35 and 34 bits),
and no latency changes.

Alone, by ``rtl/color/tests/area.tcl`` and ``area.py`` on the default parameters:

.. list-table::
   :header-rows: 1

   * - Unit
     - 81c68da, LUT sites
     - This change, LUT sites
     - Saved
     - Saved by the prototypes at b9b28b2
     - Flip-flops
   * - linearize
     - 2,654
     - 2,164
     - 490
     - 334
     - 2,727 to 2,555
   * - gamut
     - 5,166
     - 4,582
     - 584
     - 568
     - 5,863 to 5,227

Linearize saves 156 more than the prototypes of L1 and L3 together. With eighths as
weights a nonzero mix lies in [2^14, 2^18), a binade less than with sixteenths, so its
leading-one search covers four places instead of five, which took 131 LUT sites. The
other 25 come with the 3-bit fraction, sums one bit narrower and narrower chroma words,
where the prototype of L1 only cleared the lowest fraction bit. In gamut the
normalization before the encode lost its first shift stage, since a 15-bit value needs
at most 14 places, and the quotient operand ring lost 8 of its 50 DPR16X4.

The whole design, ``make -C flow pack`` (the same yosys and nextpnr 0.11.1 as CI):

.. list-table::
   :header-rows: 1

   * - ``make -C flow pack``
     - 81c68da
     - This change
   * - TRELLIS_COMB (LUT sites)
     - 64,977 (77.7%)
     - 60,674 (72.5%)
   * - TRELLIS_FF
     - 60,010
     - 56,778
   * - TRELLIS_RAMW
     - 416
     - 384
   * - DP16KD
     - 193
     - 193
   * - MULT18X18D
     - 144
     - 144

The device saves 4,303 LUT sites, about four times the 1,074 (4,296) of the units
alone, and sits 2,504 below release 1.0's 63,178, which leaves room for the base-layer
change that is still to come. ``make -C flow floorplan-check`` puts the four channel
bands at 76.3%, 69.0%, 73.5% and 75.8% of their LUT sites.

The model's accuracy against the unchanged reference, ``make -C model report``,
``report-full``, ``report-corners-reduced`` and ``report-corners`` at 81c68da and with
this change (``model/REPORT.md``, ``REPORT_FULL.md`` and ``REPORT_CORNERS.md``):

.. list-table::
   :header-rows: 1

   * - Case list
     - Lowest at 81c68da
     - Lowest with this change
   * - Reduced rasters, 42 cases
     - 99.653% (``chart_chroma``)
     - 99.674% (``ro_ramp_hlg``, unchanged)
   * - 1,920 x 1,080, 7 cases
     - 99.987% (``ro_sat_pq600_full``)
     - 99.987% (the same)
   * - Register corners, reduced, 74 cases
     - 99.432% (``hue_hlg.chroma_high``)
     - 99.767% (``hue_hlg.knee_max_mid``)
   * - Register corners, 1,920 x 1,080, 74 cases
     - 99.425% (``hue_hlg.chroma_high``)
     - 99.792% (``hue_hlg.knee_max_mid``)

Every case stays at 99% or better, so no lever was left out. On the reduced rasters 808
components lie outside one code against 1,120, and the worst error falls from 4 codes
(``ro_sat_pq600_chroma``) to 3 (``ro_cramps_hlg4000``). ``chart_chroma`` went from 384
components outside one code to none, and the two chroma-high corners rose by 0.4 to 0.5
points. The largest loss is ``ro_hue_pq4000``, with 32 components outside one code
where it had none (99.971%), and ``hue_hlg.knee_max_mid`` and ``ro_cramps_hlg4000`` lose
0.02 points each. The largest hue drift of the reduced report rose from 18.60 to 18.72
degrees (``ro_cramps_pq600``), and above the chroma floor of 0.025 from 6.52 to 6.57
degrees against the reference's 6.55.

Alone with ``make -C flow ooc`` at 99 MHz and the static placer, as in the colour
units' timing notes, linearize runs at 168.4 MHz on its default parameters and at 167.7
MHz as built in the device, from a copy of ``rtl/color/files.f`` that begins with
``-GRGB_ON_BUS=0`` (166.8 and 150.9 MHz at 81c68da). Gamut runs at 118.1 MHz against
131.4. Its longest path is the one of 81c68da, the luminance beside the limited gain
into the chroma multiplier, with 4.37 ns of logic and 4.10 ns of routing, so we put the
loss down to placement rather than to a longer stage. Both stay a third above the
processing clock.

Block RAM levers
~~~~~~~~~~~~~~~~

Release 1.2 uses 205 of the 208 DP16KD (host link 5, each channel 50), and the ramp fix
of the base layer keeps the base layer at 13 because both horizontal passes share one
set of loop tables. We aim to leave at least eight DP16KD free after that fix, counted
per floorplan region rather than for the device, because the upper half is full and the
input FIFOs of channels 0 and 1 need sites beside their pins. Each lever below was
counted before it was built. A DP16KD gives two reads a clock as 1024 x 18 or 2048 x 9,
so a table copied only for read ports can lose copies when it is read at twice the
processing clock. vout_clk is that clock, from the same PLL as proc_clk with the same
coarse phase, so each lever brings a related-clock crossing into its unit.

.. list-table::
   :header-rows: 1

   * - Lever
     - DP16KD a channel
     - LUT sites and flip-flops a channel
     - Timing
     - State
   * - T0. The base layer's horizontal loop tables, one fine (512 x 9) and one coarse
       (2048 x 10) table a half, shared by the two passes on ports A and B, with the
       idle half written by a copy engine in the causal pass's free clocks
     - 8 to 4 (one set a pass would need both halves of both tables twice)
     - the copy engine, about 400 LUT sites and 320 flip-flops (base layer alone 1,966
       to 2,372 TRELLIS_COMB)
     - no LUT level added to the loop, whose carry chain grows from 6 to 7 cells; loop
       arrival alone 7.05 to 7.22 ns on four seeds (``rtl/base/TIMING.md``)
     - built with the ramp fix
   * - T1. Gamut's PQ and HLG table (2048 x 26, 3 DP16KD a copy) in two copies, one
       read at vout_clk for R and G of both pixels, one at proc_clk for B
     - 9 to 6
     - an address select per port, the read order and 104 vout flip-flops that hold
       the words to the processing edge (the unit alone had 13 fewer TRELLIS_COMB and
       107 more TRELLIS_FF)
     - block RAM clock-to-output of 4.10 ns inside one vout period, proc to vout and
       back in one vout period
     - tried on the device and taken back
   * - T2. Linearize's BT.1886 steps (1024 x 35, 2 a copy) in two copies at vout_clk
     - 6 to 4
     - the same form on 10-bit addresses, about 145 vout flip-flops
     - as T1
     - open
   * - T3. Gamut's reciprocal table (1024 x 12) in one copy at vout_clk for both
       limits of both pixels
     - 2 to 1
     - two 10-bit address selects, about 50 vout flip-flops
     - as T1, in front of the quotient multipliers
     - open
   * - T4. Tone's curve halves in one copy each at vout_clk, both pixels at idx and
       idx + 1
     - 4 to 2
     - as T1, and the upload writes of the idle half moved onto the table clock
     - as T1, and a proc to vout crossing for the writes
     - open

No table is wider than its data by a whole DP16KD. Gamut's entries use 26 of 27 bits,
the BT.1886 and chroma words 34 or 35 of 36, the input FIFO 40 bits of 54 (two DP16KD
hold only 1024 x 36), and the 10-bit log2 and exp2 and the 12-bit reciprocal tables
have one DP16KD each already. The other tables held in copies are the statistics banks,
one per pixel, which read and write one bin each a clock, so a shared bank would need
forwarding between the pixels of a pair, and tone's curve (T4).

Any of these levers makes vout_clk drive block RAM clock pins. nextpnr 0.11.1 routes
such a clock only on globals 0 to 7, and proc_clk, sdram_clk, host_clk and the four vin
clocks take seven of them, so vout_clk takes the last one (global 7 in the T1 runs, with
sdram_shift_clk on 8). T2 to T4 need no further global, but no other clock or reset
could then go onto a global that reaches block RAM or fabric inputs.

Free DP16KD per region, counted as sites less cells of ``flow/regions.csv`` with the
levers taken in the order of the table. The tree holds release 1.2's 3.

.. list-table::
   :header-rows: 1

   * - Region
     - Sites
     - Release 1.2
     - T1
     - T1, T2
     - T1 to T3
     - T1 to T4
   * - Top
     - 5
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Channel 0
     - 50
     - 0
     - 3
     - 5
     - 6
     - 8
   * - Channel 1
     - 50
     - 0
     - 3
     - 5
     - 6
     - 8
   * - Channel 2
     - 51
     - 1
     - 4
     - 6
     - 7
     - 9
   * - Channel 3
     - 52
     - 2
     - 5
     - 7
     - 8
     - 10
   * - Device
     - 208
     - 3
     - 15
     - 23
     - 27
     - 35

T1 alone would reach the aim for the device with 15 free and give every channel region
three or more, at the least cost, so we built it first.

T1 on the device
^^^^^^^^^^^^^^^^

In the trial each port of the shared table took one pixel's R address on the vout edge
between two processing edges and its G address on the edge that coincides with the next
one, with the phase taken from a processing toggle inside the unit. Two vout registers
held the words up to the processing edge on which the unit took the table word before,
so no latency and no output changed. ``make -C rtl/color/tests`` passed (gamut 434,330
checks, 0 mismatches, and 104,643 mismatches with the read order swapped), and so did
the top-level testbench (``make -C tb test``, 98 of 98).

Gamut alone, with ``make -C flow ooc UNIT=gamut FILES=rtl/color/files.f
OOC_PLACER=static OOC_SEED=n`` and an SDC file of clk at 99 MHz and clk2x at 198 MHz,
against the unit of 52a619e on the same seeds at 99 MHz:

.. list-table::
   :header-rows: 1

   * - Seed
     - proc_clk, 52a619e (MHz)
     - proc_clk, T1 (MHz)
     - vout_clk, T1 (MHz)
   * - 1
     - 135.65
     - 124.50
     - 191.50
   * - 2
     - 135.23
     - 129.03
     - 193.27
   * - 3
     - 132.40
     - 136.95
     - 197.24
   * - 4
     - 123.85
     - 129.43
     - 193.24

vout_clk missed its aim of 198 MHz on every seed, on the path from the shared table's
output to its first vout register, of which the block RAM's clock-to-output is 4.10 to
4.26 ns. The paths between the clocks took at most 3.43 ns.

The whole device (``make -C flow pnr``, seeds 2 and 4 side by side, with the input FIFO
regions below) placed 193 DP16KD, and router1 took 953 and 1,280 s. Both seeds failed,
where release 1.2 had vout_clk at 166.33 and 162.18 MHz on the same seeds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 2
     - Seed 4
   * - vout_clk (MHz, 148.5)
     - **142.01**
     - **137.59**
   * - proc_clk (MHz, 74.25)
     - 91.40
     - 90.26
   * - vin0_clk to vin3_clk (MHz, 148.5)
     - 190.95, 186.36, 213.77, 219.35
     - 174.67, 177.90, 172.00, 177.56
   * - Recursion loop slack (ns)
     - +3.426
     - +3.575
   * - Hold, vout to proc (ns)
     - **-0.034**
     - **-0.034**
   * - Global clock buffers routed
     - 9 of 9
     - 9 of 9

The vout_clk paths run from the shared table of channel 1 (seed 2) and channel 3
(seed 4) to its first vout register, with 4.10 ns in the block RAM and 2.94 and 3.17 ns of
routing, from tile (75,70) to (69,21) and from (109,70) to (54,57), because the placer
put the block RAM far from the logic around it. The hold failures are the vout registers straight into gamut's proc
registers (``entry`` and ``rise``), 0.698 ns of arrival against 0.5 ns of assumed skew
and 0.232 ns of hold. We took T1 back.

Two changes would answer both causes, and neither was built. The DP16KD output register
(0.70 ns clock-to-output) leaves almost the whole vout period for routing, but yosys
0.69 maps every inferred block RAM without it, so the table would be a primitive with
its initial values written by a generator. The word that still needs a vout register
then needs a hold margin of its own, from logic in front of the proc register or a
credit in ``timing_check.py`` like the serializer's ``phase_enabled`` row, since that
register changes only on the vout edge between processing edges.

Input FIFO regions
^^^^^^^^^^^^^^^^^^

With the RTL of 52a619e, ``make pack`` at the top passes, and ``make -C flow
floorplan-check`` gives 47 of 47, 47 of 47, 47 of 48 and 47 of 49 DP16KD in the channel
regions, 3 of 3 in each FIFO region and 5 of 5 in the top region. It refuses
``flow/tests/regions_short_fifo.csv``, which gives channel 0's FIFO two sites (``ERROR
channel0_fifo needs 3 DP16KD and has 2 sites``), and ``flow/tests/regions_unknown_fifo.csv``,
whose last FIFO region no FIFO matches. ``make -C flow -j2 seed-2 seed-4`` on that netlist
with the FIFO regions:

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 2, release 1.2
     - Seed 2, FIFO regions
     - Seed 4, release 1.2
     - Seed 4, FIFO regions
   * - vin0_clk to vin3_clk (MHz)
     - 190.59, 219.97, 211.69, 204.42
     - 206.27, 187.13, 229.41, 217.20
     - 156.62, 214.04, 177.18, **146.91**
     - 182.55, 195.62, 207.13, 177.59
   * - proc_clk, vout_clk (MHz)
     - 94.83, 166.33
     - 93.32, 167.81
     - 85.19, 162.18
     - 86.51, 172.12
   * - Recursion loop slack (ns)
     - +4.138
     - +2.953
     - +2.403
     - +1.633
   * - Hold bound (ns)
     - +0.027
     - +0.107
     - +0.027
     - +0.027
   * - Router1 (s)
     - 941
     - 1,533
     - 1,560
     - 2,070

Both seeds meet every clock and hold with 27 of 27 crossings bounded. nextpnr 0.11.1 does
not hold every FIFO block RAM inside its region, though. On seed 2 four of the twelve
are outside (channel 0 at X24/Y22, channel 1 at X10/Y46 and X15/Y46, channel 2 at
X4/Y70), and on seed 4 three (channel 0 at X10/Y22, channel 1 at X10/Y46, channel 2 at
X4/Y70), each within a few sites of its region at the left end of its channel's row.
On the RTL of eb37703 the four seeds of ``make -C flow seeds`` left 10, 11, 10 and 10 of
the twelve inside (``runs/release-1.3-seeds.md``).

The pre-place script therefore no longer gives the FIFO block RAMs a region. It fixes
each of them to a site of its region, in name order from the left, through the cell's
``BEL`` attribute, which nextpnr's placers take as a fixed placement. After routing,
``flow/fifo_sites.py`` reads every FIFO block RAM's site from the routed netlist and
fails the run if one lies outside its region (``fifo_sites.txt`` in the seed's
folder). ``make -C flow fifo-sites-test`` runs it on made-up placements: twelve inside,
one block RAM moved out of channel 2's region, and one without a site, the last two
refused.

Residual table sites
^^^^^^^^^^^^^^^^^^^^

The horizontal recursion of each channel closes its loop through four DP16KD, the fine
residual table and the three of the coarse table, read at the loop sums and feeding the
loop adders in the same processing clock. Out of context the loop arrives in about
7.2 ns of the 13.47 ns period. Left to itself, the placer spreads one channel's four
tables over two or three block RAM rows, and the loop then crosses the die.

The pre-place script therefore fixes each channel's four tables, in name order from the
left, to the four sites of one block RAM tile group, in the same way as the FIFO block
RAMs (``loop`` regions of ``flow/regions.csv``, applied with the flow's default
``FLOORPLAN_KINDS=fifo,loop,writer``). The loop adders and the rest of the horizontal
pass are left to the placer, which draws them to the tables.

.. list-table::
   :header-rows: 1

   * - Channel
     - Row
     - Columns
   * - 0
     - R22
     - 40 to 46
   * - 1
     - R46
     - 40 to 46
   * - 2
     - R46
     - 78 to 84
   * - 3
     - R22
     - 78 to 84

The rows are those of the SDRAM side of the base layer. Without the fixed sites the
cells of every channel's horizontal pass lay at a mean row between 18 and 49, and those
of its SDRAM writer and reader at a mean row between 4 and 22, near the controller on
the top edge, whatever the channel's band (four seeds of the release 1.4 netlist). With
every region applied (``FLOORPLAN_KINDS=logic,ram,mult,fifo``) the tables stay in their
channels' ``ram`` regions, and asking for ``ram`` and ``loop`` together is refused,
because the sites overlap. ``make -C flow floorplan-check`` counts 4 of 4 in each loop
region and 1 of 1 in each writer region, and refuses
``flow/tests/regions_short_loop.csv``, which gives channel 0 three sites.

Writer row store sites
^^^^^^^^^^^^^^^^^^^^^^

The SDRAM writer of each channel reads its row store in the SDRAM clock, straight from
the block RAM's output (4.26 ns clock-to-output, since yosys maps the memory without the
output register) into the transfer register ``xfer_rdata``, which the placer keeps near
the controller. That leaves about 3.2 ns of the 7.48 ns period for the route, which a
row store in R70 or R82, 50 rows or more from the controller, can miss. Each writer's
row store is therefore fixed to one site of R22 under the controller (``writer``
regions, columns 58, 60, 62 and 64 for channels 0 to 3), and its processing-clock port,
with the whole 13.47 ns period, takes the long route instead. The readers' row stores
are written in the SDRAM clock from registers and read in the processing clock, so no
SDRAM-clock path leaves their outputs, and they stay free.
