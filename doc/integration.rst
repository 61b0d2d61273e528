Integration
===========

The cluster is one hard macro, ``nfa_cluster``, with eight ``nfa_tile`` partitions inside it. The chip places sixteen copies. Each copy is self-contained: it has its own clock and reset ports, its own APB slave, its own scan chains and its own supply grid, and no signal runs between copies. Its ports and registers are specified in Interface, and its sizes and budgets in the plan.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - use
   * - GDS
     - the routed cluster with the tile's layout merged under its eight instances. The kit gives the SRAMs no layout, so their cells are empty.
   * - LEF
     - abstract with signal pins on M6 and M7 and supply pins mainly on M9, with every layer from M1 to M9 blocked over the outline
   * - Liberty
     - timing model of the ports against ``core_clk`` and ``apb_clk`` at SS, TT and FF, with the on-chip variation of the cluster's constraints and without port drivers
   * - netlist
     - Verilog of the cluster and of the tile module, as sign-off read them
   * - SPEF
     - sign-off's extraction of the cluster and of the tile, one file for each corner
   * - SDC
     - the cluster's functional and shift constraints, written out from the routed database

The SRAM views of the kit are typical-only, and timing figures that rest on them are estimates. Both levels end in SIGNOFF PASS under the release bars in runs ``nfa_tile_signoff_8`` and ``nfa_cluster_signoff_6``, on the databases of release 1.2 (run ``nfa_release_1_2``), and the hand-off set is written from them (``make handoff``, run by ``make signoff``). The hand-off set's manifest lists the run and the commit that made each file.

Hand-off set
------------

``make handoff`` collects the views of both levels in ``build/handoff/`` from the runs that ``HANDOFF_RUN_TILE`` and ``HANDOFF_RUN_CLUSTER`` name, by default ``nfa_tile_signoff_8`` and ``nfa_cluster_signoff_6``. It empties the folder first and rebuilds no layout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder or file
     - contents
   * - ``nfa_tile/``
     - ``nfa_tile.lef``, ``nfa_tile_slow.lib``, ``nfa_tile_typical.lib``, ``nfa_tile_fast.lib``, ``nfa_tile.gds``, ``nfa_tile.v``, ``nfa_tile_SS.spef``, ``nfa_tile_TT.spef``, ``nfa_tile_FF.spef``, ``nfa_tile.func.sdc``, ``nfa_tile.shift.sdc``
   * - ``nfa_cluster/``
     - the same set for the cluster, whose ``nfa_cluster.v`` holds the tile module as well
   * - ``manifest.tsv``
     - every file with its size, SHA-256, the run that made it and the commit of the checkout that collected it

The tile's LEF and Liberty are those that its flow writes. The cluster's are written by OpenROAD from the routed database that ``HANDOFF_CLUSTER_FINAL`` names (the second ECO round's, ``build/nfa_cluster/eco2``), with sign-off's SPEF and the tile's Liberty of the same corner. Each corner has a session of its own, because a second corner in the session would give the fast view the slow clock-to-output and hide hold. The constraints are read without the port driver, which ``write_timing_model`` would add to every arc.

Both levels' views are meant to be timed with a cell derate on their delay arcs, as any cell is, and with none on their checks. Their delay arcs (clock-to-output, and the clock tree path figures) are written from the kit's Liberty as it is; their setup and hold checks stand for paths inside the block, which nobody derates above it, so they are written from derated copies of the Liberty and of the SPEF's resistances and carry the variation of the constraints (cells and wires 0.95 early and 1.05 late, the SRAMs 0.90 and 1.10 on their delays and 1.10 on their setup and hold; Specification, Clocking, tile views). ``write_timing_model`` sets every derate aside, which is why each corner is written twice and merged. The cluster times its tile views with its constraints' 5% derate; a chip that derates the cluster's arcs by another figure moves its clock-to-output by the difference. The tile's views also carry the edges that the cluster delivers at its inputs, as transitions on its ports (Specification, Clocking, tile views). They take them from a transition budget, a floor and a ceiling for each input and corner, and carry each ceiling as the Liberty ``max_transition`` of the pin, so the level above must meet it as any pin limit; the cluster's flow and sign-off do. They hold for a cluster whose transitions at the tile's pins lie within the budget, 5 ps allowed at either end, which ``make check-view-transitions`` measures. The cluster of this release meets every ceiling, and lies 5.5 ps below the floor at ``sym_byte[1]`` at SS (``sym_byte[0]`` 5.3 ps), the ``view_transitions`` row of the pending list; at that input the view's hold check is taken at a slower edge than the repaired net delivers at SS, while ``make boundary-hold`` at FF agrees within 2.7 ps (run ``nfa_release_1_3``). The cluster's views are written with no transition at its ports, so they stand for an ideal edge at ``core_clk`` and ``apb_clk`` and for inputs without a driver; the chip's clock edge at the cluster's pins adds its own delay to the cluster's latencies. The SDC files are written from the routed databases, so the mean-arrival references are pins and the files need no other script. ``make handoff`` checks each reference pin against the one that sign-off takes at SS. ASAP7 has one RC corner, so the three SPEF files of a level hold the same extraction.

``make check-views`` reads each level's LEF and Liberty in a fresh OpenROAD session at each corner and holds them to sign-off's layout, netlists and SPEF. Every pin of the layout must be in the LEF with the same direction and shapes, and in the Liberty. Each figure of the model must lie within 10 ps of the same figure measured flat on the netlist: setup and hold at every input (data delay less capture clock latency, plus the check) and clock-to-output at every output. The flat measurement leaves out port drivers and uncertainty, as ``write_timing_model`` does, and keeps the derates; the model's session derates the view's delay arcs by 0.95 and 1.05, as the level above does. An arc on one side only fails the check. ``make check-views-bad`` drops a setup arc from the tile's slow Liberty and moves one of its LEF pins, and the check must fail on both.

The tolerance rests on the comparison for runs ``nfa_tile_signoff_7`` and ``nfa_cluster_signoff_5`` of release 1.1 and ``nfa_tile_signoff_8`` and ``nfa_cluster_signoff_6`` of release 1.2 (``make check-views`` on the hand-off set of those databases, run by ``make signoff``). On the tile the model's clock-to-output is early by at most about 1 ps, because the model counts the load beyond the pin and not the pin's own net. 10 ps covers the cluster's differences as well, which come from one transition range standing for eight tiles and from the wires' derate applied through their resistances; a larger difference marks a stale or faulty view.

On the databases of release 1.2 the views read at most 1.0 ps from flat on the tile at SS, TT and FF, and 6.4, 5.8 and 6.6 ps on the cluster (the clock-to-output of ``m_axis_tdata[36]`` at FF the largest); on those of release 1.1, 1.0 ps and 6.9, 6.2 and 6.4 ps; on the layout of release 1.0 (run ``nfa_views_1``) the same kind of views read 1.0 ps and 7.5, 6.5 and 6.4 ps.

``make boundary-hold`` holds the tile's fast view to flat timing where the cluster relies on it most, at hold through ``sym_byte`` into the match SRAM address, within 5 ps: on the databases of release 1.2 the view and flat agree within 2.9 ps in every tile (``u_tile3``: model 58.9 ps, flat 61.8 ps), on those of release 1.1 within 2.5 ps, and on the layout of release 1.0 within 2.0 ps (run ``nfa_views_1``). With the views of release 1.0, which had neither the variation nor the edges, the view read 19.4 to 22.9 ps more hold than flat, and ``check-views`` found the cluster's clock-to-output at the tile scan outputs up to 12.1 ps early at SS (run ``nfa_views_1``).

The Liberty views give each output one clock-to-output, that of its latest path. The earliest path can be much sooner (on the databases of release 1.2, the earliest path to ``s0_axis_tready`` at SS ends 253.3 ps before the model's clock-to-output, as ``make check-views`` reports it), so hold at a neighbour's registers must be judged from the minimum delays under Clocks and ports, never from the model. The models' checks carry the cluster's on-chip variation, and their delay arcs take the chip's cell derate.

The clock budget page (Clock budget) is generated by ``make clock-budget`` from flat timing of both final netlists with sign-off's SPEF, and it names the run that it measured. It gives each tile's clock pin latency with the earliest, mean and latest flop and SRAM clock pin behind it, the span of the spine registers, the boundary hold budget between the spine and each tile at FF, and the flat insertion and skew at SS. It is regenerated whenever the databases are rebuilt.

Pins and layers
---------------

The cluster is 393.12 um wide and 207.36 um high. Every signal pin sits on the die edge, on the layer of the top's wiring that reaches it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - ports
     - edge and layer
     - pins
     - position
   * - ``core_clk``
     - north, M7
     - 1
     - centre of the north edge
   * - ``s0_axis_*``
     - north, M7
     - 75
     - over tile 1, west of ``core_clk``
   * - ``s1_axis_*``
     - north, M7
     - 75
     - over tile 2, east of ``core_clk``
   * - ``m_axis_*``
     - south, M7
     - 66
     - centre of the south edge, over tiles 5 and 6
   * - ``apb_clk``, ``apb_*``, ``core_rst_n``, ``apb_rst_n``, ``scan_*``
     - west, M6
     - 162
     - centred on the spine at the west edge

The pin counts are those of the LEF in the hand-off set of run ``nfa_cluster_signoff_6``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layers
     - use inside the cluster
   * - M1 to M5
     - cells, rails and signal routing of the tiles and the spine (signals from M2), M5 supply straps
   * - M6, M7
     - the top's signals over the tiles and in the spine, the clock trunk (M5 to M7 on a rule of double spacing), the signal pins
   * - M8, M9
     - supply mesh of 1.6 um straps at a pitch of 10.8 um for each rail, over the whole cluster. The M9 straps are the supply pins.

The LEF blocks every layer from M1 to M9 over the whole outline, so the chip routes nothing across a copy and reaches it only at its pins. The supply is taken from the M9 straps, which run north and south over the full height. The LEF also lists the ends of the spine's M1 and M2 rails and of the M8 straps as small pin shapes on the east and west edges, and these need no connection of their own.

Clocks and ports
----------------

Every port delay counts from the mean clock arrival at the cluster's own registers in the spine (the constraints' ``at_mean_arrival`` reference), not from the clock pin. The SDC files of the hand-off set name the register nearest that mean at SS, the one that sign-off takes, as the ``-reference_pin`` of every delay (``u_rx1.g_entry[1].stored[21]`` for ``core_clk`` and ``u_apb.request_addr[10]`` for ``apb_clk`` in release 1.2). The chip must therefore clock the flow scheduler's and the DMA engine's port registers at the latency of that reference, counted from the point where it drives the cluster's ``core_clk`` pin, so that both ends of every port path see the same edge. The APB master's registers are clocked in the same way against the reference on ``apb_clk``.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - ``core_clk`` pin to the spine's registers
     - latency at SS
     - source
   * - previous tree, sign-off's clock latency of the top's registers
     - 502.3 ps
     - run ``nfa_cluster_signoff_2``
   * - designed trunk, which puts the spine at the middle of the tiles' flip-flops
     - near 470 ps, planned
     - Specification, Clock budget
   * - release 1.0, sign-off's clock latency of the top's registers (their mean); every port register lies within 15.3 ps of it
     - 361.7 ps
     - run ``nfa_cluster_signoff_4``
   * - release 1.1, flat late arrival at the spine's 2,744 ``core_clk`` registers with the constraints' derates (their mean; 372.4 to 442.2 ps), Clock budget page
     - 395.5 ps
     - run ``nfa_cluster_signoff_5``
   * - release 1.2, the same for its 2,747 ``core_clk`` registers (their mean; 381.5 to 442.4 ps), Clock budget page
     - 402.3 ps
     - run ``nfa_cluster_signoff_6``

The reference is taken at each corner, and its latency moves with the corner as the cluster's own tree does. At TT and FF sign-off takes the register nearest that corner's mean, which can be another one (in release 1.2 ``u_feed0.cfg_addr[3]`` at TT and ``u_merger.selected_record[7]`` at FF for ``core_clk``, and ``u_apb.request_wdata[1]`` at both for ``apb_clk``), so the neighbours follow the mean and not one pin. The neighbours' clocks must follow it at the fast corner as well as the slow one, because any difference at FF counts against the 0 ps minimum delays below.

The outside delay is what each port leaves to the neighbour. For an input it covers the neighbour's clock-to-output and the wire to the cluster's pin, and for an output the wire from the pin and the neighbour's setup.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - ports
     - reference
     - outside, maximum
     - outside, minimum
     - neighbour
   * - ``s0_axis_*``, ``s1_axis_*``, inputs and ``tready``
     - ``core_clk``
     - 500 ps
     - 0 ps
     - flow scheduler, abutting the north edge
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``
     - ``core_clk``
     - 625 ps
     - 0 ps
     - DMA engine, across the die
   * - ``apb_p*``, both directions
     - ``apb_clk``
     - 4,500 ps
     - 0 ps
     - APB master
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``core_clk``
     - 250 ps, 2,500 ps in shift
     - 0 ps
     - test controller
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``apb_clk``
     - 250 ps, 2,500 ps in shift
     - 0 ps
     - test controller
   * - ``scan_en``, functional mode only
     - ``core_clk``
     - 250 ps
     - 0 ps
     - test controller

A neighbour whose registers are clocked away from the reference must cover the difference from its own margin, for setup against the maximum and for hold against the 0 ps minimum. The Liberty views give each output the clock-to-output of its latest path only (Hand-off set), so hold at a neighbour is judged from these minimum delays. ``core_clk`` and ``apb_clk`` are asynchronous to each other and need no phase relation. The reset pins are asynchronous and carry no port delay. Inside, their paths to the reset synchronizers are bounded at 1,250 ps with no hold check.

The cluster's clock budget, from the port to the tile pins, the tiles' flip-flops and the spine, is given in Specification, Clocks (Clock budget). The Clock budget page gives the measured figures of each tile and of the spine for the run that it names, and it is regenerated by ``make clock-budget`` with the release run.

Resets
------

Both resets are active low and may assert at any time, with or without a running clock, within the limit on ``core_clk`` below. Each is released synchronously inside the cluster on its own clock. ``core_rst_n`` must be held low for at least three ``apb_clk`` periods. The two resets need no order between them, and either can be applied alone. ``core_clk`` may stop at any time, but must be running when an APB reset alone asserts and keep running until the seventh ``apb_clk`` rising edge after its release. The core domain then holds its state, and an APB access waits until the clock runs again or a core reset asserts.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - clears streams, tile control, report path and byte counters. Tile configuration and match SRAM contents are kept, so tiles can be enabled again without a reload. APB accesses complete with ``apb_pslverr`` while it lasts.
   * - ``apb_rst_n`` alone
     - the cluster keeps matching and reporting. An access in progress is abandoned and not reported.
   * - both
     - configuration words and match SRAMs still keep their contents, which are undefined after power-up until written

After power-up the chip must write every configuration word and match SRAM word of a tile before it enables it. The outcomes of accesses that meet a reset are given in Interface, Where requests meet.

Supplies
--------

The cluster has one supply, ``VDD`` with ``VSS``, at the core voltage. The chip feeds its M9 straps through bumps placed as in the plan (Power), with a bump of each rail within about 50 um of every point of the grid.

The static IR drop limit of 3% is shared between the levels, because their drops add. It is counted from the bumps, and the plan gives the chip no share of it, so any drop in the chip's package and bumps comes on top of the 3% and must be budgeted by the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 28

   * - level
     - from, to
     - share
     - measured
   * - chip, package and bumps
     - supply to the bumps
     - none of the 3%
     - outside the cluster's analysis
   * - cluster top grid
     - bumps to the tile supply pins
     - 2.0%
     - 1.67% (run ``nfa_cluster_signoff_6``)
   * - tile
     - tile supply pins to its cells
     - 1.0%
     - 0.58% (run ``nfa_tile_signoff_8``)

The bench workload draws 111.02 mW in one cluster (run ``nfa_cluster_signoff_6``), so sixteen draw about 1.8 W.

Scan
----

Each copy brings out 36 scan chains. Every chain holds flip-flops of one clock and at most 2,600 of them, and shift runs both clocks at 10 ns with ``scan_en`` high.

.. list-table::
   :header-rows: 1
   :widths: 15 15 45 25

   * - chains
     - clock
     - contents
     - flip-flops
   * - 0 to 31
     - ``core_clk``
     - tile ``t`` chain ``c`` at ``4t+c``
     - about 1,375
   * - 32 to 34
     - ``core_clk``
     - the top's ``core_clk`` flip-flops
     - 914 or 915
   * - 35
     - ``apb_clk``
     - the top's ``apb_clk`` flip-flops
     - 94

The chain lengths are those of the databases of release 1.2, on which ``make check-scan-shift-cluster`` shifted a pattern through all 36 chains (run ``nfa_release_1_2``). ``scan_en`` must settle for a full 10 ns period before the first capture or shift edge, because neither mode times its change. ``scan_out`` has no defined value in functional mode. Chains of different copies can be joined at the chip level as long as a joined chain stays on one clock and within 2,600 flip-flops.

Repeating the cluster
---------------------

Copies are placed in the orientation of the views (R0). Each copy needs its own flow scheduler on its north edge, a path of its ``m_axis`` to a DMA engine within the 625 ps budget, and its APB ports wired on its west side. The register map of one copy spans 128 KiB (``apb_paddr[16:0]``), so sixteen copies fill 2 MiB of the chip's APB space.

Copies are stepped at a multiple of 10.8 um in both directions, so that the M9 straps of every copy line up with the chip's bump array and every copy is fed at the same positions. That step is also a whole number of placement sites (0.054 um), rows (0.27 um) and M4 and M5 tracks (0.048 um).

Loading one tile takes 1,024 match SRAM half words and up to 122 configuration words. Each APB transfer takes about 57 core cycles through the crossing in the testbench, so a full load takes about 65,000 cycles, or 82 us, and the other tiles keep matching meanwhile.
