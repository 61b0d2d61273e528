# The edges that the cluster delivers at the tile's inputs, for the tile's
# timing views and for every session that reads the tile's constraints as its
# views do (::nfa_tile_view set). The trunk's transition at clk and the spine's
# pin buffers' transitions at the data and scan inputs are set on the ports
# themselves, so that the views take the tile's real clock edge and no driver
# delay enters their arcs (specification, Clocking, tile view transitions).
# The table, constraints/nfa_tile.view_transitions.tcl, is generated from the
# extracted cluster by make view-transitions.

# CORNER is SS, TT or FF; a port of the table that the design lacks, or a port
# of the design that the table lacks, is an error.
proc nfa_tile_view_edges {corner} {
  source constraints/nfa_tile.view_transitions.tcl
  if {![dict exists $::nfa_tile_view_transitions $corner]} {
    error "view transitions: no corner $corner in constraints/nfa_tile.view_transitions.tcl"
  }
  set table [dict get $::nfa_tile_view_transitions $corner]
  set inputs [lmap port [all_inputs] {get_full_name $port}]
  foreach input $inputs {
    if {$input ni {VDD VSS} && ![dict exists $table $input]} {
      error "view transitions: no transition for input $input at $corner"
    }
  }
  dict for {name figures} $table {
    if {$name ni $inputs} {
      error "view transitions: $name is no input of the tile"
    }
    set port [get_ports $name]
    if {[llength $port] != 1 || [get_full_name $port] ne $name} {
      error "view transitions: $name matches [llength $port] ports"
    }
    lassign $figures min_rise min_fall max_rise max_fall
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
  }
  return [dict size $table]
}
