set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

read_db $::env(TILE_DB)
source $platform/liberty_suppressions.tcl

# slow corner
source flow/common/asap7_libs.tcl
foreach lib [asap7_libs SS] {
  read_liberty $lib
}

# constraints
utl::teeStringBegin
read_sdc constraints/nfa_tile.func.sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA-\d+\].*not found} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

source $platform/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
if {[regexp -nocase {unconstrained|unclocked|no clock|loop|multiple clocks} $messages]} {
  lappend failures "check_setup: [string trim $messages]"
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# setup at the slow corner
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 5 > $::env(TILE_REPORT)
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_design_area

# cell counts
set cells 0
set flops 0
set buffers 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match SDFH* $master]} {
    incr flops
  }
  if {[string match BUF* $master]} {
    incr buffers
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}
utl::info FLW 940 "cells $cells, flops $flops, buffers $buffers, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "place checks passed"
