Interfaces
==========

This document fixes what is seen at the device pins, on the host link and at the
boundaries between units. The package ``rtl/common/itm_pkg.sv`` carries the same
types and addresses for the RTL. The pin assignment itself is in the pin table
(``pins/pins.csv``) and is not repeated here.

Device ports
------------

Every bus pin is registered in its I/O cell. The clock column names the domain whose
clock launches or captures the pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Standard
     - Clock
     - Meaning
   * - vin0_clk to vin3_clk
     - 1 each
     - in
     - LVCMOS18
     -
     - 148.5 MHz clock of each video input, on a PCLK pin of its bank
   * - vin0_data to vin3_data
     - 20 each
     - in
     - LVCMOS18
     - vin c
     - video word, Y in 19:10, C in 9:0, captured on the rising edge
   * - vout0_clk to vout3_clk
     - 1 each
     - out
     - LVCMOS18
     - vout
     - forwarded 148.5 MHz clock, rising edge in the middle of each data word
   * - vout0_data to vout3_data
     - 20 each
     - out
     - LVCMOS18
     - vout
     - video word with EAV, SAV, line number and CRC words
   * - ref_clk_lrc, ref_clk_urc
     - 1 each
     - in
     - LVCMOS18, LVCMOS33
     -
     - 148.5 MHz reference copies into the LRC and URC PLLs
   * - ref_frame
     - 1
     - in
     - LVCMOS18
     - vout
     - reference frame pulse, whose rising edge marks the start of each reference frame
   * - sdram_clk
     - 1
     - out
     - LVCMOS33
     - sdram
     - forwarded SDRAM clock
   * - sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n
     - 1 each
     - out
     - LVCMOS33
     - sdram
     - SDRAM command
   * - sdram_ba, sdram_a, sdram_dqm
     - 2, 13, 2
     - out
     - LVCMOS33
     - sdram
     - bank, address and data mask
   * - sdram_dq
     - 16
     - inout
     - LVCMOS33
     - sdram
     - SDRAM data
   * - usb_clk
     - 1
     - in
     - LVCMOS33
     -
     - 100 MHz bridge clock into the ULC PLL
   * - usb_data, usb_be
     - 16, 2
     - inout
     - LVCMOS33
     - host
     - bridge data and byte enables, both bytes valid in every word the FPGA sends
   * - usb_rxf_n, usb_txe_n
     - 1 each
     - in
     - LVCMOS33
     - host
     - bridge has a word for the FPGA, bridge can take a word
   * - usb_rd_n, usb_wr_n, usb_oe_n
     - 1 each
     - out
     - LVCMOS33
     - host
     - read strobe, write strobe, bridge output enable, all high while the host domain is in reset
   * - usb_siwu_n, usb_reset_n
     - 1 each
     - out
     - LVCMOS33
     - host
     - held high. The board must reset the bridge from reset_n.
   * - i2c_scl, i2c_sda
     - 1 each
     - inout
     - LVCMOS18
     - host
     - I2C master to the video chips, open drain
   * - reset_n
     - 1
     - in
     - LVCMOS33
     -
     - board reset, low resets every domain
   * - led
     - 4
     - out
     - LVCMOS33
     - proc
     - lit while channel 0 to 3 is locked

Video at the pins
-----------------

Input
~~~~~

Each input carries 10-bit 4:2:2 video on 20 bits, Y in 19:10 and C in 9:0, with
BT.1120-style timing references (3FF 000 000 XYZ). The decoder looks for the preamble
on the Y words only, so a code damaged on Y counts as damaged even if its C copy is
intact. XYZ is judged by its syndrome, the XOR of the received protection bits P3 to
P0 with those computed from the received F, V and H.

.. list-table::
   :header-rows: 1

   * - Syndrome (P3 P2 P1 P0)
     - Bit 9
     - Verdict
   * - 0000
     - 1
     - exact
   * - 1000, 0100, 0010 or 0001
     - 1
     - one protection bit flipped, F, V and H kept
   * - 0111, 1011 or 1101
     - 1
     - F, V or H flipped, corrected
   * - 0000
     - 0
     - bit 9 flipped, corrected
   * - any other
     -
     - uncorrectable, counted in VIN_UNCORRECTABLE

A one-bit verdict counts in VIN_CORRECTED and the code is used only while VIN_CONTROL
bit 0 is set. With correction off such a code is dropped like a missing one and
counted nowhere.

The decoder locks when two SAV-to-SAV intervals in a row are equal and each held an
EAV, that is at the third SAV, and VIN_STATUS then shows the learned line length.
From then on its position counter runs free. A line whose SAV is missing or damaged
is bridged, and the decoder unlocks at the first missed SAV after VIN_CONTROL bits 7:4
bridged lines in a row. A good code away from its predicted place unlocks it at once.
The first active pair of a frame is the first active pair of the first line whose V
bit is 0 after a line with V = 1.

Output
~~~~~~

Each output line is built as pairs of 20-bit words, counted from the EAV, so the
active pairs are the last H_ACTIVE / 2 of the line. With B = (H_TOTAL - H_ACTIVE) / 2
(140 at 1080p), a line is as follows.

.. list-table::
   :header-rows: 1

   * - Pair
     - Word 0 (Y, C)
     - Word 1 (Y, C)
   * - 0
     - 3FF, 3FF
     - 000, 000
   * - 1
     - 000, 000
     - XYZ with H = 1, on both
   * - 2
     - LN0, LN0
     - LN1, LN1
   * - 3
     - CR0 of Y, CR0 of C
     - CR1 of Y, CR1 of C
   * - 4 to B - 3
     - 040, 200
     - 040, 200
   * - B - 2
     - 3FF, 3FF
     - 000, 000
   * - B - 1
     - 000, 000
     - XYZ with H = 0, on both
   * - B to H_TOTAL / 2 - 1
     - Y0, Cb
     - Y1, Cr

Lines outside V_START to V_START + V_ACTIVE - 1 carry 040 and 200 in their active
pairs and V = 1 in their codes. F is always 0. The line number is the line index
plus one, LN0 is {not L6, L6 to L0, 0, 0} and LN1 is {1, 0, 0, 0, L10 to L7, 0, 0}.
The CRC of Y and of C is CRC-18 with polynomial x^18 + x^5 + x^4 + 1, cleared before the
first active word of a line and fed with every word from there to LN1 of the next line,
least significant bit first. For each bit b the register c becomes c >> 1, XORed with
0x23000 when b XOR c0 was 1. CR0 is {not c8, c8 to c0} and CR1 is {not c17, c17 to c9}.

An active pair is black (Y 040, C 200) when the channel is not locked, when CH_CONTROL
bit 3 is set or when CH_CONTROL bit 0 is clear. While the vout or proc domain is in
reset every word is 040 or 200 and no timing code is sent, and the forwarded clock
keeps running. The latency from input pins to output pins and the placement of the
output raster against the reference pulse are derived in the specification.

Data formats
------------

All pixel data inside a channel move two pixels per processing clock.

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Meaning
   * - Video word
     - 20
     - Bits 19:10 carry Y, bits 9:0 carry C (Cb, Cr alternating, Cb first after SAV), 10-bit narrow range
   * - LF15
     - 15
     - Unsigned float, exponent e in bits 14:10, mantissa m in bits 9:0. The value is
       2^(e-25) x (1 + m/1024), and e = 0 is zero. 1.0 is SDR nominal white before tone
       expansion and HDR reference white (203 cd/m2) after it.
   * - LOG16
     - 16
     - Signed Q5.10, log2 of an LF15 value. Zero light reads as -25.0.
   * - Loop sample
     - 13
     - Signed Q5.7 (1/128 stop), the base-layer recursion's own format
   * - Range table entry
     - 12
     - Signed, 1/1024 stop (LOG16 units). 2048 entries indexed by d from -1024 to 1023
       loop steps (1/128 stop).
   * - Tone curve entry
     - 16
     - Signed Q5.10 boost at unit slope. The tone unit scales it by the frame's slope
       before adding it to the base layer. 1024 entries.
   * - SDRAM word
     - 16
     - One quarter-resolution base-layer sample, LOG16

The exact arithmetic of each unit (rounding, table contents and indexing) is given
in the numerics section of the specification and in the bit-exact model, which
agree bit for bit.

Range table bounds
~~~~~~~~~~~~~~~~~~

A range table is accepted only if every entry meets four rules, entry 1024 (d = 0)
included:

- phi(d) = 0 for every abs(d) > PHI_W = 576 (4.5 stops),
- abs(phi(d)) <= 8 PHI_M = 1536 (PHI_M = 192 loop steps, 1.5 stops),
- phi(0) = 0 and abs(phi(d)) <= 8 abs(d) - 1 for every other d, so the table is a
  contraction,
- phi(d) - phi(d - 1) <= PHI_RISE = 7 for every d from -1023 to 1023, so the table
  rises by at most 7/8 LOG16 per LOG16. A fall of any size is accepted.

The first two bound the index and the residual, so the horizontal loop's sum stays in
14 bits and the vertical pass's index within plus or minus 961 loop steps. The third makes the residual decay to exactly zero on a flat area
in every pass, and the fourth bounds the band of residuals that a ramp can hold
(numerics document, Residual on flat areas and gentle gradients). For example, an
entry 1025 (d = 1) of 8 breaks the third rule, and 7 is the largest value allowed
there. With entry 1025 at 7, entry 1026 may be at most 14 by the fourth. A table
generated from a x exp(-d^2 / (2 sigma^2)) x d and held to 8 abs(d) - 1 meets every
rule for a <= 7/8. Because a load always runs from entry 0 upwards, the fourth rule is
checked against the entry written just before.

Host link packets
-----------------

The host link carries 16-bit words. Every packet is a four-word header, a payload
of the declared length and one payload check word.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - H0
     - Sync word 0xA5C3
   * - H1
     - Type in bits 15:12, queue in bits 11:8, tag in bits 7:0. Answers echo the tag.
   * - H2
     - Payload length in words
   * - H3
     - Header check: CRC-16 (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR) over H1 and H2, each word most significant bit first
   * - P0 .. Pn-1
     - Payload
   * - C
     - Payload check: the same CRC-16 over the payload words. A zero-length payload gives 0xFFFF.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Direction
     - Queue
     - Payload
     - Length
   * - 1
     - Register write
     - host to FPGA
     - 0
     - address high (bit 0 is address bit 16), address low, data high, data low
     - exactly 4
   * - 2
     - Register read
     - host to FPGA
     - 0
     - address high, address low
     - exactly 2
   * - 3
     - Register acknowledge
     - FPGA to host
     - 0
     - address high, address low, outcome, data high, data low
     - exactly 5
   * - 4
     - Control descriptor
     - host to FPGA
     - 1 or 2
     - eight descriptor words, then data
     - 8 to 2056 on queue 1, exactly 8 on queue 2
   * - 5
     - Status descriptor
     - FPGA to host
     - 1 or 2
     - eight descriptor words, then data
     - 8 on queue 1, 8 + 136 on queue 2
   * - 6
     - Interrupt
     - FPGA to host
     - 3
     - cause bitmap high, cause bitmap low
     - exactly 2

Register outcome codes: 0 done, 1 no register at this address, 2 outcome unknown
(the target's reset cut the request off), 3 target in reset (request not issued),
4 rejected (read-only register, read of a write-only register or a table entry, live
table half, or an upload rule), 5 packet error
(the request's own packet failed its payload check, length rule or receive timeout).

Control descriptor words: D0 command (1 table load on queue 1, 2 statistics read on
queue 2), D1 channel in bits 1:0 and table kind in bits 9:8 (0 tone curve, 1 range
table), D2 first entry (must be 0), D3 entry count (must be the full table), D4 bit 0
commit after load, D5 to D7 zero. Table data follow, one entry a word (range entries
sign-extended from 12 bits, bits 15:12 ignored).

Status descriptor words: D0 command echoed, D1 channel and kind echoed, D2 result
(0 done, 1 packet error, 2 range table rule broken, 3 swap still pending, 4 target in
reset, 5 bad descriptor), D3 live half after the operation (zero for a statistics
read), D4 to D7 zero. A statistics read is followed by 64 histogram bins of two words
each (high, low) and knee, peak and mean of the last complete frame, each two words
with a zero high word. Those are 134 words, and two zero words make up the 136 of the
length rule.

Register map
------------

Addresses are 17-bit word addresses of 32-bit registers. The domain column says
which clock domain holds the register. A register in another domain than the host
link's is reached through that domain's handshake crossing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x00000
     - ID
     - host
     - RO
     - 0x49544D31
     -
   * - 0x00001
     - VERSION
     - host
     - RO
     - 0x00010300
     - 31:16 major, 15:8 minor, 7:0 zero. 0x00010000 was the first release, 0x00010100
       added the output peak, 0x00010200 the contraction rule of the range table
       with the finer residual of the vertical pass, and 0x00010300 the rise rule of
       the range table with the finer residual of the horizontal passes.
   * - 0x00002
     - SCRATCH
     - host
     - RW
     - 0
     -
   * - 0x00003
     - DOMAIN_RESET
     - host
     - RW
     - 0
     - Holds a domain in reset while set. 0 proc, 1 vout, 2 sdram, 3 to 6 vin0 to vin3
   * - 0x00004
     - DOMAIN_READY
     - host
     - RO
     -
     - Synchronized ready of each target domain, same bit order as DOMAIN_RESET
   * - 0x00010
     - IRQ_STATUS
     - host
     - RW1C
     - 0
     - 3:0 lock state change of channel 0 to 3, 7:4 upload finished, 8 SDRAM deadline miss, 9 reference realigned, 10 packet dropped
   * - 0x00011
     - IRQ_MASK
     - host
     - RW
     - 0
     - Same bits as IRQ_STATUS
   * - 0x00020
     - RX_TIMEOUT
     - host
     - RW
     - 100000
     - Host clocks without a word before a partly received packet fails
   * - 0x00021
     - PKT_DROPPED
     - host
     - RO
     - 0
     - Count of failed packets
   * - 0x00022
     - PKT_LAST_ERROR
     - host
     - RO
     - 0
     - 1 header or payload check, 2 length, 3 timeout (a header's included), 4 unknown
       type or queue
   * - 0x00100
     - SDRAM_STATUS
     - sdram
     - RO
     -
     - 0 initialized, 7:4 refresh debt, 8 deadline miss seen
   * - 0x00101
     - SDRAM_MAX_WAIT
     - sdram
     - RO
     - 0
     - Longest wait of any port request, in SDRAM clocks from the first clock the
       request is seen to the clock its READ or WRITE command is issued
   * - 0x00102
     - SDRAM_MISSES
     - sdram
     - RO
     - 0
     - Count of row transfers whose port_done came 7920 or more SDRAM clocks after
       the request
   * - 0x00200
     - REF_STATUS
     - vout
     - RO
     -
     - 0 reference pulse seen within the last two raster frames, 1 the last pulse
       found the raster at its origin (cleared with bit 0), 2 recorded proc parity
   * - 0x00201
     - REF_REALIGNS
     - vout
     - RO
     - 0
     - Count of raster realignments to the reference pulse
   * - 0x00300
     - H_TOTAL
     - proc
     - RW
     - 2200
     - Samples per line
   * - 0x00301
     - H_ACTIVE
     - proc
     - RW
     - 1920
     - Active samples per line, a multiple of 8
   * - 0x00302
     - V_TOTAL
     - proc
     - RW
     - 1125
     - Lines per frame
   * - 0x00303
     - V_ACTIVE
     - proc
     - RW
     - 1080
     - Active lines, a multiple of 4
   * - 0x00304
     - V_START
     - proc
     - RW
     - 41
     - First active line, counted from 0 at the reference frame pulse
   * - 0x00400
     - I2C_CMD
     - host
     - WO
     -
     - 7:0 write data, 14:8 device address, 15 read, 23:16 register address, 31 start.
       A write sends S, the device address with W, the register address, the data byte
       and P. A read sends S, the device address with W, the register address, a
       repeated start, the device address with R, reads one byte without acknowledge
       and sends P.
   * - 0x00401
     - I2C_STATUS
     - host
     - RO
     - 0
     - 0 busy, 1 no acknowledge, 15:8 read data
   * - 0x00402
     - I2C_DIVIDER
     - host
     - RW
     - 250
     - Host clocks per quarter SCL period
   * - 0x01000 + 0x100 c
     - VIN_STATUS
     - vin c
     - RO
     -
     - 0 timing codes locked, 1 set while a missed or damaged SAV is being bridged,
       15:4 learned line length
   * - 0x01001 + 0x100 c
     - VIN_CORRECTED
     - vin c
     - RO
     - 0
     - Timing codes corrected in one bit
   * - 0x01002 + 0x100 c
     - VIN_UNCORRECTABLE
     - vin c
     - RO
     - 0
     - Timing codes with more than one bit in error
   * - 0x01003 + 0x100 c
     - VIN_CONTROL
     - vin c
     - RW
     - 0x41
     - 0 single-bit correction enable, 7:4 flywheel lines
   * - 0x02000 + 0x100 c
     - CH_CONTROL
     - proc
     - RW
     - 0x5
     - 0 enable, 1 transfer (0 PQ, 1 HLG), 2 local contrast enable, 3 force black,
       4 roll-off enable
   * - 0x02001 + 0x100 c
     - CH_STATUS
     - proc
     - RO
     -
     - 1:0 lock state (0 lost, 1 searching, 2 locked), 2 base valid, 3 statistics
       valid, 4 curve live half, 5 range live half, 6 curve swap pending, 7 range swap
       pending, 18:8 FIFO fill at the last processing frame start. Bits 4 and 5 give the
       half that the register file has made live, which flips at the processing frame
       start of a swap. The unit follows at its own frame flag, and bits 6 and 7 stay set
       until it has.
   * - 0x02002 + 0x100 c
     - CH_CONTRAST_GAIN
     - proc
     - RW
     - 0x100
     - Local contrast gain, unsigned Q2.8
   * - 0x02003 + 0x100 c
     - CH_CHROMA_GAIN
     - proc
     - RW
     - 0x500
     - Chroma expansion, unsigned Q2.10
   * - 0x02004 + 0x100 c
     - CH_KNEE_DEFAULT
     - proc
     - RW
     - 0xFC00
     - LOG16 knee used while statistics are not valid
   * - 0x02005 + 0x100 c
     - CH_KNEE_MIN
     - proc
     - RW
     - 0xF400
     - LOG16 lower limit of the statistics knee
   * - 0x02006 + 0x100 c
     - CH_KNEE_MAX
     - proc
     - RW
     - 0x0000
     - LOG16 upper limit of the statistics knee
   * - 0x02007 + 0x100 c
     - CH_HL_FRACTION
     - proc
     - RW
     - 1311
     - Share of pixels above the knee, in 1/65536
   * - 0x02008 + 0x100 c
     - CH_TARGET_PEAK
     - proc
     - RW
     - 0x0933
     - LOG16 output peak relative to reference white
   * - 0x02009 + 0x100 c
     - CH_TABLE_COMMIT
     - proc
     - WO
     -
     - 0 commit curve, 1 commit range table
   * - 0x0200A + 0x100 c
     - CH_STATS_KNEE
     - proc
     - RO
     -
     - LOG16 in bits 15:0, bits 31:16 zero, last complete frame
   * - 0x0200B + 0x100 c
     - CH_STATS_PEAK
     - proc
     - RO
     -
     - LOG16 in bits 15:0, bits 31:16 zero, last complete frame
   * - 0x0200C + 0x100 c
     - CH_STATS_MEAN
     - proc
     - RO
     -
     - LOG16 in bits 15:0, bits 31:16 zero, last complete frame
   * - 0x0200D + 0x100 c
     - CH_LOCK_EVENTS
     - proc
     - RO
     - 0
     - Entries to searching
   * - 0x0200E + 0x100 c
     - CH_OUTPUT_PEAK
     - proc
     - RW
     - 0x167D
     - LOG16 output ceiling relative to reference white, -2048 to 5757 (51 to 9,998
       cd/m2). The roll-off uses the lower of this and the transfer's peak.
   * - 0x0200F + 0x100 c
     - CH_ROLLOFF_WIDTH
     - proc
     - RW
     - 3
     - 2:0 width w, W = 2^(w-3) stops, 0 (1/8 stop) to 5 (4 stops)
   * - 0x02010 + 0x100 c
     - CH_ROLLOFF_COUNT
     - proc
     - RO
     - 0
     - Pixels of the last complete frame whose output level the roll-off changed
   * - 0x03000 + 0x100 c + i
     - CH_HIST
     - proc
     - RO
     -
     - Histogram bin i (0 to 63) of the last complete frame
   * - 0x08000 + 0x2000 c + i
     - CH_CURVE
     - proc
     - WO
     -
     - Idle half of the tone curve, entry i (0 to 1023) in bits 15:0
   * - 0x09000 + 0x2000 c + i
     - CH_RANGE
     - proc
     - WO
     -
     - Idle half of the range table, entry i (0 to 2047, d = i - 1024) in bits 11:0

Writes are 16 bits wide for every proc register, and bits 31:16 of the written word
are ignored. CH_CONTROL keeps bits 4:0. A CH_OUTPUT_PEAK value, bits 15:0 read as a
signed 16-bit number, below -2048 or above 5757 is stored as the nearer end of that range, and a CH_ROLLOFF_WIDTH
value of 6 or 7 in bits 2:0 is stored as 5, with the other bits ignored. A read
returns what was stored, with bits 31:16 zero. Both writes are answered outcome 0.

CH_ROLLOFF_COUNT counts, over the active pixels of one frame as they leave the tone
unit, those whose output level out' differs from out. The count is taken when the
frame flag leaves the unit, so a read returns the last complete frame from the clock
after that. It counts while the channel is searching or lost too, on whatever pixels
the input unit delivers then. It is 0 for a frame during which the roll-off was off,
and after a processing reset.

Useful range of the picture registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every value that fits a picture register is processed as the numerics document says,
but only part of each range changes the output or makes sense for the product. The
table gives that useful range and the reason for each end. A hard end is one where the
arithmetic saturates, clamps or stops changing the output. The other ends are product
judgements, and a value beyond one still works but buys nothing. CH_CONTRAST_GAIN keeps
bits 9:0 of a write and CH_CHROMA_GAIN bits 11:0. Levels are LOG16, so -8192 is 8 stops
below reference white.

.. list-table::
   :header-rows: 1

   * - Register
     - Lowest useful
     - Reason
     - Highest useful
     - Reason
   * - CH_CONTRAST_GAIN
     - 0x100 (1.0)
     - Judgement. A base error e moves the level by (1 + slope x c' - g) e, where c' is
       the curve's rise (0 to 1 on the default curve). For g from 1 to 4 that factor
       stays within the 3 that the slope limit is set for, and below 1 it grows to 4 at
       g = 0, where only the base is shown. Below 1.0 the picture also keeps less local
       contrast than its source.
     - 0x3FF (3.996)
     - Hard, the top of the field. The detail term then reaches plus or minus 2^18, which
       the 21-bit level holds.
   * - CH_CHROMA_GAIN
     - 0x400 (1.0)
     - Judgement. Below 1.0 the BT.2020 output is less saturated than the BT.709 input,
       and 0 gives grey.
     - 0xFFF (3.999)
     - Hard, the top of the field and of k. kneg and kpos keep every component between
       zero and the ceiling at any gain.
   * - CH_KNEE_DEFAULT
     - -8192 (-8 stops)
     - Hard. The curve ends 7.98 stops above the knee (u saturates at 16368), so with a
       lower knee the brightest levels of the first frame all get the boost of the last
       entry.
     - 0 (SDR white)
     - Judgement. The first frame is treated as peaking at SDR white, and from one stop
       below it (the reset value) upward white lands below CH_TARGET_PEAK. From 512
       (+0.5 stop) up no input reaches the curve, and the output no longer changes.
   * - CH_KNEE_MIN
     - -8192 (-8 stops)
     - Hard, for the same reason, since a frame's knee can sit this far below a white
       peak. The statistics knee never falls below -14336 (bin 0), so lower values
       change nothing.
     - CH_KNEE_MAX (0 at reset)
     - Hard. The clamp takes the upper limit last, so above CH_KNEE_MAX every frame's
       knee is CH_KNEE_MAX.
   * - CH_KNEE_MAX
     - -8192 (-8 stops)
     - Hard, as for CH_KNEE_MIN. Below CH_KNEE_MIN it sets the knee of every frame.
     - 0 (reset)
     - Hard. Linearize clips superwhite to 1.0, so the highest filled bin is 56 and the
       statistics knee never exceeds 0.
   * - CH_HL_FRACTION
     - 0
     - Hard. The threshold is zero, k is 63 and the knee is CH_KNEE_MAX on every frame.
     - 32768 (half)
     - Judgement. Above it most of the picture counts as highlight, and the knee falls
       below the frame's median onto CH_KNEE_MIN for most pictures.
   * - CH_TARGET_PEAK
     - 0 (203 cd/m2)
     - Hard for a frame that peaks at SDR white. A target at or below the frame's peak
       gives slope 0, and the picture is shown as SDR at reference white.
     - 5757 PQ, 2356 HLG
     - Hard. Above the transfer's peak the gamut unit clamps and the encode saturates. With
       PQ the slope limit binds first on a frame whose knee lies a stop below its peak,
       from 3072 (1,624 cd/m2) on a white peak.
   * - CH_OUTPUT_PEAK (roll-off on)
     - -2048 (51 cd/m2)
     - Hard, the stored range.
     - 5757 PQ, 2356 HLG
     - Hard. P is the lower of the register and the transfer's peak.
   * - CH_ROLLOFF_WIDTH
     - 0 (1/8 stop)
     - Hard, the stored range.
     - 5 (4 stops)
     - Hard, 6 and 7 are stored as 5.
   * - CH_CONTROL bit 1
     - 0 (PQ)
     -
     - 1 (HLG)
     -
   * - CH_CONTROL bit 2
     - 0
     - With the bit clear the gain is 1.0 whatever CH_CONTRAST_GAIN holds, so the
       output equals that of CH_CONTRAST_GAIN = 0x100.
     - 1
     -
   * - CH_CONTROL bit 4
     - 0
     - With the bit clear CH_OUTPUT_PEAK and CH_ROLLOFF_WIDTH have no effect.
     - 1
     - With PQ and the roll-off registers at reset, setting the bit alone changes no
       output, because S lies at 5,000 cd/m2.

Two of these ends are reset values (CH_CONTRAST_GAIN at 0x100 and CH_KNEE_MAX at 0), so
a case at reset stands for them. The model's register-corner cases
(``tests/cases/corners.txt``) run every other end in PQ and HLG.

Table upload rules
~~~~~~~~~~~~~~~~~~

The channel owns the live half of each table, and only the idle half is written.
A load starts with a write to entry 0 and must continue in address order. A write
to any other entry than the next one, or a range entry that breaks a rule of Range
table bounds, is rejected (outcome 4) and leaves the load broken until it restarts at
entry 0. While a load is broken, every entry write other than one to entry 0 is
rejected in the same way. CH_TABLE_COMMIT is
accepted only for a complete, unbroken load and with no swap of that table pending.
The swap takes effect at the next processing frame start, where the register file
flips its live half and ends the load. The unit latches the new half at its own frame
flag, which follows the processing frame start by the latency of the units ahead of
it.

A range swap takes one step more. The horizontal passes of the base layer read tables
formed from the range table (numerics document, Horizontal passes), and the base layer
forms them by copying the new half from its vertical pass's table once the register
file has flipped. The copy makes 2,496 writes on the causal pass's table port, one in
every other clock in which neither that clock nor the two before it carry an active
pair, so it needs 4,998 such clocks. A 1080p line has 138 of them, and the copy ends
about 36 lines into the frame. The base layer latches the new half at the first frame
flag after its copy has ended, normally one frame after the flip, and on a reduced
raster with short blanking up to several frames later. The swap stays pending until
then.

A swap of a table is pending from the accepted commit until the unit's latched half
equals the register file's. While it is pending, a write to any entry of that table
and a commit naming it are answered outcome 4, and neither the next expected entry
nor the broken state of the load changes. A write can therefore never land in a half
that the unit still reads.

A processing reset discards a pending swap and a partial load, and leaves the live
half as it was. The base layer's latched range half and its record of which halves
have been copied keep their values through the reset, and a copy that the reset cut
off is made again, with the old half live until it ends. A host-link reset discards a partial load and keeps a pending
swap. The live halves are set to 0 only at configuration.

Where requests meet
~~~~~~~~~~~~~~~~~~~

These are the cases where two requests can meet on one register, table or resource,
with the outcome of each. Where the order is free it is said so, and a test must
accept either order. The rows are grouped by what the requests meet on.

Register bus and host registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two register requests from the host
     - served one at a time in arrival order, each answered before the next is issued
   * - Two writes to one register from the host
     - the later value stays. A read sent between them returns the first value.
   * - Requests of the register queue, the curve queue and the statistics queue
     - the register bus takes one request at a time from the three queues in turn
       (register, curve, statistics, then register again). The order between queues
       is free.
   * - Packets ready to send in the same clock
     - sent one at a time, whole, in the order interrupt, register acknowledge, curve
       status, statistics status
   * - A write of ones to IRQ_STATUS in the clock a cause is set
     - the cause stays set and a new interrupt packet is sent
   * - A cause set after an interrupt packet was sent and before IRQ_STATUS is written,
       or an IRQ_MASK write that unmasks a cause already set
     - a packet is sent only while the interrupt is armed. It is armed at reset and by
       every write to IRQ_STATUS, and a sent packet disarms it. A cause that arrives
       while it is disarmed is sent after the next write to IRQ_STATUS.
   * - A read of a counter (PKT_DROPPED, VIN_CORRECTED, VIN_UNCORRECTABLE,
       CH_LOCK_EVENTS, REF_REALIGNS, SDRAM_MISSES) in the clock the counter steps
     - the count before or after the step, order free. No event is lost.
   * - A read of PKT_DROPPED and one of PKT_LAST_ERROR with a packet dropped between
       them
     - the two reads may describe different packets, order free
   * - An I2C_CMD write while the I2C master is busy
     - outcome 4
   * - A read of CH_HIST, CH_STATS_KNEE, CH_STATS_PEAK or CH_STATS_MEAN across the end of
       a frame
     - each read returns one complete frame, but a sequence of reads that spans a frame
       end may mix two frames, order free. A statistics descriptor is such a sequence.
   * - A write to a picture register (CH_CONTROL, the gains, knees, fraction, peak,
       output peak and width) during a frame
     - read back at once. The units use it from their next frame flag.
   * - A write of CH_CONTROL bits 4 or 1, CH_OUTPUT_PEAK, CH_ROLLOFF_WIDTH or
       CH_TARGET_PEAK that lands between the tone unit's frame flag and the gamut
       unit's
     - both units use the old value for this frame and the new one from the next.
       The gamut unit takes these settings from the tone unit's copy, never from the
       register. A write that the register file takes at the clock edge of the tone
       unit's flag also acts from the next frame, since the flag latches the value
       that the register held before that edge.
   * - A read of CH_ROLLOFF_COUNT in the clock the tone unit takes a new count
     - the count of the frame before or of the frame just ended, order free
   * - A write to a geometry register during a frame
     - read back at once. The raster uses it from its next frame start, and channels
       may drop to searching for one frame.

Tables
^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A register write to CH_CURVE, CH_RANGE or CH_TABLE_COMMIT of the channel that
       the curve queue is working on, from the queue's first CH_STATUS read until its
       status descriptor is ready (the poll after its commit included)
     - outcome 4, for both tables of that channel. The queue's load is unchanged.
   * - A register write to a table of another channel during a curve upload
     - accepted or rejected by the upload rules alone, because each channel and table
       has a load of its own
   * - A curve upload that arrives while a register request is on the bus
     - the queue starts once that request is answered, so its CH_STATUS check sees
       any commit the request made
   * - A curve upload of a table whose load the register queue had started
     - the upload's write of entry 0 restarts the load, and the entries written by
       registers are lost. A later register write of an entry other than 0 is answered
       outcome 4.
   * - A curve upload while a swap of that table is pending
     - status result 3, nothing written
   * - A table entry write while a swap of that table is pending
     - outcome 4, the load state is unchanged
   * - A range entry that breaks a rule of Range table bounds, by register or in an
       upload, followed by a new load from entry 0
     - outcome 4 for the register write, or status result 2 with nothing committed for
       the upload. The load is broken and the live table unchanged. The new load is
       taken as any other.
   * - CH_TABLE_COMMIT while a swap of that table is pending, or for an incomplete or
       broken load
     - outcome 4
   * - CH_TABLE_COMMIT naming both tables when only one may be committed
     - outcome 4, neither is committed
   * - A commit accepted in the clock of a processing frame start
     - the swap takes effect at that frame start or the next, order free. The pending
       bit in CH_STATUS shows which.
   * - A swap flipped at a frame start, before the unit has latched the new live index
     - the swap stays pending in CH_STATUS and for the upload rules until the unit
       reports the new index, and the upload-finished event is raised then
   * - A read of CH_STATUS in the clock of a frame start that flips a live half
     - the old or the new live half, order free. The pending bit of the same read is set
       in both cases.
   * - A read of CH_CURVE or CH_RANGE
     - outcome 4, because the table ports belong to the unit. These registers are in
       effect write-only.

Resets
^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A DOMAIN_RESET bit set while a request to that domain is in flight
     - outcome 2 for that request, outcome 3 for requests while the bit is set, normal
       outcomes once the domain's ready is back
   * - A reset of a target domain while its request is held
     - outcome 2, and every further request to that domain outcome 3 until the held
       request is acknowledged
   * - A request held across a target reset and still present in the first target clock
       after the release
     - outcome 2. The target never acts on it after the release.
   * - A new request to a domain whose reset has just ended
     - outcome 3 until the domain's ready has crossed to the host link (DOMAIN_READY),
       so a new request never reaches the target in its first clock after the reset
   * - A register write that acts shortly before a reset of its own domain
     - the reset returns the register to its reset value, so the write is lost. Its
       answer is outcome 0 or 2, order free, and a read after the release shows the
       reset value.
   * - A host-link reset while a register request is in flight
     - no answer is sent. The target acts on the request once or not at all, order
       free, and DOMAIN_RESET reads 0 afterwards.
   * - A host-link reset during a curve upload
     - no status descriptor is sent, a partial load is discarded and an accepted commit
       is kept
   * - A proc reset during a curve upload
     - result 4 when it cuts an entry write or the commit, as the specification's
       section on resets during a table copy describes

SDRAM
^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Eight SDRAM row requests in one clock, with a refresh due
     - refresh first, then ports 0, 2, 4, 6, 1, 3, 5, 7 in round-robin order from the
       last port served. Every transfer completes.
   * - A refresh falling due while a burst runs and the next one is staged
     - no request is granted while the refresh debt is not zero. The refresh follows the
       running burst, or the staged one if that was chosen in the running burst's last
       eight beats.
   * - A row request raised while another port's transfer runs
     - served in round-robin order from the last port served. Its READ or WRITE
       command is issued at most 3445 SDRAM clocks after the request, the bound that
       SDRAM_MAX_WAIT is checked against.
   * - A channel's row writer and row reader
     - never the same SDRAM row within a frame, because they use opposite buffers

Internal interfaces
-------------------

Register target port
~~~~~~~~~~~~~~~~~~~~

Every domain's register file sees the same port behind its handshake crossing.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - rq_valid
     - in
     - One-cycle pulse, a new request
   * - rq_write, rq_addr[16:0], rq_wdata[31:0]
     - in
     - Held from rq_valid until rs_valid
   * - rs_valid
     - out
     - One-cycle pulse, exactly one per request, at the earliest one cycle after rq_valid
   * - rs_rdata[31:0], rs_status[2:0]
     - out
     - Valid with rs_valid

Channel units
~~~~~~~~~~~~~

The channel units run in the processing clock without back-pressure. Each has a
fixed latency and delays the raster flags (raster_t) with its pixels. The frame flag
travels with the first active pair of each frame. The order is
video input FIFO, 4:2:2 to 4:4:4, linearize, base layer, tone expansion, gamut
expansion. The linearize, base layer and tone units exchange chan_bus_t. Highlight
statistics read the log luminance beside the bus and present curve_param_t for the
next frame before its first active pair. A double-buffered table is written through
a plain write port (write strobe, entry, data) into the idle half, and the unit
latches the live-half index from the channel registers at its own frame flag.

SDRAM ports
~~~~~~~~~~~

The controller serves eight ports, the row writer (port 2c) and row reader (port
2c+1) of each channel c. All signals are in the SDRAM clock.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction (at the buffer)
     - Meaning
   * - port_req[p]
     - out
     - A row transfer is wanted. Held until port_done[p].
   * - port_row[p][9:0]
     - out
     - Buffer select in bit 9, quarter-resolution row in bits 8:0. Held with port_req.
   * - port_words[p][8:0]
     - out
     - Words in the row (H_ACTIVE / 4). Held with port_req.
   * - port_done[p]
     - in
     - One-cycle pulse when the transfer is complete
   * - xfer_col[8:0]
     - in
     - Column of the current data beat, shared by all ports
   * - xfer_rd[p]
     - in
     - The controller reads the writer buffer at xfer_col. Data appear on xfer_rdata[p] exactly two clocks later.
   * - xfer_wr[p], xfer_wdata[15:0]
     - in
     - The controller writes the reader buffer at xfer_col
   * - port_error
     - in
     - Level, high while the sdram domain is in reset or initializing, and for
       2,227,500 SDRAM clocks (one full-size frame, on any raster) after a deadline miss

Channel c uses bank c. Row transfers address SDRAM row {buffer, quarter row} and
columns 0 to port_words - 1.

A port's port_req is ignored in the clock of its port_done and in the clock after
it, so it must fall within two clocks of port_done. A request still high after that
is a new request. A request of zero words is answered with port_done and no SDRAM
access. While the sdram domain is in reset or initializing, no port sees xfer_rd,
xfer_wr or port_done, port_error is high, and a request held across the reset is
served from column 0 once initialization ends.
