# One corner a session, because a second corner loaded beside it would give this
# view its clock-to-output, and the fast view would then hide hold at the chip.
# The constraints are read with no port driver, because write_timing_model would
# add the clock port's driver to every arc.
#
# write_timing_model sets every set_timing_derate aside, so each corner is
# written twice and merged (scripts/merge_view_checks.py), as the tile's views:
#   CLUSTER_VIEW_LIBS=plain    the kit's Liberty, the tile's views and the SPEF
#                              as they are: the delay arcs, which the chip
#                              derates as any cell's;
#   CLUSTER_VIEW_LIBS=derated  derated copies of the kit's Liberty, of the
#                              tile's views' delay arcs and of the SPEF's
#                              resistances, early for minimum and late for
#                              maximum analysis: the setup and hold checks.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLUSTER_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set libs $::env(CLUSTER_VIEW_LIBS)
if {$libs ni {plain derated}} {
  error "views: CLUSTER_VIEW_LIBS must be plain or derated, not '$libs'"
}

read_db $::env(CLUSTER_DB)
source $platform/liberty_suppressions.tcl
source flow/common/asap7_libs.tcl
set tile_view $::env(TILE_VIEWS)/nfa_tile_$corner.lib
if {$libs eq "plain"} {
  foreach lib [asap7_libs $suffix] {
    read_liberty $lib
  }
  read_liberty $tile_view
} else {
  asap7_read_derated_libs $suffix
  # the tile's delay arcs as the cluster's constraints derate them; its checks
  # carry the tile's variation already and are left as they are
  set copies $::env(CLUSTER_OUT)/tile_$corner
  puts [exec python3 scripts/derated_libs.py $copies 0.95 1.05 1.10 0.90 1.10 $tile_view]
  read_liberty -min $copies/early/nfa_tile_$corner.lib
  read_liberty -max $copies/late/nfa_tile_$corner.lib
}

set ::nfa_cluster_view 1
set ::clock_tree_built 1
read_sdc constraints/nfa_cluster.func.sdc
if {$libs eq "plain"} {
  read_spef $::env(CLUSTER_PARASITICS)/$suffix.spef
} else {
  source flow/common/derated_spef.tcl
  read_derated_spef $::env(CLUSTER_PARASITICS)/$suffix.spef $::env(CLUSTER_OUT)/spef_$corner
}

write_timing_model -library_name nfa_cluster_$corner -cell_name nfa_cluster $::env(CLUSTER_OUT)/nfa_cluster_$corner.lib
if {$corner eq "slow" && $libs eq "plain"} {
  write_abstract_lef -bloat_occupied_layers $::env(CLUSTER_OUT)/nfa_cluster.lef
}
file delete -force $::env(CLUSTER_OUT)/spef_$corner $::env(CLUSTER_OUT)/tile_$corner
