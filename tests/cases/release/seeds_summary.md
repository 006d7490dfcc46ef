| Seed | Result | Smallest clock margin | Loop slack | Hold bound |
|---|---|---|---|---|
| 1 | PASS | +11.5% (vout_clk) | +1.414 ns | +0.107 ns |
| 2 (committed) | PASS | +8.5% (sdram_clk) | +2.644 ns | +0.027 ns |
| 3 | PASS | +15.7% (proc_clk) | +1.550 ns | +0.027 ns |
| 4 | PASS | +12.8% (proc_clk) | +3.020 ns | +0.027 ns |

Committed seed passes, 3 of 3 other seeds pass: met
Committed seed and two others: met
