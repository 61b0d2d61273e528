nfa_tile_place_3: placed tile with scan_en buffered, and its views
=================================================================

``make tile-abstract`` on the tile RTL of commit a5f91b1, which added one configuration flip-flop and rewrote the read-back and select decode, with the flow of commit a7e6e8e. Synthesis gave 23,639 cells, 5,499 of them flip-flops, with 14.3% SLVT. The flow reads the functional constraints with ``scan_en`` free, so the port buffer is now a ``BUFx12`` at the head of a repaired tree, where before one ``BUFx2`` drove 5,632 loads.

The place checks, the floorplan check and the early sign-off all passed::

    wns max 0.0
    tns max 0.0
    worst slack max 97.3
    [INFO FLW-0940] cells 22784, flops 5499, buffers 1072, SLVT 9.2%
    place checks passed
    PASS utilization 55.8% against 56%
    SIGNOFF PARTIAL nfa_tile (not signed off): 5 passed; not run: design, bench, ...

Setup at the slow corner, with ideal clocks, all derates and the 38 ps uncertainty, is met everywhere, so the placement target (WNS no worse than -62 ps) holds with 97 ps to spare. The worst path is still the ``sym_byte`` budget into the match SRAM address. The worst path between registers now has 177 ps of slack, down from 258 ps. It starts at a global line select word (``u_config.g_word[109]``), whose QN drives 20 loads (139 ps), and runs through the one-hot decode, the global line, the last row's next-active bits and a boolean element's AND into its output flop (1,006 ps of arrival). The symbol loop from the SRAM data has 598 ps.

The flow's own checks were seen to fail on bad inputs. A copy of the functional constraints with ``rpt_valid`` left out of the output delays and a false path from a port that does not exist, read by ``flow/nfa_tile/place_checks.tcl`` from a scratch folder, gave::

    FAIL constraint matches nothing: [WARNING STA-0366] port 'no_such_port' not found.
    FAIL check_setup: Warning: There is 1 unconstrained endpoint.

The database with the west SRAM moved 5 um east (``make tile-check-floorplan-bad``) failed the same checks with ``[ERROR DPL-0033] detailed placement checks failed`` and the floorplan check with four FAIL lines, among them ``one match SRAM on each side (neither east)``.

.. list-table::
   :header-rows: 1

   * - figure
     - nfa_tile_place_2 (RTL 3a3d5d9)
     - this run (RTL a5f91b1)
   * - synthesized cells, flip-flops
     - 23,876, 5,498
     - 23,639, 5,499
   * - placed cells, buffers
     - 22,902, 902
     - 22,784, 1,072
   * - ``scan_en`` driver
     - one ``BUFx2``, 5,632 loads
     - ``BUFx12`` and a tree
   * - setup WNS, worst slack
     - 0, +97.5 ps
     - 0, +97.3 ps
   * - worst slack between registers
     - +258 ps
     - +177 ps
   * - SLVT share
     - 8.9%
     - 9.2%
   * - utilization (check script)
     - 56.1%
     - 55.8%
   * - early sign-off
     - failed ``sdc``
     - SIGNOFF PARTIAL

Unchecked here: hold, which waits for the clock tree, and routability. The placer again stopped at an estimated routing congestion of 1.07 (``could not reach target``) on M2 to M5, so the tile may need a lower placement density or more room once it is routed. The views in ``build/nfa_tile/abstract`` rest on ideal clocks (no clock latency inside the tile) and on the SRAMs' typical-only view, so their figures are estimates.
