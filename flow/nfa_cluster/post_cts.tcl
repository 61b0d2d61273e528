set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $::env(CLUSTER_ROOT)/flow/nfa_cluster/clock_balance.tcl
source $::env(CLUSTER_ROOT)/flow/nfa_cluster/timing_report.tcl
set tile_middle [cluster_tile_middle]

# tile tree
# An H-tree from the middle of the spine: a root buffer, a repeater halfway
# to the middle of each half, one buffer at that middle, and a leaf buffer
# beside each tile's clk pin, so that every tile pin is the same wire length
# and four buffers from core_clk, and no net of the tree is over 60 um long.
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

set tree_master BUFx12f_ASAP7_75t_L
set columns {}
for {set index 0} {$index < 4} {incr index} {
  set box [[dict get $pins $index] getBBox]
  lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
}
set root_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set root [cluster_clock_buffer tile_clock_root $tree_master $root_x $spine_middle]
[$root findITerm A] connect [[$block findBTerm core_clk] getNet]

foreach {half first second} {west 0 1 east 2 3} {
  set x [expr {([lindex $columns $first] + [lindex $columns $second]) / 2}]
  set repeater [cluster_clock_buffer tile_clock_${half}_repeater $tree_master [expr {($root_x + $x) / 2}] $spine_middle]
  [$repeater findITerm A] connect [[$root findITerm Y] getNet]
  set branch [cluster_clock_buffer tile_clock_$half $tree_master $x $spine_middle]
  [$branch findITerm A] connect [[$repeater findITerm Y] getNet]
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

# balance, then legalize the new buffers
cluster_balance -placement $tile_middle tree
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)

# setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

cluster_timing_report $::env(REPORTS_DIR)/4_cluster_timing.rpt
