nfa_cluster_rtl_2: reset synchronizers hold the ports until the reset has acted
===============================================================================

An RTL change after the freeze, at commit cf790a2, with the bench runs of commit 15e5a4e that show it. It was checked on the RTL with:

- ``signoff run signoff/nfa_cluster.toml --only lock,design,bench -j 4`` on the RTL before the change with the new runs (bench fails, 14 of 16 items), and on the changed RTL (16 of 16)
- ``signoff run signoff/nfa_cluster.toml --only lock,design,bench,coverage,mutants -j 5`` on commit 15e5a4e

The layout, the gate-level runs and the crossings check on the changed RTL are those of the next cluster build and its sign-off.

Cause
-----

Each reset synchronizer released its asynchronous stage at the second clock edge after the port rose, and drove the domain's synchronous reset from that stage through two plain flip-flops. When a clock edge fell inside the reset pulse, the synchronous reset was already high at the release. When none did (a stopped clock, power-up, or an APB reset shorter than an ``apb_clk`` period), the synchronous reset rose only at the second edge, the same edge at which the asynchronous stage opened the port gates. For one cycle ``s0_axis_tready``, ``s1_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` showed the registers from before the reset: a report found before the reset left after it, a beat taken in that cycle was then cleared, and an access abandoned to an APB reset answered the next one. The synchronous reset then lasted two cycles, and the tiles' reset, two cycles behind it, acted only after the spine had left reset, so a tile's answer to a configuration request from before the reset reached the engine in ``IDLE``.

Change
------

The synchronous reset is the OR of the first plain stage and two more delayed copies, registered, so it lasts at least four cycles after the release. A third kit set and reset flip-flop (``u_gate``) asserts with the port and falls one edge after the synchronous reset, at the seventh edge after the release. It gates the four handshake outputs, and the ``core_clk`` copy is the core reset state that the APB slave synchronizes. The spine's feeds and receive buffers are then in reset in the first cycle of a tile's reset and drop what the tile sends before it.

Two bench runs were added (Verification, Runs):

- ``core_clock_stop``: a core reset with ``core_clk`` stopped while records wait at ``m_axis``, with beats offered from the first cycle after the restart, then an APB write with ``core_clk`` stopped at each of 56 cycles of the access;
- ``reset_between_edges``: both resets with both clocks stopped, as at power-up, then an abandoned read and an APB reset of 1.1 ns with no ``apb_clk`` edge inside, at 14 places for a read and 14 for a write.

Before the change (bench log lines, RTL of commit 8f1563e)::

    BENCH FAIL: m_axis_tvalid high after the core reset with core_clk stopped, before any byte entered (cycle 1855, 2345925)
    BENCH FAIL: unexpected record: tile 6 state 0 stream 1 offset 22 (cycle 1855, 2345925)
    BENCH FAIL: expected record tile 0 state 0 stream 0 offset 23, seen tile 0 state 0 stream 0 offset 15 (cycle 2075, 2620925)
    [11810000] %Error: nfa_config_engine.sv:251: Assertion failed in nfa_cluster_tb.dut.u_config: 'assert' failed.
    BENCH FAIL: m_axis_tvalid high after the core and APB resets with both clocks stopped, before any byte entered (cycle 1863, 2356425)
    BENCH FAIL: read of 0a02c after a short APB reset gives a5006611, expected 33fba0d0 (cycle 3052, 3843300)
    BENCH FAIL: write of 0a02c after a short APB reset completes with read data a5006611 (cycle 5124, 6433300)
    BENCH FAIL: read of 0a02c gives b76d454d, expected a827f5a3 (cycle 5196, 6523300)

The first three lines are the stopped core reset (a stale record, and beats lost after an early ``tready``), the assertion is the stopped clock in mid-access (at one of the 56 stop points), the fifth the power-up form, and the last three the short APB reset (1 of 14 read places and 2 of 14 write places failed). The stopped clock in mid-access shows only as the assertion, because the engine ignores the late acknowledge and no port changes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - before
     - after
   * - bench
     - ten runs pass; the two new runs fail
     - twelve runs pass, 374,793 core cycles, 20.7 s of simulation
   * - ``stream_bytes_per_kcycle``
     - 2,000
     - 2,000
   * - coverage, lines and branches
     - 98.47% and 98.33%
     - 98.47% and 98.33%
   * - mutants, cluster
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

The mutant that survives is the inverted clock of one configuration word's gate in ``u_tile0``. The first stage of the APB reset synchronizer with its clock inverted, which survived before, is now caught.

The tile's RTL is unchanged.

Seventh-edge check
------------------

After the release build, commit 3cc8f69 made the bench hold ``tready``, ``m_axis_tvalid`` and ``apb_pready`` low through the seventh rising edge after every reset's release, the figure of Interface, Cluster ports, and added to ``core_clock_stop`` a release of each reset 0.1 ns after a rising edge of its running clock. The second mutant draw had left alive the core reset synchronizer's first stage clocked on the inverted clock (``rtl/nfa_reset_sync.sv`` line 12), which ends the reset an edge early. With that change made by hand to a copy of the RTL, all twelve runs fail::

    BENCH FAIL: tready 11 or m_axis_tvalid 0 high before rising edge 7 after the core reset's release (cycle 56, 69375)

On the RTL and the release databases (``signoff run signoff/nfa_cluster.toml --only lock,design,bench,gatesim,coverage,mutants -j 12``, and the tile's with ``-j 6``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - bench
     - twelve runs pass, 375,561 core cycles
   * - gate simulation
     - cluster 24 of 24, tile 20 of 20, on the netlists of ``nfa_cluster_signoff_6`` and ``nfa_tile_signoff_8``
   * - coverage
     - cluster 98.47% and 98.33%, tile 100% and 100%
   * - mutants, cluster
     - 29 of 30 and 20 of 20, the same survivor
   * - mutants, cluster, second draw (``--seed 2``)
     - 28 of 30 and 19 of 20 (27 and 19 before the check). The survivors: tile 1's active-vector reset, a clock gate of tile 6 on the inverted clock, and a bit of the byte counter's segment 27:20, which only the long run reaches
   * - mutants, tile
     - 30 of 30 and 20 of 20 with the tile's own bench
