nfa_cluster_eco_1: first ECO round on the routed cluster
========================================================

The ECO stage was tried on a copy of the routed cluster whose sign-off had missed by a few picoseconds, with the sign-off run's own SPEF in place of a first extraction::

    make cluster-eco CLUSTER_ECO_SOURCE=<copy of the routed database> CLUSTER_ECO_OUT=build/nfa_cluster_eco_test \
        CLUSTER_TILE=build/nfa_cluster/tile_routed CLUSTER_TILE_TARGET= TILE_GDS=build/nfa_cluster/tile_routed/6_final.gds \
        CLUSTER_ECO_SPEF=<that sign-off run>/parasitics

The misses of that sign-off were hold at every corner (at SS on ``s0_axis_tdata[29]`` into the serializer, at FF on 22 scan inputs), two outputs at SS, 31 pins over Liberty's 320 ps slew at SS, and two clock pins over 60 ps at typical, both on one leaf net driven by a BUFx4::

    fail hold/func/SS: -0.013593 ns (at least 0), s0_axis_tdata[29] to u_serializer0.g_entry[0].stored_data[29]$_DFF_P_/D
    fail hold/func/FF: -0.008251 ns (at least 0), u_serializer1.g_entry[0].stored_data[0]$_DFF_P_/QN to u_feed2.config_rdata[16]$_DFF_P_/SI
    fail output_setup/func/SS: -0.006225 ns (at least 0), u_core_reset.u_second/QN to m_axis_tdata[35]
    fail slew/func/SS: 31 pins over; worst _12977_/D 0.3949 ns (at most 0.32)
    fail slew/func/TT: 60.671 ps (at most 60), u_serializer1.byte_data[2]$_DFFE_PP_/CLK; 2 of 2838 pins over

Read with the committed constraints and that SPEF in one session of three corners, the stage's own report gave 1.1 ps less hold miss at SS and 3.4 ps more setup miss than sign-off, and the same figure at FF. The written SDC of the routed database, whose port budgets keep the reference pins chosen at global route, gave a hold miss of only 3.3 ps at SS, so the stage reads the constraints again once the parasitics are in.

First attempt
-------------

The resizer had no parasitics source after the SPEF was read, so it timed every net that it created with no wire::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0038] Inserted 35 buffers in 37 nets.
    [INFO RSZ-0032] Inserted 80 hold buffers.

The detailed router took 25 minutes at 4 threads and ended clean, and timing on the new extraction met at every corner, but the 35 slew buffers drove their routed wires far over the limit::

    slow setup wns 5.3 tns 0.0, hold wns 3.6 tns 0.0 ps
    fast setup wns 235.5 tns 0.0, hold wns 0.5 tns 0.0 ps
    _13917_/D                             320.00  888.37 -568.37 (VIOLATED)

The run was stopped before its final report. ``estimate_parasitics -placement`` ahead of the SPEF then stopped repair with ``[ERROR EST-0104] inconsistent parasitics state``. The stage now sets the resizer's source to placement with ``est::set_parasitics_src``, so that new and changed nets are estimated and every other net keeps its SPEF (the worst slacks read the same before and after the call). The hold margin went from 5 to 8 ps, as the fast corner had kept only 0.5 ps of it after routing.

Second attempt
--------------

Repair then ran on placement estimates for its own nets, and routing again took 23 minutes and ended clean::

    clock drivers resized: clock_lift_52_0 clock_lift_65_0
    [INFO RSZ-0038] Inserted 35 buffers in 37 nets.
    [INFO RSZ-0051] Resized 16 instances: 4 up, 0 up match, 0 down, 12 VT
    [INFO RSZ-0046] Found 354 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 266 hold buffers.
    instances new, resized or moved: 379; nets rerouted: 393
    [INFO DRT-0199]   Number of violations = 0.

The written netlist holds 326 HB4xp67 delay cells named ``hold*``, where the original had none. The stage ran in 39 minutes with its final report and merged GDS. The result was judged with::

    signoff run signoff/nfa_cluster.toml -j 4 --only parasitics,slack,electrical,clocks,routing \
        -D tile=build/nfa_cluster/tile_routed -D tile_gds=build/nfa_cluster/tile_routed/6_final.gds \
        -D cluster_odb=build/nfa_cluster_eco_test/6_final.odb -D cluster_gds=build/nfa_cluster_eco_test/6_final.gds \
        --out build/signoff/nfa_cluster_eco_test

Slack and the clock checks passed in both modes at every corner. Four slew misses of up to 6 ps were left, on nets that repair had brought to 5% under the limit on its estimate::

    PASS  slack        36 of 36 items passed, 204 s
    fail slew/func/SS: 4 pins over; worst _08890_/B 0.3261 ns (at most 0.32), _10471_/B 0.326 ns (at most 0.32)

Routing failed with 12,293 markers, mostly minimum area on M2 to M5 and corner spacing on M3 and M4::

    fail rules/Min_Area/M2: 7234 in .../routing/violations.txt
    fail rules/Corner_Spacing/M3: 1503 in .../routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The stage had extracted its own after-report before writing the database, and the extraction removed every patch that the router had added. The database is now written first. The slew margin went from 5% to 10% for the same reason as the hold margin. Neither change has been run yet.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - routed database
     - after the ECO
   * - setup, func, SS
     - -6.2 ps (2 outputs)
     - +7.4 ps
   * - hold, SS
     - -13.6 ps (4 endpoints)
     - +9.6 ps
   * - hold, TT
     - -7.6 ps (3 endpoints)
     - +5.6 ps
   * - hold, FF
     - -8.3 ps (22 endpoints)
     - +2.4 ps
   * - slew over 320 ps, SS
     - 31 pins, worst 395 ps
     - 4 pins, worst 326 ps
   * - clock pin slew, TT
     - 60.7 ps (2 pins over 60)
     - 58.5 ps
   * - routing rules
     - passed
     - 12,293 markers (patches lost)

The stage's own reports, on its extraction with three corners, read a worst setup of +7.4 ps at SS and hold of +8.4, +7.6 and +4.4 ps at SS, TT and FF, so its fast-corner hold came out 2 ps better than sign-off's.

The second attempt ran ``flow/nfa_cluster/eco.tcl`` as of commit 1dd2b4a. Not run: the sign-off checks other than parasitics, slack, electrical, clocks and routing (DRC, LVS, IR drop, power, gate simulation and the rest), the stage with the database written ahead of its extraction and with the 10% slew margin, ``make cluster-eco`` on the main flow's database, and the stage's own extraction when no CLUSTER_ECO_SPEF is given. That extraction also drops the source's patches before the edits. The detailed router checked every region again and ended clean in both attempts here, but whether it restores those patches has not been seen. ``make tile-eco`` has not been run.
