# A level's constraints for one MODE written out from its routed database, so
# that the mean-arrival references resolve to pins and the file stands alone.
# The reference register is chosen from the propagated latencies at SS, as
# sign-off chooses it: the SPEF is read before the constraints, and the kit's
# sequential views without the clock gates' test-enable condition, so that
# registers behind a gate held open in shift mode keep their clock.

read_db $::env(LEVEL_DB)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source scripts/flat_design.tcl
read_kit_libraries SS
if {[info exists ::env(TILE_LIB)]} {
  read_liberty $::env(TILE_LIB)
}

read_spef $::env(LEVEL_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).$::env(MODE).sdc
write_sdc -no_timestamp $::env(SDC_OUT)

# chosen reference pins
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "reference $clock $pin"
}
