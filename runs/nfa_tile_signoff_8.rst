nfa_tile_signoff_8: release 1.2 sign-off of the tile
====================================================

``signoff run signoff/nfa_tile.toml --release -j 8 --out build/signoff/nfa_tile``, run by ``make signoff`` in the build ``nfa_release_1_2`` at commit 0cf316c, on the tile that the build made from an empty folder (the tile's RTL, flow and constraints are those of release 1.1). It ended in SIGNOFF PASS with 29 checks under the release bars, in 10 minutes::

    SIGNOFF PASS nfa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals those of ``nfa_tile_signoff_7`` (summary lines in ``runs/signoff_excerpts/nfa_tile_signoff_8.txt``, the same as that run's but for the times): 25,433 cells, 59.3% utilization, setup +100.0 ps at SS and hold +3.7 ps at FF, IR drop 0.58%, 13.586 mW, DRC 0 on 36 of 100 windows, LVS pass, coverage 100% of lines and branches, gate simulation 20 of 20, mutants 29 of 30 and 20 of 20 (the survivor: configuration word 23's match-access decode, ``rtl/nfa_tile_config.sv`` line 95). An earlier run of the same command by ``make signoff-tile`` at commit 8f1563e, on the same database, gave the same figures.
