Design review
=============

The plan was reviewed against the requirements before any design work. Each finding below is a fault shown by a concrete failing case, and the plan was fixed for each before the RTL was written. No requirement was eased. Testbench runs are named by their ``+test=`` argument. Flow runs are recorded in ``runs/``. A run that is named but has not yet been run at the stage the finding needs is marked so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Counter with target 2 on a state matching ``c``, a reporting state after it, input ``ccc``. With element inputs taken from the global lines the count reaches 2 a byte late and nothing is reported. Booleans slip the same way.
     - Element inputs come from ``active_next`` of dedicated states (counter k on ``STATES-8+2k`` and ``STATES-7+2k``, booleans on the last row), outputs registered beside the active vector.
     - ``test=elements`` (this case, latch, clear, target 0, booleans into states). Run ``nfa_tile_place_3``: the worst register path ends in a boolean element with 177 ps of slack at the slow corner, before the clock tree.
   * - R2
     - serious
     - Host clears ``enable`` to reload a tile. If the disable waits for a first byte, an idle stream never applies it. If writes are taken at once, the tile matches the rest of the flow with half-old rules.
     - Clearing ``enable`` applies at once, the partial flow is abandoned and its records drain. Setting it applies at the next first byte. ``PSLVERR`` uses the requested and applied enables.
     - ``test=reload`` (reload in mid-flow, reload on an idle stream).
   * - R3
     - serious
     - Write to match SRAM word 0x41 of a disabled tile lands at whatever byte the stream holds, and a 32-bit write cannot update half of a 64-bit word without a write mask.
     - The spine byte register takes the configuration address while the tile is disabled. Half 0 is staged, half 1 writes the word. Match SRAM accesses to a tile with its enable set or applied are refused.
     - ``test=match_ram`` (every word of a tile written and read back while another tile follows a busy stream).
   * - R4
     - serious
     - ``rpt_valid`` and a ready registered on both sides: with ready high for cycles 0 to 4 the tile retires records A to E and the spine takes A, A, A, B, C. Records are lost and duplicated.
     - Credit flow with a four-record receive buffer a tile and one ``rpt_credit`` pulse for each record passed on.
     - ``test=backpressure`` (bursty ``m_axis_tready`` with several tiles reporting, every record checked once).
   * - R5
     - serious
     - One reporting state with a self-loop on 200 digits. The single-port queue with write priority never reads, then alternates, and the stream runs at half rate while ``m_axis`` idles.
     - A record bypasses the queue into the output flip-flops when the queue is empty. While a backlog stands, a queue read waits at most one cycle behind writes.
     - ``test=report_rate`` (one tile reporting on every byte).
   * - R6
     - serious
     - A record waits in the spine while ``m_axis_tready`` is low for 1.4 ms. The stream runs 2^20 bytes on and the widened offset is 1 MiB too large. Disabled tiles escape a rule based on the tile's queue.
     - After 16 consecutive held-off cycles both streams stop until a beat is taken. The bound on a record's age is derived in the plan (Report age).
     - ``test=backpressure`` (one record held for a long time while both streams offer bytes). Derivation in the plan.
   * - R7
     - serious
     - A tile switched from stream 0 to stream 1 with a hit on its last stream-0 byte writes a record with stream 1 and the wrong counter.
     - The stream bit travels with each byte into the hit FIFO. ``STREAM`` can change only while the tile's enable is clear and applied clear.
     - ``test=reload`` (tile moved to stream 1 with records of its last stream-0 bytes queued).
   * - R8
     - serious
     - Core domain held in reset while the host writes a tile. ``PREADY`` stays low for the whole reset, forever if ``core_clk`` stops, and the write then takes effect without an error.
     - Core reset state synchronized into ``apb_clk``. Accesses complete at once with ``PSLVERR`` while it is set. The core side takes a request only after seeing it low. ``core_rst_n`` held at least three ``apb_clk`` periods.
     - ``test=core_reset`` (reset in mid-traffic and mid-transfer, access in the first cycle after release), ``test=apb_reset``.
   * - R9
     - serious
     - Tile flip-flops using the full 80 ps window with SRAM clock pins 60 ps earlier give 140 ps of spread in the tile and in the domain, for no setup gain.
     - SRAM clock pins on the register tree within 20 ps of the flip-flop mean, flip-flops within 60 ps. SRAM input hold met with buffers.
     - Routed tile ``nfa_tile_route_3``: SRAM clock pins 1.7 to 6.9 ps before the flop mean, flops within 48.0 ps. Flat on the routed cluster ``nfa_cluster_route_3`` (``make check-clock-tree``): 48.0 ps in each tile, 105.3 ps across the core domain against 100 ps, listed in ``signoff/pending``.
   * - R10
     - moderate
     - A tile tree of about 5,500 flip-flops behind about 130 clock gates takes about 286 ps in RVT and 226 ps in LVT, against 200 ps.
     - Tile budget 250 ps with LVT clock cells. Spine flip-flops balanced to about 500 ps.
     - Routed tile ``nfa_tile_route_3``: flop mean 274.5 ps from where ``clk`` reaches the tree, with LVT clock cells. Flat on ``nfa_cluster_route_3``: tile pins at about 300 to 312 ps after the tree's lift, latest flop 609.8 ps against 600 ps, listed in ``signoff/pending``.
   * - R11
     - moderate
     - A 20 um spine is 16% full while about 380 wires cross it.
     - Height set by the routing cut, first cut 52 rows (14.04 um). The RTL's cut is 470 wires (plan, Spine and channels).
     - Cluster routes ``nfa_cluster_route_2`` and ``nfa_cluster_route_3``: no overflow at 14.04 um, detailed routing clean in 48 and 33 minutes.
   * - R12
     - moderate
     - Tile pins on M4 on a horizontal edge, and north and south cluster ports on M6. Both layers are horizontal in the kit.
     - Tile pins on M5, north and south ports on M7, APB ports on M6.
     - Both floorplan checks in CI (``make tile-check-floorplan``, ``make cluster-check-floorplan``), each seen to fail on its bad input, and passing on the placed databases of runs ``nfa_tile_place_4`` and ``nfa_cluster_place_2``.
   * - R13
     - moderate
     - A tile fed over its whole M5 straps reads about 0.2% drop, and the drop along the straps between the top's vias is counted at neither level. The top's 2% holds only with a bump of each rail within about 65 um.
     - Tile supply pins are the via landing areas. Bumps of each rail within about 50 um.
     - Tile supply pins placed at the cluster's via landings (commit 4393821). Sign-off ``ir``: tile 0.58% over its pins (``nfa_tile_signoff_3``), cluster 0.58% fed at the 28 bumps a rail of the plan (``nfa_cluster_route_2``).
   * - R14
     - moderate
     - A 140:1 global select as a tree of 2:1 multiplexers is about eight levels, 1,250 to 1,290 ps of loop at the slow corner.
     - AND-OR of one-hot selects, decoded from the configuration outside the loop.
     - Run ``nfa_tile_place_3``: the loop from the SRAM data has 598 ps of slack at the slow corner, before the clock tree. Routed timing not yet run.
   * - R15
     - minor
     - Reset synchronizers built from synchronous-reset flip-flops assert two edges late, so ``tready`` stays high after ``core_rst_n`` asserts. Gate enables of the active vector and counters must include reset. The kit's SRAM model ORs writes. The byte counter wraps after about 98 hours.
     - Synchronizers from the kit's asynchronous-reset flip-flop, gating the ready and valid outputs at once. Gate enables include reset. SRAM models of the project's own. The wrap is stated in Interface.
     - ``test=core_reset`` (ready and valid low from the assertion). Gate-level simulation with the project's SRAM models not yet run.

Later cases
-----------

These cases were found after the review by working the plan and the requirements through further cases. The design column says how the RTL handles each.

.. list-table::
   :header-rows: 1
   :widths: 4 9 22 22 23 20

   * - id
     - severity
     - failing case
     - fix
     - design
     - covered by
   * - 1
     - serious
     - A tile becomes enabled while a match SRAM access is in progress, and its first byte reads the SRAM at the configuration address or overwrites it.
     - Configuration access is refused while the enable is requested or applied (Interface, Where requests meet).
     - Handled. The configuration engine refuses the access when the tile's enable is set or applied, and it serves one APB access at a time, so no enable can be written while an access runs.
     - ``test=reload`` and ``test=config_errors`` (accesses with the enable requested and not yet applied, and applied).
   * - 2
     - serious
     - The first byte after a tile is re-enabled is sent although the tile still stalls from its previous flow, and can overflow the hit FIFO.
     - The stream is held at a first byte while a tile with a pending enable stalls.
     - Handled. Stream control holds the stream when the byte starts a flow and a pending tile on that stream stalls.
     - ``test=reload`` sets up a tile re-enabled while its stall is high and checks that its next flow arrives whole. The stall meeting the first byte is not observed.
   * - 3
     - serious
     - Reset assertion reaches synchronous-reset flip-flops straight from the asynchronous synchronizer, unsynchronized, and can corrupt configuration that has no reset.
     - Two ordinary flip-flops after the synchronizer drive every synchronous reset. Byte registers and configuration words have no reset.
     - Handled. Each reset synchronizer ends in plain flip-flops that drive the domain's synchronous resets for at least four cycles. The port gates use a third set and reset flip-flop, which falls one edge after the synchronous reset.
     - ``test=core_reset`` (configuration kept across resets in mid-traffic). The timing hazard itself is not visible in simulation.
   * - 4
     - moderate
     - Port budgets counted from the clock port leave ``m_axis`` 62 ps and need about 500 ps of input hold padding.
     - Port delays counted from the mean clock arrival at the port registers. Neighbours are clocked at that latency.
     - Handled in the tile's constraints, which set every port delay from the mean clock arrival at the tile's registers. The cluster's constraints have not landed.
     - Sign-off port budgets at both levels. Not yet run.

Findings from the routed runs
-----------------------------

Findings C1 to C5 came from reading the routed and signed-off runs of both levels (``nfa_tile_route_3``, ``nfa_cluster_route_3``, ``nfa_cluster_signoff_1`` and ``nfa_cluster_signoff_2``), C6 to C9 from the release 1.0 build and its checks (``nfa_cluster_route_4``, ``nfa_cluster_route_5``, ``nfa_cluster_signoff_3`` and ``nfa_cluster_signoff_4``), and C10 from reading the paths behind C8 (``nfa_views_1``); the release 1.1 build (``nfa_release_1_1``) covers C5, C8 and C10 again. Each was fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - The top's tree was balanced after the fact. Its nets left the crowded middle of the spine for detours of up to 60 um once routed, the spine's flops and the tile pins moved 67 to 79 ps, and a lift of 798 delay buffers set a flat insertion of 610 ps and a core skew of 108.7 ps.
     - A trunk designed by script along the spine's top row, on a rule of double spacing, with the tile pins on its column taps and the spine on segment heads whose delays are set after the tree and trimmed after global routing (Specification, Clocks). The tile's tree uses SLVT buffers.
     - ``nfa_cluster_cts_3`` (the trunk on the old placement) and ``nfa_cluster_route_5``: 424 clock buffers of 73.0 um2 after global routing (1,160 of 146.6 um2 before), tile pins 180.5 to 193.8 ps. ``make check-clock-tree`` on ``nfa_cluster_signoff_4``: insertion 437.8 ps, core-domain skew 79.8 ps, each tile 49.4 ps, all passing (on ``nfa_cluster_signoff_3`` the skew had read 114.9 ps, through C6).
   * - C2
     - serious
     - ``sym_byte`` runs from a spine register to the match SRAM address with no tile register between, and the tile timed its inputs against a 0 ps minimum, so the spine's early clock landed on hold. Flat hold missed by 5.3 ps at FF on ``u_tile2`` where the tile alone had +16 ps.
     - A boundary hold budget: a spine register that feeds a tile is clocked at most 40 ps before the tile's mean, and every registered tile input and ``sym_byte`` carries a minimum input delay of -20 ps, so that the tile alone holds the margin (Specification, Clocks).
     - ``nfa_tile_route_5`` and ``make check-flat-timing`` on ``nfa_cluster_signoff_3``: flat hold +3.1 ps at FF, and +20.2 ps at the least through ``sym_byte`` (``make boundary-hold``), where the tile's view reads 18 to 22 ps more (C8).
   * - C3
     - moderate
     - ``m_axis_tdata`` ran through a gate on ``m_axis_tvalid`` and so through the core reset's asynchronous stage, and 15 of its outputs missed setup by 17.3 ps after the first ECO round.
     - ``m_axis_tdata`` is undefined while ``m_axis_tvalid`` is low (Interface) and comes straight from its register. An RTL change after freeze, recorded under RTL freeze.
     - ``nfa_cluster_rtl_1`` (bench, coverage and mutants) and ``nfa_cluster_signoff_3``, whose outputs pass setup at every corner in both modes without a second round for them.
   * - C4
     - moderate
     - The tile's cells were packed into a cross at a placement density of 0.62 over 54.6% utilization, and detailed routing took about two hours.
     - A placement density of 0.565, which spreads the cells over the whole core.
     - ``nfa_tile_route_4`` and ``nfa_tile_route_5``: detailed routing 1 h 32 min alone (1 h 56 min before) with fewer markers after each pass.
   * - C5
     - moderate
     - The first ECO round's hold repair loaded a net that also drove outputs, and a second round was needed for setup.
     - One ECO round, which repairs setup again by sizing after hold; a further round runs only where the sign-off's parasitics, slack and electrical checks fail on the previous one (``scripts/eco_round_needed.py``), three rounds at most.
     - ``nfa_cluster_route_5``: the first round found no setup to repair and put three hold buffers; a second round on the sign-off's extraction was kept, because that extraction read five nets over the slew margin of the first round's (as in ``nfa_cluster_route_4``, where the sign-off failed on slew without it). ``nfa_release_1_1``: electrical failed on the first round (6 pins up to 358.1 ps at SS), so a second ran and passed all three; no third. ``nfa_release_1_2``: the same with 101 pins up to 532.7 ps on the first round.
   * - C6
     - serious
     - The ECO rounds lifted early units of the core domain, tile pins among them, by a delay buffer that they count as 25 ps and that adds 35 to 40 ps on the extracted layout. Five tile pins were lifted and three were not, the pins spread from 15 to 44 ps, and the flat core-domain skew was 114.9 ps.
     - The lift moves only the top's registers heads and clock gates; tile pins count toward the earliest and latest sink but stay as the trunk set them (``cluster_lift_spine``, commit 72e0276, now in ``flow/nfa_cluster/clock_balance.tcl``).
     - ``make check-clock-tree`` on ``nfa_cluster_signoff_3`` shows the miss, and on ``nfa_cluster_signoff_4``, the fixed rounds, the pass: tile pins within 13.2 ps, core-domain skew 79.8 ps.
   * - C7
     - moderate
     - Flat timing read the cluster's constraints as they stand, and flat ``at_mean_arrival`` took the tiles' 44,000 flops into the mean, which moved the port reference about 48 ps later than the cluster's own timing puts it. Port paths read -13.3 ps flat where sign-off read +34.8 ps.
     - The flat check names the reference pins that the cluster's timing chooses with each tile as its view (``scripts/port_reference.tcl``, commit 861b981), as Integration, Clocks and ports defines the reference.
     - ``make check-flat-timing`` on ``nfa_cluster_signoff_3`` (+35.1 ps), and its bad input, which still fails.
   * - C8
     - moderate
     - The tile's views were written with no driver on any port, so ``clk`` had an ideal edge, while in the cluster the trunk drives it with a real one (26 to 50 ps at SS). The cluster's clock-to-output at the tile scan outputs was up to 12.1 ps early at SS (``scan_out[22]``, 24 figures beyond the 10 ps tolerance on the database of ``nfa_cluster_signoff_4``), and hold through ``sym_byte`` read 19.4 to 22.9 ps better through the view than flat, of which the edge gave 3 to 4 ps and C10 the rest.
     - The views take the edges that the extracted cluster delivers as transitions on the tile's ports, the smallest over the eight tiles for minimum and the largest for maximum analysis, from a table generated by ``make view-transitions`` (Specification, Clocking, tile views; commit da9e504). ``make check-view-transitions`` holds a cluster to the table within 5 ps.
     - ``nfa_views_1``: on the layout of release 1.0 ``check-views`` passes at every corner of both levels (cluster 7.5, 6.5 and 6.4 ps) and ``make boundary-hold`` agrees within 2.0 ps. ``nfa_release_1_1`` (``nfa_cluster_signoff_5``): on the released databases ``check-views`` passes (tile 1.0 ps, cluster 6.9, 6.2 and 6.4 ps) and ``boundary-hold`` agrees within 2.5 ps. ``nfa_release_1_2`` (``nfa_cluster_signoff_6``): ``check-views`` passes (tile 1.0 ps, cluster 6.4, 5.8 and 6.6 ps) and ``boundary-hold`` agrees within 2.9 ps. Open: each rebuilt cluster delivers edges outside the table, release 1.1's up to 48.4 ps at ``rst_n``, ``scan_en``, ``sym_stream`` and ``sym_byte`` (``nfa_views_2``; the slack at a tile input moved by at most 6.6 ps with a table from that cluster), release 1.2's up to 41.6 ps at ``sym_byte``, ``scan_en`` and ``cfg_req`` (``nfa_views_3``; at most 10.8 ps of setup and 2.5 ps of hold at a tile input, no worst slack).
   * - C9
     - moderate
     - Each tile scan input was fed from its port buffer at the west end of the spine, up to about 300 um away, and reached ``u_tile3`` with a 248 ps edge at SS, which the tile's view does not model: the cluster model's ``scan_in`` setup was 98.6 ps short of flat.
     - A buffer of its own for each tile scan input in the spine row beside the pin (``flow/nfa_cluster/scan_stitch.tcl``, commit c619d00).
     - ``make check-views`` on ``nfa_cluster_signoff_3``: ``scan_in`` setup and hold within the tolerance.
   * - C10
     - serious
     - ``write_timing_model`` sets every ``set_timing_derate`` aside, so both levels' views carried no on-chip variation, while flat timing derates every cell and wire inside them. The cluster's flow and sign-off time the tile boundary through the views, so a hold check inside the tile read about 19 ps better than flat at ``sym_byte``. ``check-views`` could not see it, because its flat reference removed the derates to match the views.
     - Each corner of a view is written twice and merged (``scripts/merge_view_checks.py``): the delay arcs from the kit's Liberty and the SPEF as they are, since the level above derates them as any cell's, and the setup and hold checks from derated copies of both (``make derated-libs``, ``flow/common/derated_spef.tcl``), read early for minimum and late for maximum analysis. The reference of ``check-views`` keeps the derates, and its model session derates the delay arcs. ``make boundary-hold`` fails beyond 5 ps, and its bad input is a view written as before. A first version (commits da9e504 and 77e9a5b) wrote whole views from the derated copies and gave the tile views a derate of 1.0 in the cluster's constraints; sign-off's sdc check refuses a derate under 5% (``make test``, step ``cluster_early``), so the merge replaced it (commit ba4482b).
     - ``nfa_views_1``, as for C8; without the wires' derate the cluster's clock-to-output at ``m_axis_tdata[39]`` read 10.5 ps early at FF. ``nfa_release_1_1``: ``check-views`` and ``boundary-hold`` pass on the released databases.

