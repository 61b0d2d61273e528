# Ashlar-NFA cluster

Ashlar-NFA is an eight-tile NFA pattern-matching cluster for a security offload chip, built in ASAP7 at 800 MHz. Two 64-bit AXI4-Stream inputs are serialized to one byte a cycle each and broadcast to eight tiles. Each tile holds 128 automaton states with their match columns in two 256x64 SRAMs, a routing crossbar, eight global lines, four counters and eight boolean elements, and queues its reports in a 64x28 SRAM. Reports are merged onto one 64-bit AXI4-Stream output, and rules are loaded over APB3. The tile (`nfa_tile`) is hardened once and placed eight times around a spine of top logic (`nfa_cluster`).

![routed cluster](doc/images/nfa_cluster.png)

The routed cluster after its ECO rounds (run `nfa_cluster_route_5`, drawn by `flow/common/picture.py` from its merged GDS, M2 to M7): eight tiles in two rows of four around the spine, the spine's M6 along its length, and the stream and report wires on M7 over the middle tiles. The white rectangles are the SRAMs, which the kit gives no layout. The routed tile and its placement are drawn in `doc/images/`.

## Status

Release 1.0. Both levels end in SIGNOFF PASS under the sign-off command's release bars (every check run, nothing open): `signoff run signoff/nfa_tile.toml --release` on the routed tile (run `nfa_tile_signoff_5`, 29 checks) and `signoff run signoff/nfa_cluster.toml --release` on the routed cluster after its two scripted ECO rounds, with the tile's PASS under its levels check (run `nfa_cluster_signoff_4`, 30 checks). Both were built from an empty build folder: the tile at commit ebccb30 (run `nfa_tile_route_5`, whose inputs are byte for byte those of every later commit), the cluster through detailed routing at commit c619d00 and its two ECO rounds at commit 72e0276 (run `nfa_cluster_route_5`). A later commit moves the ECO rounds' lift, unchanged, from its own file into `flow/nfa_cluster/clock_balance.tcl` and drops the older lift that no stage called; since the tree and routing stages read that file, they are redone on the next build, which has not been run. They were signed off at commits c619d00 and ff3b83e, which add only records and checks. Every figure below comes from those runs and the project's checks on their databases.

Every target of the requirements is met. Of the project's own checks (doc/checks.rst), flat setup and hold, flat clock insertion and skew, hold buffers, SLVT share, scan shift and the floorplan checks pass on these databases. One misses and stands in `signoff/pending`: the hand-off views' check, by 2.1 ps at SS on the released database (Open). The RTL is frozen at commit a37cf65, with one recorded change since (doc/plan.rst, RTL freeze).

| target | bar | measured | run |
|---|---|---|---|
| period, SS, 5% OCV, 38 ps uncertainty | 1.25 ns | tile setup +100.0 ps; cluster top +32.3 ps; flat +32.0 ps | `nfa_tile_signoff_5`, `nfa_cluster_signoff_4`, `make check-flat-timing` |
| hold, every corner | met | tile +3.7 ps (FF); cluster top +8.0 ps (FF); flat +2.9 ps (FF), both modes | `nfa_tile_signoff_5`, `nfa_cluster_signoff_4`, `make check-flat-timing` |
| clock insertion, cluster port to any flop or SRAM clock pin (flat) | at most 600 ps | 437.8 ps | `make check-clock-tree` on `nfa_cluster_signoff_4` |
| skew, core domain (flat) | at most 100 ps | 79.8 ps | `make check-clock-tree` on `nfa_cluster_signoff_4` |
| skew within a tile (flat) | at most 80 ps | 49.4 ps in each tile | `make check-clock-tree` on `nfa_cluster_signoff_4` |
| tile clock | about 250 ps from the pin, flops within 60 ps, SRAMs within 20 ps of the mean | flop mean 255.0 ps from the pin, spread 49.4 ps, SRAMs -6.8 to +6.5 ps | `nfa_tile_route_5` |
| throughput | 2,000 bytes per 1,000 cycles | 2,000 | bench `test=workload`, `nfa_cluster_signoff_4` |
| cells as placed | about 218,000 | 215,195 (8 x 25,433 tile cells and 11,731 top cells) | `nfa_tile_signoff_5`, `nfa_cluster_signoff_4` |
| SRAMs | 24 | 24 | both |
| tile utilization | 56% | 54.6% at global placement, 59.3% routed | `nfa_tile_route_5`, `nfa_tile_signoff_5` |
| channels between tiles | at most 10 um | 2.016 um | `make cluster-check-floorplan` |
| SLVT share of cells | at most 25% | tile 11.6%, top 9.9%, cluster 11.5% | `make check-vt-share` |
| hold buffers, share of cell area | under 8% | tile 1.89%, top 1.75% | `make check-hold-buffers` |
| static IR drop | tile 1.0%, top 2.0% | tile 0.58%, cluster 1.67% | `nfa_tile_signoff_5`, `nfa_cluster_signoff_4` |
| DRC, LVS | clean | tile 0 (36 of 100 windows) and pass; cluster 0 (168 of 840 windows) and pass | `nfa_tile_signoff_5`, `nfa_cluster_signoff_4` |
| power, bench workload |  | tile 13.59 mW, cluster 111.05 mW | `nfa_tile_signoff_5`, `nfa_cluster_signoff_4` |
| coverage | 90% of lines and branches | cluster 98.47% and 98.33%, tile 100% and 100% | `nfa_cluster_signoff_4`, `nfa_tile_signoff_5` |
| mutants | 26 of 30 and 14 of 20 | cluster 28 of 30 and 20 of 20; tile 29 of 30 and 20 of 20 (a release counts no extra bench; with the tile bench 30 of 30 in `nfa_tile_signoff_4`) | `nfa_cluster_signoff_4`, `nfa_tile_signoff_5` |
| scan | 4 chains a tile, none over 2,600 flops | tile 4 x 1,375 (one of 1,374); top chains 32 to 35 (914 to 92 flops); shift simulation passes through all 36 chains | `make check-scan-shift-tile`, `make check-scan-shift-cluster` |

Figures come from the runs named, recorded in `runs/` with the tool's own lines; the sign-off summaries are in `runs/signoff_excerpts/` and the recorded figures in `runs/signoff.csv`. The project's checks ran on sign-off's netlists and SPEF of these databases. The SRAMs have typical-only timing views, so every timing figure through them is an estimate. The hand-off set (`make handoff`, doc/integration.rst) is written from the same runs.

### Open

Each miss of the project's own checks stands in `signoff/pending` with its figure.

- The flat core-domain skew met its bar only once the ECO rounds stopped lifting tile pins (commit 72e0276): the first signed-off database of this build (`nfa_cluster_signoff_3`, which these rounds replace) read 114.9 ps, because a delay buffer of 35 to 40 ps had been put in front of five tile pins and not the other three.
- Release 1.1 is under way (doc/release.rst): the views of release 1.0 carried neither the on-chip variation of the constraints in their checks nor the trunk's edge at `clk`, so they read hold at the tiles' `sym_byte` pins 19.4 to 22.9 ps better than flat and `make check-views` failed by 2.1 ps at SS on the released database (run `nfa_views_1`). Views written as commit ba4482b writes them pass both checks on that database (`check-views` at most 7.5 ps, `boundary-hold` within 2.0 ps). The tile's sign-off passes with them (`nfa_tile_signoff_6`); the cluster rebuilt on them (`nfa_cluster_route_6`) meets timing but had slew misses on long and weakly driven wires after its ECO rounds, which commits 76d26fd and 0bff9cd repair; it has not yet been signed off, and the hand-off set and figures above are still those of release 1.0.
- The thinnest margin is hold inside the tile, +3.7 ps alone and +3.1 ps flat at FF, from the configuration write data to the data inputs of one match SRAM.
- The DRC deck runs on the sign-off's draw of windows (36 of 100 on the tile, 168 of 840 on the cluster), not on every window.
- One tile mutant (configuration word 23's match-access decode) is caught only by the tile's own bench, which a release does not count.
- A clean `make signoff` has run in parts in one session rather than as one command (Build and test).

## Build and test

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench and mutant checks on both levels, the four-state reset check, the tile's flow through placement with its floorplan check, the cluster's placement (on views of the placed tile) with its floorplan check, and the early sign-off of both levels. Each step logs to `build/ci/`, and the run ends with a count of passed and failed steps. It routes nothing and takes about 25 minutes.

Stages, each redone only when the content of its inputs changes:

    make tile-synth tile-floorplan tile-place tile-cts tile-route tile-views tile-picture
    make cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-eco cluster-eco-2 cluster-picture
    make checks        # the project's own checks (doc/checks.rst)
    make signoff       # every level to GDS, the sign-off command on each, and the own checks
    make handoff       # the hand-off set in build/handoff/, with its manifest
    make check-views   # the hand-off views against flat timing of the signed-off layouts
    make clock-budget  # doc/clock_budget.rst from flat timing

The release build ran from an empty build folder in one session: the tile to its views in 2 h 17 min (detailed routing 1 h 49 min on 8 threads), the cluster to its second ECO round in 2 h 8 min, the tile's sign-off in 49 minutes (4 threads) beside the cluster's flow, and the cluster's in 60 minutes (10 threads): about 5 h 30 min of wall time from `make tile-route` to the cluster's first SIGNOFF PASS. The ECO rounds of commit 72e0276 then took 51 minutes and their sign-off 33 minutes (14 threads). It ran stage by stage in the order of `make signoff`, with the cluster's figures recorded in `runs/signoff.csv` before its sign-off, as the record check needs; `make signoff` as one command has not been timed. `tile-eco` is an ECO round for the tile that has not been needed or run.

`build/` holds every result and is never committed.

## Tools

- OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
- `signoff`, the project's sign-off command, which must be installed; only its SIGNOFF PASS signs the design off
- `make`, `jq`, `tclsh`, Python 3 (standard library)

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and its budget, power and the derived sizes
- `doc/interface.rst`: ports, registers, formats and outcomes where requests meet
- `doc/integration.rst`: notes for chip integration, with the hand-off set
- `doc/clock_budget.rst`: the clock budget page, generated from flat timing
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `doc/verification.rst`: the testbench runs and what they cover
- `doc/checks.rst`: the project's own checks and their failing runs on bad inputs
- `runs/runs.rst`: every run that decided something
