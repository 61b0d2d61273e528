nfa_tile_floorplan_1: macro placer, edge rails and the core boundary
===================================================================

Three attempts at ``make tile-floorplan`` stopped before a usable floorplan. Each fault sat in the flow, not in the design.

The SRAMs were first placed by script in the stock macro step, which then ran its own placer over them::

    [INFO MPL-0062] Found fixed macro g_match\[0\].u_match_ram.u_sram.
    [ERROR MPL-0006] Found macro that does not fit in the core.

The halos of SRAMs that stand flush with the die reach past the core, which the macro placer refuses even for fixed macros. The SRAMs are now placed with the floorplan (``POST_FLOORPLAN_TCL``) and ``tile.mk`` leaves the macro step out.

With the core equal to the die, pdngen dropped the vias of the rails on the south and north edges::

    [WARNING PDN-0195] Removing 1011 via(s) between M1 and M2 at (37.9620 um, 0.0010 um) for VSS
    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (2.7000 um, 96.6560 um) for VSS

Those rails would have been left unconnected. The core now stops one row (0.27 um) short of the south and north edges and keeps the full width, so the match SRAMs stay flush with the west and east edges.

``place_macro`` then refused a location outside the core::

    [ERROR MPL-0034] Cannot place g_match\[0\].u_match_ram.u_sram at (0, 0) (16.72, 42), outside of the core (0, 0.27) (96.768, 96.39).

The SRAMs now stand on the core's south edge, 0.27 um above the die edge, where no row and no pin lies.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - core
     - 0 0 96.768 96.66
     - 0 0.27 96.768 96.39
   * - rail vias removed (PDN-0195)
     - 1,011 and 7 at each strap end
     - none
   * - macro step
     - stock placer over fixed SRAMs
     - left out
   * - design area, utilization
     - 5,246 um2, 56%
     - 5,246 um2, 56%
