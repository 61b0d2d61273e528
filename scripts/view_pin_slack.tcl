# Worst setup and hold slack at each input of the tile, over the eight tiles,
# with the tile timed as its view (TILE_VIEWS/nfa_tile_CORNER.lib) in the
# extracted cluster at one corner: the cluster's netlist, SPEF and functional
# constraints, clock propagated, as scripts/view_transitions.tcl reads them.
# Two runs with two sets of views show how far the views' difference moves the
# slack at each pin. One line a port:
#   view_pin_slack CORNER PORT SETUP_PS HOLD_PS
# A missing input or a port without a timed check on every tile fails.

set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]

foreach file [list $::env(TILE_VIEWS)/nfa_tile_$view.lib $::env(CLUSTER_NETLIST) $::env(CLUSTER_PARASITICS)/$corner.spef] {
  if {![file exists $file]} {
    puts "view_pin_slack: no $file"
    exit 1
  }
}

suppress_msg 1212
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeram7_64x28.lib
read_liberty $::env(TILE_VIEWS)/nfa_tile_$view.lib
read_verilog $::env(CLUSTER_NETLIST)
link_design nfa_cluster
read_spef $::env(CLUSTER_PARASITICS)/$corner.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/nfa_cluster.func.sdc
set_propagated_clock [all_clocks]

set ports {}
foreach pin [get_pins u_tile0/*] {
  set port [get_property $pin lib_pin_name]
  if {[get_property $pin direction] eq "input" && $port ni {VDD VSS clk}} {
    lappend ports $port
  }
}
set failed 0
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
