# Views of a tile database at a stage where the tile flow writes none, such
# as its clock tree, so that the cluster's tree can be balanced before the
# tile is routed. One corner a session, and no port driver, as in the tile
# flow's own views, with the same edges at the ports; unlike them, these are
# written once, from the kit's Liberty, so their checks carry no variation.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TILE_CORNER)

read_db $::env(TILE_DB)
source $platform/liberty_suppressions.tcl
source flow/common/asap7_libs.tcl
foreach lib [asap7_libs [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $lib
}

# a database with a built tree is timed with its clocks propagated
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
set ::nfa_tile_view 1
read_sdc constraints/nfa_tile.func.sdc
source flow/nfa_tile/view_edges.tcl
nfa_tile_view_edges [dict get {slow SS typical TT fast FF} $corner]
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name nfa_tile_$corner -cell_name nfa_tile $::env(CLUSTER_OUT)/nfa_tile_$corner.lib
nfa_tile_view_limits $::env(CLUSTER_OUT)/nfa_tile_$corner.lib [dict get {slow SS typical TT fast FF} $corner]
if {[info exists ::env(TILE_LEF)] && $::env(TILE_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(CLUSTER_OUT)/nfa_tile.lef
}
