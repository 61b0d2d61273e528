nfa_tile_signoff_7: release 1.1 sign-off of the tile
====================================================

``signoff run signoff/nfa_tile.toml --release -j 8 --out build/signoff/nfa_tile``, run by ``make signoff`` in the build ``nfa_release_1_1`` at commit d1b593d, on the tile that build made from an empty folder. It ended in SIGNOFF PASS with 29 checks under the release bars, in 11 minutes beside the cluster's flow::

    SIGNOFF PASS nfa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals those of ``nfa_tile_signoff_5`` and ``nfa_tile_signoff_6`` (summary lines in ``runs/signoff_excerpts/nfa_tile_signoff_7.txt``): 25,433 cells, 59.3% utilization, setup +100.0 / +410.8 / +582.5 ps and hold +26.6 / +16.0 / +3.7 ps at SS / TT / FF, IR drop 0.58% (VDD) and 0.57% (VSS), 13.586 mW, DRC 0 on 36 of 100 windows, LVS pass (0 of 25,672 nets open), coverage 100% of lines and branches, gate simulation 20 of 20, mutants 29 of 30 and 20 of 20 (the survivor: configuration word 23's match-access decode, ``rtl/nfa_tile_config.sv`` line 95, caught only by the tile's own bench, which a release does not count).
