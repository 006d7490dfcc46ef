# Router time study of the release 1.4 seeds

One-off scripts behind the router-time figures of `runs/release-1.5.md` (Router time).
They read the seed folders of a `make -C flow seeds` run (`nextpnr.log`,
`placement.txt`, `routed.json`), the packed netlist (`build/flow/pack/packed.json`),
the per-tile CSV of `../congestion.py --csv` and, for the rip figures, a
`--debug-router` log of one seed filtered to its status, `Routing arc` and `ripup`
lines. They are not part of CI or the release, and each takes its inputs on the command
line (`--help`).

| Script | Gives |
|---|---|
| `progress_shape.py LOG...` | iterations, rips and router time at which the queue of arcs falls below set levels |
| `net_spread.py PACKED SEED=PLACEMENT... --cache NETS` | half-perimeter wirelength by unit and by band of tile rows, and the parsed nets for the next two |
| `hot_units.py NETS SEED=PLACEMENT...` | RUDY demand of each unit's nets inside the windows at or above the supply |
| `band_units.py NETS SEED=PLACEMENT... --rows A:B` | horizontal demand of each unit's nets in a band of rows |
| `middle_region.py SEED=CSV... --columns A:B --rows A:B` | demand of a rectangle of tiles and its congested windows |
| `table_spread.py SEED=PLACEMENT...` | spread of each channel's residual tables and decoder cells |
| `reroutes.py LOG` | routes beyond the first of each arc by unit and phase, rips by band |
| `reroute_groups.py LOG` | the same for resets, register bus, residual tables, decoders and constants |
| `rips_vs_demand.py LOG CSV` | ripped wires per window against the window's demand before routing |

The seed folders were those of the release 1.4 run at 5963be0, which `make -C flow seeds
PNR_LIMIT=14400` on a clean clone of that commit places again byte for byte; they are
not committed.
