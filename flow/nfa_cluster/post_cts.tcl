set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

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

# tile latency
# the tile's flops span its view's earliest and latest clock tree path, and the
# spine flops are balanced to the middle of that span
if {[info exists ::env(CLUSTER_TILE_LATENCY)] && $::env(CLUSTER_TILE_LATENCY) ne ""} {
  set tile_early $::env(CLUSTER_TILE_LATENCY)
  set tile_late $::env(CLUSTER_TILE_LATENCY)
  utl::info FLW 972 "tile latency set to $tile_early ps"
} else {
  set view $::env(TILE_ABSTRACT)/nfa_tile_slow.lib
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set clock_pin [string range $text $start [expr {$start + 2000}]]
  if {$start < 0
      || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $clock_pin -> tile_early]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $clock_pin -> tile_late]} {
    utl::error FLW 973 "no clock tree path on the clk pin of $view"
  }
  utl::info FLW 972 [format "tile flops from %.1f to %.1f ps behind its clk pin, from %s" $tile_early $tile_late $view]
}
set tile_middle [expr {($tile_early + $tile_late) / 2.0}]

# spine flops, of both clocks; only core_clk arrivals are counted
set spine_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match SDFH* [[[$pin instance] cell] name]]} {
    lappend spine_pins $pin
  }
}

# tile tree
# An H-tree from the middle of the spine: a root buffer, one buffer at the
# middle of each half, and a leaf buffer beside each tile's clk pin, so that
# every tile pin is the same wire length and three buffers from core_clk.
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
set pins {}
foreach pin $::cluster_tile_pins {
  set inst [$pin getInst]
  regexp {u_tile(\d)$} [$inst getName] -> index
  dict set pins $index $pin
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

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

set tree_master BUFx12f_ASAP7_75t_L
set columns {}
for {set index 0} {$index < 4} {incr index} {
  set box [[dict get $pins $index] getBBox]
  lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
}
set root_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set root [cluster_clock_buffer tile_clock_root $tree_master $root_x $spine_middle]
set port_net [[$block findBTerm core_clk] getNet]
set register_roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}
[$root findITerm A] connect $port_net

foreach {half first second} {west 0 1 east 2 3} {
  set x [expr {([lindex $columns $first] + [lindex $columns $second]) / 2}]
  set branch [cluster_clock_buffer tile_clock_$half $tree_master $x $spine_middle]
  [$branch findITerm A] connect [[$root findITerm Y] getNet]
  foreach index [list $first $second [expr {$first + 4}] [expr {$second + 4}]] {
    set pin [dict get $pins $index]
    if {$index < 4} {
      set y [expr {$spine_top - 3 * $row_height}]
    } else {
      set y [expr {$spine_bottom + 2 * $row_height}]
    }
    set leaf [cluster_clock_buffer tile_clock_leaf$index $tree_master [lindex $columns [expr {$index % 4}]] $y]
    [$leaf findITerm A] connect [[$branch findITerm Y] getNet]
    $pin connect [[$leaf findITerm Y] getNet]
  }
}

# balance
# Whichever side is early gets one more buffer in front of it, until the
# middle of the spine flops and the middle of the tiles' flops are within
# half a buffer of each other.
proc ::cluster_insert_before {iterms name x y} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set inst [cluster_clock_buffer $name BUFx4_ASAP7_75t_L $x $y]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [[$inst findITerm Y] getNet]
  }
  [$inst findITerm A] connect $net
  return [list [$inst findITerm A]]
}

proc ::cluster_balance {spine_pins tile_pins tile_middle} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $spine_pins {
    set arrival [cluster_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  lassign [cluster_span $arrivals] spine_first spine_last
  lassign [cluster_span [lmap pin $tile_pins {cluster_arrival [get_pins "[[$pin getInst] getName]/clk"]}]] pin_first pin_last
  set spine [expr {($spine_first + $spine_last) / 2}]
  set tile [expr {($pin_first + $pin_last) / 2 + $tile_middle}]
  utl::info FLW 974 [format "spine flops %.1f to %.1f ps, tile pins %.1f to %.1f ps, tile flops about %.1f ps" \
    $spine_first $spine_last $pin_first $pin_last $tile]
  return [expr {$spine - $tile}]
}

set tile_head [list [$root findITerm A]]
set spine_head $register_roots
set step_y [expr {$spine_middle - 4 * $row_height}]
set previous ""
for {set step 0} {$step < 48} {incr step} {
  set gap [cluster_balance $spine_pins $::cluster_tile_pins $tile_middle]
  if {abs($gap) < 4.0 || ($previous ne "" && $gap * $previous < 0)} {
    break
  }
  if {$gap > 0} {
    set tile_head [cluster_insert_before $tile_head tile_clock_delay$step $root_x $step_y]
  } else {
    set spine_head [cluster_insert_before $spine_head spine_clock_delay$step $root_x $step_y]
  }
  set previous $gap
}
utl::info FLW 975 [format "tile and spine flop middles %.1f ps apart after %d delay buffers" $gap $step]

detailed_placement
estimate_parasitics -placement
cluster_balance $spine_pins $::cluster_tile_pins $tile_middle

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)

# setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
