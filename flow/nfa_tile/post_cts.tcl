set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_arrival.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc ::tile_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flop arrivals at the slow corner, reported and returned as their mean
proc ::tile_flop_mean {block stage} {
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend arrivals [tile_clock_arrival [tile_pin_name [$inst findITerm CLK]] slow]
    }
  }
  set mean [tile_mean $arrivals]
  utl::info FLW 951 [format "%s: %d flops from %.1f to %.1f ps, mean %.1f ps at the slow corner" $stage \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  return $mean
}
tile_flop_mean $block "tree"

# early clock gates
# The tree builder balances the gated branches coarsely, and the shallow trees of
# the smallest configuration words land up to 62 ps before the latest flops. Every
# clock gate whose earliest flop lies more than 50 ps before the latest one gets a
# BUFx8 after it, and the check runs once more.
proc ::tile_gate_flops {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend pins {*}[tile_gate_flops [[[$iterm getInst] findITerm Y] getNet]]
    } elseif {[string match SDFH* [$master getName]]} {
      lappend pins [tile_pin_name $iterm]
    }
  }
  return $pins
}

for {set pass 0} {$pass < 2} {incr pass} {
  set latest 0
  set gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set latest [expr {max($latest, [tile_clock_arrival [tile_pin_name [$inst findITerm CLK]] slow])}]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm GCLK] getNet]
      set earliest ""
      foreach pin [tile_gate_flops $net] {
        set arrival [tile_clock_arrival $pin slow]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
      if {$earliest ne ""} {
        lappend gates [list [$net getName] $earliest]
      }
    }
  }
  set delayed 0
  foreach gate $gates {
    lassign $gate name earliest
    if {$earliest < $latest - 50.0} {
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $name -buffer_name gate_delay -net_name gate_delayed
      incr delayed
    }
  }
  if {!$delayed} {
    break
  }
  utl::info FLW 957 "$delayed clock gates delayed by a BUFx8"
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
set flop_mean [tile_flop_mean $block "with the early gates delayed"]

# ungated tree
# every net reached from clk through tree buffers alone, with the place and
# arrival of each of its pins
set tree {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
    set arrival [tile_clock_arrival [tile_pin_name $iterm] slow]
    if {$arrival ne ""} {
      lappend pins [list {*}[tile_centre [$inst getBBox]] $arrival]
    }
  }
  lappend tree [list $net $pins]
}

# SRAM clock chains
# Each SRAM is clocked through a short chain of buffers of its own, fed from a net
# of the ungated tree that passes within 45 um, so that it lands near 5 ps before
# the flop mean. The first buffer stands at the tree net's nearest pin, so that the
# chain's wire loads the chain and not the tree, and the rest stand beside the
# SRAM's clock pin. A BUFx12 drives the SRAM's 25 fF clock pin and BUFx4 stages
# ahead of it set the delay. The chain's delay is known only once it is built, so
# the choices that promise best are built in turn, the first one's error corrects
# the others' estimates, and the best of six is kept.
proc ::sram_clock_build {block source pin masters name tap x y} {
  set buffers {}
  set net $source
  foreach master $masters {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buffer[llength $buffers]"]
    if {[llength $buffers]} {
      $buffer setLocation $x $y
    } else {
      $buffer setLocation {*}$tap
    }
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}[llength $buffers]"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend buffers $buffer
  }
  $pin connect $net
  return $buffers
}

proc ::sram_clock_remove {pin buffers} {
  $pin disconnect
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set target [expr {$flop_mean - 5.0}]
set reach [expr {45.0 * $dbu}]
set chains {
  BUFx12_ASAP7_75t_L 50.0
  {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L} 75.0
  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L} 100.0
  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L} 125.0
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set index 0
foreach entry [lsort -index 0 $srams] {
  set inst [lindex $entry 1]
  set pin [$inst findITerm clk]
  set name "sram_clock$index"
  incr index

  # the buffers stand just outside the halo, level with the clock pin
  lassign [tile_centre [$pin getBBox]] x y
  set box [$inst getBBox]
  set halo [expr {[[$inst getHalo] xMin] + $dbu / 2}]
  set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $halo : [$box xMax] + $halo}]

  # choices: a source net near the pin and a chain, with its estimated arrival
  set choices {}
  foreach branch $tree {
    lassign $branch source pins
    set nearest ""
    foreach place $pins {
      lassign $place px py arrival
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance <= $reach && ($nearest eq "" || $distance < [lindex $nearest 0])} {
        set nearest [list $distance $arrival [list $px $py]]
      }
    }
    if {$nearest ne ""} {
      lassign $nearest distance arrival tap
      foreach {masters delay} $chains {
        lappend choices [list [expr {$arrival + $delay + 0.3 * $distance / $dbu}] $source $masters $tap]
      }
    }
  }
  if {![llength $choices]} {
    utl::error FLW 952 "no ungated clock net passes within 45 um of [$inst getName]/clk"
  }

  set bias 0.0
  set best ""
  for {set try 0} {$try < 6 && [llength $choices]} {incr try} {
    set ranked {}
    foreach choice $choices {
      lappend ranked [list [expr {abs([lindex $choice 0] + $bias - $target)}] {*}$choice]
    }
    set ranked [lsort -real -index 0 $ranked]
    lassign [lindex $ranked 0] error estimate source masters tap
    set choices [lmap choice [lrange $ranked 1 end] {lrange $choice 1 end}]

    set buffers [sram_clock_build $block $source $pin $masters $name $tap $x $y]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [tile_clock_arrival [tile_pin_name $pin] slow]
    sram_clock_remove $pin $buffers
    utl::info FLW 955 [format "%s/clk tried on %s through %d buffers, estimated %.1f ps, built %.1f ps" \
      [$inst getName] [$source getName] [llength $masters] [expr {$estimate + $bias}] $arrival]
    if {$try == 0} {
      set bias [expr {$arrival - $estimate}]
    }
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $source $masters $tap]
    }
  }
  lassign $best arrival source masters tap
  sram_clock_build $block $source $pin $masters $name $tap $x $y
  utl::info FLW 953 [format "%s/clk on %s through %s, %+.1f ps from the flop mean" \
    [$inst getName] [$source getName] [join $masters ", "] [expr {$arrival - $flop_mean}]]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
tile_flop_mean $block "with the SRAM chains"

# scan chains in clock order
source [file join [file dirname [info script]] scan_order.tcl]

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# match SRAM address hold
source [file join [file dirname [info script]] symbol_hold.tcl]

# setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
