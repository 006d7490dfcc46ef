# Four seeds on the netlist with host link and gamut: no placement

`make -C flow seeds` on the flat netlist of `runs/units-first-full.md` (base layer still a
stub) failed on all four seeds in the placer, after 15 min 30 s of wall time for the four
side by side. None of them reached routing.

```
Info: 	        TRELLIS_COMB:   85541/  83640   102%
Info: ⌁   group COMB pre-spacer utilisation 102.27% (target 70.00%)
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The packer needs 85,541 LUT sites. That is 6,600 more than the 78,923 LUT4 equivalents of
synthesis, because carry chains and flip-flops without a LUT of their own take sites too.
The cause is the size of gamut expansion and linearize (see the unit record), not the
flow, and the fix belongs to those units. Until they shrink, no seed can be judged, and
the base layer cannot be added.

| Seed | Before (stubs for host link, gamut, base layer) | After (stub for the base layer only) |
|---|---|---|
| 1 | routed, every clock met, check failed on stubs and unregistered LEDs | no legal placement |
| 2, 3, 4 | not run | no legal placement |

The run also showed two faults of the flow, both fixed. `pnr` judged the report that the
previous run of seed 1 had left, so the seed table showed old figures for a run that had
failed. Each seed now starts from an empty folder. And the seed table's exit status was
lost in a pipe, so `make seeds` passed. It now fails when the targets are not met, and a
seed without a summary shows the first nextpnr error in its row.
