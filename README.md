# Ashlar-NFA cluster

Ashlar-NFA is an eight-tile NFA pattern-matching cluster for a security offload chip, built in ASAP7 at 800 MHz. Two 64-bit AXI4-Stream inputs are serialized to one byte a cycle each and broadcast to eight tiles. Each tile holds 128 automaton states with their match columns in two 256x64 SRAMs, a routing crossbar, eight global lines, four counters and eight boolean elements, and queues its reports in a 64x28 SRAM. Reports are merged onto one 64-bit AXI4-Stream output, and rules are loaded over APB3. The tile (`nfa_tile`) is hardened once and placed eight times around a spine of top logic (`nfa_cluster`).

![routed cluster](doc/images/nfa_cluster.png)

The routed cluster of release 1.2 after its ECO rounds (run `nfa_release_1_2`, drawn by `flow/common/picture.py` from its merged GDS, M2 to M7, by `make signoff`): eight tiles in two rows of four around the spine, the spine's M6 along its length, and the stream and report wires on M7 over the middle tiles. The white rectangles are the SRAMs, which the kit gives no layout. The routed tile and its placement are drawn in `doc/images/`.

## Status

Release 1.2 (doc/release.rst). Both levels end in SIGNOFF PASS under the sign-off command's release bars (every check run, nothing open): `signoff run signoff/nfa_tile.toml --release` on the routed tile (run `nfa_tile_signoff_8`, 29 checks) and `signoff run signoff/nfa_cluster.toml --release` on the routed cluster after its ECO rounds, with the tile's PASS under its levels check (run `nfa_cluster_signoff_6`, 30 checks). The databases were built from an empty build folder by the make targets of each stage, and `make signoff` at commit 0cf316c then ran both sign-offs, the project's checks, the hand-off set, its view checks, the clock budget page and the picture above on them (run `nfa_release_1_2`). Every figure below comes from that run. Commit 3cc8f69 later added a bench check, that the handshake outputs stay low through the seventh clock edge after a reset's release; the sign-off's bench, gate simulation, coverage and mutant checks pass with it on the same databases (run `nfa_cluster_rtl_2`), with the figures below.

Every target of the requirements is met. Every one of the project's own checks in `make checks` passes on these databases, and `make check-views`, `make boundary-hold` and the hand-off step's reference pin check pass on the hand-off set. One check misses and stands in `signoff/pending`: `make check-view-transitions` (Open), for which `make signoff` ended with exit status 2 after every other step had passed. The RTL is frozen at commit a37cf65, with two recorded changes since (doc/plan.rst, RTL freeze), the second the reset synchronizers of commit cf790a2 (run `nfa_cluster_rtl_2`).

| target | bar | measured | run |
|---|---|---|---|
| period, SS, 5% OCV, 38 ps uncertainty | 1.25 ns | tile setup +100.0 ps; cluster top +11.4 ps; flat +12.7 ps | `nfa_tile_signoff_8`, `nfa_cluster_signoff_6`, `make check-flat-timing` |
| hold, every corner | met | tile +3.7 ps (FF); cluster top +8.1 ps (FF); flat +2.2 ps (FF), both modes | `nfa_tile_signoff_8`, `nfa_cluster_signoff_6`, `make check-flat-timing` |
| clock insertion, cluster port to any flop or SRAM clock pin (flat) | at most 600 ps | 449.4 ps | `make check-clock-tree` |
| skew, core domain (flat) | at most 100 ps | 67.8 ps | `make check-clock-tree` |
| skew within a tile (flat) | at most 80 ps | 49.4 ps in each tile | `make check-clock-tree` |
| tile clock | about 250 ps from the pin, flops within 60 ps, SRAMs within 20 ps of the mean | flop mean 255.0 ps from the pin, spread 49.4 ps, SRAMs -6.8 to +6.5 ps | tile flow's clock check, `nfa_release_1_2` |
| throughput | 2,000 bytes per 1,000 cycles | 2,000 | bench `test=workload`, `nfa_cluster_signoff_6` |
| cells as placed | about 218,000 | 214,732 (8 x 25,433 tile cells and 11,268 top cells) | `nfa_tile_signoff_8`, `make check-vt-share` |
| SRAMs | 24 | 24 | both |
| tile utilization | 56% | 56.6% at placement, 59.3% routed | `make tile-check-floorplan`, `nfa_tile_signoff_8` |
| channels between tiles | at most 10 um | 2.016 um | `make cluster-check-floorplan` |
| SLVT share of cells | at most 25% | tile 11.6%, top 7.3%, cluster 11.4% | `make check-vt-share` |
| hold buffers, share of cell area | under 8% | tile 1.89%, top 1.95% | `make check-hold-buffers` |
| static IR drop | tile 1.0%, top 2.0% | tile 0.58%, cluster 1.67% | `nfa_tile_signoff_8`, `nfa_cluster_signoff_6` |
| DRC, LVS | clean | tile 0 (36 of 100 windows) and pass; cluster 0 (168 of 840 windows) and pass | `nfa_tile_signoff_8`, `nfa_cluster_signoff_6` |
| power, bench workload |  | tile 13.59 mW, cluster 111.02 mW | `nfa_tile_signoff_8`, `nfa_cluster_signoff_6` |
| coverage | 90% of lines and branches | cluster 98.47% and 98.33%, tile 100% and 100% | `nfa_cluster_signoff_6`, `nfa_tile_signoff_8` |
| mutants | 26 of 30 and 14 of 20 | cluster 29 of 30 and 20 of 20; tile 29 of 30 and 20 of 20 | `nfa_cluster_signoff_6`, `nfa_tile_signoff_8` |
| scan | 4 chains a tile, none over 2,600 flops | tile 4 x 1,375 (one of 1,374); top chains 32 to 34 of 914 or 915 and 35 of 94; shift simulation passes through all 36 chains | `make check-scan-shift-tile`, `make check-scan-shift-cluster` |
| hand-off views against flat timing | within 10 ps | tile 1.0 ps at SS, TT and FF; cluster 6.4, 5.8 and 6.6 ps | `make check-views` |
| hold at `sym_byte` through the tile's view against flat | within 5 ps | -2.9 to +1.6 ps in the eight tiles | `make boundary-hold` |

Figures come from the runs named, recorded in `runs/` with the tool's own lines; the sign-off summaries are in `runs/signoff_excerpts/` and the recorded figures in `runs/signoff.csv`. The project's checks ran on sign-off's netlists and SPEF of these databases, in the same `make signoff`. The SRAMs have typical-only timing views, so every timing figure through them is an estimate. The hand-off set (`make handoff`, doc/integration.rst) is written from the same runs, and its manifest names them and the commit. No ECO script or metal patch of an earlier layout is left over: the cluster's ECO rounds (`flow/nfa_cluster/eco.tcl`) are stages of the flow and ran again on this layout.

### Open

- `make check-view-transitions` fails (`signoff/pending`, row `view_transitions`; run `nfa_release_1_2`). The tile's views are written with the transitions that a cluster delivers at the tile's inputs, from a table measured on the cluster of release 1.0. This cluster delivers slower edges at `sym_byte[0]` (41.6 ps outside at SS), `scan_en` (up to 30.5 ps), `cfg_req` (22.6 ps) and other inputs, beyond the 5 ps allowed. Views written from a table measured on this cluster change no worst slack of the cluster and move setup at a tile input by at most 10.8 ps (`sym_byte[0]` at SS, 734 ps left) and hold by at most 2.5 ps (run `nfa_views_3`). A trial that rebuilt the cluster on views from a measured table did not settle it (53.8 ps outside the new table at other inputs), so the cure is a budgeted transition at each tile input that the cluster's constraints enforce and the views assume (not built).
- The thinnest margins are hold, +2.2 ps flat at FF and +3.7 ps inside the tile alone, and setup at the cluster's `m_axis_tready` input, +11.4 ps at SS (+12.7 ps flat).
- The DRC deck runs on the sign-off's draw of windows (36 of 100 on the tile, 168 of 840 on the cluster), not on every window.
- Two mutants survive: the tile's configuration word 23 match-access decode, caught only by the tile's own bench, which a release does not count, and the inverted clock of a configuration word's clock gate in `u_tile0`, which the cluster bench does not tell apart. The second mutant draw (`--seed 2`, not counted at a release) catches 28 of 30 and 19 of 20 (run `nfa_cluster_rtl_2`).
- A core reset applied while `core_clk` is stopped in mid-access is judged in the bench only by the configuration engine's assertion (a tile's acknowledge outside a wait); at the ports the bench accepts the written word's old or new value. In the bench, `core_clk` runs from each APB reset alone's assertion to the seventh `apb_clk` rising edge after its release, as Integration, Resets requires.
- The transition at the tile's `rst_n` pin reaches 331.7 ps at SS at the slowest tile (`make check-view-transitions`), over the cells' 320 ps slew limit; sign-off's electrical check passes, and whether it judges the pins of a hardened block was not examined.
- In a trial of release 1.1 the first ECO round's router stayed at 749 violations after its retry for a pin without an access point (`nfa_views_2`); the ECO rounds can fail so on another database.
- The ECO rounds' decision message (`scripts/eco_round_needed.py`) names the first and second rounds whatever the round; the decision itself is right. `scripts/stage_times.py` cannot read the ECO rounds' logs, which have no elapsed-time line.
- Release 1.2 was not built by one `make signoff` from an empty folder: the stages ran as separate targets from an empty folder, and `make signoff` then ran on the built folder with every stage up to date.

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

For release 1.2, `make signoff` at commit 0cf316c ran on a build folder whose stages were up to date, in 43.6 minutes: both sign-offs (the tile's 10 minutes beside the cluster's check of its stages, the cluster's 16 minutes on 12 threads) and the project's checks beside the hand-off set and its checks (17.5 minutes). Its stages had been built from an empty folder by their own targets: the tile to its views in 49.5 minutes and the cluster through its two ECO rounds in 37.5 more (run `nfa_release_1_2`). For release 1.1, `make signoff` ran as one command from an empty build folder at commit d1b593d on a machine of 15 cores and 47 GB in 2 h 17 min of wall time (run `nfa_release_1_1`): the tile to its views in 52.5 minutes (detailed routing 36 minutes on 8 threads), the tile's sign-off in 11 minutes beside the cluster's flow, the cluster from the tile's views through detailed routing in 23.5 minutes and through its two ECO rounds, with the sign-off checks that decided the second, in 24 more, the cluster's sign-off in 15.5 minutes (12 threads), and the project's checks beside the hand-off set and its checks in 21.7 minutes. `tile-eco` is an ECO round for the tile that has not been needed or run.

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
