nfa_tile_signoff_6: release 1.1 sign-off of the tile
====================================================

``signoff run signoff/nfa_tile.toml --release -j 8 --out build/signoff/nfa_tile`` at commit 77e9a5b, in a build folder of its own (the release 1.1 build), on the tile's layout of ``nfa_tile_route_5``. It ended in SIGNOFF PASS with 29 checks under the release bars, in 30 minutes beside the cluster's flow and a rerun of the tile's routing::

    SIGNOFF PASS nfa_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check and every figure equals those of ``nfa_tile_signoff_5`` (only the seconds differ; summary lines in ``runs/signoff_excerpts/nfa_tile_signoff_6.txt``): setup +100.0 / +410.8 / +582.5 ps and hold +26.6 / +16.0 / +3.7 ps at SS / TT / FF, IR drop 0.58%, 13.586 mW, DRC 0 on 36 of 100 windows, LVS pass, coverage 100%, gate simulation 20 of 20, mutants 29 of 30 and 20 of 20. The tile's sign-off reads neither of the views that release 1.1 changes.

How the tile's layout came into this build. Commit da9e504 added a procedure to ``flow/common/asap7_libs.tcl``, which the tile's placement, tree and routing stages list among their inputs, so ``make tile-views`` in the main build folder ran those stages again. The release 1.1 build took the placement and tree stages of that rerun and the routed files of ``nfa_tile_route_5`` (kept from the build folder before the rerun overwrote them), with the routing stage's stamp written for the new inputs, so that the cluster could start two hours earlier. The rerun of routing at da9e504 then ended with a DEF and a netlist identical byte for byte to those of ``nfa_tile_route_5``, and a SPEF that differs only in its date line, so the two builds hold the same tile; a clean build makes the tile again through every stage.
