# One corner a session, because a second corner loaded beside it would give this
# view its clock-to-output. The constraints are read with no port driver, because
# write_timing_model would add its delay to every arc. Two things make the view
# agree with flat timing of the cluster (specification, Clocking, tile views):
# - write_timing_model sets every set_timing_derate aside, so the view is timed
#   from the derated copies of the Liberty and of the SPEF's resistances, early
#   for minimum and late for maximum analysis, and carries the constraints'
#   on-chip variation;
# - the edges that the cluster delivers are set as transitions on the ports
#   (view_edges.tcl), since an ideal edge at clk puts the tile's flops earlier
#   than the trunk does.
# TILE_VIEW_BAD=1 writes the view without either, as release 1.0 did, only as
# the bad input of make boundary-hold-bad.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TILE_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set bad [expr {[info exists ::env(TILE_VIEW_BAD)] && $::env(TILE_VIEW_BAD) eq "1"}]

read_db $::env(TILE_DB)
source $platform/liberty_suppressions.tcl
source flow/common/asap7_libs.tcl
if {$bad} {
  foreach lib [asap7_libs $suffix] {
    read_liberty $lib
  }
} else {
  asap7_read_derated_libs $suffix
}

set ::nfa_tile_view 1
set ::clock_tree_built 1
read_sdc constraints/nfa_tile.func.sdc
if {$bad} {
  puts "views: kit Liberty as it is and ideal edges at the tile's inputs (bad input)"
} else {
  source flow/nfa_tile/view_edges.tcl
  puts "views: derated Liberty, transitions at [nfa_tile_view_edges $suffix] inputs from $::nfa_tile_view_transitions_run"
}
if {$bad} {
  read_spef $::env(TILE_SPEF)
} else {
  source flow/common/derated_spef.tcl
  read_derated_spef $::env(TILE_SPEF) $::env(TILE_OUT)/spef_$corner
}

write_timing_model -library_name nfa_tile_$corner -cell_name nfa_tile $::env(TILE_OUT)/nfa_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_OUT)/nfa_tile.lef
}
if {!$bad} {
  file delete -force $::env(TILE_OUT)/spef_$corner
}
