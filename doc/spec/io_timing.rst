External interface timing
-------------------------

Every bus pin is registered in its I/O cell, so the FPGA's share of each budget is
fixed by the cell and the clock network rather than by placement. Where a domain
comes from a PLL whose feedback runs through the clock tree, the clock edge at the
I/O cell lines up with the clock at the PLL's input pin, and the budget can be drawn
against that pin. The video input clocks have no PLL, so their insertion delay is in
the budget.

Each figure carries its source. "Data sheet" is the -8 column of the External
Switching Characteristics table in the ECP5 and ECP5-5G Family Data Sheet. We read
that column from a summary of the table, not from a full copy of the data sheet, so
those figures must be checked against it before the board is released. "Database"
is the speed 8 cell timing that nextpnr uses, from the Project Trellis timing
database (cells IOLOGIC and PIO), given as minimum to maximum over its corners. It
leaves out the clock network, so we use it only where the clock network cancels.
"Assumed" marks a placeholder for the board's parts and traces or for a device
figure we could not find. Every assumed figure must be replaced by a real one and
the margin recomputed.

.. list-table:: ECP5 figures used below
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Input register setup and hold at the pin, primary clock pin, no PLL, no delay
     - 0 ns and 2.7 ns
     - data sheet
   * - The same with the data input delay
     - 1.2 ns and 0 ns
     - data sheet
   * - Input register setup and hold at the pin, PLL clock, no delay
     - 0.7 ns and 0 ns
     - data sheet
   * - Input register setup and hold at its D pin
     - 0.317 ns and 0.258 ns
     - database
   * - Input buffer, LVCMOS33
     - 0.921 to 0.970 ns
     - database
   * - Output register and ODDRX1F, clock to I/O cell output
     - 1.018 ns and 0.739 to 0.743 ns
     - database
   * - Output buffer, LVCMOS33
     - 1.819 to 2.193 ns
     - database
   * - One step of the input delay line (DEL_VALUE)
     - 25 ps
     - assumed

The delay line is set by DEL_VALUE, 0 to 127 steps. nextpnr 0.11.1 writes
DEL_VALUE 0 for a DELAYG that gives only a DEL_MODE, so `io_input_reg` sets the step
count itself (INPUT_DELAY). nextpnr also times the line as a constant 0.1 ns and the
global clock network as free of delay, so no routed report shows an input window.
Every input budget below is closed here, on paper.

Video input
~~~~~~~~~~~

Each input's receiver launches 20 data bits on its 148.5 MHz clock (6.734 ns), and
the data and the clock travel together to one bank. The capture register sits in
the I/O cell and is clocked by the same input clock through the primary network.
Data launched on one edge are captured on the next. Counted from the capturing
edge at the pins, the data are valid from -(6.734 - 2.5 - 0.2) = -4.03 ns to
0.5 - 0.2 = +0.30 ns.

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
   * - Data valid at the pins, around the capturing edge
     - -4.03 to +0.30 ns

Without the delay line the register needs 2.7 ns of hold at the pin, so the capture
fails hold by 2.4 ns. The clock insertion from the PCLK pin is the cause. The data
sheet's figures with the delay line (1.2 ns setup, 0 ns hold) would close it with
2.83 ns and 0.30 ns, but the data sheet does not say which DEL_VALUE they belong to,
and we found no step size in Lattice's documents. Two readings fit what we found.
Either a step is about 25 ps and the characterized delay is at least 2.7 ns (108
steps or more), or the characterized delay is the SCLK_ZEROHOLD setting, which
nextpnr's packer turns into 59 steps, and a step is then at least 46 ps. A setting of
59 steps fails hold by 0.9 ns in the first reading, and 127 steps fails setup by
0.3 ns in the second.

We therefore build every video input with INPUT_DELAY = 108. In the first reading
the delay shifts the window by 108 x 25 ps = 2.70 ns. In the second it shifts it by
108 x 46 ps = 4.97 ns, and the register's own setup without delay is
1.2 - 59 x 0.046 = -1.51 ns.

.. list-table:: Video input with INPUT_DELAY = 108
   :header-rows: 1

   * - Reading
     - Delay
     - Setup needed
     - Setup margin
     - Hold needed
     - Hold margin
   * - 25 ps a step
     - 2.70 ns
     - 0 + 2.70 = 2.70 ns
     - 1.33 ns
     - 2.7 - 2.70 = 0 ns
     - 0.30 ns
   * - SCLK_ZEROHOLD at 59 steps, 46 ps a step
     - 4.97 ns
     - -1.51 + 4.97 = 3.45 ns
     - 0.58 ns
     - 2.7 - 4.97 = -2.27 ns
     - 2.57 ns

The second reading stays closed for steps up to 57 ps, where the setup needed,
1.2 + 49 x step, reaches 4.03 ns. The first stays closed for steps down to 22 ps.
Neither reading includes a spread of the delay line over voltage and temperature.
The step size is the first figure to confirm, by measurement on the board if the
data sheet does not give it. INPUT_DELAY is a parameter of the input pins in the
device top, and only it changes with the result.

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
on vout. It changes between 1.0 - 0.3 - 0.2 = 0.5 ns and 4.0 + 0.3 + 0.2 = 4.5 ns
after each edge, so it is valid from -2.23 ns to +0.50 ns around the capturing edge.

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
   * - Data valid at the pin, around the capturing edge
     - -2.23 to +0.50 ns

With the data sheet's figures for a PLL clock (0.7 ns setup, 0 ns hold) the capture
closes without any delay, with 1.53 ns of setup and 0.50 ns of hold margin. The
earlier negative hold came from placeholder register figures of 0.8 ns each. The hold
side still rests on the assumed 1.0 ns minimum of the pulse source and on a
data sheet hold that we have only from a summary, so we move the window towards the
middle with INPUT_DELAY = 16 on the pulse's I/O cell.

.. list-table:: Reference pulse with INPUT_DELAY = 16
   :header-rows: 1

   * - Step of the delay line
     - Delay
     - Setup margin
     - Hold margin
   * - 25 ps
     - 0.40 ns
     - 1.13 ns
     - 0.90 ns
   * - 46 ps
     - 0.74 ns
     - 0.80 ns
     - 1.24 ns
   * - 57 ps
     - 0.91 ns
     - 0.62 ns
     - 1.41 ns

A pulse captured one vout clock late still aligns the raster, but one clock late on
one power-up and not on the next would move every output by a sample, which is why
the pulse gets a margin on both sides.

SDRAM bus
~~~~~~~~~

The SDRAM runs at 133.65 MHz (7.482 ns). An ECP5 I/O cell has one clock for its
output, enable and input registers, so the data pins capture and launch on the sdram
clock and the shift goes on the launch side instead. The command, address and mask
pads and the forwarded clock run on the shifted clock, and the forwarded clock is
inverted, so the SDRAM samples a command half a period after it leaves. The shifted
clock runs three PLL phase steps (33.75 degrees, 0.701 ns) ahead of the sdram clock,
which is `SHIFT_STEPS` = 29 on `pll_sdram` in the device top.

Both clocks come from the URC PLL and reach bank 1 through the same kind of network,
so their insertion delays cancel and the budget can be drawn from the database's cell
delays. The part's figures are those of the SDRAM section.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Shifted clock ahead of the sdram clock (L)
     - 0.701 ns
   * - Shifted clock at the I/O cell to sdram_clk at its pin (ODDRX1F and buffer)
     - 2.558 to 2.936 ns (database)
   * - Register clock to command or data pin (output register and buffer)
     - 2.837 to 3.211 ns (database)
   * - Register clock to a data pin turning on (enable register and buffer)
     - 2.876 to 3.305 ns (database)
   * - Data pin to input register (buffer), register setup and hold
     - 0.921 to 0.970 ns, 0.317 ns and 0.258 ns (database)
   * - Skew between the two PLL outputs at the bank 1 I/O cells
     - plus or minus 0.2 ns (assumed)
   * - Board trace, each way
     - 0.3 to 0.8 ns (assumed)
   * - Mismatch between the clock trace and a command or data trace
     - 0.2 ns (assumed)

Commands leave 2.837 to 3.211 ns after a shifted clock edge, and the SDRAM clock rises
T/2 + 2.558 to T/2 + 2.936 ns after the same edge. Write data leave on the sdram clock,
L earlier. A beat of a read leaves the SDRAM tAC after the SDRAM clock edge CAS latency
minus one after the READ, and stays until tOH after the next one. Counted at the input
register's D pin from the clk edge that captures it, four periods after the clk edge
whose shifted twin launched the READ, the beat is valid from

- start = T/2 + 2T + 2.936 + 0.8 + 5.4 + 0.8 + 0.970 + 0.2 - 4T - L = -0.82 ns, to
- end = T/2 + 3T + 2.558 + 0.3 + 2.5 + 0.3 + 0.921 - 0.2 - 4T - L = +1.94 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Available
     - Needed
     - Margin
   * - Command setup
     - 3.741 + 2.558 - 3.211 - 0.2 = 2.89 ns
     - 1.5 ns
     - 1.39 ns
   * - Command hold
     - 3.741 + 2.837 - 2.936 - 0.2 = 3.44 ns
     - 0.8 ns
     - 2.64 ns
   * - Write data setup
     - 3.741 - 0.701 + 2.558 - 3.211 - 0.4 = 1.99 ns
     - 1.5 ns
     - 0.49 ns
   * - Write data setup, first beat of a burst
     - 3.741 - 0.701 + 2.558 - 3.305 - 0.4 = 1.89 ns
     - 1.5 ns
     - 0.39 ns
   * - Write data hold
     - 3.741 + 0.701 + 2.837 - 2.936 - 0.4 = 3.94 ns
     - 0.8 ns
     - 3.14 ns
   * - Read capture setup
     - 0.82 ns
     - 0.317 ns
     - 0.50 ns
   * - Read capture hold
     - 1.94 ns
     - 0.258 ns
     - 1.68 ns

The phase is chosen for the smallest of these margins. Each step of 0.234 ns moves
read setup one way and write setup the other. At 31 steps (11.25 degrees, the first
setting) read setup has 0.03 ns and write setup 0.95 ns, and at 28 steps they have
0.73 ns and 0.25 ns, so 29 is the best step. The eye stays around the same clk edge
for 26 to 31 steps, so read data reach the I/O cell register CAS latency plus two
clocks after the read command leaves the command pipeline whatever the setting. The
earlier figures of this budget, 2.0 to 4.0 ns clock to pad and 0.5 ns and 1.0 ns at
the input register, were placeholders and left read capture 0.04 ns short.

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

Clock skew and hold inside the device
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr gives every connection of a global clock zero delay, so no routed figure
contains clock skew, and its own hold check can't fail on our clocks. The flow's timing
checker closes hold instead. For every register, block RAM, multiplier and I/O cell input
whose data come from its own clock, or from another output of the same PLL, the margin is

  least routed arrival - hold edge - clock skew - hold time of the capturing pin

nextpnr's arrival counts from the launching edge at the launching register and already
contains its clock-to-output, so nothing is added for it. The hold edge is the last
capture edge at or before the launch edge. It is 0 for vout and proc in both directions,
because every proc edge coincides with a vout edge, and -0.701 ns from sdram_clk to the
shifted clock. The hold time is the speed 8 database's figure for that pin, the largest
over the cell's modes (0.232 ns at a slice flip-flop, 0.086 ns at a block RAM port B
address, 0.323 ns at a port B write enable). Inputs fed only from other clocks are
crossings, and I/O cell inputs fed from their pads are covered by the budgets above,
whose data sheet figures already contain the clock network.

.. list-table:: Clock skew used by the timing checker
   :header-rows: 1

   * - Between
     - Skew, either sign
     - Source
   * - Two registers of one primary clock (vin, vout, proc, sdram, host)
     - 0.30 ns
     - assumed, stands for the primary clock skew of the data sheet's External
       Switching Characteristics
   * - CLKOP and CLKOS of one PLL, same coarse phase, at the PLL
     - 0.20 ns
     - assumed, stands for the output-to-output skew of the PLL timing in the ECP5
       and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide
   * - A register of vout and one of proc, or of sdram_clk and the shifted clock
     - 0.50 ns
     - the two above added, since each output has its own primary clock tree

Neither document is in our reference set, and a search of public pages and code did not
turn up either table, so both figures are our placeholders and must be replaced from
the documents. They are the defaults of `--global-skew` and `--pll-skew` in the checker.

On the four seeds of the release run (3af721b), with these figures and the
phase_enabled row below:

.. list-table::
   :header-rows: 1

   * - Path class
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Worst endpoint
   * - proc_clk
     - +0.107 ns
     - +0.027 ns
     - +0.027 ns
     - +0.027 ns
     - block RAM port B address
   * - vin0 to vin3, vout, sdram, host
     - +0.107 ns
     - +0.107 ns
     - +0.107 ns
     - +0.107 ns
     - flip-flop M input (0.639 ns arrival)
   * - vout_clk to proc_clk
     - +0.041 ns
     - +0.041 ns
     - +0.349 ns
     - +0.476 ns
     - processing raster origin flip-flop
   * - proc_clk to vout_clk
     - +0.324 ns
     - +0.113 ns
     - +0.131 ns
     - +0.353 ns
     - reference timing and processing raster flip-flops
   * - proc_clk to vout_clk, phase_enabled
     - +6.700 ns
     - +6.711 ns
     - +6.707 ns
     - +6.707 ns
     - `second_word` of `video_output`, M from `pair_words`
   * - sdram_clk to the shifted clock
     - +1.237 ns
     - +1.437 ns
     - +1.338 ns
     - +1.338 ns
     - command and address output registers

Before the exception below, the proc to vout pair failed by up to 34 ps on the seeds of
run F (3c93636), at two or three `second_word` flip-flops a seed whose M input comes
straight from a `pair_words` flip-flop (0.698 ns arrival). The serializer loads
`second_word` and `word_now` from `pair_words` only while `proc_phase` is low, which is
the vout edge halfway through a proc period. On the coinciding edge, where the hold edge
lies, they keep their value, so the data launched there have one vout period of hold.
The `phase_enabled` row of `flow/crossings.csv` names the launch clock (proc_clk), the
enable net (proc_phase) and the simulation assertion `serializer_load_phase` in
`video_output`, which fails at any vout edge that is also a proc edge and on which the
serializer takes a `pair_words` that changes on that edge. For the flip-flops of that
file that take proc_clk data in the vout clock, the checker moves the hold edge one vout
period earlier (6.734 ns), for their proc_clk launches only, and prints their margin on
a line of its own. It credits a flip-flop only if its clock enable is `proc_phase`
inverted, or if its data come through one LUT that ignores every proc_clk input while
`proc_phase` is high. It fails if no flip-flop qualifies, if one of them that takes
proc_clk data does not, or if the assertion is missing from the source. yosys names the
`second_word` flip-flops after their data net (for example
`pair_words_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_Z_14_C_TRELLIS_FF_Q_1`), so the row names no
cells and the checker finds them by their source file and their structure. The other
related and same-clock classes pass with at least 27 ps.

The assertion allows the load on a proc edge where `pair_words` is steady, because
`proc_phase` used to be low on the first vout edge after a vout reset until it had been
measured. After a vout reset alone the proc domain keeps running, so `pair_words` could
change on that edge, and the assertion stopped `first_access_after_reset_vout`. The
reference timing now holds `proc_phase` high through its reset and its first clock after
it (`phase_known`), so the serializer takes no `pair_words` on those edges, and that test
passes.
