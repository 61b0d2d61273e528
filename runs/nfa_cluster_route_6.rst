nfa_cluster_route_6: the cluster of release 1.1, on the new tile views
======================================================================

``make cluster-eco-2`` at commit ba4482b (8 threads, the ECO rounds on 4) in the release 1.1 build folder, from synthesis to the second ECO round, on the tile of ``nfa_tile_route_5`` (see ``nfa_tile_signoff_6`` for how it came into this folder) and the tile views that ``make tile-views`` writes at that commit: delay arcs from the kit's Liberty, checks from the derated copies, and the edges of ``constraints/nfa_tile.view_transitions.tcl`` (run ``nfa_views_1``). The flow is that of ``nfa_cluster_route_5`` otherwise, with the ECO rounds of commit 6c0aed7 (the neighbours of changed cells routed again, and a retry after DRT-1231) and the second round run only where the first one's sign-off report asks for it. Two earlier starts in the same folder were stopped: one on the views of 77e9a5b, whose constraints sign-off refuses, after its first ECO round had stopped with DRT-1231 at ``u_apb.request_wdata[13]``'s SI, which led to commit 6c0aed7.

Clock tree
----------

The tile's span as the cluster reads it from the new slow view: flops 193.3 to 250.1 ps behind the tile's ``clk`` pin, where the views of release 1.0 gave 186.1 to 240.2 ps; the edge at ``clk`` accounts for the difference. After the tree and after global routing::

    [INFO FLW-0980] 51 of 58 clock gates moved beside their registers
    [INFO FLW-0983] trunk of 8 nets, 74 nets for the tree builder
    [INFO FLW-0974] tile pins 193.2 to 202.5 ps, tile flops 386.4 to 452.6 ps, their middle 419.6 ps
    [INFO FLW-0978] tree: 436 clock buffers of 75.5 um2, 55 of them delay buffers in front of heads and clock gates
    [INFO FLW-0974] tile pins 185.8 to 196.7 ps, tile flops 379.1 to 446.8 ps, their middle 413.9 ps
    [INFO FLW-0978] global route: 429 clock buffers of 74.8 um2, 48 of them delay buffers in front of heads and clock gates

The tree took 237 hold buffers and global routing one more (239 and 19 in ``nfa_cluster_route_5``).

Routing
-------

Global routing ended with no overflow (M4 51.2%, M6 9.9%) in 9.4 minutes and detailed routing ended clean in 25.2 minutes (22.3 minutes in the router), with the tile views being written and a run of ``make test`` on the machine beside it::

    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:22:02, elapsed time = 00:22:18, memory = 3875.22 (MB), peak = 5109.89 (MB)

ECO rounds
----------

The first round (``make cluster-eco``) on the flow's own extraction found setup 14.1 ps short at SS, lifted nothing, buffered 15 nets for slew, resized one cell and put one hold buffer; with the 197 signal nets of the changed cells' neighbours it routed clean in eight passes (23.8 minutes on 4 threads), with no pin left without an access point::

    before: slow setup wns -14.1, hold wns 28.9 ps; fast hold wns 7.7 ps
    [INFO FLW-0987] core domain 364.6 to 442.7 ps; 0 heads and gates lifted by 0 buffers toward 357.7 ps, tile pins left as the trunk set them
    [INFO RSZ-0038] Inserted 12 buffers in 15 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    instances new, resized or moved: 17; nets rerouted: 23, and 197 of their neighbours
    after:  slow setup wns 32.6, hold wns 28.9 ps; fast hold wns 9.2 ps

The sign-off's parasitics, slack and electrical checks on the first round's database (``make cluster-eco-2``, ``scripts/eco_round_needed.py``) passed parasitics and slack but failed electrical: 21 pins over the 320 ps slew limit at every corner, the worst ``_09115_/A2`` at 416.4 ps at SS. So the second round ran on the sign-off's extraction::

    eco_round_needed: parasitics pass
    eco_round_needed: slack pass
    eco_round_needed: electrical fail
      slew/func/SS: 21 pins over; worst _09115_/A2 0.4164 ns (at most 0.32), _10955_/A2 0.4162 ns (at most 0.32)
    eco_round_needed: second round needed (electrical on the first round)

The second round at commit ba4482b changed nothing: its ``repair_design`` works on placement estimates, which saw 7 slew violations and could mend none (0 cells resized, 0 buffers). The 21 pins sit on four nets, each driven by a buffer that the flow had put on a long wire, whose routed wire carries about 40 fF over about 100 um and leaves the far loads at 342 to 416 ps while the driver's own edge is 20 to 27 ps. Commit 76d26fd lists such loads on the extracted parasitics in a session of its own (``flow/nfa_cluster/eco_wire_slew.tcl``) and puts a ``BUFx4`` halfway between driver and far loads. The second round was then run again at that commit, on the same first round and its sign-off extraction (``make cluster-eco CLUSTER_ECO_SOURCE=build/nfa_cluster/eco CLUSTER_ECO_OUT=build/nfa_cluster/eco2 CLUSTER_ECO_SPEF=...``; the first round was not rerun, so this database is the first round of ba4482b under the second of 76d26fd), in 23.8 minutes::

    eco_wire_slew: 4 nets with loads over 288 ps at the end of a wire
    eco_wire_slew: buffer at 204.8 102.2 um on net3482 for 2 loads
    eco_wire_slew: buffer at 193.4 104.5 um on net3484 for 3 loads
    eco_wire_slew: buffer at 189.5 103.7 um on net3486 for 2 loads
    eco_wire_slew: buffer at 185.8 102.5 um on net3489 for 19 loads
    instances new, resized or moved: 4; nets rerouted: 0, and 56 of their neighbours
    before: slow setup wns 31.9, hold wns 28.9 ps; fast hold wns 9.2 ps
    after:  slow setup wns 31.8, hold wns 28.9 ps; fast hold wns 9.2 ps

``insert_buffer`` takes the wires off the nets that it splits itself, so the round counts none of them among those it unrouted. The router cleared the patch in five passes (686, 43, 22, 1, 0 violations; 15.4 minutes on 4 threads).

The sign-off's figures run on that database (``signoff run --only design,size,placement,routing,parasitics,slack,electrical,corners,constrained,exceptions,clocks,power``, 3 minutes on 14 threads) passed everything but electrical: the four nets were mended, but 16 pins at SS read up to 338.8 ps, on ``net1840``, a ``BUFx3`` driving 23 loads over 48 fF, its own edge 217 ps, and one more net of the kind. Both were among the neighbours that the round routed again, and neither had been over the limit before it. The buffers of 76d26fd leave a net alone whose driver is at half its loads' slew or more, so commit 0bff9cd adds a ``BUFx8`` beside such a driver, and a third round (``make cluster-eco CLUSTER_ECO_SOURCE=build/nfa_cluster/eco2 CLUSTER_ECO_OUT=build/nfa_cluster/eco3`` with that run's SPEF) was started on it::

    eco_wire_slew: place2168/A 309.5 ps, driver place2169 168.7 ps too weak
    eco_wire_slew: _14761_/A2 332.0 ps, driver place1841 217.3 ps too weak
    setup +31.8 ps, hold +9.5 ps at FF on the second round (figures run)

The third round (commit 0bff9cd) put the two ``BUFx8`` beside their drivers, changed 2 instances and rerouted 30 neighbour nets; the router cleared the patch in four passes (350, 18, 8, 0 violations) and the round took 26 minutes on 4 threads. Its own report read slow setup +31.6 ps and fast hold +9.2 ps. The sign-off's figures run on it (``--out build/signoff/cluster_figs3``, the same groups) passed all 12 checks: setup +31.8 ps, hold +9.5 ps, 111.07 mW, cell area 1,864 um2, wire 195,426 um, which ``scripts/record_figures.py`` wrote into the recorded figures at commit 29ce086.

This database was made by three rounds at three commits by hand, so it is not the release database. Commit 29ce086 lets ``make cluster-eco-2`` run up to three rounds, each only where the sign-off's checks on the previous one ask for it, and the release build runs them from an empty build folder at one commit. The build folder of this run was lost with its machine before its cluster's release sign-off ran; no release sign-off was run on it.
