# Ashlar-NFA cluster

Ashlar-NFA is an eight-tile NFA pattern-matching cluster for a security offload chip, built in ASAP7 at 800 MHz. Two 64-bit AXI4-Stream inputs are serialized to one byte a cycle each and broadcast to eight tiles. Each tile holds 128 automaton states with their match columns in two 256x64 SRAMs, a routing crossbar, eight global lines, four counters and eight boolean elements, and queues its reports in a 64x28 SRAM. Reports are merged onto one 64-bit AXI4-Stream output, and rules are loaded over APB3. The tile (`nfa_tile`) is hardened once and placed eight times around a spine of top logic (`nfa_cluster`).

![placed tile](doc/images/tile_placed.png)

The placed tile (run `nfa_tile_place_4`, rendered by `scripts/layout_image.py`): match SRAMs flush with the west and east edges, the report SRAM at the spine (south) edge.

## Status

The design is not signed off. The trial netlist is complete: both levels are placed at full size with every unit and all 24 SRAMs, and placed timing at the slow corner meets the period. The first full pass has begun: scan chains are stitched at both levels, and both clock trees are built and meet their budgets on placement parasitics. Routing, GDS, the hand-off views and the full sign-off run are open.

| target | bar | measured | run |
|---|---|---|---|
| period, slow corner, 5% OCV, 38 ps uncertainty | 1.25 ns | placed, ideal clocks: tile worst slack +97.6 ps, cluster +93.9 ps. After the trees: tile -0.3 ps (on `sym_byte`), cluster +39.3 ps | `nfa_tile_place_4`, `nfa_cluster_place_2`, `nfa_tile_cts_3`, `nfa_cluster_cts_2` |
| hold, fast corner | met | tile -3.7 ps (on `sym_byte`), cluster +5.0 ps, placement parasitics | `nfa_tile_cts_3`, `nfa_cluster_cts_2` |
| throughput | 2,000 bytes per 1,000 cycles | 2,000 | bench `test=workload` |
| tile cells as placed | about 26,000 | 23,298 placed, 25,229 with the tree and hold buffers | `nfa_tile_place_4`, `nfa_tile_cts_2` |
| top cells as placed | about 10,000 | 10,087 | `nfa_cluster_place_2` |
| cluster cells as placed | about 218,000 | about 196,500 placed (8 x 23,298 + 10,087) | both |
| SRAMs | 24 | 24 | both |
| tile utilization | 56% | 56.6% placed, 59.1% with the tree | `nfa_tile_place_4`, `nfa_tile_cts_2` |
| channels between tiles | at most 10 um | 2.016 um | `nfa_cluster_place_2` |
| SLVT cells | at most 25% | tile 8.1%, top 7.0% | both |
| clock insertion, cluster port to any sink | at most 600 ps | estimate about 500 ps (tile pins 202 ps, spine flops 429 to 501 ps, tile flops about 455 ps), placement parasitics | `nfa_cluster_cts_2` |
| skew | 100 ps core domain, 80 ps in a tile | tile 52.6 ps with its SRAM clock pins; core domain estimate 77 ps | `nfa_tile_cts_3`, `nfa_cluster_cts_2` |
| hold buffers | under 8% of cell area | tile 67 um2 of 5,497 um2 (1.2%); top 471 buffers | `nfa_tile_cts_3`, `nfa_cluster_cts_2` |
| static IR drop | 1.0% tile, 2.0% top | not run yet | |
| bench, coverage, mutants | pass | 10 runs pass; 98.8% lines, 99.1% branches; mutants 27 of 30 and 17 of 20 | `signoff run --only design,bench,coverage,mutants` |

Figures come from the runs named, recorded in `runs/`. The placed figures rebuild from commit b57e0a6 with `make tile-place cluster-place`, which CI ran clean at 94b07a8. Runs marked draft in `runs/runs.rst` (the clock trees and routes after `nfa_tile_cts_3`) used flow changes that are not all committed yet, so their figures are the record of those runs and do not yet rebuild from this checkout. The SRAMs have typical-only views, and the cluster's tree was balanced against an unfinished tile tree, so every clock and timing figure above is an estimate until both levels are routed. Global routing of the cluster showed the clock nets moving 38 to 176 ps later than on placement parasitics (`nfa_cluster_route_1`), and the tile's first detailed route stopped on unreachable SRAM pins (`nfa_tile_route_1`). Both causes are found and their fixes are in the flow; the runs that prove them are open.

Open items, with their figures, stand in `runs/` and `doc/verification.rst`. The sign-off command has not yet been run in full on either level.

## Build and test

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench and mutant checks on both levels, the tile's flow through placement with its floorplan check, the cluster's placement with its floorplan check, and the early sign-off of both levels. Each step logs to `build/ci/`, and the run ends with a count of passed and failed steps.

Stages, each redone only when the content of its inputs changes:

    make tile-synth tile-floorplan tile-place tile-abstract tile-cts tile-route tile-views
    make cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route
    make checks      # the project's own checks (doc/checks.rst)
    make signoff     # every level to GDS, the sign-off command on each, and the own checks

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
