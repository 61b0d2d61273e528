nfa_tile_signoff_9: release 1.3 sign-off of the tile
====================================================

``signoff run signoff/nfa_tile.toml --release -j 8 --out build/signoff/nfa_tile``, run by ``make signoff`` at commit 3670af1 in the build ``nfa_release_1_3``, on the tile built from an empty folder in the same command. It ended in SIGNOFF PASS with 29 checks under the release bars::

    SIGNOFF PASS nfa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``nfa_tile_signoff_8`` (setup +100.0 ps, hold +3.7 ps, 13.586 mW, 25,433 cells, 182,141 um of wire); the summary lines are in ``runs/signoff_excerpts/nfa_tile_signoff_9.txt``. The first build on the transition budget, ``nfa_budget_1``, gave the same tile figures from another empty folder.
