# Worst setup and hold slack at each input of the tile, over the eight tiles,
# with the tile timed as its view (TILE_VIEWS/nfa_tile_CORNER.lib) in the
# extracted cluster at one corner: the cluster's netlist, SPEF and functional
# constraints, clock propagated (load_view_cluster in scripts/flat_design.tcl).
# Two runs with two sets of views show how far the views' difference moves the
# slack at each pin. One line a port:
#   view_pin_slack CORNER PORT SETUP_PS HOLD_PS
# A missing input ends the session with exit status 1. A port whose pins carry
# no timed setup and hold check on any tile (scan_en, held by case analysis) is
# printed as such; a tile whose pin has none is left out of that port's worst.

set corner $::env(CORNER)
source scripts/flat_design.tcl
load_view_cluster $corner view_pin_slack

set ports {}
foreach pin [get_pins u_tile0/*] {
  set port [get_property $pin lib_pin_name]
  if {[get_property $pin direction] eq "input" && $port ni {VDD VSS clk}} {
    lappend ports $port
  }
}
foreach port [lsort -dictionary $ports] {
  set pins [get_pins u_tile*/$port]
  set setup_worst ""
  set hold_worst ""
  foreach pin $pins {
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {$s eq "INF" || $h eq "INF"} {
      continue
    }
    if {$setup_worst eq "" || $s < $setup_worst} { set setup_worst $s }
    if {$hold_worst eq "" || $h < $hold_worst} { set hold_worst $h }
  }
  if {$setup_worst eq ""} {
    puts "view_pin_slack: $port has no timed check"
    continue
  }
  puts [format "view_pin_slack %s %s %.1f %.1f" $corner $port $setup_worst $hold_worst]
}
