nfa_tile_signoff_3: the routed tile signed off
==============================================

``signoff run signoff/nfa_tile.toml -j 4 --record --out build/signoff/nfa_tile`` on the database of nfa_tile_route_3, with the RTL of commit a37cf65, whose checks start only once the reset has passed the synchronizers::

    SIGNOFF PASS nfa_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The sign-off's summary lines are kept in ``runs/signoff_excerpts/nfa_tile_signoff_3.txt`` and its figures in ``runs/signoff.csv``. Gate simulation, the only failure of nfa_tile_signoff_2, passed all 20 of its runs on the synthesized and the final netlist. The layout figures are those of nfa_tile_signoff_2, on the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bar
   * - setup worst slack, SS
     - +184.5 ps
     - 0
   * - hold worst slack, FF
     - +7.2 ps
     - 0
   * - clock latency and skew of the tile's registers, SS
     - 270.0 ps, 45.5 ps
     - about 250 ps, 60 ps
   * - static IR drop
     - 0.58%
     - 1.0%
   * - utilization
     - 59.4%
     - 56% placed (56.6% in nfa_tile_place_4)
   * - cells as placed and routed
     - 25,478
     -
   * - drc on 36 of 100 windows
     - 0
     - 0
   * - coverage, lines and branches
     - 100%, 100%
     - 90%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 26 of 30, 14 of 20

The one surviving mutant holds the word-access term of configuration word 23 at 1. Only a match access to ``cfg_addr`` 0x97 could show it, and the spine sends match accesses only to 0x80 to 0x83, so the cluster's testbench cannot reach it. A testbench of the tile alone would. The DRC deck ran on the sign-off's own draw of 36 windows. The SRAMs have typical-only timing views, so paths through them are estimates.
