# The edges that the cluster delivers at the tile's inputs, for the tile's
# timing views and for every session that reads the tile's constraints as its
# views do (::nfa_tile_view set). The trunk's transition at clk and the spine's
# pin buffers' transitions at the data and scan inputs are set on the ports
# themselves, so that the views take the tile's real clock edge and no driver
# delay enters their arcs (specification, Clocking, tile view transitions).
# The table, constraints/nfa_tile.view_transitions.tcl, is the transition
# budget at the tile's inputs: its floors are set as minimum and its ceilings
# as maximum transitions, and nfa_tile_view_limits writes the ceilings into
# the view as pin limits that the cluster must meet.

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

# Writes each input's ceiling at CORNER, the larger of rise and fall, as the
# Liberty max_transition of its pin into the view LIB, which write_timing_model
# wrote without one, so that the cluster's repair and sign-off's electrical
# check hold the budget's ceilings. A port of the table that has no input pin
# group in LIB, or a pin that already has a limit, is an error.
proc nfa_tile_view_limits {lib corner} {
  source constraints/nfa_tile.view_transitions.tcl
  set table [dict get $::nfa_tile_view_transitions $corner]
  set file [open $lib]
  set text [read $file]
  close $file
  dict for {name figures} $table {
    lassign $figures - - max_rise max_fall
    set limit [expr {max($max_rise, $max_fall)}]
    set head "    pin(\"$name\") \{\n      direction : input;\n"
    set start [string first $head $text]
    if {$start < 0 || [string first $head $text [expr {$start + 1}]] >= 0} {
      error "view limits: no single input pin group for $name in $lib"
    }
    set end [string first "\n    \}\n" $text $start]
    if {[string first "max_transition" [string range $text $start $end]] >= 0} {
      error "view limits: $name already has a max_transition in $lib"
    }
    set at [expr {$start + [string length $head]}]
    set text "[string range $text 0 [expr {$at - 1}]]      max_transition : $limit;\n[string range $text $at end]"
  }
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
  return [dict size $table]
}
