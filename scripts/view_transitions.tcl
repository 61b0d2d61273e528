# The transitions that the extracted cluster delivers at the tile's input pins,
# one corner a session: the trunk's edge at each tile's clk pin and the spine's
# pin buffers' edges at the data and scan inputs. The cluster's netlist is timed
# with each tile as its timing view (TILE_VIEWS/nfa_tile_CORNER.lib), the
# cluster's SPEF and its functional constraints, with the clock propagated.
# For each tile input it writes, over the eight tiles, the smallest minimum and
# the largest maximum transition, rise and fall, in ps, one line a port:
#   view_transition CORNER PORT MIN_RISE MIN_FALL MAX_RISE MAX_FALL
# A missing input, a tile without the pin or a zero transition fails the session.

set corner $::env(CORNER)
source scripts/flat_design.tcl
load_view_cluster $corner view_transitions

set tiles [get_cells -filter "ref_name == nfa_tile" *]
if {[llength $tiles] != 8} {
  puts "view_transitions: [llength $tiles] tiles in the cluster netlist"
  exit 1
}

# the tile's input ports, supplies left out
set ports {}
foreach pin [get_pins u_tile0/*] {
  set port [get_property $pin lib_pin_name]
  if {[get_property $pin direction] eq "input" && $port ni {VDD VSS}} {
    lappend ports $port
  }
}
if {[llength $ports] == 0} {
  puts "view_transitions: u_tile0 has no input pins"
  exit 1
}

set failed 0
foreach port [lsort -dictionary $ports] {
  set figures {}
  foreach {property pick} {slew_min_rise min slew_min_fall min slew_max_rise max slew_max_fall max} {
    set values {}
    foreach tile $tiles {
      set pin [get_pins -quiet "[get_full_name $tile]/$port"]
      if {[llength $pin] != 1} {
        puts "view_transitions: no pin [get_full_name $tile]/$port"
        incr failed
        continue
      }
      lappend values [get_property $pin $property]
    }
    set value [tcl::mathfunc::$pick {*}$values]
    if {!($value > 0)} {
      puts "view_transitions: $port $property reads $value"
      incr failed
    }
    lappend figures [format %.1f $value]
  }
  puts "view_transition $corner $port [join $figures]"
}
exit [expr {$failed > 0}]
