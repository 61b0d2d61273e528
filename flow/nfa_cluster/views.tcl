# One corner a session, because a second corner loaded beside it would give this
# view its clock-to-output, and the fast view would then hide hold at the chip.
# The constraints are read with no port driver, because write_timing_model would
# add the clock port's driver to every arc. write_timing_model sets every
# set_timing_derate aside, so the cluster's own cells and wires are timed from
# the derated copies of the Liberty and of the SPEF's resistances (early for
# minimum, late for maximum analysis) and the tiles from their views, which
# carry their variation already.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLUSTER_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]

read_db $::env(CLUSTER_DB)
source $platform/liberty_suppressions.tcl
source flow/common/asap7_libs.tcl
asap7_read_derated_libs $suffix
read_liberty $::env(TILE_VIEWS)/nfa_tile_$corner.lib

set ::nfa_cluster_view 1
set ::clock_tree_built 1
read_sdc constraints/nfa_cluster.func.sdc
source flow/common/derated_spef.tcl
read_derated_spef $::env(CLUSTER_PARASITICS)/$suffix.spef $::env(CLUSTER_OUT)/spef_$corner

write_timing_model -library_name nfa_cluster_$corner -cell_name nfa_cluster $::env(CLUSTER_OUT)/nfa_cluster_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(CLUSTER_OUT)/nfa_cluster.lef
}
file delete -force $::env(CLUSTER_OUT)/spef_$corner
