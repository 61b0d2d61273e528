nfa_cluster_signoff_2: second ECO round and the cluster's sign-off
==================================================================

``make cluster-eco CLUSTER_ECO_SOURCE=build/nfa_cluster/eco CLUSTER_ECO_OUT=build/nfa_cluster_eco2 CLUSTER_TILE_TARGET=`` at commit 31566bf, the round that ``make cluster-eco-2`` (commit 2ba9183) now runs into ``build/nfa_cluster/eco2``; the output was moved there and the stage's stamp then read up to date. Sign-off: ``signoff run signoff/nfa_cluster.toml -j 6 --record --out build/signoff/nfa_cluster_eco2``.

The round found the reset-gated outputs of nfa_cluster_signoff_1 and repaired them by swapping five cells to a faster Vt and sizing one up, with four more hold buffers. None of the nets needed its wires destroyed, and the router cleared the patches around the changed cells in four passes::

    [INFO RSZ-0094] Found 20 endpoints with setup violations.
    [INFO RSZ-0051] Resized 6 instances: 1 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 4 hold buffers.
    instances new, resized or moved: 9; nets rerouted: 0
    [INFO DRT-0199]   Number of violations = 141.
    [INFO DRT-0199]   Number of violations = 0.

The stage's own report, before and after::

    slow setup wns -18.3 tns -147.8, hold wns 9.4 tns 0.0 ps
    fast setup wns 224.2 tns 0.0, hold wns 6.4 tns 0.0 ps

    slow setup wns 11.1 tns 0.0, hold wns 13.0 tns 0.0 ps
    fast setup wns 232.5 tns 0.0, hold wns 8.2 tns 0.0 ps

Sign-off
--------

::

    SIGNOFF PASS nfa_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The summary lines are kept in ``runs/signoff_excerpts/nfa_cluster_signoff_2.txt`` and the figures in ``runs/signoff.csv``. The project's own rows in ``signoff/pending`` do not enter this verdict.

.. list-table::
   :header-rows: 1

   * - figure
     - nfa_cluster_signoff_1
     - nfa_cluster_signoff_2
   * - setup worst slack, SS / TT / FF (top, by the tile's views)
     - -17.3 / +139.8 / +226.3 ps
     - +13.1 / +154.7 / +234.6 ps
   * - hold worst slack, SS / TT / FF
     - +9.4 / +9.4 / +6.4 ps
     - +13.0 / +11.1 / +7.6 ps
   * - clock latency and skew of the top's registers, SS
     - 502.3 ps, 72.5 ps
     - 502.3 ps, 72.5 ps
   * - static IR drop, tiles at 13.42 mW each
     - 1.71%
     - 1.71% (limit 2.0%)
   * - drc on 168 of 840 windows, lvs
     - 0, pass
     - 0, pass
   * - gate simulation, levels
     - 20 of 20, pass
     - 20 of 20, pass
   * - power, bench workload
     - 110.3 mW
     - 110.3 mW
   * - coverage, mutants
     - 98.5% and 98.3%, 28 of 30 and 20 of 20
     - the same
   * - top cells, cell area
     - 13,767, 2,064.8 um2
     - 13,771, 2,065.3 um2

The project's own checks on this database: hold buffers 7.09% of the top's cell area and 2.08% of the tile's; SLVT 5.4% of the top's cells and 7.7% of the cluster's. Flat on both levels' sign-off netlists and SPEF (``make check-flat-timing check-clock-tree``)::

    CHECK flat_setup_wns_func_SS_ps 1.4 0 PASS
    CHECK flat_hold_wns_func_FF_ps -5.3 0 FAIL
    CHECK flat_hold_tns_func_FF_ps -12.6 0 FAIL
    clock_tree: 46760 sinks from 501.5 to 610.1 ps
    CHECK clock_insertion_ps 610.1 600.0 FAIL
    CHECK clock_skew_ps 108.7 100.0 FAIL
    CHECK clock_skew_u_tile0_ps 48.0 80.0 PASS

The flat hold misses lie on four match SRAM address pins of ``u_tile2``, the tile whose clock pin is latest (312.7 ps). The tile alone keeps +16 ps there, and flat timing reads hold inside a block some picoseconds worse, so the tile's ``sym_byte`` hold margin must grow. The insertion and skew come from the tree's lift after global routing (nfa_cluster_route_3). Both stand in ``signoff/pending``.
