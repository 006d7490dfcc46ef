# Resources per unit, first synthesis with the host link and gamut in place

`make -C flow -j2 units` on the file list of the top with the real host link and gamut
and the base layer still a stub. The flat synthesis took 643 s and the per-unit one about
the same. The flat netlist needs 78,923 LUT4 equivalents (53,225 LUT4, 12,833 CCU2C, 8
distributed RAMs) of the device's 83,640, which is 94% before the base layer's estimated
10,400 LUTs are added. The design does not fit as it stands.

| Unit | Instances | LUTs | Estimate | FFs | Block RAMs | Estimate | Multipliers | Estimate | Note |
|---|---|---|---|---|---|---|---|---|---|
| Host link | 1 | 2888 | 2600 | 2300 | 5 | 8 | 0 | 0 |  |
| SDRAM controller | 1 | 1673 | 2400 | 807 | 0 | 8 | 0 | 0 |  |
| Video input | 4 | 2740 | 3600 | 2732 | 12 | 8 | 0 | 0 |  |
| Linearize | 4 | 20489 | 5600 | 13604 | 28 | 16 | 0 | 24 |  |
| Highlight statistics | 4 | 5012 | 5200 | 2736 | 12 | 16 | 0 | 4 |  |
| Base layer | 4 | 0 | 10400 | 3560 | 0 | 40 | 0 | 16 | stub |
| Tone expansion | 4 | 7535 | 7600 | 16448 | 20 | 24 | 40 | 20 |  |
| Gamut expansion | 4 | 38841 | 8800 | 25136 | 32 | 24 | 64 | 36 |  |
| Output | 4 | 2128 | 2800 | 852 | 0 | 4 | 0 | 0 |  |
| Other logic | | 1881 | | 1491 | 0 | | 0 | | |
| Total | | 83187 | 49000 | 69666 | 109 | 148 | 104 | 100 | |
| Flat netlist | | 78923 | | 57788 | 109 | | 104 | | |
| Device | | 83640 | | 83640 | 208 | | 156 | | |

Two units are far over their estimates. Gamut expansion takes 38,841 LUTs and 64
multipliers against 8,800 and 36, and linearize takes 20,489 LUTs against 5,600, with no
multiplier where 24 were planned. So their fixed-coefficient products, or their function
tables, are built from LUTs on a much larger scale than the plan allows. These two
are the units to reduce first. The flip-flop count (69,666
summed over the units, 57,788 flat) is also high, and most of it sits in the same two
units and in tone expansion.

The multiplier total (104) is close to the estimate, but none of it is the base layer's
yet. The block RAM total (109 of 208) leaves room for the base layer's 40.

We did not check how the counts split inside gamut and linearize. Flat and per-unit
figures differ by about 5%, because flattening lets constants cross unit boundaries.
