nfa_tile_signoff_1: first full sign-off of the routed tile
==========================================================

``signoff run signoff/nfa_tile.toml --out build/signoff/nfa_tile_full -j 8`` on the database of nfa_tile_route_2::

    SIGNOFF FAIL nfa_tile (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, grid, power, ir, parasitics, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Placement, macros, routing, drc (on 36 of the 100 windows), lvs, clocks, sdc, constrained, exceptions, corners, bench, coverage and mutants passed. The failures had five causes.

The clock gate delays of nfa_tile_cts_4 were inserted with the same name for the buffers and their nets, so ``clock_delay3299`` was both an instance and a net. Yosys refused the final netlist, which stopped rtl, structure, crossings, equiv, power, ir and the final-netlist half of gatesim, and the SPEF's internal nodes of those nets read as pins of the instances::

    ERROR: Cannot add cell `\clock_delay3299' because a signal with the same name was already created
    fail SS: 7 of 25570 loaded nets have no or partial parasitics (unrouted or open?): clock_delay3299, clock_delay3300, ...

The buffers are now ``gate_delay`` and their nets ``gate_delayed``.

The ``sym_byte`` cells of ``flow/nfa_tile/symbol_hold.tcl`` are held from later repair, and ``global_connect`` leaves held cells alone, so their supplies stayed open::

    fail pins: 160 supply pins are on no net of their kind (global_connect ties cells that were added late): symbol_trunk2/VDD, symbol_trunk2/VSS, ...

The script now joins the supplies before it holds the cells.

An inverter driving 33 gates (``_30111_``, INVx8) reached 341 ps of slew at the far end, over Liberty's 320 ps, on 22 pins at the slow corner. The global route's estimate had left it just under. Repair now keeps slew and capacitance 20% under the limits (``SLEW_MARGIN``, ``CAP_MARGIN``).

Hold at the fast corner missed on 12 of the 16 ``sym_byte`` endpoints, worst -5.2 ps, 27.8 ps in all, while setup had +3.8 ps. This is the budget of nfa_tile_cts_3 and stays listed in ``signoff/pending``.

Gate simulation of the synthesized tile stopped at 5 ns in every test, in the cluster's APB slave, which the bench simulates as RTL::

    [5000] %Error: nfa_apb_slave.sv:75: Assertion failed in nfa_cluster_tb.dut.u_apb: unique case, but none matched for '2'h3'

From a random or all-ones start the slave's state register holds the unused code 3 until its reset arrives, and its ``unique case`` has no branch for it. This lies outside the tile's files and stays listed in ``signoff/pending``.

``record`` found no row for the tile in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup worst slack
     - +3.8 ps
   * - hold worst slack
     - -5.2 ps
   * - cell area, die area
     - 3,984 um2, 9,353.6 um2
   * - signal wire length
     - 172,620 um
   * - cells in the synthesized netlist
     - 24,203
