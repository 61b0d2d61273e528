# scan flops, as in the tile
# The shared swap stops (FLW-0902) at the first flop that has no scan twin.
# Here those are the set and reset flops of the two reset synchronizers, which
# stay out of the chains, so that stop is caught and the check is made again
# with them allowed.
if {[catch {source $::env(CLUSTER_ROOT)/flow/common/scan_swap.tcl} message]} {
  if {![string match {*FLW-0902*} $message]} {
    error $message
  }
  utl::info FLW 910 "scan swap stopped at a flop without a scan twin, checked below"
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match {ICG*} [$master getName]]
      || [string match {SDFH*} [$master getName]]} {
    continue
  }
  if {![regexp {^u_(core|apb)_reset\.u_(first|second|gate)$} [$inst getName]]} {
    utl::error FLW 911 "[$inst getName] ([$master getName]) has no scan replacement"
  }
}

# grid units
set db [ord::get_db]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set track_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# tile abstract
set tile [$db findMaster nfa_tile]
if {$tile eq "NULL"} {
  error "nfa_tile abstract is not loaded"
}
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]

# Columns step by whole M5 tracks, so that every tile's pins sit on the top's
# tracks whatever its column.
set channel [expr {round($::env(CLUSTER_CHANNEL) * $dbu)}]
set column_pitch [expr {(($tile_width + $channel + $track_pitch - 1) / $track_pitch) * $track_pitch}]

# The spine starts on the first row boundary above the south tiles, and the
# north tiles sit on its top edge.
set spine_bottom [expr {(($tile_height + $row_height - 1) / $row_height) * $row_height}]
set spine_top [expr {$spine_bottom + $::env(CLUSTER_SPINE_ROWS) * $row_height}]

# die
set die_width [expr {3 * $column_pitch + $tile_width}]
set die_width [expr {(($die_width + $site_width - 1) / $site_width) * $site_width}]
set die_height [expr {$spine_top + $tile_height}]
set die_height [expr {(($die_height + $row_height - 1) / $row_height) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
set ::env(CORE_AREA) $::env(DIE_AREA)

# kept for the floorplan script, in database units
set ::cluster_column_pitch $column_pitch
set ::cluster_spine_bottom $spine_bottom
set ::cluster_spine_top $spine_top
puts "cluster die $::env(DIE_AREA) um, column pitch [expr {double($column_pitch) / $dbu}] um,\
  spine [expr {double($spine_bottom) / $dbu}] to [expr {double($spine_top) / $dbu}] um"
