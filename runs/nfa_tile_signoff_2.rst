nfa_tile_signoff_2: full sign-off of the routed tile
====================================================

``signoff run signoff/nfa_tile.toml -j 4 --record --out build/signoff/nfa_tile`` on the database of nfa_tile_route_3, with the RTL of commit 89f1ffc::

    SIGNOFF FAIL nfa_tile (not signed off): 26 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check on the layout passed: placement, grid, routing, drc, lvs, parasitics, slack in both modes at all three corners, electrical, clocks, power and ir. The fixes of nfa_tile_signoff_1 removed each of its failures (netlist names, supplies of the held cells, slew, the ``sym_byte`` hold).

Gate simulation stopped in every test within the first nanoseconds, now in the merger, whose RTL the bench simulates around the tile's netlist::

    [1000] %Error: nfa_report_merger.sv:207: Assertion failed in nfa_cluster_tb.dut.u_merger: 'assert' failed.

The merger's checks were enabled by ``!reset``, and ``reset`` itself comes from two ordinary flops behind the reset synchronizer, which hold their random start for the first cycles. Commit 89f1ffc had armed the tile's own checks only once reset had been held for four cycles. Commit a37cf65 does the same for the checks of the configuration engine, merger, receive buffer and serializer. These lines are outside synthesis, so the netlist is unchanged. The sign-off is run again on the same layout as nfa_tile_signoff_3.

.. list-table::
   :header-rows: 1

   * - figure
     - nfa_tile_signoff_1
     - nfa_tile_signoff_2
   * - setup worst slack, SS / TT / FF
     - +3.8 ps at SS
     - +184.5 / +464.8 / +620.9 ps
   * - hold worst slack, SS / TT / FF
     - -5.2 ps at FF
     - +23.7 / +14.1 / +7.2 ps
   * - clock latency and skew (sign-off's own registers)
     -
     - 270.0 ps, 45.5 ps
   * - clock slew, worst
     -
     - 34.2 ps
   * - static IR drop
     - not run
     - 0.58% (4.05 mV), limit 1.0%
   * - power, bench workload
     -
     - 13.42 mW, 12.24 mW of it in the SRAMs
   * - drc
     - 0 on 36 of 100 windows
     - 0 on 36 of 100 windows, 13,460 markers in the 13 rules that stock blocks break
   * - cell area, utilization
     - 3,984 um2
     - 3,995 um2, 59.4%
   * - coverage, mutants (tile)
     -
     - 100% lines and branches, 29 of 30 and 20 of 20

The deck ran on 36 of the tile's 100 windows, the sign-off's own draw. The SRAM timing views are typical only, so paths through them are estimates.
