Clock crossings
---------------

proc and vout come from one PLL, and the path between them is timed as an ordinary
related-clock path. It must not be an asynchronous FIFO, whose latency could differ
by a clock between power-ups. The sdram capture clock comes from the controller's
PLL and is timed the same way. Every other pair of domains is unrelated, and every
signal between them passes one of the crossings below.

nextpnr does not honour set_false_path, so an unrelated crossing cannot simply be cut
from the analysis. Instead the first stage of every synchronizer is named cdc_meta,
and the flow checks the routed delay into every such stage against the bound in the
table. It fails if a listed crossing has no such net, if a net is over its bound, or
if a path between unrelated clocks ends anywhere else. A single-bit synchronizer only needs its first stage reached well within
a destination clock. A gray pointer needs its bits to arrive within one clock of the
faster side, so that a sample never sees two bits changing. A bus held stable under a
handshake needs to arrive before the synchronized control that releases it, which
takes at least two destination clocks.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Kind
     - Synchronizer
     - Routed bound
   * - Input FIFO write pointer
     - vin c, proc
     - gray pointer
     - two flops
     - 6.7 ns
   * - Input FIFO read pointer
     - proc, vin c
     - gray pointer
     - two flops
     - 6.7 ns
   * - Input FIFO data
     - vin c, proc
     - dual-clock block RAM, read only behind the write pointer
     - none
     - inside the RAM
   * - FIFO align request and confirmation
     - proc, vin c, and back
     - level handshake
     - two flops each way
     - 6.7 ns
   * - Codes locked, line start toggle
     - vin c, proc
     - level and toggle
     - two flops
     - 13.4 ns
   * - Clock activity
     - vin c, proc
     - toggle of a divided vin counter
     - two flops
     - 13.4 ns
   * - FIFO write-side reset while the clock is absent
     - proc, vin c
     - reset, asynchronous assert
     - reset synchronizer in vin c
     - 6.7 ns
   * - Row writer data
     - proc, sdram
     - dual-clock block RAM with slot index
     - none
     - inside the RAM
   * - Row reader data
     - sdram, proc
     - dual-clock block RAM with slot index
     - none
     - inside the RAM
   * - Row request with its row and length
     - proc, sdram
     - four-phase handshake with a held bus
     - two flops on the request
     - request 7.4 ns, bus 7.4 ns
   * - Row done (the handshake's acknowledge)
     - sdram, proc
     - four-phase handshake
     - two flops on the acknowledge
     - 13.4 ns
   * - port_error
     - sdram, proc
     - level
     - two flops
     - 13.4 ns
   * - Register request with address and write data
     - host, each of proc, vout, sdram, vin0 to vin3
     - four-phase handshake with a held bus
     - two flops on the request
     - one target clock (6.7 ns for vout and vin, 7.4 ns for sdram, 13.4 ns for proc)
   * - Register acknowledge with read data and outcome
     - each target, host
     - four-phase handshake with a held bus
     - two flops on the acknowledge
     - 10 ns
   * - Target ready
     - each target, host
     - level
     - two flops
     - 10 ns
   * - Interrupt causes (lock change, upload finished, SDRAM miss, reference realigned)
     - proc, sdram, vout, host
     - toggle
     - two flops and an edge detector
     - 10 ns
   * - Reset release
     - reset_n pin, PLL lock and DOMAIN_RESET bits, every domain
     - asynchronous assert, synchronous release
     - reset synchronizer in each domain
     - one period of that domain
   * - Partner reset
     - the domain on each side of a toggle, slot or handshake crossing, the other side
     - level into the receive side's reset
     - reset synchronizer
     - one period of the receiving domain
   * - Pixel pairs, raster flags, lock state
     - proc, vout
     - related clocks
     - none, timed with the phase signal
     - setup and hold met in the routed report
   * - Phase toggle, reference alignment
     - proc and vout, both ways
     - related clocks
     - none
     - setup and hold met in the routed report
   * - DQ capture to controller
     - sdram capture clock, sdram
     - related clocks
     - none
     - setup and hold met in the routed report
   * - I2C SCL and SDA inputs
     - pins, host
     - asynchronous input at 400 kHz or less
     - two flops
     - 10 ns

The bounds are the clock periods (6.734, 7.482, 10.000 and 13.468 ns) rounded down
to a tenth of a nanosecond. The video, SDRAM
and bridge buses are synchronous to their own clocks and have I/O budgets instead of
crossing bounds. The reference frame pulse is synchronous to the reference clock
and is budgeted with the vout I/O.

No multicycle path is used inside any clock. The proc to vout path is timed at one
vout period, the tighter of the two edges it could be captured on, so it needs no
exception.
