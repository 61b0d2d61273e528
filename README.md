# Ashlar-NFA cluster

Ashlar-NFA is an eight-tile NFA pattern-matching cluster for a security offload chip, built in ASAP7 at 800 MHz. Two 64-bit AXI4-Stream inputs are serialized to one byte a cycle each and broadcast to eight tiles. Each tile holds 128 automaton states with their match columns in two 256x64 SRAMs, a routing crossbar, eight global lines, four counters and eight boolean elements, and queues its reports in a 64x28 SRAM. Reports are merged onto one 64-bit AXI4-Stream output, and rules are loaded over APB3. The tile (`nfa_tile`) is hardened once and placed eight times around a spine of top logic (`nfa_cluster`).

![routed cluster](doc/images/nfa_cluster.png)

The routed cluster of release 1.1 after its ECO rounds (run `nfa_release_1_1`, drawn by `flow/common/picture.py` from its merged GDS, M2 to M7, by `make signoff`): eight tiles in two rows of four around the spine, the spine's M6 along its length, and the stream and report wires on M7 over the middle tiles. The white rectangles are the SRAMs, which the kit gives no layout. The routed tile and its placement are drawn in `doc/images/`.

## Status

Release 1.1 (doc/release.rst). Both levels end in SIGNOFF PASS under the sign-off command's release bars (every check run, nothing open): `signoff run signoff/nfa_tile.toml --release` on the routed tile (run `nfa_tile_signoff_7`, 29 checks) and `signoff run signoff/nfa_cluster.toml --release` on the routed cluster after its ECO rounds, with the tile's PASS under its levels check (run `nfa_cluster_signoff_5`, 30 checks). Both databases were built by one `make signoff` from an empty build folder at commit d1b593d (run `nfa_release_1_1`), which also ran the project's checks and wrote the hand-off set, its view checks, the clock budget page and the picture above. Every figure below comes from that run and the project's checks on its databases; later commits change documents and records, and commit 885b44b gives the view checks (`view_transitions.tcl`, `boundary_hold.tcl`, `view_pin_slack.tcl`) one shared loader, whose outputs on the release build are the same line for line.

Every target of the requirements is met. Every one of the project's own checks in `make checks` passes on these databases, and `make check-views` and `make boundary-hold` pass on the hand-off set. One check misses and stands in `signoff/pending`: `make check-view-transitions` (Open), for which `make signoff` ended with exit status 2 after every other step had passed. The RTL is frozen at commit a37cf65, with one recorded change since (doc/plan.rst, RTL freeze).

| target | bar | measured | run |
|---|---|---|---|
| period, SS, 5% OCV, 38 ps uncertainty | 1.25 ns | tile setup +100.0 ps; cluster top +29.1 ps; flat +28.7 ps | `nfa_tile_signoff_7`, `nfa_cluster_signoff_5`, `make check-flat-timing` |
| hold, every corner | met | tile +3.7 ps (FF); cluster top +9.5 ps (FF); flat +3.3 ps (FF), both modes | `nfa_tile_signoff_7`, `nfa_cluster_signoff_5`, `make check-flat-timing` |
| clock insertion, cluster port to any flop or SRAM clock pin (flat) | at most 600 ps | 444.6 ps | `make check-clock-tree` |
| skew, core domain (flat) | at most 100 ps | 72.2 ps | `make check-clock-tree` |
| skew within a tile (flat) | at most 80 ps | 49.4 ps in each tile | `make check-clock-tree` |
| tile clock | about 250 ps from the pin, flops within 60 ps, SRAMs within 20 ps of the mean | flop mean 255.0 ps from the pin, spread 49.4 ps, SRAMs -6.8 to +6.5 ps | tile flow's clock check, `nfa_release_1_1` |
| throughput | 2,000 bytes per 1,000 cycles | 2,000 | bench `test=workload`, `nfa_cluster_signoff_5` |
| cells as placed | about 218,000 | 215,189 (8 x 25,433 tile cells and 11,725 top cells) | `nfa_tile_signoff_7`, `nfa_cluster_signoff_5` |
| SRAMs | 24 | 24 | both |
| tile utilization | 56% | 56.6% at placement, 59.3% routed | `make tile-check-floorplan`, `nfa_tile_signoff_7` |
| channels between tiles | at most 10 um | 2.016 um | `make cluster-check-floorplan` |
| SLVT share of cells | at most 25% | tile 11.6%, top 9.8%, cluster 11.5% | `make check-vt-share` |
| hold buffers, share of cell area | under 8% | tile 1.89%, top 2.58% | `make check-hold-buffers` |
| static IR drop | tile 1.0%, top 2.0% | tile 0.58%, cluster 1.66% | `nfa_tile_signoff_7`, `nfa_cluster_signoff_5` |
| DRC, LVS | clean | tile 0 (36 of 100 windows) and pass; cluster 0 (168 of 840 windows) and pass | `nfa_tile_signoff_7`, `nfa_cluster_signoff_5` |
| power, bench workload |  | tile 13.59 mW, cluster 111.07 mW | `nfa_tile_signoff_7`, `nfa_cluster_signoff_5` |
| coverage | 90% of lines and branches | cluster 98.47% and 98.33%, tile 100% and 100% | `nfa_cluster_signoff_5`, `nfa_tile_signoff_7` |
| mutants | 26 of 30 and 14 of 20 | cluster 28 of 30 and 20 of 20; tile 29 of 30 and 20 of 20 | `nfa_cluster_signoff_5`, `nfa_tile_signoff_7` |
| scan | 4 chains a tile, none over 2,600 flops | tile 4 x 1,375 (one of 1,374); top chains 32 to 34 of 914 and 35 of 92; shift simulation passes through all 36 chains | `make check-scan-shift-tile`, `make check-scan-shift-cluster` |
| hand-off views against flat timing | within 10 ps | tile 1.0 ps at SS, TT and FF; cluster 6.9, 6.2 and 6.4 ps | `make check-views` |
| hold at `sym_byte` through the tile's view against flat | within 5 ps | -2.5 to +0.7 ps in the eight tiles | `make boundary-hold` |

Figures come from the runs named, recorded in `runs/` with the tool's own lines; the sign-off summaries are in `runs/signoff_excerpts/` and the recorded figures in `runs/signoff.csv`. The project's checks ran on sign-off's netlists and SPEF of these databases, in the same `make signoff`. The SRAMs have typical-only timing views, so every timing figure through them is an estimate. The hand-off set (`make handoff`, doc/integration.rst) is written from the same runs, and its manifest names them and the commit.

### Open

- `make check-view-transitions` fails (`signoff/pending`, row `view_transitions`; run `nfa_views_2`). The tile's views are written with the transitions that a cluster delivers at the tile's inputs, from a table measured on the cluster of release 1.0; the cluster rebuilt on those views delivers slower edges at `rst_n` (387.8 ps at SS against 339.4 ps, 48.4 ps outside), `sym_stream` (44.5 ps), `scan_en` (22.5 ps) and three `sym_byte` bits (up to 7.6 ps), beyond the 5 ps allowed. Views written from a table measured on the released cluster change no worst slack of the cluster and move the slack at a tile input by at most 6.6 ps (setup at `rst_n`, with 687.7 ps left) and hold by at most 1.4 ps (with 140 ps left). A trial that rebuilt the cluster on views from that table did not settle it: its routed cluster lay up to 53.8 ps outside the new table at other inputs (`sym_offset[3]`, `sym_byte`), so a measured table does not converge, and the cure is a budgeted transition at each tile input that the cluster's constraints enforce and the views assume (not built).
- The transitions at `rst_n` and `sym_stream` exceed the 320 ps slew limit of the cells; sign-off's electrical check passes, and whether it judges the pins of a hardened block was not examined.
- The thinnest margin is hold inside the tile, +3.7 ps alone and +3.3 ps flat at FF.
- The DRC deck runs on the sign-off's draw of windows (36 of 100 on the tile, 168 of 840 on the cluster), not on every window.
- Three mutants survive: the tile's configuration word 23 match-access decode, caught only by the tile's own bench, which a release does not count, and two clock inversions in the cluster (a configuration word's clock gate in `u_tile0`, the APB reset synchronizer's first stage), which the cluster bench does not tell apart.
- In that trial the first ECO round's router stayed at 749 violations after its retry for a pin without an access point (`nfa_views_2`); the ECO rounds can fail so on another database.
- The ECO rounds' decision message (`scripts/eco_round_needed.py`) names the first and second rounds whatever the round; the decision itself is right. `scripts/stage_times.py` cannot read the ECO rounds' logs, which have no elapsed-time line.

## Build and test

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the four-state reset check, the tile's flow through placement with its floorplan check, the cluster's placement (on views of the placed tile) with its floorplan check, and the early sign-off of both levels. Each step logs to `build/ci/`, and the run ends with a count of passed and failed steps. It routes nothing and takes about 20 minutes.

Stages, each redone only when the content of its inputs changes:

    make tile-synth tile-floorplan tile-place tile-cts tile-route tile-views tile-picture
    make cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-eco cluster-eco-2 cluster-picture
    make checks        # the project's own checks (doc/checks.rst)
    make signoff       # the release: every level to GDS, the sign-off command on each, the own checks, the hand-off set and its checks
    make handoff       # the hand-off set in build/handoff/, with its manifest
    make check-views   # the hand-off views against flat timing of the signed-off layouts
    make clock-budget  # doc/clock_budget.rst from flat timing

`make signoff` ran as one command from an empty build folder at commit d1b593d on a machine of 15 cores and 47 GB in 2 h 17 min of wall time (run `nfa_release_1_1`): the tile to its views in 52.5 minutes (detailed routing 36 minutes on 8 threads), the tile's sign-off in 11 minutes beside the cluster's flow, the cluster from the tile's views through detailed routing in 23.5 minutes and through its two ECO rounds, with the sign-off checks that decided the second, in 24 more, the cluster's sign-off in 15.5 minutes (12 threads), and the project's checks beside the hand-off set and its checks in 21.7 minutes. `tile-eco` is an ECO round for the tile that has not been needed or run.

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
