nfa_cluster_signoff_1: ECO round on the routed cluster and its sign-off
=======================================================================

``make -o cluster-route cluster-eco CLUSTER_TILE_TARGET=`` at commit 5ce8b62 on the database of nfa_cluster_route_3, then ``signoff run signoff/nfa_cluster.toml -j 8 --record --out build/signoff/nfa_cluster`` on its output. ``-o cluster-route`` kept the routed cluster, whose RTL (commit 89f1ffc) differs from the frozen RTL only in simulation checks outside synthesis.

ECO round
---------

The first try extracted the routed cluster in the ECO's own session, and the extraction dropped the router's patches from the database that the round then edited. Its routing pass met 629,016 markers and was stopped::

    Completing 90% with 629016 violations.

The source is now extracted in a session of its own (``flow/nfa_cluster/eco_extract.tcl``), and the round only reads that SPEF. The second try repaired slew, then setup, then hold, and routed the 97 changed nets clean in four passes::

    [INFO RSZ-0038] Inserted 16 buffers in 17 nets.
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 55 hold buffers.
    instances new, resized or moved: 93; nets rerouted: 97
    [INFO DRT-0199]   Number of violations = 1548.
    [INFO DRT-0199]   Number of violations = 113.
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 0.

The stage's own report, before and after, on its extraction with the committed constraints::

    slow setup wns -0.7 tns -0.7, hold wns -14.3 tns -15.3 ps
    fast setup wns 223.9 tns 0.0, hold wns -10.0 tns -39.1 ps

    slow setup wns -16.3 tns -116.9, hold wns 9.4 tns 0.0 ps
    fast setup wns 224.4 tns 0.0, hold wns 6.4 tns 0.0 ps

Hold was met, but setup got worse on the outputs that the core reset gates. Their path starts at ``u_core_reset.u_second``, whose clock the tree lifts by five buffers to 567 ps, and runs through an OR2x4 of fanout 21 that also feeds reset inputs which took hold buffers::

    u_core_reset.u_second/CLK (DFFASRHQNx1_ASAP7_75t_R)    567.0
    _10053_/Y (OR2x4_ASAP7_75t_L)                          938.7
    m_axis_tdata[24] (out)                                 1138.4
    slack (VIOLATED)                                        -17.3

Sign-off
--------

::

    SIGNOFF FAIL nfa_cluster (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed except the output setup. The sign-off's summary lines are kept in ``runs/signoff_excerpts/nfa_cluster_signoff_1.txt``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - output setup -17.3 ps at SS on 15 of 132 outputs (open); hold met at every corner; all other items pass
   * - electrical, clocks
     - pass (no slew or clock slew misses after the round)
   * - gatesim
     - 20 of 20 on the synthesized and final netlists
   * - ir
     - 1.65% on VDD and 1.71% on VSS with each tile at 13.42 mW (limit 2.0%)
   * - drc
     - 0 on the sign-off's draw of 168 of the die's 840 windows (51 minutes); 63,908 markers in the rules that stock blocks break, not judged
   * - levels
     - pass, on the tile's SIGNOFF PASS of nfa_tile_signoff_3
   * - power, bench workload
     - 110.3 mW, of it 107.4 mW in the eight tiles
   * - lvs, equiv, rtl, structure, crossings, mutants, coverage, bench
     - pass; mutants 28 of 30 and 20 of 20, coverage 98.5% of lines and 98.3% of branches

The second ECO round on this output is nfa_cluster_signoff_2. The project's own checks on this database: hold buffers 7.07% of the top's cell area, SLVT 5.4% of the top's cells and 7.7% of the cluster's. Flat, both levels extracted: setup +1.8 ps at SS, hold -5.2 ps at FF on four match SRAM address pins of ``u_tile2``; clock insertion 610.0 ps and core-domain skew 108.6 ps, 48.0 ps in each tile.
