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
     - Cr and Cb matrix terms (2 each, 36 bits wide), BT.1886 steps in three copies
       (six reads a clock, 35 bits wide, 2 each), log2 table
     - 11
     - 11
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
     - reciprocal table in two copies, PQ and HLG entries with their rise in three
       copies (six reads a clock, 2048 words of 26 bits, 3 each)
     - 11
     - 11
     - 6
   * - Output timing
     - none
     - 0
     - 0
     - 1
   * - Device
     -
     - 5 + 4 x 43 = 177 of 208 (85%)
     - 177 of 208 (85%)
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
design fits and meets its clocks, the numerics stay as they are.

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
DP16KD and ``mult`` for MULT18X18D. A slice row holds 984 LUT sites (123 tiles of eight),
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
     - 47 (R22 at 15 to 120)
     - 48 (R10 at 4 to 110)
     - 18,696
     - channel 0
   * - Channel 1
     - 31 to 53
     - 52 (R46)
     - 36 (R34 at 4 to 74, R10 at 114 to 119)
     - 20,664
     - channel 1
   * - Channel 2
     - 54 to 73, and row 74 at 0 to 63
     - 52 (R70)
     - 36 (R34 at 78 to 119, R58 at 4 to 36)
     - 18,208
     - channel 2
   * - Channel 3
     - row 74 at 64 to 126, and 75 to 95
     - 52 (R82)
     - 36 (R58 at 40 to 119)
     - 18,200
     - channel 3

``flow/floorplan.py`` is a nextpnr ``--pre-place`` script. It builds one nextpnr region
for every region and kind from exactly the sites listed, and constrains every LUT,
flip-flop, LUT RAM, block RAM and multiplier cell whose name starts with ``host.``,
``sdram.`` or ``channel[n].``. The reset synchronizers, the reference timing, the
processing register file and raster, the I/O cells, the PLLs and the global buffers are
left to the placer. The logic bands were moved at ebe8df6, when the roll-off made
channels 0 and 1 too full for their release 1.0 bands at the 85% limit below, and row 74
is split between channels 2 and 3. A carry chain, a LUT with the flip-flop on its DI input, and a LUT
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
