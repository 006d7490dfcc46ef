SDRAM
-----

The SDRAM holds nothing but the base layers. Each channel double-buffers a
480 x 270 layer of 16-bit words, writing one buffer and reading the other every
frame. One controller in the sdram clock serves eight ports, a row writer (port 2c)
and a row reader (port 2c+1) for each channel c. A request moves one
quarter-resolution row, 480 words, between a dual-clock row buffer and one SDRAM
page in one burst.

Part
~~~~

The part is a 256 Mbit x16 SDR SDRAM with four banks of 8192 rows and 512 columns,
at 3.3 V, in its 143 MHz grade at CAS latency 3. We need that grade because
133.65 MHz is faster than a 133 MHz grade allows. The figures below are those of
the -7 grade in the AS4C16M16SA data sheet (256M (16Mx16bit) Synchronous DRAM, table
of A.C. operating conditions), and any part we buy must meet them. A different part
is checked against this table before it goes on the board.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Figure
     - Clocks at 7.482 ns
   * - tCK at CAS latency 3
     - 7 ns minimum
     - 1
   * - tAC, access from clock
     - 5.4 ns maximum
     -
   * - tOH, output hold
     - 2.5 ns minimum
     -
   * - tIS, tIH, input setup and hold
     - 1.5 ns, 0.8 ns
     -
   * - tRCD, activate to read or write
     - 21 ns
     - 3
   * - tRP, precharge period
     - 21 ns
     - 3
   * - tRAS, activate to precharge
     - 42 ns
     - 6
   * - tRC, activate to activate in one bank
     - 63 ns
     - 9
   * - tRFC, refresh cycle
     - 63 ns
     - 9
   * - tRRD, activate to activate in another bank
     - 14 ns
     - 2
   * - tWR, write recovery
     - 14 ns
     - 2
   * - tMRD, mode register set
     - 14 ns
     - 2
   * - Refresh
     - 8192 in 64 ms, 7.8 us average
     - 1044

Address map
~~~~~~~~~~~

Channel c uses bank c only. Within the bank the row address is {buffer, quarter
row}, with the buffer in bit 9 and the quarter row (0 to 269) in bits 8:0. A row
transfer covers columns 0 to port_words - 1, which is 0 to 479 at full size. For
example, channel 2 writing quarter row 100 of buffer 1 uses bank 2, row 0x264,
columns 0 to 479. Rows 270 to 511 and 782 to 8191 of each bank and columns 480 to
511 are never used.

Putting each channel in its own bank lets the controller activate the next row while
the current burst is still running, as long as consecutive transfers go to different
banks. A channel's writer and reader share a bank, so the arbiter's order must place
other channels' transfers between them. The arbiter's round robin runs over the
writers of channels 0 to 3 and then the readers of channels 0 to 3 (ports 0, 2, 4,
6, 1, 3, 5, 7). With all eight ports busy, two grants in a row therefore always land
in different banks, at the wrap from port 6 to port 1 (banks 3 and 0) and from port
7 to port 0 (banks 3 and 0) too. With fewer ports busy a channel's writer and reader
can be served back to back in one bank, and the second burst then waits for the
first one's precharge and its own activate and tRCD. A refresh that is due goes
ahead of the next grant.

Bandwidth
~~~~~~~~~

The demand is 4 channels x 2 directions x 480 x 270 words x 2 bytes x 60 frames,
which is 124.4 MB/s. A 16-bit bus at 133.65 MHz peaks at 267.3 MB/s, so the
demand is 46.5% of the peak. At 70% efficiency the bus gives 187 MB/s, against the
186 MB/s that the requirements state for about 133 MHz. The figures section
records the difference. Either way the margin is over 60 MB/s.

Schedule and refresh
~~~~~~~~~~~~~~~~~~~~

Each channel writes one quarter row and reads one quarter row every four lines,
59.26 us. In the worst case all eight requests are raised in the same clock. The
controller registers port_req, port_row and port_words at its edge before any of its
logic uses them, so it sees a request one clock after the port raises it, and the
arbiter's registered choice adds two more clocks before a grant. A transfer takes
its 480 data clocks plus at most 10 clocks for the command gap, CAS latency, write
recovery and bus turnaround, because the activate and precharge of the other banks
overlap the running burst. Eight transfers therefore take at most 8 x 490 = 3920
clocks once the controller sees them, and 3921 clocks (29.3 us) from the requests.

The edge register costs a clock only when the bus is idle. Under load the next
request is chosen from registered requests while the running burst still has eight
beats left, so bursts follow each other as closely as before. A frame carries
8 x 270 = 2160 transfers. At 490 clocks each they take 1,058,400 of the 2,227,500
clocks in a frame (47.5%), and 2133 refreshes of about 15 clocks take another 1.4%.
Even if every transfer found the bus idle, the edge register would add only 2160
clocks (0.1%).

A refresh is due every 1044 clocks and adds one to the refresh debt. While the debt
is not zero no request is granted, and the refresh is issued as soon as the banks are
idle. The bank is precharged after every burst, so that is right after the running
burst, or after the staged one if it was chosen in the burst's last eight beats. A
refresh therefore waits at most one burst and eight clocks, 490 clocks or 3.7 us,
which is less than the 7.8 us interval. The debt is at most one in normal operation,
and SDRAM_STATUS shows it. A refresh costs about 15 clocks (tRFC and the lost activate
overlap), and eight of them fall into a 59.26 us window, so refresh takes about 0.9 us
of it.

The eight-beat boundary is counted in beats of the running burst, so the edge
register leaves it where it was. A debt counted with eight or more beats left puts
the refresh ahead of the next burst, and a debt counted later lets the burst chosen
at eight beats go first. The controller's unit testbench sweeps the request time
against the refresh interval until the debt lands on both sides of the boundary.
Because the requests reach the arbiter a clock later, each burst of the sweep starts
a clock later against the refresh counter. The sweep now counts the debt with -17 to
31 beats left, where it counted -18 to 30 before the edge register (a negative count
falls after the end of the burst). Both ranges cover the boundary on either side.

The longest wait for a port is seven transfers and one refresh, 3445 clocks or
25.8 us, counted like SDRAM_MAX_WAIT from the clock the edge register shows the
request. With the clock in the edge register and its own transfer it is done 29.4 us
after its request. The controller's unit testbench measured 3441 clocks of waiting and
a done 3929 clocks (29.4 us) after the request, over 40 full-size row periods with all
eight ports busy (commit 92feeeb). The same testbench at e491ffd, before the edge
register, gave 3441 and 3928, so the register moved the done by its one clock and
left the wait as it was.

.. list-table:: Worst-case row period
   :header-rows: 1

   * - Item
     - Clocks
     - Time
   * - Eight transfers
     - 3920
     - 29.3 us
   * - Eight refreshes
     - 120
     - 0.9 us
   * - Request edge register
     - 1
     - 7.5 ns
   * - Total
     - 4041
     - 30.2 us
   * - Row period
     - 7920
     - 59.26 us

Buffer deadlines
~~~~~~~~~~~~~~~~

The writer's buffer holds two quarter rows, and row i goes into slot i mod 2. The
vertical pass runs inline with the anti-causal pass of the last line of each
four-line block, so row i is complete at the end of line 4i+3, and row i+2 starts to
overwrite its slot with the anti-causal pass of line 4i+11. The writer's deadline is
therefore eight line periods less one pass,

  8 x H_TOTAL / 2 - H_ACTIVE / 2 = 8 x 1100 - 960 = 7840 processing clocks (105.6 us)

at full size, against a worst case of 29.4 us. A one-row buffer would have left
only the rest of line 4i+3, so a writer served last of eight would have been
overwritten.

The reader's buffer holds three quarter rows. Line r blends rows i0 and i0+1 with
i0 = (2r - 3) >>> 3. When the first line with a new i0 starts, row i0-1 is released
and row i0+2 is requested into its slot. That row is first needed four line periods
later, 4400 processing clocks (59.3 us). With two rows the released slot would be
needed at once. After the last active line of a frame the reader fetches rows 0 to
2 of the layer just written, as far as the writer has moved them to SDRAM. Rows 0
and 1 must arrive before the first active line and row 2 before line 6, which the
45 lines of vertical blanking give at full size.

The controller counts a transfer as missed when its done comes DEADLINE = 7920 sdram
clocks (one row period, 59.26 us) or more after port_req rises, tighter than either
buffer needs. The clock that the request spends in the edge register counts toward
the deadline. A miss counts in SDRAM_MISSES, raises port_error for ERROR_HOLD =
2,227,500 sdram clocks (one full-size frame) and sets the SDRAM deadline interrupt.
Both are parameters of the controller and keep their full-size values on reduced
rasters, where a row period is much shorter, so a reduced raster can only miss on a
wait longer than a full-size row period. A reader row that is still missing when its line starts
clears base_ok for the rest of the frame, and a writer row that misses its own
deadline marks the frame unwritten, so the next frame uses the global curve alone.
SDRAM_MAX_WAIT holds the longest wait seen, counted from the first clock the edge
register holds a request, one clock after port_req rises, to the clock its READ or
WRITE command is issued. A zero-word request counts up to its port_done. A wait is
taken into the register when it ends and shows there within five clocks, so a
request that is still waiting is not included. The full-length runs compare it with
the 25.8 us above.
