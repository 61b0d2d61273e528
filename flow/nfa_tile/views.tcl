# One corner a session, because a second corner loaded beside it would give this
# view its clock-to-output. The constraints are read with no port driver, because
# write_timing_model would add its delay to every arc. The edges that the
# cluster delivers are set as transitions on the ports instead (view_edges.tcl),
# since an ideal edge at clk puts the tile's flops earlier than the trunk does.
#
# write_timing_model sets every set_timing_derate aside, so each corner is
# written twice and merged (scripts/merge_view_checks.py; specification,
# Clocking, tile views):
#   TILE_VIEW_LIBS=plain    the kit's Liberty and the SPEF as they are: the
#                           delay arcs, which the cluster derates as any cell's;
#   TILE_VIEW_LIBS=derated  the derated copies of the Liberty and of the SPEF's
#                           resistances, early for minimum and late for maximum
#                           analysis: the setup and hold checks, which stand for
#                           paths inside the tile that nobody derates above it.
# TILE_VIEW_BAD=1 writes a plain view without the edges, as release 1.0 wrote
# its views, only as the bad input of make boundary-hold-bad.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TILE_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set bad [expr {[info exists ::env(TILE_VIEW_BAD)] && $::env(TILE_VIEW_BAD) eq "1"}]
set libs [expr {$bad ? "plain" : $::env(TILE_VIEW_LIBS)}]
if {$libs ni {plain derated}} {
  error "views: TILE_VIEW_LIBS must be plain or derated, not '$libs'"
}

read_db $::env(TILE_DB)
source $platform/liberty_suppressions.tcl
source flow/common/asap7_libs.tcl
if {$libs eq "plain"} {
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
  puts "views: $libs Liberty, transitions at [nfa_tile_view_edges $suffix] inputs from $::nfa_tile_view_transitions_source"
}
if {$libs eq "plain"} {
  read_spef $::env(TILE_SPEF)
} else {
  source flow/common/derated_spef.tcl
  read_derated_spef $::env(TILE_SPEF) $::env(TILE_OUT)/spef_$corner
}

write_timing_model -library_name nfa_tile_$corner -cell_name nfa_tile $::env(TILE_OUT)/nfa_tile_$corner.lib
if {!$bad} {
  puts "views: max_transition on [nfa_tile_view_limits $::env(TILE_OUT)/nfa_tile_$corner.lib $suffix] input pins"
}
if {$corner eq "slow" && $libs eq "plain"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_OUT)/nfa_tile.lef
}
file delete -force $::env(TILE_OUT)/spef_$corner
