# Ashlar-NFA cluster

Ashlar-NFA is an eight-tile NFA pattern-matching cluster for a security offload chip, built in ASAP7 at 800 MHz. Two 64-bit AXI4-Stream inputs are serialized to one byte a cycle each and broadcast to eight tiles. Each tile holds 128 automaton states with their match columns in two 256x64 SRAMs, a routing crossbar, eight global lines, four counters and eight boolean elements, and queues its reports in a 64x28 SRAM. Reports are merged onto one 64-bit AXI4-Stream output, and rules are loaded over APB3. The tile (`nfa_tile`) is hardened once and placed eight times around a spine of top logic (`nfa_cluster`).

![routed cluster](doc/images/nfa_cluster.png)

The routed cluster (run `nfa_cluster_route_3` before its ECO rounds, drawn by `flow/common/picture.py` from its merged GDS, M2 to M7): eight tiles in two rows of four around the spine, the spine's M6 along its length, and the stream and report wires on M7 over the middle tiles. The white rectangles are the SRAMs, which the kit gives no layout.

![routed tile](doc/images/nfa_tile.png)

The routed tile (run `nfa_tile_route_3`, `flow/common/picture.py`, M2 to M5): the match SRAMs at the west and east ends of the spine edge (south) and the report SRAM between them.

## Status

Both levels are signed off by the sign-off command: `signoff run signoff/nfa_tile.toml` ends in SIGNOFF PASS on the routed tile (run `nfa_tile_signoff_3`), and `signoff run signoff/nfa_cluster.toml` in SIGNOFF PASS on the routed cluster after its two scripted ECO rounds, with the tile's PASS under its levels check (run `nfa_cluster_signoff_2`). The project's own flat checks, which the sign-off does not make, still miss three targets of the requirements by 5 to 11 ps: clock insertion, core-domain skew and hold on one tile's SRAM address. They stand open in `signoff/pending`, so the cluster is not yet ready for hand-off. The RTL is frozen at commit a37cf65 (doc/plan.rst, RTL freeze).

| target | bar | measured | run |
|---|---|---|---|
| period, SS, 5% OCV, 38 ps uncertainty | 1.25 ns | tile setup +184.5 ps; cluster top +13.1 ps (-17.3 ps on 15 outputs after the first ECO round); flat +1.4 ps | `nfa_tile_signoff_3`, `nfa_cluster_signoff_2` |
| hold, every corner | met | tile +7.2 ps (FF); cluster top +7.6 ps (FF); flat -5.3 ps at FF on four SRAM address pins of `u_tile2` (miss) | `nfa_tile_signoff_3`, `nfa_cluster_signoff_2`, `make check-flat-timing` |
| clock insertion, cluster port to any flop or SRAM clock pin (flat) | at most 600 ps | 610.1 ps (miss) | `nfa_cluster_signoff_2`, `make check-clock-tree` |
| skew, core domain (flat) | at most 100 ps | 108.7 ps (miss) | `nfa_cluster_signoff_2`, `make check-clock-tree` |
| skew within a tile (flat) | at most 80 ps | 48.0 ps in each tile | `nfa_cluster_signoff_2`, `make check-clock-tree` |
| tile clock | about 250 ps from the pin, flops within 60 ps, SRAMs within 20 ps of the mean | flop mean 274.5 ps from the tree, spread 48.0 ps, SRAMs -6.9 to -1.7 ps | `nfa_tile_route_3` |
| throughput | 2,000 bytes per 1,000 cycles | 2,000 | bench `test=workload` |
| cells as placed | about 218,000 | 217,595 (8 x 25,478 tile cells and 13,771 top cells, routed) | `nfa_tile_signoff_3`, `nfa_cluster_signoff_2` |
| SRAMs | 24 | 24 | both |
| tile utilization | 56% | 56.6% placed, 59.4% routed | `nfa_tile_place_4`, `nfa_tile_signoff_3` |
| channels between tiles | at most 10 um | 2.016 um | `nfa_cluster_place_2` |
| SLVT share of cells | at most 25% | tile 7.9%, top 5.4%, cluster 7.7% | `make check-vt-share` |
| hold buffers, share of cell area | under 8% | tile 2.08%, top 7.09% | `make check-hold-buffers` |
| static IR drop | tile 1.0%, top 2.0% | tile 0.58%, cluster 1.71% with every tile at 13.42 mW | `nfa_tile_signoff_3`, `nfa_cluster_signoff_2` |
| DRC, LVS | clean | tile 0 and pass; cluster 0 (168 of 840 windows) and pass | `nfa_tile_signoff_3`, `nfa_cluster_signoff_2` |
| power, bench workload | | tile 13.42 mW, cluster 110.3 mW | `nfa_tile_signoff_3`, `nfa_cluster_signoff_2` |
| coverage | 90% of lines and branches | cluster 98.5% and 98.3%, tile 100% and 100% | `nfa_cluster_signoff_2`, `nfa_tile_signoff_3` |
| mutants | 26 of 30 and 14 of 20 | cluster 28 of 30 and 20 of 20; tile 29 of 30 and 20 of 20 | `nfa_cluster_signoff_2`, `nfa_tile_signoff_3` |
| scan | 4 chains a tile, none over 2,600 flops | tile 4 x 1,375; top chains 32 to 35 (914 to 92 flops); shift simulation passes through all 36 chains | `make check-scan-shift-cluster` on `nfa_cluster_route_2`'s placement |

Figures come from the runs named, recorded in `runs/` with the tool's own lines; the sign-off summaries are in `runs/signoff_excerpts/` and the recorded figures in `runs/signoff.csv`. `make signoff` rebuilds both levels from this checkout. The tile's layout was built from commit 172da4b and the cluster's from 89f1ffc with the flow of the commits that followed; their RTL differs from the frozen RTL only in simulation checks outside synthesis. The SRAMs have typical-only timing views, so every timing figure through them is an estimate.

### Open

Each miss of the project's own checks stands in `signoff/pending` with its figure.

- Flat clock insertion 610.1 ps and core-domain skew 108.7 ps. The tree after global routing lifts the tile pins about 90 ps to meet spine flops that routing made late, and the latest tile flops then pass 600 ps. The cure is in the tree, not in an ECO.
- Flat hold -5.3 ps at FF on four match SRAM address pins of `u_tile2`, the latest tile. The tile alone has +16 ps there, and flat timing reads hold inside a block some picoseconds worse; the tile's `sym_byte` hold margin must grow.
- A second draw of mutants (`--seed 2`) catches 24 of 30 on the cluster, under the bar of 26; the survivors are listed in doc/verification.rst. One tile mutant (configuration word 23's word-access term) needs a testbench of the tile alone.
- The DRC deck runs on the sign-off's draw of windows (36 of 100 on the tile, 168 of 840 on the cluster), not on every window.
- The tile's detailed routing takes about two hours on 8 threads; the routing adjustment of run `nfa_tile_route_3` did not shorten it.

## Build and test

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench and mutant checks on both levels, the four-state reset check, the tile's flow through placement with its floorplan check, the cluster's placement (on views of the placed tile) with its floorplan check, and the early sign-off of both levels. Each step logs to `build/ci/`, and the run ends with a count of passed and failed steps. It routes nothing and takes about 25 minutes.

Stages, each redone only when the content of its inputs changes:

    make tile-synth tile-floorplan tile-place tile-cts tile-route tile-views tile-picture
    make cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-eco cluster-eco-2 cluster-picture
    make checks      # the project's own checks (doc/checks.rst)
    make signoff     # every level to GDS, the sign-off command on each, and the own checks

A clean `make signoff` takes about seven hours on 8 threads: the tile's detailed routing alone takes two. `tile-eco` is an ECO round for the tile that has not been needed or run.

`build/` holds every result and is never committed.

## Tools

- OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
- `signoff`, the project's sign-off command, which must be installed; only its SIGNOFF PASS signs the design off
- `make`, `jq`, Python 3 (standard library)

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, power and the derived sizes
- `doc/interface.rst`: ports, registers, formats and outcomes where requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them
- `doc/verification.rst`: the testbench runs and what they cover
- `runs/runs.rst`: every run that decided something
