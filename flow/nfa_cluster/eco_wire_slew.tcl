# Loads at the end of long wires, found on extracted parasitics in a session of
# its own: the ECO round repairs with placement estimates, which in
# nfa_cluster_route_6 saw no fault on nets whose extracted wire (40 fF) left
# loads at 416 ps against the 320 ps limit while their driver's edge was 27 ps.
# Every load pin whose slew at SS exceeds ECO_SLEW_LIMIT ps while its driver's
# is under half of it is written to ECO_SLEW_OUT, one line a net:
#   NET DRIVER_X DRIVER_Y {LOAD_PIN X Y} ...      (microns)
# A net whose far loads have a driver at half their slew or more (a driver too
# weak for its load, as net1840 after the second round of nfa_cluster_route_6:
# a BUFx3 on 48 fF, loads at 338.8 ps) gets a line of its own:
#   DRIVE NET DRIVER_X DRIVER_Y
source $::env(CLUSTER_ROOT)/flow/common/asap7_libs.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [asap7_libs SS] {
  read_liberty $lib
}
read_liberty $::env(TILE_ABSTRACT)/nfa_tile_slow.lib
read_db $::env(ECO_SLEW_DB)
read_spef $::env(ECO_SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

set limit $::env(ECO_SLEW_LIMIT)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
proc eco_slew_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    return 0
  }
  return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
set out [open $::env(ECO_SLEW_OUT) w]
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [llength $loads] == 0} {
    continue
  }
  set far {}
  foreach load $loads {
    if {[[[$load getInst] getMaster] isBlock]} {
      continue
    }
    set slew [eco_slew_pin $load]
    if {$slew > $limit} {
      lappend far $load $slew
    }
  }
  if {![llength $far]} {
    continue
  }
  set driver_slew [eco_slew_pin $driver]
  lassign [$driver getAvgXY] - dx dy
  set line [list [$net getName] [expr {double($dx) / $micron}] [expr {double($dy) / $micron}]]
  set weak 0
  foreach {load slew} $far {
    if {$driver_slew >= $slew / 2} {
      if {!$weak} {
        puts $out [list DRIVE {*}$line]
        puts [format "eco_wire_slew: %s %.1f ps, driver %s %.1f ps too weak" \
          "[[$load getInst] getName]/[[$load getMTerm] getName]" $slew [[$driver getInst] getName] $driver_slew]
        incr nets
        set weak 1
      }
      continue
    }
    lassign [$load getAvgXY] - lx ly
    lappend line [list "[[$load getInst] getName]/[[$load getMTerm] getName]" \
      [expr {double($lx) / $micron}] [expr {double($ly) / $micron}]]
    puts [format "eco_wire_slew: %s %.1f ps, driver %.1f ps" [lindex $line end 0] $slew $driver_slew]
  }
  if {[llength $line] > 3} {
    puts $out $line
    incr nets
  }
}
close $out
puts "eco_wire_slew: $nets nets with loads over $limit ps at the end of a wire"
