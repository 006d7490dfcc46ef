Figures that disagree
---------------------

Where two figures of the requirements or the plan disagree, we keep the one fixed
from outside the design and record the arithmetic here. An estimate is never
treated as a target, and none of these changes a requirement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stated
     - Our arithmetic
     - Kept
   * - Multipliers
     - 100 of 156 from the unit estimates, and about 124 in the plan
     - the video rate fixes two pixels per clock at 74.25 MHz. The numerics count 27
       products of two variables a channel, 108 for the device. Synthesis gives 104,
       because the statistics unit forms its one product a frame (the knee threshold)
       by shift and add over sixteen clocks. The plan's 124 was counted before the
       luminance and upsampling weights became constants.
     - two pixels per clock, so 104 synthesized, tracked per unit
   * - SDRAM bandwidth
     - 186 MB/s at 70% of about 133 MHz
     - 133.65 MHz x 2 bytes x 0.7 = 187.1 MB/s, while 133 MHz gives 186.2 MB/s
     - 186 MB/s as the budget. The demand of 124.4 MB/s fits either way.
   * - Loop input limit
     - plus or minus (W + M) in the plan
     - phi need not be zero at exactly W, so the limit must be W + M + 1 to change no
       result
     - 769, as in the interface document and the package
   * - PQ code near black
     - about 9e-5 cd/m2
     - narrow-range codes 65 and 66 are 5.3e-5 and 1.7e-4 cd/m2, and the full-range
       step from code 1 to code 2 is 9.1e-5 cd/m2
     - the stated figure. LF15 resolves all of these by more than three octaves.
   * - Writer wait and refresh wait
     - 26 us and 3.6 us
     - 25.8 us, and 3.7 us once the 10 clocks of command overhead are added to the
       480 data clocks
     - our figures, which are the same bounds worked out in clocks
   * - LUTs
     - 49,000 of 83,640, from the unit estimates
     - the latest flat netlist needs 76,081 LUT4 equivalents, and packing needs
       86,925 LUT sites (103.9%)
     - the estimate as the target, listed as missed until the design fits
   * - Pins
     - about 245 of 365
     - the pin table uses 243
     - the pin table
   * - Block RAMs
     - 148 of 208, from the unit estimates
     - 149 from the tables and buffers at two pixels per clock, and 149 in the first
       netlist with every unit, split differently between the units
     - the synthesized count, tracked per unit
