nfa_budget_1: the first transition budget, built by make signoff from an empty folder
====================================================================================

The tile's views written on the first transition budget of commit 90eebb7 (ceilings of 120 ps at every data and control input and 40 ps at ``scan_in``, written into the views as pin limits), and both levels built on them by ``make signoff`` from an empty build folder, on 15 cores and 47 GB, each stage at the thread count that the flow commits.

- ``make signoff`` at commit 90eebb7, from 09:31:07 UTC: the tile from synthesis to its views (ended 10:21:45 UTC, 50.6 minutes; detailed routing 36.1 minutes on 8 threads), its sign-off beside the cluster's flow, and the cluster from synthesis through its two ECO rounds (ended 10:54:56 UTC, 33.2 minutes from the tile's views). The tile's sign-off passed with the figures of release 1.2 (setup +100.0 ps, hold +3.7 ps, 25,433 cells). The cluster's sign-off failed only its record check: setup 0.039955 ns against 0.011441 recorded.
- The figures recorded from that report (commit 901934c), and ``make signoff`` again on the same folder from 11:41:19 UTC: every stage up to date, both sign-offs SIGNOFF PASS (29 and 30 checks), then ``make checks`` and ``release-views``, which ended with exit status 2 for ``check-views`` and ``boundary-hold``.

Stage times, from ``scripts/stage_times.py`` on the flow's logs::

    tile     synthesis        0.7 min   ended 09:31 UTC
    tile     floorplan        0.7 min   ended 09:32 UTC
    tile     placement        3.0 min   ended 09:35 UTC
    tile     clock tree       2.9 min   ended 09:38 UTC
    tile     global route     2.6 min   ended 09:41 UTC
    tile     detailed route  36.1 min   ended 10:17 UTC
    tile     finish           1.6 min   ended 10:19 UTC
    cluster  synthesis        0.4 min   ended 10:22 UTC
    cluster  floorplan        0.7 min   ended 10:22 UTC
    cluster  placement        1.7 min   ended 10:24 UTC
    cluster  clock tree       0.8 min   ended 10:25 UTC
    cluster  global route     2.7 min   ended 10:28 UTC
    cluster  detailed route   7.6 min   ended 10:35 UTC
    cluster  finish           1.0 min   ended 10:36 UTC

The ECO rounds: round 1 ended at 10:46:00 UTC, and the sign-off's checks on it failed electrical at three pins (``_13864_/C`` 378 ps at SS, ``place2450/A`` 364 ps, against 320 ps); round 2 repaired them, and the checks passed on it::

    eco_round_needed: electrical fail
      slew/func/SS: 3 pins over; worst _13864_/C 0.378 ns (at most 0.32), place2450/A 0.3642 ns (at most 0.32)
    eco_round_needed: second round needed (electrical on the first round)
    ...
    figures: period_ns=1.25 setup_slack_ns=0.039955 hold_slack_ns=0.008002

Figures of the second ``make signoff`` (runs of the sign-off command in ``build/signoff``, not kept as release runs):

- cluster: setup +40.0 ps at SS (``u_merger.g_queue[1].u_gate.u_icg/ENA``, after the ECO rounds +40.3 ps in the flow's report), hold +8.0 ps, 111.02 mW, 11,297 top cells.
- ``make checks``: flat setup +41.3 ps at SS and hold +2.2 ps at FF in both modes, clock insertion 441.3 ps, core-domain skew 83.0 ps, each tile 49.4 ps, SLVT 11.6 / 7.2 / 11.4%, hold buffers 1.89% (tile) and 1.37% (top), scan shift through all 36 chains, four-state reset: all pass.
- ``make check-view-transitions`` passes: the largest excess is -0.3 ps at SS (``sym_stream`` minimum rise), -0.9 ps at TT and -0.5 ps at FF. The four long nets now lie within their ceiling of 120 ps: at SS ``rst_n`` 15.2 to 101.7 ps (331.7 ps at the slowest tile in release 1.2), ``scan_en`` 21.6 to 85.1, ``sym_stream`` 14.3 to 51.7, ``rpt_credit`` 43.5 to 77.5.
- ``make check-views`` fails on the cluster's views: setup at the cluster's ``scan_in`` ports into the tiles reads 16.0 ps (SS), 16.1 ps (TT) and 13.9 ps (FF) more through the views than flat (``scan_in[27]`` fall, model 114.1 ps, flat 98.1 ps at SS), over the 10 ps allowed; 59 setup figures at SS lie beyond 10 ps, all at ``scan_in`` ports. The tile's view takes its ``scan_in`` setup at the 40 ps ceiling, and this cluster's edges there are 10.1 to 13.5 ps. The tile's views agree within 1.0 ps.
- ``make boundary-hold`` fails at ``u_tile0`` by 5.6 ps (model 78.5 ps, flat 84.1 ps; the other tiles -4.0 to +0.3 ps). ``u_tile0``'s ``sym_byte`` edges are 23.9 to 55.0 ps at FF, against 11.1 to 20.7 ps in the other tiles except ``u_tile4``'s ``sym_byte[0]`` at 34.2 ps (maximum rise per pin, read in a scratch ``sta`` session with the loading of ``scripts/view_transitions.tcl``), and the view times hold at the 9.4 ps floor.

Fast views of the tile written beside the budget with one change each (scratch sessions, not committed): the ``sym_byte`` floor at FF raised from 9.4 / 8.1 to 11.1 / 9.7 ps moved hold at ``sym_byte[4]`` by -0.29 ps; the ``clk`` ceiling at FF lowered from 42.0 / 40.5 to 40.2 / 38.5 ps by -0.17 ps; both by -0.46 ps. So the floors cannot take the miss, and the next budget (commit 3670af1) sets tight ceilings at ``sym_byte`` and ``scan_in`` instead, so that the cluster repairs the slow edges themselves.
