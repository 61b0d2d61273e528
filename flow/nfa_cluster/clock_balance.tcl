# Balance between the spine's flops and the tiles' flops, shared by the hooks
# after the clock tree and after global routing. The tiles' flops are taken at
# their clk pin plus the middle of the tile view's clock tree paths.

# late arrival of the rising core_clk edge at a pin at the slow corner, in ps
proc ::cluster_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

proc ::cluster_span {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# earliest and latest of the tile's flops behind its clk pin, from the slow
# view unless CLUSTER_TILE_LATENCY stands in for both
proc ::cluster_tile_span {} {
  if {[info exists ::env(CLUSTER_TILE_LATENCY)] && $::env(CLUSTER_TILE_LATENCY) ne ""} {
    utl::info FLW 972 "tile latency set to $::env(CLUSTER_TILE_LATENCY) ps"
    return [list $::env(CLUSTER_TILE_LATENCY) $::env(CLUSTER_TILE_LATENCY)]
  }
  set view $::env(TILE_ABSTRACT)/nfa_tile_slow.lib
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set clock_pin [string range $text $start [expr {$start + 2000}]]
  if {$start < 0
      || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $clock_pin -> early]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $clock_pin -> late]} {
    utl::error FLW 973 "no clock tree path on the clk pin of $view"
  }
  utl::info FLW 972 [format "tile flops from %.1f to %.1f ps behind its clk pin, from %s" $early $late $view]
  return [list $early $late]
}

proc ::cluster_tile_middle {} {
  lassign [cluster_tile_span] early late
  return [expr {($early + $late) / 2.0}]
}

proc ::cluster_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# one more buffer in front of the given input pins, which share a net, placed
# at the net's driver
proc ::cluster_insert_before {iterms name} {
  set net [[lindex $iterms 0] getNet]
  set driver [$net getFirstOutput]
  set place [expr {$driver ne "NULL" ? [$driver getInst] : [[lindex $iterms 0] getInst]}]
  lassign [$place getLocation] x y
  set inst [cluster_clock_buffer $name BUFx4_ASAP7_75t_L $x $y]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [[$inst findITerm Y] getNet]
  }
  [$inst findITerm A] connect $net
  return [list [$inst findITerm A]]
}

# The routed estimate alone leaves the nets of buffers added by hand marked
# stale, and the resizer then stops (EST-0104), so the placement estimate,
# which clears them, is made first.
proc ::cluster_gap {parasitics tile_middle} {
  estimate_parasitics -placement
  estimate_parasitics $parasitics
  sta::worst_slack_cmd max
  set spine {}
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {[string match SDFH* $cell]} {
      set arrival [cluster_arrival $pin]
      if {$arrival ne ""} {
        lappend spine $arrival
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "nfa_tile"} {
      lappend pins [cluster_arrival [get_pins "[$inst getName]/clk"]]
    }
  }
  lassign [cluster_span $spine] spine_first spine_last
  lassign [cluster_span $pins] pin_first pin_last
  set tile [expr {($pin_first + $pin_last) / 2 + $tile_middle}]
  utl::info FLW 974 [format "spine flops %.1f to %.1f ps, tile pins %.1f to %.1f ps, tile flops about %.1f ps" \
    $spine_first $spine_last $pin_first $pin_last $tile]
  return [expr {($spine_first + $spine_last) / 2 - $tile}]
}

# The early branch from core_clk gets as many buffers in front of it as the
# gap between the two middles holds, at about 25 ps a buffer and its wire at
# the slow corner, in up to four rounds. The tile branch is the one whose
# first cell is named tile_clock_*. On the routed estimate each round is
# routed incrementally, and the estimate is never read in between.
proc ::cluster_balance {parasitics tile_middle prefix} {
  set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
  set tile_head {}
  set spine_head {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match tile_clock_* [[$iterm getInst] getName]]} {
      lappend tile_head $iterm
    } else {
      lappend spine_head $iterm
    }
  }
  set routed [expr {$parasitics eq "-global_routing"}]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set gap [cluster_gap $parasitics $tile_middle]
    set count [expr {int(abs($gap) / 25.0 + 0.5)}]
    if {$count == 0} {
      break
    }
    if {$routed} {
      global_route -start_incremental
    }
    for {set index 0} {$index < $count} {incr index} {
      if {$gap > 0} {
        set tile_head [cluster_insert_before $tile_head tile_clock_${prefix}_delay$added]
      } else {
        set spine_head [cluster_insert_before $spine_head spine_clock_${prefix}_delay$added]
      }
      incr added
    }
    if {$routed} {
      detailed_placement
      global_route -end_incremental
    }
  }
  if {$count > 0} {
    set gap [cluster_gap $parasitics $tile_middle]
  }
  utl::info FLW 975 [format "tile and spine flop middles %.1f ps apart with %d delay buffers added" $gap $added]
}

# Leaf nets whose sinks all come early get buffers in front of those sinks,
# about 25 ps each, until they lie within span of the latest core_clk sink.
# A tile's sinks are its flops, its clk pin plus the view's span. A leaf is
# never lifted past the latest sink.
proc ::cluster_lift {tile_early tile_late span} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match SDFH* [[[$pin instance] cell] name]]} {
      set arrival [cluster_arrival $pin]
      if {$arrival ne ""} {
        dict lappend groups [sta::sta_to_db_net [get_nets -of_objects $pin]] [list $pin $arrival $arrival]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "nfa_tile"} {
      set pin [get_pins "[$inst getName]/clk"]
      set arrival [cluster_arrival $pin]
      dict lappend groups [sta::sta_to_db_net [get_nets -of_objects $pin]] \
        [list $pin [expr {$arrival + $tile_early}] [expr {$arrival + $tile_late}]]
    }
  }
  set latest 0
  dict for {net sinks} $groups {
    foreach sink $sinks {
      set latest [expr {max($latest, [lindex $sink 2])}]
    }
  }
  set floor [expr {$latest - $span}]
  set lifted 0
  set added 0
  global_route -start_incremental
  dict for {net sinks} $groups {
    set first [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
    set last [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
    set count [expr {min(int(ceil(($floor - $first) / 25.0)), int(($latest - $last) / 25.0))}]
    if {$count <= 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      set loads [cluster_insert_before $loads clock_lift_${lifted}_$index]
      incr added
    }
    incr lifted
  }
  detailed_placement
  global_route -end_incremental
  utl::info FLW 976 [format "%d leaf nets lifted by %d buffers toward %.1f ps, %.1f ps below the latest sink" \
    $lifted $added $floor $span]
}

# The delay buffers that the balance after the tree put in front of either
# branch come out again, so that the lift that follows starts from the
# shortest tree.
proc ::cluster_strip_delays {} {
  set block [ord::get_db_block]
  set delays {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spine|tile)_clock_\w+_delay\d+$} [$inst getName]]} {
      lappend delays $inst
    }
  }
  set removed 0
  global_route -start_incremental
  foreach inst $delays {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    incr removed
  }
  global_route -end_incremental
  utl::info FLW 977 "$removed delay buffers taken out of the branches' heads"
}
