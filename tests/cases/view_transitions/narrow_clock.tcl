# Bad input of make check-view-transitions-bad: a copy of the tile's view
# transitions table whose clk range at SS is 10 ps narrower at each end.
#   tclsh narrow_clock.tcl TABLE OUT
lassign $argv table out
source $table
set ss [dict get $::nfa_tile_view_transitions SS]
lassign [dict get $ss clk] min_rise min_fall max_rise max_fall
dict set ss clk [list [expr {$min_rise + 10}] [expr {$min_fall + 10}] [expr {$max_rise - 10}] [expr {$max_fall - 10}]]
dict set ::nfa_tile_view_transitions SS $ss
set file [open $out w]
puts $file "# narrowed copy of $table (bad input)"
puts $file [list set ::nfa_tile_view_transitions_source "$::nfa_tile_view_transitions_source narrowed"]
puts $file [list set ::nfa_tile_view_transitions $::nfa_tile_view_transitions]
close $file
