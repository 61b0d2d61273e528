nfa_cluster_signoff_5: release 1.1 sign-off of the cluster
==========================================================

``signoff run signoff/nfa_cluster.toml --release -j 12 --out build/signoff/nfa_cluster``, run by ``make signoff`` in the build ``nfa_release_1_1`` (stage inputs of commit d1b593d, recorded figures of 3d2c3ef), on the second ECO round's database (``build/nfa_cluster/eco2``), with the tile's PASS of ``nfa_tile_signoff_7`` under its levels check. It ended in SIGNOFF PASS with 30 checks under the release bars, in 15.5 minutes on 12 threads, DRC the longest (924 s)::

    SIGNOFF PASS nfa_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures (summary lines in ``runs/signoff_excerpts/nfa_cluster_signoff_5.txt``): setup +29.1 / +188.7 / +281.0 ps and hold +28.9 / +17.5 / +9.5 ps at SS / TT / FF in the functional mode, shift setup +953.5 ps; 11,725 placed cells of 1,863.7 um2, wire 195,383 um; IR drop 1.66% (VDD, at ``u_tile3``) and 1.59% (VSS); 111.07 mW on the bench workload; DRC 0 on 168 of 840 windows; LVS pass (0 of 12,315 nets open); coverage 98.47% of lines and 98.33% of branches; mutants 28 of 30 and 20 of 20. The two surviving mutants invert a clock at a pin: ``rtl/nfa_clock_gate.sv`` line 8 at a configuration word's clock gate in ``u_tile0``, and ``rtl/nfa_reset_sync.sv`` line 11 at the APB reset synchronizer's first stage; the cluster bench does not tell those edges apart.

A release sign-off of the same rounds, run ahead of the release build at the same inputs in a build folder of its own, passed with the same checks and figures; its report gave the figures recorded at commit 3d2c3ef.
