set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

read_db $::env(TILE_DB)
source $platform/liberty_suppressions.tcl
source flow/common/asap7_libs.tcl
define_corners slow fast
foreach lib [asap7_libs SS] {
  read_liberty -corner slow $lib
}
foreach lib [asap7_libs FF] {
  read_liberty -corner fast $lib
}

set ::clock_tree_built 1
read_sdc constraints/nfa_tile.func.sdc

# parasitics
# placement estimates after the tree, with clock wires as M5, or the extracted
# SPEF of the routed tile at each corner
source $platform/setRC.tcl
if {[info exists ::env(TILE_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TILE_SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
source flow/nfa_tile/clock_arrival.tcl
sta::worst_slack_cmd max

# sinks
set block [ord::get_db_block]
set flops {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams "[$inst getName]/clk"
    if {[[$inst findITerm clk] getNet] eq "NULL"} {
      lappend failures "[$inst getName]/clk is not connected"
    }
  } elseif {[string match SDFH* [$master getName]]} {
    lappend flops [tile_pin_name [$inst findITerm CLK]]
  }
}

# clock figures at each corner
foreach corner {slow fast} {
  set arrivals {}
  foreach pin $flops {
    set arrival [tile_clock_arrival $pin $corner]
    if {$arrival eq ""} {
      lappend failures "$pin gets no clock at the $corner corner"
      continue
    }
    lappend arrivals $arrival
  }
  set mean [tile_mean $arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "FIGURE %s flops %d, from %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $corner [llength $arrivals] $earliest $latest $mean [expr {$latest - $earliest}]]
  set offsets {}
  foreach pin $srams {
    set arrival [tile_clock_arrival $pin $corner]
    if {$arrival eq ""} {
      lappend failures "$pin gets no clock at the $corner corner"
      continue
    }
    puts [format "FIGURE %s %s at %.1f ps, %+.1f ps from the flop mean" $corner $pin $arrival [expr {$arrival - $mean}]]
    lappend offsets [expr {$arrival - $mean}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  puts [format "FIGURE %s insertion %.1f ps, skew with the SRAMs %.1f ps" $corner $latest [expr {$latest - $earliest}]]

  # the constraints' driving cell on clk takes the first part of every arrival
  set root ""
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set arrival [tile_clock_arrival [tile_pin_name $iterm] $corner]
    if {$arrival ne "" && ($root eq "" || $arrival < $root)} {
      set root $arrival
    }
  }
  puts [format "FIGURE %s clk reaches the tree at %.1f ps, flop mean %.1f ps and insertion %.1f ps after that" \
    $corner $root [expr {$mean - $root}] [expr {$latest - $root}]]

  # budgets of the tile's tree, judged at the slow corner
  if {$corner eq "slow"} {
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    if {$spread > 60.0} {
      lappend failures [format "flop spread %.1f ps, over 60 ps" $spread]
    }
    foreach pin $srams offset $offsets {
      if {abs($offset) > 20.0} {
        lappend failures [format "%s %+.1f ps from the flop mean, beyond 20 ps" $pin $offset]
      }
    }
    if {$latest - $earliest > 80.0} {
      lappend failures [format "skew with the SRAMs %.1f ps, over 80 ps" [expr {$latest - $earliest}]]
    }
  }
}

# setup and hold at each corner
foreach corner {slow fast} {
  foreach {kind side} {setup max hold min} {
    puts [format "FIGURE %s %s worst slack %.1f ps, total negative slack %.1f ps" $corner $kind \
      [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
  }
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 -group_path_count 5 > $::env(TILE_REPORT)
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 -group_path_count 5 >> $::env(TILE_REPORT)

# cells
# fill and decap cells count neither as cells nor as area
set cells 0
set buffers 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }
}
set core [$block getCoreArea]
puts [format "FIGURE cells %d, buffers %d, utilization %.1f%%" $cells $buffers \
  [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "clock checks passed"
