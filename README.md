# Ashlar-NFA cluster

Ashlar-NFA is an eight-tile NFA pattern-matching cluster for a security offload chip, built in ASAP7 at 800 MHz. Two 64-bit AXI4-Stream inputs are serialized to one byte a cycle each and broadcast to eight tiles. Each tile holds 128 automaton states with their match columns in two 256x64 SRAMs, a routing crossbar, eight global lines, four counters and eight boolean elements, and queues its reports in a 64x28 SRAM. Reports are merged onto one 64-bit AXI4-Stream output, and rules are loaded over APB3. The tile (`nfa_tile`) is hardened once and placed eight times around a spine of top logic (`nfa_cluster`).

![routed cluster](doc/images/nfa_cluster.png)

The routed cluster of release 1.3 after its ECO round (run `nfa_release_1_3`, drawn by `flow/common/picture.py` from its merged GDS, M2 to M7, by `make signoff`): eight tiles in two rows of four around the spine, the spine's M6 along its length, and the stream and report wires on M7 over the middle tiles. The white rectangles are the SRAMs, which the kit gives no layout. The routed tile and its placement are drawn in `doc/images/`.

## Status

Release 1.3 (doc/release.rst). Both levels end in SIGNOFF PASS under the sign-off command's release bars (every check run, nothing open): `signoff run signoff/nfa_tile.toml --release` on the routed tile (run `nfa_tile_signoff_9`, 29 checks) and `signoff run signoff/nfa_cluster.toml --release` on the routed cluster after its ECO round, with the tile's PASS under its levels check (run `nfa_cluster_signoff_7`, 30 checks). One `make signoff` at commit 3670af1 built both levels from an empty build folder in 1 h 55 min and ran both sign-offs, the project's checks, the hand-off set, its view checks, the clock budget page and the picture above on them (run `nfa_release_1_3`). Every figure below comes from that run unless its row names release 1.2. The tile's views are now written on a transition budget at the tile's inputs, whose ceilings the views carry as pin limits that the cluster's repair and sign-off's electrical check hold (Specification, Clocking, tile views).

Every target of the requirements is met. Every one of the project's own checks in `make checks` passes on these databases, and `make check-views`, `make boundary-hold` and the hand-off step's reference pin check pass on the hand-off set. One check misses and stands in `signoff/pending`: `make check-view-transitions`, by 0.5 ps beyond its 5 ps tolerance (Open), for which `make signoff` ended with exit status 2 after every other step had passed. The RTL is frozen at commit a37cf65, with two recorded changes since (doc/plan.rst, RTL freeze), the second the reset synchronizers of commit cf790a2 (run `nfa_cluster_rtl_2`).

| target | bar | measured | run |
|---|---|---|---|
| period, SS, 5% OCV, 38 ps uncertainty | 1.25 ns | tile setup +100.0 ps; cluster top +36.8 ps; flat +36.1 ps | `nfa_tile_signoff_9`, `nfa_cluster_signoff_7`, `make check-flat-timing` |
| hold, every corner | met | tile +3.7 ps (FF); cluster top +4.8 ps; flat +3.2 ps (FF), both modes | `nfa_tile_signoff_9`, `nfa_cluster_signoff_7`, `make check-flat-timing` |
| clock insertion, cluster port to any flop or SRAM clock pin (flat) | at most 600 ps | 437.7 ps | `make check-clock-tree` |
| skew, core domain (flat) | at most 100 ps | 68.2 ps | `make check-clock-tree` |
| skew within a tile (flat) | at most 80 ps | 49.4 ps in each tile | `make check-clock-tree` |
| tile clock | about 250 ps from the pin, flops within 60 ps, SRAMs within 20 ps of the mean | flop mean 255.0 ps from the pin, spread 49.4 ps, SRAMs -6.8 to +6.5 ps | tile flow's clock check, `nfa_release_1_2` (the same tile) |
| throughput | 2,000 bytes per 1,000 cycles | 2,000 | bench `test=workload`, `nfa_cluster_signoff_7` |
| cells as placed | about 218,000 | 214,900 (8 x 25,433 tile cells and 11,436 top cells) | `nfa_tile_signoff_9`, `make check-vt-share` |
| SRAMs | 24 | 24 | both |
| tile utilization | 56% | 56.6% at placement, 59.3% routed | `make tile-check-floorplan`, `nfa_tile_signoff_8` (the same tile) |
| channels between tiles | at most 10 um | 2.016 um | `make cluster-check-floorplan` |
| SLVT share of cells | at most 25% | tile 11.6%, top 7.2%, cluster 11.4% | `make check-vt-share` |
| hold buffers, share of cell area | under 8% | tile 1.89%, top 1.82% | `make check-hold-buffers` |
| static IR drop | tile 1.0%, top 2.0% | tile 0.58%, cluster 1.67% | `nfa_tile_signoff_8`, `nfa_cluster_signoff_6` (release 1.2; release 1.3's IR checks pass, figures not read) |
| DRC, LVS | clean | tile 0 (36 of 100 windows) and pass; cluster 0 (168 of 840 windows) and pass | `nfa_tile_signoff_9`, `nfa_cluster_signoff_7` |
| power, bench workload |  | tile 13.59 mW, cluster 111.0 mW | `nfa_tile_signoff_9`, `nfa_cluster_signoff_7` |
| coverage | 90% of lines and branches | cluster 98.47% and 98.33%, tile 100% and 100% | `nfa_cluster_signoff_6`, `nfa_tile_signoff_8` (release 1.2; both coverage checks pass in release 1.3, figures not read) |
| mutants | 26 of 30 and 14 of 20 | cluster 29 of 30 and 20 of 20; tile 29 of 30 and 20 of 20 | `nfa_cluster_signoff_6`, `nfa_tile_signoff_8` (release 1.2; both mutant checks pass in release 1.3, counts not read) |
| scan | 4 chains a tile, none over 2,600 flops | tile 4 x 1,375 (one of 1,374); top chains 32 to 34 of 914 or 915 and 35 of 94; shift simulation passes through all 36 chains | `make check-scan-shift-tile`, `make check-scan-shift-cluster` |
| hand-off views against flat timing | within 10 ps | tile 1.0 ps at SS, TT and FF; cluster 7.3, 6.4 and 6.3 ps | `make check-views` |
| hold at `sym_byte` through the tile's view against flat | within 5 ps | -2.7 to -0.8 ps in the eight tiles | `make boundary-hold` |

Figures come from the runs named, recorded in `runs/` with the tool's own lines; the sign-off summaries are in `runs/signoff_excerpts/` and the recorded figures in `runs/signoff.csv`. The project's checks ran on sign-off's netlists and SPEF of these databases, in the same `make signoff`, except the clock budget page, written again by `make clock-budget` on the same databases to name this release's run. The SRAMs have typical-only timing views, so every timing figure through them is an estimate. The hand-off set (`make handoff`, doc/integration.rst) is written from the same runs, and its manifest names them and the commit. No ECO script or metal patch of an earlier layout is left over: the cluster's ECO rounds (`flow/nfa_cluster/eco.tcl`) are stages of the flow and ran again on this layout.

### Open

- `make check-view-transitions` fails (`signoff/pending`, row `view_transitions`; run `nfa_release_1_3`) by 0.5 ps: the repaired `sym_byte[0]` and `sym_byte[1]` nets deliver 11.5 ps edges at SS, 5.5 ps below the budget's 17.0 ps floor there, with 5 ps allowed. Every other input at every corner lies within the budget. Lowering that floor to the repaired nets' 14.0 / 11.0 ps rewrites the tile's views and rebuilds the cluster, which has not been run; until then the budget file's comment that the floors outside `clk` and FF suit a repaired net is wrong for `sym_byte` at SS. A first budget (run `nfa_budget_1`) passed this check but failed `check-views` and `boundary-hold`, which the present ceilings cure.
- The thinnest margins are hold, +3.2 ps flat at FF, +3.7 ps inside the tile alone and +4.8 ps at the cluster's sign-off, and setup +36.8 ps at SS at the cluster (+36.1 ps flat).
- The DRC deck runs on the sign-off's draw of windows (36 of 100 on the tile, 168 of 840 on the cluster), not on every window.
- Two mutants survive: the tile's configuration word 23 match-access decode, caught only by the tile's own bench, which a release does not count, and the inverted clock of a configuration word's clock gate in `u_tile0`, which the cluster bench does not tell apart. The second mutant draw (`--seed 2`, not counted at a release) catches 28 of 30 and 19 of 20 (run `nfa_cluster_rtl_2`).
- A core reset applied while `core_clk` is stopped in mid-access is judged in the bench only by the configuration engine's assertion (a tile's acknowledge outside a wait); at the ports the bench accepts the written word's old or new value. In the bench, `core_clk` runs from each APB reset alone's assertion to the seventh `apb_clk` rising edge after its release, as Integration, Resets requires.
- The transition at the tile's `rst_n` pin, 331.7 ps at SS in release 1.2, is 84.5 ps at most in release 1.3: the tile's views carry a 120 ps pin limit there, which the cluster's placement repaired. That sign-off's electrical check holds such a limit was read in its help (Liberty's slew limits), not seen on a bad input.
- In a trial of release 1.1 the first ECO round's router stayed at 749 violations after its retry for a pin without an access point (`nfa_views_2`); the ECO rounds can fail so on another database.
- The ECO rounds' decision message (`scripts/eco_round_needed.py`) names the first and second rounds whatever the round; the decision itself is right. `scripts/stage_times.py` cannot read the ECO rounds' logs, which have no elapsed-time line.
- Release 1.3's `make signoff` shared the machine for part of its run with a second build of the same cluster, so its stage times are longer than alone.

## Build and test

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the four-state reset check, the tile's flow through placement with its floorplan check, the cluster's placement (on views of the placed tile) with its floorplan check, and the early sign-off of both levels. Each step logs to `build/ci/`, and the run ends with a count of passed and failed steps. It routes nothing, and took 547 s on a clean clone with an empty HOME at commit 1a89423 (11 of 11 steps passed; 533 s at 0cf316c).

Stages, each redone only when the content of its inputs changes:

    make tile-synth tile-floorplan tile-place tile-cts tile-route tile-views tile-picture
    make cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-eco cluster-eco-2 cluster-picture
    make checks        # the project's own checks (doc/checks.rst)
    make signoff       # the release: every level to GDS, the sign-off command on each, the own checks, the hand-off set and its checks
    make handoff       # the hand-off set in build/handoff/, with its manifest
    make check-views   # the hand-off views against flat timing of the signed-off layouts
    make clock-budget  # doc/clock_budget.rst from flat timing

For release 1.3, `make signoff` ran as one command from an empty build folder at commit 3670af1 on a machine of 15 cores and 47 GB in 1 h 55 min of wall time (run `nfa_release_1_3`): the tile to its views in 53 minutes (detailed routing 37 minutes on 8 threads), the cluster from the tile's views through its ECO round, with the sign-off checks that decided no second one was needed, in 31 more, the cluster's sign-off in 14 minutes (12 threads) after the tile's beside the cluster's flow, and the project's checks beside the hand-off set and its checks in 17 minutes. `tile-eco` is an ECO round for the tile that has not been needed or run.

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
