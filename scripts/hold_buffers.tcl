# Hold buffers as a share of the standard-cell area at each level, from TILE_DB
# and CLUSTER_DB after clock tree synthesis. repair_timing names every buffer it
# adds for hold hold<N>, which is also how the flow's own resizer view in
# $FLOW_HOME/scripts/save_images.tcl picks them out. Buffers added for hold
# under another name are not seen here. Taps, fillers and decaps are not cells.

set limit 8.0
set failures 0

proc report {name value ok} {
  if {!$ok} {
    incr ::failures
  }
  puts "CHECK $name $value $::limit [expr {$ok ? "PASS" : "FAIL"}]"
}

proc level {name variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "hold_buffers: no post-CTS or routed database for $name ([expr {[info exists ::env($variable)] ? $::env($variable) : "$variable unset"}])"
    report hold_buffers_$name none 0
    return
  }

  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set area [expr {$area + $cell_area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  odb::dbDatabase_destroy $db

  set share [expr {100.0 * $hold_area / max($area, 1e-9)}]
  puts [format "hold_buffers: %s has %d hold buffers, %.1f of %.1f um2" $::env($variable) $hold_count $hold_area $area]
  report hold_buffers_$name [format %.2f $share] [expr {$area > 0 && $share < $::limit}]
}

level nfa_tile TILE_DB
level nfa_cluster_top CLUSTER_DB

exit [expr {$failures > 0}]
