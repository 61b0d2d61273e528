# The tile flow writes its views at the slow and fast corners only, and sign-off
# reads the cluster at the typical corner too, so the typical view is written
# here from the placed tile in the same way.
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(TILE_DB)
source $platform/liberty_suppressions.tcl
source flow/common/asap7_libs.tcl
foreach lib [asap7_libs TT] {
  read_liberty $lib
}

set ::nfa_tile_view 1
read_sdc constraints/nfa_tile.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name nfa_tile_typical -cell_name nfa_tile $::env(CLUSTER_OUT)/nfa_tile_typical.lib
