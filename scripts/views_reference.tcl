# Port timing of one level (LEVEL nfa_tile or nfa_cluster) at one CORNER on
# its signed-off netlists and SPEF, written to REFERENCE_OUT for views_check.tcl.
# The views are written without port drivers, from derated Liberty (they carry
# the constraints' on-chip variation, since write_timing_model sets the derates
# aside), and the tile's with the cluster's edges on its ports, so this reads the
# constraints with their derates, no driver, and the tile's view transitions.

set level $::env(LEVEL)
set corner $::env(CORNER)
source scripts/port_timing.tcl

proc give_up {reason} {
  puts "views_reference: $reason"
  exit 1
}

foreach variable {TILE_NETLIST TILE_PARASITICS} {
  if {![file exists $::env($variable)]} {
    give_up "no $variable $::env($variable)"
  }
}

# design
if {$level eq "nfa_tile"} {
  suppress_msg 1212
  source flow/common/asap7_libs.tcl
  foreach lib [asap7_libs $corner] {
    read_liberty $lib
  }
  read_verilog $::env(TILE_NETLIST)
  link_design nfa_tile
  set spef $::env(TILE_PARASITICS)/$corner.spef
  if {![file exists $spef]} {
    give_up "no parasitics $spef"
  }
  read_spef $spef
  set ::nfa_tile_view 1
  set ::clock_tree_built 1
  read_sdc constraints/nfa_tile.func.sdc
  source flow/nfa_tile/view_edges.tcl
  nfa_tile_view_edges $corner
  set_propagated_clock [all_clocks]
} else {
  source scripts/flat_design.tcl
  set ::nfa_cluster_view 1
  if {[catch {load_flat $corner func} missing]} {
    give_up $missing
  }
  if {[llength $missing]} {
    give_up "no [join $missing {, }]"
  }
}
puts "views_reference: $level at $corner"

# figures
set out [open $::env(REFERENCE_OUT) w]
foreach clock [all_clocks] {
  set sources [lmap pin [$clock sources] {get_full_name $pin}]
  puts $out [join [list clock [get_name $clock] [sta::time_sta_ui [$clock period]] {*}$sources] \t]
}
sta::worst_slack_cmd max
set clock_sources [port_timing_clock_sources]
foreach port [all_inputs] {
  set pin [port_timing_pin $port]
  if {[get_full_name $pin] ni $clock_sources} {
    puts $out [join [list input [get_full_name $pin] {*}[port_timing_input_clocks $pin]] \t]
  }
}
foreach port [all_outputs] {
  puts $out [join [list load [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]] \t]
}
set rows [concat [port_timing_inputs] [port_timing_outputs]]
dict for {id figure} [port_timing_merge $rows] {
  puts $out [join [list row {*}$id [format %.3f [lindex $figure 0]] [lindex $figure 1]] \t]
}
close $out
puts "views_reference: [llength $rows] paths, written to $::env(REFERENCE_OUT)"
