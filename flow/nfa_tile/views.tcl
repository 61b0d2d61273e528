# One corner a session, because a second corner loaded beside it would give this
# view its clock-to-output. The constraints are read with no port driver, because
# write_timing_model would add its delay to every arc.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TILE_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]

read_db $::env(TILE_DB)
source $platform/liberty_suppressions.tcl
source flow/common/asap7_libs.tcl
foreach lib [asap7_libs $suffix] {
  read_liberty $lib
}

set ::nfa_tile_view 1
set ::clock_tree_built 1
read_sdc constraints/nfa_tile.func.sdc
read_spef $::env(TILE_SPEF)

write_timing_model -library_name nfa_tile_$corner -cell_name nfa_tile $::env(TILE_OUT)/nfa_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_OUT)/nfa_tile.lef
}
