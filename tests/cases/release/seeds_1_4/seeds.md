| Seed | Result | Smallest clock margin | Loop slack | Hold bound | FIFO sites |
|---|---|---|---|---|---|
| 1 (committed) | PASS | +7.1% (vin2_clk) | +1.965 ns | +0.027 ns | 12 of 12 |
| 2 | FAIL, nextpnr exit status 1 | -2.6% (vin3_clk) | +1.621 ns | +0.027 ns | 12 of 12 |
| 3 | FAIL, nextpnr exit status 1 | -14.3% (vin3_clk) | +1.999 ns | +0.027 ns | 12 of 12 |
| 4 | PASS | +0.6% (vout_clk) | +0.017 ns | +0.027 ns | 12 of 12 |

Committed seed passes, 1 of 3 other seeds pass: met
Committed seed and two others: not met
