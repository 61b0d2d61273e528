Project checks
==============

Sign-off judges the function, logic, timing, layout and decks of each level. The targets of the requirements that it does not measure are held by the project's own scripts below. Every script prints one line for each figure, in the form ``CHECK name value limit PASS|FAIL``, and exits non-zero when a figure misses its limit or when the script cannot run. A missing database, netlist, SPEF or tool, a crash and an unread report all fail, with ``none`` as the value. The make targets are in ``flow/checks.mk``, and ``make checks`` runs all of them, each even when another fails. Work files go to ``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 17 15 20 20 28

   * - script
     - target
     - figure and limit
     - input
     - failing run on a bad input
   * - ``x_reset.sh``
     - ``check-x-reset``
     - control outputs and tile control ports unknown after both resets, 0
     - RTL of ``nfa_cluster``
     - ``check-x-reset-bad``: the receive buffer's count left out of reset. ``m_axis_tvalid`` and ``rpt_credit`` unknown, ``CHECK x_reset 2 0 FAIL``.
   * - ``scan_shift.sh``
     - ``check-scan-shift-tile``, ``check-scan-shift-cluster``
     - chains that do not shift a pattern through exactly their length, 0
     - placed or routed database of each level
     - ``check-scan-shift-bad``: one flop's SI cut (chain 0 broken after 388 flops) and one flop's SE tied low (chain 2 whole in the netlist, no shift found), each ``CHECK scan_shift_nfa_tile 1 0 FAIL``.
   * - ``vt_share.tcl``
     - ``check-vt-share``
     - SLVT share of standard cells, at most 25% at each level and flat
     - placed or routed database of each level
     - ``check-vt-share-bad``: every third LVT or RVT cell of the placed tile swapped to SLVT, 38.8%.
   * - ``hold_buffers.tcl``
     - ``check-hold-buffers``
     - hold buffers as a share of standard-cell area, under 8% at each level
     - routed database of each level
     - ``check-hold-buffers-bad``: a ``hold<N>`` buffer added before every scan flop of the placed tile, 9.69%.
   * - ``clock_tree.tcl``
     - ``check-clock-tree``
     - ``core_clk`` insertion at most 600 ps, skew at most 100 ps in the core domain and 80 ps in each tile
     - final netlists and SPEF of both levels
     - ``check-clock-tree-bad``: netlists of the placed levels, with no clock tree and no SPEF.
   * - ``flat_timing.sh``
     - ``check-flat-timing``
     - setup and hold WNS and TNS in both modes at SS and FF, none negative
     - final netlists and SPEF of both levels
     - ``check-flat-timing-bad``: the same netlists, which fail on hold (-31.3 ps at SS in functional mode) and on their missing SPEF.

Tile utilization and the channels between tiles are held by the floorplan checks of the two flows (``tile-check-floorplan`` with ``scripts/check_tile_floorplan.tcl``, and ``cluster-check-floorplan`` with ``scripts/check_cluster_floorplan.tcl``), so no script here repeats them. Their bad inputs are made by the scripts in ``tests/cases/floorplan/``. ``tile-check-floorplan-bad`` moves the west match SRAM 5 um off the west edge, and the tile's check fails on its edge, orientation, side and halo. ``cluster-check-floorplan-bad`` turns ``u_tile5`` upright (R0) on its own site, and the cluster's check fails on its orientation and on every one of its pins that no longer faces the spine.

Flat timing counts the port delays from the same reference pins as the cluster's own timing. The cluster's constraints take them from ``at_mean_arrival``, the register nearest the mean clock arrival of the registers that the session sees. Flat, those include the tiles' 44,000 flops, whose mean lies about 48 ps after the spine's, and the port paths then read that much worse than Integration, Clocks and ports defines them. ``scripts/port_reference.tcl`` therefore finds the pins in a session of its own, with each tile as its timing view (``CHECKS_TILE_VIEWS``, by default ``build/nfa_tile/abstract``), and each flat session reads a copy of the constraints that names them. Each session prints the pins it used.

The inputs default to the latest database of each level that exists, the routed one (``final/6_final.odb``) and else the placed one (``place/3_place.odb``), and to sign-off's own final netlists and parasitics under ``build/signoff/``. Each script names the files that it read. Another file can be given on the make command line, for example ``CHECKS_TILE_ROUTED=build/nfa_tile/cts/4_cts.odb``.

Hand-off views and clock budget
-------------------------------

Four more targets work on sign-off's final netlists and SPEF: three hold the views to flat timing of the layout, and one writes the Clock budget page. They are in ``flow/handoff.mk`` and are not part of ``make checks``; ``make signoff`` runs the three checks after the hand-off set (``release-views``). ``make handoff`` itself ends with a check of the reference pins in its SDC files.

.. list-table::
   :header-rows: 1
   :widths: 17 15 20 20 28

   * - script
     - target
     - figure and limit
     - input
     - failing run on a bad input
   * - ``views_check.sh``
     - ``check-views``
     - pins missing or moved, 0. Arcs on one side only, 0. Worst difference between the model and the flat figure, at most 10 ps. Each for every level and corner.
     - LEF and Liberty of the hand-off set, sign-off's layout, netlists and SPEF of both levels
     - ``check-views-bad``: the tile's slow Liberty without the setup arc of ``sym_byte[3]``, and its LEF with ``rpt_valid`` moved one M5 track (0.192 um) east. ``CHECK views_nfa_tile_SS_pins 1 0 FAIL`` and ``CHECK views_nfa_tile_SS_arcs 1 0 FAIL``.
   * - ``clock_budget.tcl``, ``clock_budget_page.tcl``
     - ``clock-budget``
     - none, it writes the Clock budget page (``doc/clock_budget.rst``)
     - final netlists and SPEF of both levels, the tile's functional constraints
     - none
   * - ``boundary_hold.sh``, ``boundary_hold.tcl``
     - ``boundary-hold``
     - hold at each tile's ``sym_byte`` pins at FF through the tile's fast view and flat on the same paths: their difference at most 5 ps in every tile
     - the cluster's final netlist and SPEF with the tile's views, and both final netlists and SPEF
     - ``boundary-hold-bad``: the tile's fast view written as release 1.0 wrote it, from the kit's Liberty as it is and with ideal edges at its ports (``TILE_VIEW_BAD=1``). ``CHECK boundary_hold 22.9 5 FAIL`` on the layout of ``nfa_cluster_signoff_4`` (19.4 to 22.9 ps in the eight tiles, run ``nfa_views_1``).
   * - ``view_transitions.tcl``, ``view_transitions_check.tcl``
     - ``check-view-transitions``
     - transitions at the tile's inputs over the eight tiles, at SS, TT and FF: every minimum at most 5 ps below the floor and every maximum at most 5 ps above the ceiling of the transition budget that the tile's views are written with (``constraints/nfa_tile.view_transitions.tcl``)
     - the cluster's final netlist and SPEF with the tile's views
     - ``check-view-transitions-bad``: the budget with the range of ``clk`` at SS narrowed by 10 ps at each end (``tests/cases/view_transitions/narrow_clock.tcl``). ``CHECK view_transitions_SS 10.0 5 FAIL`` on the layout of ``nfa_cluster_signoff_4`` against the measured table of that time (run ``nfa_views_1``); against the budget of commit 3670af1, ``clk`` lies 8.1 ps (rise) and 8.2 ps (fall) outside the narrowed range at SS on the layout of ``nfa_cluster_signoff_7`` (run ``nfa_release_1_3``), where its range lies within the budget.
   * - ``handoff_reference.py``
     - ``handoff``
     - each ``-reference_pin`` of a level's SDC for each mode, against the pin of the same clock in sign-off's ``timing/MODE/SS/effective.sdc``: equal. Sign-off's TT and FF pins are printed beside it.
     - the SDC files of the hand-off set, sign-off's effective constraints of both levels
     - ``check-handoff-reference-bad``: the cluster's functional SDC with the ``apb_clk`` reference pin named for ``core_clk`` (``tests/cases/checks/swap_reference.py``). ``CHECK handoff_reference_nfa_cluster_func_core_clk ... FAIL`` on the hand-off set of ``nfa_cluster_signoff_6``. The SDC files written in the former order, constraints before SPEF, also fail it on the tile of that build (``u_config.g_word[68]`` and ``reset_n`` against sign-off's ``u_config.write_data[3]``).

``check-views`` reads the views in ``build/handoff/`` by default (``VIEWS_TILE``, ``VIEWS_CLUSTER``) and works in ``build/views_check/``. For each level it writes the pins of sign-off's layout and the flat port timing at each corner, three sessions at a time, and then reads the LEF and the Liberty of each corner in a fresh OpenROAD session and compares them. Each session prints ``CHECK views_LEVEL_CORNER_pins``, ``_arcs`` and ``_ps`` lines, and a last line ``CHECK views N 0`` counts the sessions that failed. A missing view, pin table or timing table fails its session with ``none``. The tolerance and the figures of the current set are given in Integration, Hand-off set. ``check-views-bad`` was seen failing as listed on the tile's views of run ``nfa_tile_signoff_3``, and again on the merged views of commit ba4482b (run ``nfa_views_1``).

``boundary-hold`` runs the model and the flat session of ``boundary_hold.tcl`` side by side and prints one row a tile with both figures and their difference, then ``CHECK boundary_hold WORST 5``. A session that fails, finds no path through a tile's ``sym_byte`` pins or misses a file fails the check with ``none``. Since the views carry the constraints' variation and the cluster's edges (Specification, Clocking, tile views), the two figures differ only by what the views cannot carry: one transition range for eight tiles, and the wire derate applied through the resistances.

``check-view-transitions`` measures the transitions at the tile's inputs in ``sta``, one session a corner (``make view-transitions-measure``), and compares them with the budget; ``make view-transitions`` writes the same measurement as a table of the budget's form to ``build/view_transitions/measured.tcl``, to set beside it. The budget's ceilings are also written into the tile's views as pin limits (Specification, Clocking, tile views), which sign-off's electrical check reads; this check covers the floors, the corner that the flow does not repair (TT), and ``clk``. A port of the table without a figure, a figure for a port outside the table, or a line it cannot read fails the check.

``clock-budget`` runs ``clock_budget.tcl`` in ``sta`` at SS and FF side by side, with the flat design of the clock tree check, and writes its figures to ``build/clock_budget/``. ``clock_budget_page.tcl`` then writes the page and names the run that ``HANDOFF_RUN_CLUSTER`` gives. The target stops without writing the page when a session fails, a sink gets no propagated ``core_clk`` edge, a tile has no clocked load inside its ``clk`` pin, no spine register is found behind a tile's inputs, or the tile's constraints state no boundary hold budget. The page marks each tile within or outside the boundary hold budget, but a tile outside it does not fail the target. Insertion and skew are held by ``check-clock-tree`` and hold by ``check-flat-timing``. The tile's side of the boundary hold budget is timed by the tile's own sign-off, while the spine's side is held by no check of its own and shows only through flat hold.

Reset
-----

The testbench drives the cluster ports idle, with ``m_axis_tready`` high and ``scan_en`` low. Both resets are held low for eight ``apb_clk`` periods. ``apb_rst_n`` is released first and ``core_rst_n`` three core cycles later. The following signals are then sampled on every falling edge of either clock for sixteen ``apb_clk`` periods, and each sample must carry no unknown or floating bit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - group
     - signals
   * - cluster ports
     - ``s0_axis_tready``, ``s1_axis_tready``, ``m_axis_tvalid``, ``apb_pready``, ``apb_pslverr``, ``scan_out``
   * - tile ports, all eight tiles
     - ``rst_n``, ``sym_valid``, ``sym_first``, ``sym_stall``, ``rpt_valid``, ``rpt_credit``, ``cfg_req``, ``cfg_ack``

Icarus 13 cannot elaborate the array-valued parameter of ``nfa_stream_control``, so yosys elaborates the RTL first (``read_slang``, ``proc``, no optimization) and Icarus simulates the plain Verilog that it writes. The kit's clock gate and reset synchronizer flop take the kit's RVT Verilog models, and the SRAMs take the project's own models. In that form an ``if`` on an unknown condition becomes a multiplexer, which passes an unknown where the RTL would take the ``else`` branch. The check is therefore no more lenient than the RTL.

Scan shift
----------

The chains are traced in the database from each ``scan_in`` port to its ``scan_out`` port, through buffers and inverters, flop by flop. At the cluster a tile's chain counts with the length and inversions traced in the tile. The ``SDFH`` flops have only QN, so each flop inverts, and the expected polarity at ``scan_out`` is the parity of the flops and inverters on the chain. A chain that does not reach its ``scan_out`` is reported as broken with the place where the trace stopped.

The simulation runs in Icarus on the netlist written from the database, with ``scan_en`` high, both clocks at the shift period of 10 ns and every other input still. Every cell takes the kit's RVT model of the same name, because the kit ships its Verilog in RVT only and the thresholds share their function. Each flop is wrapped with a 10 ps delay on QN, because the kit's models and clock buffers switch in zero time, and a flop could otherwise take its neighbour's new value in the same step. Each chain shifts its own pseudo-random stream for its length plus 128 cycles. A chain passes when every bit leaves ``scan_out`` exactly its traced length later with the traced polarity. The simulation also reports the shortest delay at which the last 32 bits match in either polarity, or ``none``.

At the cluster the top's own chains (32 to 35) and the tile chains must be stitched to the cluster's ``scan_out`` ports, and the check fails until they are.

Threshold share and hold buffers
--------------------------------

Standard cells are the instances of class ``CORE``, ties included, without well taps, fillers and decaps. SLVT cells are those whose master ends in ``_SL``. The tile and the top are counted on their own, and the flat cluster as the top plus eight times the tile.

``repair_timing`` names each buffer that it inserts for hold ``hold<N>``. Those instances are the hold buffers, and their area is taken against the standard-cell area of the same level. A buffer added for hold under any other name is not counted, so a hold fix of the flow's own must keep that name.

Clock tree and flat timing
--------------------------

Both scripts read in ``sta`` the final netlists of the tile and the cluster, link the cluster with the tile netlist under each ``u_tile`` instance, and read the cluster's SPEF and each tile's SPEF with ``-path``. They apply the cluster's constraints of the mode with propagated clocks. The tile's own constraints are not read, so its 10% derate of the SRAM cells, whose views are typical only, is applied again. The SEQ Liberty views are read from copies in ``build/checks/`` without the falling-arc condition of the ICG cells, because OpenSTA otherwise passes no rising edge through a clock gate whose SE is held high in shift mode. Without a SPEF the figures are printed but the check fails.

The clock tree check works in functional mode at SS. Its sinks are the clock pins of every ``core_clk`` register and every SRAM in the top and the tiles. The latency of a sink is its late arrival of the rising edge from the ``core_clk`` port, with the constraints' derates. Insertion is the largest latency, and skew is the spread of latencies over the core domain and over the sinks of each tile. It also prints, for each tile, the latency at the first loads inside its ``clk`` pin, for the clock budget.

The flat timing check runs one session for each mode (``func``, ``shift``) and corner (``SS``, ``FF``) and prints setup and hold WNS and TNS in ps for each.

Bad inputs
----------

The files under ``tests/cases/checks/`` make the inputs of the failing runs in the first table: a patch of the RTL, and scripts that copy the latest tile database with one fault. ``tests/cases/views/break_views.tcl`` makes the views of ``check-views-bad``, and ``tests/cases/floorplan/`` holds the faults of the two floorplan checks. A bad-input target passes only when its check fails with a measured figure, not when the check cannot run. The clock tree and flat timing checks were first seen failing on placed netlists without a clock tree or SPEF. On the routed cluster (run ``nfa_cluster_route_3``) both ran to the end and both still fail, on insertion, core-domain skew and hold by 5 to 15 ps, while every per-tile skew and every setup figure passes. Neither has yet been seen passing as a whole.
