# Hold at the tiles' sym_byte pins at FF in functional mode, measured two ways:
#   VIEW=model  the cluster's final netlist with each tile as its fast timing
#               view (TILE_VIEWS/nfa_tile_fast.lib) and the cluster's FF SPEF,
#               the way the cluster's own flow and sign-off time the boundary;
#   VIEW=flat   both final netlists with both levels' FF SPEF, the paths
#               through the same pins to the match SRAM address inside the tile.
# sym_byte reaches the match SRAM address with no tile register between, so the
# two must agree within a few ps. One line a tile, slack in ps:
#   boundary_hold VIEW TILE SLACK STARTPOINT ENDPOINT
# A tile without a hold path through its sym_byte pins fails the session.

set view $::env(VIEW)
set corner FF

if {$view eq "flat"} {
  source scripts/flat_design.tcl
  if {[catch {load_flat $corner func} missing] || [llength $missing]} {
    puts "boundary_hold: flat design incomplete: $missing"
    exit 1
  }
} elseif {$view eq "model"} {
  source scripts/flat_design.tcl
  load_view_cluster $corner boundary_hold
} else {
  puts "boundary_hold: VIEW must be model or flat, not '$view'"
  exit 1
}

set failed 0
for {set tile 0} {$tile < 8} {incr tile} {
  set pins [get_pins u_tile$tile/sym_byte*]
  if {[llength $pins] == 0} {
    puts "boundary_hold: u_tile$tile has no sym_byte pins"
    incr failed
    continue
  }
  if {$view eq "model"} {
    set ends [find_timing_paths -path_delay min -to $pins -group_path_count 1]
  } else {
    set ends [find_timing_paths -path_delay min -through $pins -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    puts "boundary_hold: no hold path through u_tile$tile/sym_byte"
    incr failed
    continue
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  puts [format "boundary_hold %s u_tile%d %.1f %s %s" $view $tile $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
exit [expr {$failed > 0}]
