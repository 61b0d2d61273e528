nfa_tile_place_2: first placed tile, and what the early sign-off found
=====================================================================

``make tile-place`` passed its own checks, and ``make tile-check-floorplan`` passed every floorplan and scan item. Setup at the slow corner, with ideal clocks, all derates and the 38 ps uncertainty, had no negative path::

    wns max 0.0
    tns max 0.0
    worst slack max 97.5
    [INFO FLW-0940] cells 22902, flops 5498, buffers 902, SLVT 8.9%

The worst path is the budget of ``sym_byte``: 950 ps outside, two buffers (107 ps) and the SRAM's derated 55 ps setup. No hold buffer is in it yet, and the plan's estimate of up to seven ``BUFx2`` (about 190 ps at SS) would take it to about -90 ps unless the SRAM clock lands late, as the plan expects. The worst path between registers has 258 ps of slack. It runs from a global line select word (``u_config.g_word[109]``) through the select decode and the last row's next-active logic into boolean element 7. The symbol loop through the SRAM data has 460 ps.

``make tile-early`` then failed ``sdc`` in both modes::

    fail derate/func: fakeram_256x64 -early -cell_check, fakeram7_64x28 -early -cell_check: the derate helps, by 10%
    fail input_delay/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 68 more: no [[timing.port]] gives input_ns
    fail driver/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 77 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

An early derate below 1 on a check shrinks the SRAM's hold, so the checks now take 1.10 both early and late, and the delays 0.90 and 1.10. The tile's locked limits give no port budgets, so ``signoff/nfa_tile.toml`` now states them as the constraints derive them: 0.2 ns on every port, 0.95 ns on ``sym_byte`` and 4 ns on the scan pins while shifting, with the ``BUFx4`` driver and 4 fF.

The placed database also showed that ``scan_en`` reached its 5,632 loads through a single ``BUFx2``. The functional constraints held it at 0, so neither the port buffering nor ``repair_design`` treated it as a signal. The flow now reads the functional constraints with ``scan_en`` free (``NFA_SCAN_FREE``), so that its tree is built and the shift paths get hold repair later, and sign-off and the tile's views still hold it low.

.. list-table::
   :header-rows: 1

   * - figure
     - nfa_tile_place_1
     - this run
   * - place checks
     - failed (supplies)
     - passed
   * - floorplan check
     - not run
     - passed
   * - setup WNS, TNS at SS
     - not reported
     - 0, 0 (worst +97.5 ps)
   * - utilization
     - 56%
     - 56.1%
   * - early sign-off
     - not run
     - failed ``sdc``

The placer reported ``Minimum observed routing congestion: 1.0712`` and could not reach its routability target on M2 to M5. Global routing was not run here, so whether the tile routes at this size is open.
