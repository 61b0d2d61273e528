nfa_tile_route_1: SRAM pins that the router could not reach
=============================================================

``make tile-route`` on the clock tree of nfa_tile_cts_3. Global routing on M2 to M5 ended with no overflow after three extra iterations, and its repair left only the ``sym_byte`` paths::

    M2              182747         93690           51.27%             0 /  0 /  0
    M3              269722        123383           45.74%             0 /  0 /  0
    M4              207616         66817           32.18%             0 /  0 /  0
    M5              198166         13758            6.94%             0 /  0 /  0
    Total           858251        297648           34.68%             0 /  0 /  0
    [INFO FLW-0009] Clock core_clk slack -17.727

Detailed routing stopped in its first iteration on nets of the west match SRAM::

    Failed to find a path between pin g_match\[0\].u_match_ram.u_sram/clk and source aps:
    ( 617 58 3 ) (Idx) / ( 19950 636 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net sram_clock03 in worker of routeBox ( 15960 0 ) ( 19950 3990 ).
    [ERROR DRT-0255] Maze Route cannot find path of net g_match\[0\].u_match_ram.read_data\[51\] in worker of routeBox ( 15960 23940 ) ( 19950 27930 ).

The kit's SRAM views draw each pin as a 24 nm square of M4 at the macro's edge, 288 nm apart, under an M4 obstruction that covers the whole macro. A wire can reach such a pin only along an M4 track that runs through it, because any other wire overlaps the obstruction. The SRAMs stood on the core's south edge at y = 0.27 um, which left every pin centre 6 nm (match SRAMs) or 30 nm (report SRAM) off the M4 tracks (0.012 um plus steps of 0.048 um). Pin access found no planar access point on any SRAM (``macroValidPlanarAp = 0``) and left only vias from M5, on one M5 track along the west SRAM's edge for all 139 of its pins.

Moved in a scratch session by 42 nm, the two match SRAMs gave 278 planar access points. The floorplan now raises each SRAM by less than one M4 pitch until its pins lie on tracks (the match SRAMs to y = 0.312 um, the report SRAM to 0.288 um), and the floorplan check holds every SRAM pin to a track.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - after the move
   * - SRAM pins on M4 tracks
     - 0 of 343
     - 343 of 343
   * - planar access points on SRAM pins
     - 0
     - 278 (match SRAMs, scratch session)
   * - global route overflow
     - 0
     - see nfa_tile_route_2

Fill, the final database and the GDS were not reached.
