# Pin and bank plan

The pin table `pins.csv` is the only place where a port meets a ball. It has one row per
port bit of `itm_top`, and `gen_lpf.py` turns it into the LPF that nextpnr reads. The
channels flow from left to right across the die. The four inputs come in on the left
(banks 7 and 6), the four outputs leave on the right (banks 2 and 3), and the SDRAM and the
bridge sit along the top (banks 1 and 0).

| Bank | Side | Balls | Used | VCCIO | Contents |
|---|---|---|---|---|---|
| 7 | left | 48 | 42 | 1.8 V | vin0, vin1 |
| 6 | left | 64 | 44 | 1.8 V | vin2, vin3, I2C |
| 2 | right | 48 | 42 | 1.8 V | vout0, vout1 |
| 3 | right | 64 | 44 | 1.8 V | vout2, vout3, reference clock copy, reference frame pulse |
| 1 | top | 48 | 40 | 3.3 V | SDRAM, reference clock copy |
| 0 | top | 56 | 31 | 3.3 V | bridge, reset, status LEDs |
| 4, 8 | bottom | 24, 13 | 0 | 3.3 V | unused, configuration |

That is 243 of the 365 balls.

## Clocks

Each input clock is on a PCLK pin of the bank that holds its bus, so it reaches the global
network directly. The reference is fanned out on the board to two PLL input pins, one per
PLL that needs it.

| Port | Ball | Function | Drives |
|---|---|---|---|
| vin0_clk | P6 | PCLKT7_0 | vin0 capture |
| vin1_clk | N6 | PCLKT7_1 | vin1 capture |
| vin2_clk | R7 | PCLKT6_0 | vin2 capture |
| vin3_clk | P5 | PCLKT6_1 | vin3 capture |
| ref_clk_lrc | AD32 | LRC_GPLL0T_IN | LRC PLL (vout, proc) |
| ref_clk_urc | B29 | URC_GPLL1T_IN | URC PLL (sdram) |
| usb_clk | B3 | ULC_GPLL1T_IN | ULC PLL (host) |

The forwarded clocks (vout0_clk to vout3_clk and sdram_clk) sit in the middle of their own
bus, so the skew to the outer data bits stays small.

## Spare balls

We left the complement pins of the PCLK and GPLL pairs and the VREF pins free wherever the
bank had room. Banks 7 and 2 are nearly full (6 spare each), so a wider video bus would
have to move one channel. Bank 6 has 20 spare balls and bank 3 has 20, which is where
extra status or debug pins should go.

## I/O standards

Video banks use LVCMOS18 and the SDRAM and bridge banks LVCMOS33. Outputs use fast slew
except the LEDs and I2C. Drive strength is only set on 3.3 V outputs, because Trellis can
set DRIVE on 3.3 V pins only and nextpnr warns and ignores it elsewhere. I2C is an open
drain bus built from a bidirectional pin that drives only zero, with the weak pull-up on
as well as the board pull-ups.

## Checks

`make -C pins check` runs `check_pins.py` on the table and then on every committed bad
table in `tests/`, each of which must fail for the reason listed in `tests/expected.tsv`.
The check reads the Trellis I/O database and fails on any of these:

- a ball that is not in CABGA756, or a bank or side column that disagrees with the database
- a ball or port used twice
- two VCCIO levels in one bank, or a video bus that is not LVCMOS18, or an SDRAM or bridge pin
  that is not LVCMOS33
- an input clock that is not on a PCLKT pin, or a PLL input that is not on its planned GPLL
  input pin
- a pin whose bank differs from that of its group's clock
- video inputs and outputs that are not on opposite sides

With `--netlist` and `--top` it also compares the table with the ports of a synthesized
netlist, so that every top port bit has exactly one row with the same direction. The
synthesis target of the flow runs that comparison.
