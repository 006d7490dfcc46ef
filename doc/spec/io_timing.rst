External interface timing
-------------------------

Every bus pin is registered in its I/O cell, so the FPGA's share of each budget is
fixed by the cell and the clock network rather than by placement. Where a domain
comes from a PLL whose feedback runs through the clock tree, the clock edge at the
I/O cell lines up with the clock at the PLL's input pin, and the budget can be drawn
against that pin. The video input clocks have no PLL, so their insertion delay is in
the budget.

Figures marked assumed are not taken from a data sheet of the part on the board.
They are placeholders for the board's parts and traces, or for ECP5 I/O cell figures
that we take from the routed design instead of the family data sheet (ECP5 and
ECP5-5G Family Data Sheet, External Switching Characteristics). Each must be replaced
by a real figure before the board is released, and the margin recomputed.

Video input
~~~~~~~~~~~

Each input's receiver launches 20 data bits on its 148.5 MHz clock (6.734 ns), and
the data and the clock travel together to one bank. The capture register sits in
the I/O cell and is clocked by the same input clock through the primary network.
Data launched on one edge are captured on the next.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Period
     - 6.734 ns
   * - Receiver output delay after its clock, minimum to maximum
     - 0.5 to 2.5 ns (assumed)
   * - Board skew between clock and any data bit
     - plus or minus 0.2 ns (assumed)
   * - Data window at the FPGA pins
     - 6.734 - 2.0 - 0.4 = 4.33 ns
   * - Clock insertion from the PCLK pin to the I/O cells, less the data pin's delay to its cell
     - open, to be taken from the family data sheet
   * - I/O register setup plus hold, with the spread across the bus
     - 1.6 ns (assumed)
   * - Margin, shared between setup and hold
     - 2.73 ns

Because the clock insertion is larger than the data path, a plain same-edge capture
fails hold by about the insertion delay. The data input delay of the I/O cell
(DELAYG, set through the INPUT_DELAY parameter of the input register) must therefore
move the capture window inside the 4.33 ns that the pins offer. nextpnr cannot show
this. It models every global clock connection as 0 ps and gives the delay line a fixed
100 ps whatever its setting, so neither the insertion nor the delay appears in a
routed figure. The budget must be closed from the family data sheet's figures, and
until then the video input capture is an open item. The video inputs are built with
INPUT_DELAY at 0 for now.

Video output
~~~~~~~~~~~~

The output registers in the I/O cells are clocked by vout, and the forwarded clock
leaves through an ODDRX1F in the middle of the same bank. The clock is inverted, so
its rising edge sits half a period after the data change at the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Half period
     - 3.367 ns
   * - Skew between data pins and the forwarded clock pin within a bank
     - plus or minus 0.3 ns (assumed)
   * - Board skew
     - plus or minus 0.2 ns (assumed)
   * - Transmitter setup and hold
     - 1.0 ns and 0.8 ns (assumed)
   * - Setup margin
     - 3.367 - 0.5 - 1.0 = 1.87 ns
   * - Hold margin
     - 3.367 - 0.5 - 0.8 = 2.07 ns

Reference pulse
~~~~~~~~~~~~~~~

The reference frame pulse comes with the 148.5 MHz reference clock, and a copy of
that clock feeds the LRC PLL, whose feedback makes the vout edge at the I/O cell
line up with the reference clock at its pin. The pulse is captured in its I/O cell
on vout.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Period
     - 6.734 ns
   * - Pulse output delay after the reference clock, minimum to maximum
     - 1.0 to 4.0 ns (assumed)
   * - Board skew between the pulse and the clock copy
     - plus or minus 0.3 ns (assumed)
   * - PLL phase error and jitter
     - plus or minus 0.2 ns (assumed)
   * - I/O register setup and hold at the pin
     - 0.8 ns and 0.8 ns (assumed)
   * - Setup margin
     - 6.734 - 4.0 - 0.5 - 0.8 = 1.43 ns
   * - Hold margin
     - 1.0 - 0.5 - 0.8 = -0.3 ns

The hold margin is negative with these placeholders. A pulse captured one vout clock
late still aligns the raster, but one clock late on one power-up and not on the next
would move every output by a sample. Either the pulse source must hold its output
for at least 1.6 ns after the clock, or the input delay of the pulse's I/O cell must
be set to move the window, and the routed report must then show positive hold. This
stays open until the board's pulse source is known.

SDRAM bus
~~~~~~~~~

The SDRAM runs at 133.65 MHz (7.482 ns). An ECP5 I/O cell has one clock for its
output, enable and input registers, so the data pins capture and launch on the sdram
clock and the shift goes on the launch side instead. The command, address and mask
pads and the forwarded clock run on the shifted clock, 11.25 degrees (0.234 ns)
ahead, and the forwarded clock is inverted, so the SDRAM samples a command half a
period after it leaves. The SDRAM README derives the budget from the part's figures in
the SDRAM section and from assumed I/O cell and board figures (2.0 to 4.0 ns clock to
pad, 0.5 ns skew between outputs, 0.3 to 0.8 ns traces, 0.2 ns mismatch, 0.5 ns setup
and 1.0 ns hold at the input register). Its results are these.

.. list-table::
   :header-rows: 1

   * - Path
     - Available
     - Needed
     - Margin
   * - Command setup
     - 3.04 ns
     - 1.5 ns
     - 1.54 ns
   * - Command hold
     - 3.04 ns
     - 0.8 ns
     - 2.24 ns
   * - Write data setup
     - 2.81 ns
     - 1.5 ns
     - 1.31 ns
   * - Write data hold
     - 3.28 ns
     - 0.8 ns
     - 2.48 ns
   * - Read capture setup
     - 0.46 ns
     - 0.5 ns
     - -0.04 ns
   * - Read capture hold
     - 1.13 ns
     - 1.0 ns
     - 0.13 ns

Read capture does not close with these figures. The read data eye at the pin is
1.58 ns wide against a 1.5 ns register aperture, and no phase step closes both sides.
Nearly all of the loss is the assumed 2 ns spread of the output delay, which enters
the round trip twice. The figure stays open until the ECP5 I/O figures come from the
data sheet or a measurement, and then only the phase setting of the SDRAM PLL changes.
Read data reach the I/O cell register CAS latency plus two clocks after the read
command leaves the command pipeline.

Bridge
~~~~~~

The bridge drives usb_clk at 100 MHz, and the ULC PLL's feedback lines the host
clock up with it at the pin. The bridge's figures below are those we read for a
245-style synchronous FIFO bus of this class (FT600Q-FT601Q IC Datasheet, FIFO bus
timing). We could not confirm them from a complete copy of the data sheet, so they
are marked assumed until the bridge on the board is fixed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Period
     - 10.0 ns
   * - Bridge output delay after usb_clk (data, byte enables, RXF_N, TXE_N)
     - 1.0 to 7.0 ns (assumed)
   * - Bridge input setup and hold (data, byte enables, RD_N, WR_N, OE_N)
     - 1.0 ns and 0.0 ns (assumed)
   * - FPGA output delay from the I/O register with a compensated clock
     - 1.5 to 5.0 ns (assumed)
   * - FPGA input setup and hold at the pin
     - 0.6 ns and 0.6 ns (assumed)
   * - Board delay
     - 0.2 to 0.5 ns (assumed)
   * - Bridge releases the data bus after OE_N rises
     - within 1 clock (assumed)
   * - Input setup margin
     - 10.0 - 7.0 - 0.5 - 0.6 = 1.9 ns
   * - Input hold margin
     - 1.0 + 0.2 - 0.6 = 0.6 ns
   * - Output setup margin
     - 10.0 - 5.0 - 0.5 - 1.0 = 3.5 ns
   * - Output hold margin
     - 1.5 + 0.2 - 0.0 = 1.7 ns

Every bridge pin is registered in its I/O cell, including the strobes, so no path
runs from RXF_N or TXE_N through logic to RD_N or WR_N within one clock, and each
budget above is a plain register-to-pin or pin-to-register path. The price is that a
strobe's outcome is known only two clocks after it was decided. A read word counts
when RD_N and RXF_N were both low at its edge, and a written word when WR_N and TXE_N
were. Reads therefore stream at one word a clock. A written word stays at the head of
the transmit buffer until it is known to be taken, and the next word goes out only
then, one word every three clocks at most. A refused word is sent again, and no word
can overtake it whatever TXE_N does. That still gives 66 MB/s towards the host, far
more than the answers and status descriptors need. We assume that the board resets
the bridge from the same pin as the FPGA. usb_reset_n is held high, because the
bridge supplies the clock that our own reset needs for its release.

The bus is shared, so the transmit controller turns it around with an idle clock
between the bridge driving and the FPGA driving, and OE_N is asserted only while the
FPGA's drivers are off. The output enable registers reset to not driving, so a host
reset releases the bus at once.
