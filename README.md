# Ashlar-NFA cluster

Ashlar-NFA is an eight-tile NFA pattern-matching cluster for a security offload chip, built in ASAP7 at 800 MHz. Two 64-bit AXI4-Stream inputs are serialized to one byte a cycle each and broadcast to eight tiles. Each tile holds 128 automaton states with their match columns in two 256x64 SRAMs, a routing crossbar, eight global lines, four counters and eight boolean elements, and queues its reports in a 64x28 SRAM. Reports are merged onto one 64-bit AXI4-Stream output, and rules are loaded over APB3. The tile (`nfa_tile`) is hardened once and placed eight times around a spine of top logic (`nfa_cluster`).

![placed tile](doc/images/tile_placed.png)

The placed tile (run `nfa_tile_place_4`): match SRAMs flush with the west and east edges, the report SRAM at the spine (south) edge.

## Status

The design is not signed off. The trial netlist is complete: both levels are placed at full size with every unit and all 24 SRAMs, and placed timing at the slow corner meets the period. Clock trees, routing, GDS and the full sign-off run are the next piece of work.

| target | bar | measured | run, commit |
|---|---|---|---|
| period, slow corner, 5% OCV, 38 ps uncertainty | 1.25 ns | tile worst slack +97.6 ps, cluster +93.9 ps (placed, ideal clocks) | `nfa_tile_place_4`, `nfa_cluster_place_2` |
| throughput | 2,000 bytes per 1,000 cycles | 2,000 | bench `test=workload` |
| tile cells as placed | about 26,000 | 23,298 | `nfa_tile_place_4` |
| top cells as placed | about 10,000 | 10,087 | `nfa_cluster_place_2` |
| cluster cells as placed | about 218,000 | about 196,500 (8 x 23,298 + 10,087) | both |
| SRAMs | 24 | 24 | both |
| tile utilization | 56% | 56.6% | `nfa_tile_place_4` |
| channels between tiles | at most 10 um | 2.016 um | `nfa_cluster_place_2` |
| SLVT cells | at most 25% | tile 8.1%, top 7.0% | both |
| clock insertion | at most 600 ps | not built yet | |
| skew | 100 ps core domain, 80 ps in a tile | not built yet | |
| hold buffers | under 8% of cell area | not built yet | |
| static IR drop | 1.0% tile, 2.0% top | not run yet | |

Figures come from the runs named, recorded in `runs/`. The SRAMs have typical-only views, so every timing figure that rests on them is an estimate.

## Build and test

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench and mutant checks on both levels, the tile's flow through placement with its floorplan check, the cluster's placement with its floorplan check, and the early sign-off of both levels. Each step logs to `build/ci/`, and the run ends with a count of passed and failed steps.

Stages, each redone only when the content of its inputs changes:

    make tile-synth tile-floorplan tile-place tile-abstract
    make cluster-synth cluster-floorplan cluster-place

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
