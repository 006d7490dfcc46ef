# First pack with every unit in place

`make -C flow pack` on the file list with the real base layer, after the colour units'
first reduction. Flat synthesis took about 12 minutes and gave 35,918 LUT4, 19,336
CCU2C, 8 distributed RAMs, 97,038 flip-flops, 149 DP16KD and 104 MULT18X18D. Packing then
failed the new utilization check, so no seed was placed.

```
check_utilization: TRELLIS_FF needs 96738 of 83640
check_utilization: TRELLIS_COMB needs 84294 of 83640
```

| Resource | Netlist with base layer stubbed (14:41 build) | Netlist with every unit |
|---|---|---|
| LUT4 equivalents from synthesis | 78,923 | 74,590 |
| Flip-flops | 57,788 | 97,038 |
| LUT sites after packing | 85,541 (102.3%) | 84,294 (100.8%) |
| Flip-flop sites after packing | 57,508 (68.8%) | 96,738 (115.7%) |
| DP16KD | 109 | 149 (72%) |
| MULT18X18D | 104 | 104 (67%) |

The LUT count fell by about 4,300 although the base layer was added, so the colour units
have shrunk. The flip-flops grew by about 39,000, which is more than the base layer's
estimate of 10,400 LUTs could explain, and they now exceed the device by 15.7%. The
per-unit synthesis ran a few minutes later on a tree in which the base layer had changed
once more, so its totals differ slightly from the flat ones, but it shows where they are:

| Unit | Instances | LUTs | Estimate | FFs | Block RAMs | Multipliers |
|---|---|---|---|---|---|---|
| Linearize | 4 | 15,798 | 5,600 | 18,828 | 28 | 0 |
| Base layer | 4 | 6,688 | 10,400 | 8,764 | 40 | 0 |
| Tone expansion | 4 | 8,037 | 7,600 | 7,752 | 20 | 40 |
| Gamut expansion | 4 | 31,655 | 8,800 | 37,024 | 32 | 64 |
| All units and glue | | 78,640 | 49,000 | 83,530 | 149 | 104 |

Gamut expansion and linearize hold 56,000 of the 83,500 flip-flops and 47,000 of the
78,600 LUTs, so the fix lies there. The base layer comes in under its estimate.

nextpnr's packer prints the utilization table but does not stop on it, so before
`flow/check_utilization.py` was added the pack target passed a netlist like this one, and
the first netlist over capacity was only caught by the placer, 15 minutes later.

## Crossings before placement

The crossing walk of `timing_check.py` also runs on the packed netlist now
(`--structure-only`, part of `make pack`). On this netlist it found 27 clock pairs, every
one of them synchronized, held by the register crossing's handshake, or related, and no
output outside an I/O cell register:

```
  host_clk         -> proc_clk         held/synchronized
  proc_clk         -> sdram_clk        synchronized
  proc_clk         -> vout_clk         related
  sdram_clk        -> sdram_shift_clk  related
  vin0_clk         -> proc_clk         synchronized
  vout_clk         -> proc_clk         related
Result: PASS (0 failures)
```

Their routed delays are still unknown, since nothing was placed.

## Next build

A rebuild about half an hour later, after further changes in the colour and base units,
gave 76,081 LUT4 equivalents and 79,472 flip-flops in the flat netlist. Packing now fits
the flip-flops but still not the LUTs, and the crossing walk still passes:

```
check_utilization: TRELLIS_COMB needs 86925 of 83640
```
