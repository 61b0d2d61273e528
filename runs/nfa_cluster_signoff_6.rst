nfa_cluster_signoff_6: release 1.2 sign-off of the cluster
==========================================================

``signoff run signoff/nfa_cluster.toml --release -j 12 --out build/signoff/nfa_cluster``, run by ``make signoff`` in the build ``nfa_release_1_2`` at commit 0cf316c, on the second ECO round's database (``build/nfa_cluster/eco2``) of the cluster with the reset synchronizers of commit cf790a2, with the tile's PASS of ``nfa_tile_signoff_8`` under its levels check. It ended in SIGNOFF PASS with 30 checks under the release bars, in 16 minutes on 12 threads, DRC the longest::

    SIGNOFF PASS nfa_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures (summary lines in ``runs/signoff_excerpts/nfa_cluster_signoff_6.txt``): setup +11.4 / +189.5 / +291.8 ps and hold +24.8 / +15.1 / +8.1 ps at SS / TT / FF in the functional mode, shift setup +941.0 ps; 11,268 placed cells of 1,832.6 um2, wire 187,314 um; IR drop 1.67% (VDD, at ``u_tile3``) and 1.60% (VSS); 111.02 mW on the bench workload; DRC 0 on 168 of 840 windows; LVS pass (0 of 11,864 nets open); gate simulation 24 of 24 (the twelve runs on the synthesized and the final netlist); coverage 98.47% of lines and 98.33% of branches; mutants 29 of 30 and 20 of 20. The surviving mutant inverts the clock of a configuration word's clock gate in ``u_tile0`` (``rtl/nfa_clock_gate.sv`` line 8). The crossings check takes ``u_core_reset.u_gate`` as the core reset state into the APB domain.

Setup at SS is worst from ``m_axis_tready`` to the report queues' clock gates in the merger (``u_merger.g_queue[1].u_gate.u_icg/ENA``), +11.4 ps; in release 1.1 (``nfa_cluster_signoff_5``) the same input led at +29.1 ps. Hold at FF is worst on a scan path in ``u_config``, +8.1 ps.

The same command had run once before at commit 678d7da on the same database. It failed only its record check, against release 1.1's figures (``synth_cells`` 9,400 against 9,660, ``wire_length_um`` 187,314 against 195,383, ``excepted_endpoints`` 364 against 356); the figures were recorded from its report at commit aa0813e, and every figure and check of this run equals that one's.
