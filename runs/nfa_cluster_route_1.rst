nfa_cluster_route_1: global route of the spine, and clock nets that it lengthens
================================================================================

Three global routes were run after the trees of ``nfa_cluster_cts_2``, all with ``make -o tile-abstract cluster-grt CLUSTER_TILE=build/nfa_cluster/tile_cts`` on the tile views described there. Each finished with no overflow. None was carried to detailed routing, because each left the clock tree far out of balance.

Congestion
----------

The first route needed all 30 of its extra iterations and 21 minutes::

    [INFO GRT-0096] Final congestion report:
    Total          3027937        362626           11.98%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:21:24

Its congestion maps placed every early overflow between x = 140 and 240 um, in the middle of the spine and in the first 16 um of the tiles on either side of it, and none at the cut just west of the middle that the specification counts. Over the tiles the full gcells had a horizontal capacity of 0 to 3::

    violation type: Horizontal congestion
        srcs: net:net2555
        comment: capacity:0 usage:1 overflow:1
        bbox = (193.2300, 122.5500) - (193.8000, 123.1200) on Layer -

Each of those lies under an M8 strap. The grid drops a stack of vias from every M8 strap to every M5 strap it crosses, and pdngen filled the whole 1.6 um width of the strap with cuts, so M6 was closed under a third of every tile and under both straps of the spine's own pair. Wires that leave the spine's crowded middle to run east and west on M6 over the tiles then found a third of the rows shut. The stacks now take two rows of cuts in the spine and four over the tiles (``-max_rows`` in ``flow/nfa_cluster/pdn.tcl``), which is ample for the spine's 2 mW and a tile's 12 mA over about 160 stacks of each rail. M6 gained 2% of its resources and the same route took under 7 minutes::

    M6         Horizontal    1095525        807244          26.31%
    [INFO GRT-0303] Global routing runtime = 00:06:46

The overflow that remains until the last iterations is horizontal, in the spine between x = 180 and 240 um, where the serializers, the merger and the configuration engine meet the stream and report wires of tiles 1, 2, 5 and 6. It clears without a change of height or RTL. The configuration read-back OR in the feeds, which the specification mentions, would take 96 wires off the spine and would ease this region most.

Clock nets
----------

With routed parasitics, every clock arrival moved later, by 38 ps at the least and by 176 ps at the tile pins. A separate route of the same tree gave::

    +176.5 u_tile1/clk 202.5 -> 379.0 on tile_clock_leaf1_out
    +162.4 u_merger.g_queue[0].stored[28]$_DFF_P_/CLK 442.2 -> 604.6 on clknet_3_2_0_u_merger.g_queue[0].entry_clk
    +38.5 u_config.config_load[5]$_SDFF_PP0_/CLK 446.4 -> 484.9 on clknet_leaf_2_core_clk_regs

The root net of the tile tree had been taken over the north tiles as far as y = 187 um (189 um of M6 and 172 um of M7 for about 200 um of span). The flow's own repair then met hold misses of 82 to 149 ps at ``u_tile1`` and at the serializers' inputs, which no buffering on data fixes, and the runs were stopped.

A third run built the tree against the platform's clock wire estimate instead of M5. Its spine flops spread 125 ps after the tree and 244 ps after global routing::

    [INFO FLW-0974] spine flops 407.9 to 651.7 ps, tile pins 327.4 to 341.9 ps, tile flops about 587.3 ps

The tree builder's own log shows why the gated branches differ so much: the 59 clock gates go on a macro tree whose leaf nets take groups of four gates up to 194 um apart::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 193.5 um.

Fixes for the next run: the gates are grouped within 40 um with levels kept alike (``CTS_ARGS``), the tree is built against M5 again, and the two branches are balanced again on the routed estimate before the flow's repair, which ``flow/nfa_cluster/post_global_route.tcl`` now runs itself. Its first version read the estimate inside an incremental route and stopped with ``[ERROR EST-0104] inconsistent parasitics state``, so each round of buffers is now routed before the estimate is read again.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - grid stacks narrowed
     - platform clock estimate
   * - global route time
     - 21 min
     - 6.8 min
     - 4.8 min
   * - overflow
     - 0
     - 0
     - 0
   * - spine flops, routed estimate
     - not measured
     - 481 to 605 ps (separate route)
     - 408 to 652 ps
   * - tile clock pins, routed estimate
     - not measured
     - 367 to 379 ps (separate route)
     - 327 to 342 ps
   * - worst hold after repair began
     - -82 ps at ``u_tile1``
     - -149 ps at ``u_serializer1``
     - not reached

All figures rest on the tile views of ``nfa_cluster_cts_2`` and are estimates. Not run: detailed routing, and everything after it.
