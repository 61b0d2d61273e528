nfa_tile_place_1: unconnected supply pins after placement
=========================================================

The first complete ``make tile-place`` placed the tile and stitched the four chains, and then failed its own checks::

    FAIL supply pin input25/VDD is not on a POWER net
    FAIL supply pin scan_in0_buffer/VSS is not on a GROUND net
    [WARNING PSM-0038] Unconnected shape on net VDD at (96.684um, 42.336um) - (96.768um, 42.360um), layer: M4.
    [ERROR PSM-0069] Check connectivity failed on VDD.

Every cell that placement added (port buffers, repair buffers and the scan port buffers) had no supply connection. The stock flow runs ``global_connect`` only in its final report, so a placed database is never joined to its grid. A hook after detailed placement now runs it.

The M4 shapes were pins. The pin script had removed each supply pin that held a shape off M5, and pdngen had put the rail ends and the M5 straps in the same pins, so VDD and VSS were left without pins and the pin placer gave each one an M4 pin on the east edge (``Number of I/O 2``). The script now rebuilds each supply pin from its M5 shapes alone.

An earlier attempt had stopped in the stitching hook on a bracket fault in the port buffer test, after global placement; it decided nothing.

.. list-table::
   :header-rows: 1

   * - check
     - this run
     - nfa_tile_place_2
   * - supply pins off their net
     - both pins of every cell added in placement
     - 0
   * - check_power_grid VDD, VSS
     - PSM-0069 on both
     - all shapes connected
   * - VDD, VSS pins
     - one M4 pin each, on the east edge
     - 54 M5 pins each
