# sym_byte runs from the spine's byte register straight to the address pins of both
# match SRAMs, with 200 ps outside and a minimum of 0 ps, into a 55 ps hold. The
# hold buffers that the resizer picks (RVT BUFx2) cost about twice their fast delay
# at the slow corner, which this path has no room for. So each bit gets a trunk
# buffer at its pin and a branch buffer at each SRAM, and the hold is then met with
# SLVT BUFx2, whose slow delay is the least for its fast delay, as far as the slow
# setup allows. The cells and nets are kept from later repair.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]

proc ::symbol_cone {net} {
  set buffers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      lassign [symbol_cone [[$inst findITerm Y] getNet]] more ends
      lappend buffers {*}$more
      lappend loads {*}$ends
    } else {
      lappend loads $iterm
    }
  }
  return [list $buffers $loads]
}

proc ::symbol_buffer {block master name net x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm Y] connect $output
  return $inst
}

proc ::symbol_slack {iterm side} {
  return [get_property [get_pins [tile_pin_name $iterm]] slack_$side]
}

set created {}
for {set bit 0} {$bit < 8} {incr bit} {
  set port [$block findBTerm "sym_byte\[$bit\]"]
  set net [$port getNet]
  lassign [symbol_cone $net] buffers loads
  foreach load $loads {
    if {![[[$load getInst] getMaster] isBlock]} {
      utl::error FLW 970 "sym_byte\[$bit\] reaches [tile_pin_name $load], which is no SRAM pin"
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }

  # trunk at the pin, a branch at each SRAM just outside its halo
  set pin [$port getBBox]
  set trunk [symbol_buffer $block BUFx4_ASAP7_75t_SL "symbol_trunk$bit" $net [$pin xMin] [expr {[$pin yMax] + $dbu}]]
  lappend created $trunk
  set index 0
  foreach load $loads {
    set sram [[$load getInst] getBBox]
    set place [$load getBBox]
    set halo [expr {[[[$load getInst] getHalo] xMin] + $dbu / 2}]
    set x [expr {[$place xMin] - [$sram xMin] < [$sram xMax] - [$place xMax] ? [$sram xMin] - $halo : [$sram xMax] + $halo}]
    set y [$place yMin]
    $load disconnect
    set branch [symbol_buffer $block BUFx4_ASAP7_75t_SL "symbol_branch${bit}_$index" [[$trunk findITerm Y] getNet] $x $y]
    $load connect [[$branch findITerm Y] getNet]
    lappend created $branch
    dict set places $load [list $x $y $index [expr {$x < [$sram xMin] ? -5 * $dbu : 5 * $dbu}]]
    incr index
  }
}
estimate_parasitics -placement

# SLVT delay cells ahead of each address pin
# A cell adds about 10 ps of hold at the fast corner and takes about 18 ps of setup
# at the slow corner, while wire takes about as long at both corners. So the cells
# stand 5 um apart, heading away from the SRAM, and their wire is part of the
# delay. Each round adds one more where hold still misses, and takes it back, for
# good, where the worse of the two slacks got worse.
set delays {}
set settled {}
set worst {}
foreach {load place} $places {
  dict set delays $load {}
}
for {set round 0} {$round < 20} {incr round} {
  set wants {}
  foreach {load place} $places {
    set hold [symbol_slack $load min]
    set setup [symbol_slack $load max]
    set count [llength [dict get $delays $load]]
    if {$count && min($hold, $setup) < [dict get $worst $load]} {
      dict set wants $load [expr {$count - 1}]
      dict set settled $load 1
    } elseif {$hold < $hold_margin && ![dict exists $settled $load] && $round < 19} {
      dict set wants $load [expr {$count + 1}]
    }
    dict set worst $load [expr {min($hold, $setup)}]
  }
  if {![dict size $wants]} {
    break
  }

  # cells are taken back while the parasitics still match the netlist, because
  # remove_buffers refuses to work on nets added since the last estimate
  dict for {load wanted} $wants {
    set cells [dict get $delays $load]
    while {[llength $cells] > $wanted} {
      remove_buffers [[lindex $cells end] getName]
      set cells [lrange $cells 0 end-1]
    }
    dict set delays $load $cells
  }
  dict for {load wanted} $wants {
    lassign [dict get $places $load] x y index step
    set bit [regexp -inline {\d+} [[$load getMTerm] getName]]
    set cells [dict get $delays $load]
    while {[llength $cells] < $wanted} {
      set place_x [expr {$x + $step * ([llength $cells] + 1)}]
      lappend cells [symbol_buffer $block BUFx2_ASAP7_75t_SL "symbol_delay${bit}_${index}_[llength $cells]" \
        [$load getNet] $place_x $y]
      $load disconnect
      $load connect [[[lindex $cells end] findITerm Y] getNet]
    }
    dict set delays $load $cells
  }
  estimate_parasitics -placement
}
foreach {load cells} $delays {
  lappend created {*}$cells
  utl::info FLW 971 [format "%s: %d delay cells, hold %.1f ps, setup %.1f ps" [tile_pin_name $load] \
    [llength $cells] [symbol_slack $load min] [symbol_slack $load max]]
}

# supplies are joined before the cells are held, since global_connect leaves held cells alone
global_connect
foreach inst $created {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
for {set bit 0} {$bit < 8} {incr bit} {
  [[$block findBTerm "sym_byte\[$bit\]"] getNet] setDoNotTouch 1
}
