Clock crossings
---------------

proc and vout come from one PLL, and the path between them is timed as an ordinary
related-clock path. It must not be an asynchronous FIFO, whose latency could differ
by a clock between power-ups. The sdram capture clock comes from the controller's
PLL and is timed the same way. Every other pair of domains is unrelated, and every
signal between them passes one of the crossings below.

nextpnr does not honour set_false_path and only reports paths between clocks, so the
flow judges every cross-clock endpoint of the routed design itself. An endpoint on
another clock than its launch must lie in a related pair, or in a cell built from
the synchronizer or reset synchronizer modules of the clock folder, which the
checker finds by the source attribute that nextpnr keeps. Its routed arrival must
stay below the shorter of the two clock periods. For a single-bit synchronizer that
keeps the resolution time of its first stage, and for a gray pointer it makes every
bit settle within one clock, so a sample never sees two bits changing. A bus held
stable under a handshake is released by the synchronized control at least two
destination clocks later, so the same bound covers it with room. Every bit of a held
bus goes straight into a flip-flop of the destination domain, with no logic in front
of it, so the bound applies to a single net. The register crossing copies its request
bundle into target flops on the clock that issues the access, and takes the response
into host flops with the synchronized acknowledge. Any other
cross-clock endpoint fails as an unlisted crossing, and so does a clock pair that
nextpnr lists but the checker could not see endpoints for. Paths through a
dual-clock block RAM are not timed by nextpnr at all, which is why the FIFO and row
buffers read only behind their pointers or slot indices.

The bound is the shorter of the two clock periods, as the flow's timing checker takes
them from the clock constraints. That is 6.73 ns with vin or vout on either side,
7.48 ns with sdram, and 10.0 ns between host and proc.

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
     - 6.73 ns
   * - Input FIFO read pointer
     - proc, vin c
     - gray pointer
     - two flops
     - 6.73 ns
   * - Input FIFO data
     - vin c, proc
     - dual-clock block RAM, read only behind the write pointer
     - none
     - inside the RAM
   * - FIFO align request and confirmation
     - proc, vin c, and back
     - level handshake
     - two flops each way
     - 6.73 ns
   * - FIFO overflow flag
     - vin c, proc
     - level, synchronized beside the align confirmation
     - two flops
     - 6.73 ns
   * - Input ready, codes locked, line start toggle
     - vin c, proc
     - levels and toggle
     - two flops
     - 6.73 ns
   * - Clock activity
     - vin c, proc
     - toggle of a divided vin counter
     - two flops
     - 6.73 ns
   * - FIFO write-side reset while the clock is absent
     - proc, vin c
     - reset, asynchronous assert
     - reset synchronizer in vin c
     - 6.73 ns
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
     - four-phase handshake, the payload loaded with the rising request and held
     - three flops on the request, two on each payload bit
     - 7.48 ns
   * - Row busy, acknowledge and fresh-reset levels
     - sdram, proc
     - four-phase handshake, three independent levels
     - two flops each
     - 7.48 ns
   * - port_error
     - sdram, proc
     - level
     - two flops
     - 7.48 ns
   * - Register request with address and write data
     - host, each of proc, vout, sdram, vin0 to vin3
     - four-phase handshake with a held bus, copied into target flops at the issue
     - two flops on the request
     - 6.73 ns for vout and vin, 7.48 ns for sdram, 10.0 ns for proc
   * - Register acknowledge with read data and outcome
     - each target, host
     - four-phase handshake with a held bus
     - two flops on the acknowledge
     - as the request
   * - Target ready
     - each target, host
     - level
     - two flops
     - as the request
   * - Interrupt causes (lock change, upload finished, SDRAM miss, reference realigned)
     - proc, sdram, vout, host
     - toggle
     - two flops and an edge detector
     - 10.0 ns from proc, 7.48 ns from sdram, 6.73 ns from vout
   * - Reset release
     - reset_n pin, PLL lock and DOMAIN_RESET bits, every domain
     - asynchronous assert, synchronous release
     - reset synchronizer in each domain, followed in proc, vout and sdram by a
       one-stage copy per unit
     - one period of that domain
   * - Partner reset
     - the domain on each side of a toggle or register crossing, the other side
     - level into the receive side's reset
     - reset synchronizer
     - the shorter period of the two
   * - Pixel pairs, raster flags, lock state
     - proc, vout
     - related clocks
     - none, timed with the phase signal
     - one vout period, 6.73 ns, judged by the flow
   * - Phase toggle, frame strobe
     - proc and vout, both ways
     - related clocks
     - none
     - one vout period, 6.73 ns, judged by the flow
   * - Raster geometry (H_TOTAL, V_TOTAL) into the reference counter
     - proc, vout
     - related clocks, quasi-static, taken at each origin
     - none
     - one vout period, 6.73 ns, judged by the flow
   * - Shifted clock and controller clock
     - sdram shift clock, sdram
     - related clocks
     - none
     - the edge relation from the PLL's dividers and phase, judged by the flow
   * - I2C SCL and SDA inputs
     - pins, host
     - asynchronous input at 400 kHz or less
     - two flops
     - 10.0 ns

The video, SDRAM and bridge buses are synchronous to their own clocks and have I/O
budgets instead of crossing bounds. The reference frame pulse is synchronous to the
reference clock and is budgeted with the vout I/O.

No multicycle path is used inside any clock. The proc to vout path is timed at one
vout period, the tighter of the two edges it could be captured on, so its setup needs no
exception. Its hold is judged at the coinciding edge, except at the serializer pins
that `serializer_load_phase` covers, which are judged one vout period earlier as the
I/O timing section describes. nextpnr's own hold check sees no
skew on a global clock, so the flow judges hold on every same-clock and related-clock
input itself, with the clock skew figures and the margins given in the I/O timing
section.

The net from a reset synchronizer to its one-stage copies is an ordinary path of its
own clock. nextpnr times it in one period, and the flow judges its hold like that of
any other same-clock input.
