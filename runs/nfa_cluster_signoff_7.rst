nfa_cluster_signoff_7: release 1.3 sign-off of the cluster
==========================================================

``signoff run signoff/nfa_cluster.toml --release -j 12 --out build/signoff/nfa_cluster``, run by ``make signoff`` at commit 3670af1 in the build ``nfa_release_1_3`` (13:39:23 to 13:53:07 UTC), on ECO round 1's database of the cluster built on the tile views of the transition budget, with the tile's PASS of ``nfa_tile_signoff_9`` under its levels check. It ended in SIGNOFF PASS with 30 checks under the release bars::

    SIGNOFF PASS nfa_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures (summary lines in ``runs/signoff_excerpts/nfa_cluster_signoff_7.txt``): setup +36.8 ps at SS, hold +4.8 ps, 111.0 mW, cell area 1846.1 um2, wire 186,572 um, 13,018 timed endpoints. The electrical check now reads the tile views' pin limits of the transition budget at every tile input. The record check compared the figures with those recorded from ``nfa_budget_1`` (commit 901934c) and passed; the figures were recorded from this run's report afterwards.
