# Reads the LEF and Liberty of one level (LEVEL) at one CORNER in a fresh
# session and holds them to the signed-off layout's pins (PINS) and to the
# port timing of the signed-off netlist and SPEF (REFERENCE).

set level $::env(LEVEL)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE)
set failures 0
source scripts/port_timing.tcl

proc report {name value limit ok} {
  if {!$ok} {
    incr ::failures
  }
  puts "CHECK $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]"
}

proc fail_all {reason} {
  puts "views_check: $reason"
  report views_${::level}_${::corner}_pins none 0 0
  report views_${::level}_${::corner}_arcs none 0 0
  report views_${::level}_${::corner}_ps none $::tolerance 0
  exit 1
}

proc read_table {file} {
  if {![file exists $file]} {
    fail_all "no $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return [lmap line $lines {split $line \t}]
}

foreach variable {VIEW_LEF VIEW_LIB} {
  if {![file exists $::env($variable)]} {
    fail_all "no view $::env($variable)"
  }
}

# views
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)
puts "views_check: $::env(VIEW_LEF) and $::env(VIEW_LIB) against $::env(PINS) and $::env(REFERENCE)"
set master [[ord::get_db] findMaster $level]
set cell [lindex [get_lib_cells -quiet */$level] 0]
if {$master eq "NULL" || $cell eq ""} {
  fail_all "the views hold no $level"
}

# pins against the layout
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [format %.4f [expr {double($value) / $::micron}]]
}
set layout {}
set directions {}
foreach row [read_table $::env(PINS)] {
  switch [lindex $row 0] {
    size {
      set size [lrange $row 2 3]
    }
    pin {
      dict set directions [lindex $row 1] [lindex $row 2]
      dict lappend layout [lindex $row 1] [lrange $row 3 end]
    }
  }
}
set lef {}
foreach term [$master getMTerms] {
  set shapes {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  dict set lef [$term getName] [list [$term getIoType] $shapes]
}
set liberty [lmap pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus]} continue
  get_name $pin
}]

set pin_faults {}
set given [list [um [$master getWidth]] [um [$master getHeight]]]
if {$given ne $size} {
  lappend pin_faults "size $given in the LEF, $size in the layout"
}
dict for {name shapes} $layout {
  if {![dict exists $lef $name]} {
    lappend pin_faults "$name missing from the LEF"
    continue
  }
  lassign [dict get $lef $name] direction drawn
  if {$direction ne [dict get $directions $name]} {
    lappend pin_faults "$name is $direction in the LEF, [dict get $directions $name] in the layout"
  }
  set moved {}
  foreach shape [lsort $shapes] {
    if {$shape ni $drawn} {
      lappend moved $shape
    }
  }
  set extra {}
  foreach shape [lsort $drawn] {
    if {$shape ni $shapes} {
      lappend extra $shape
    }
  }
  if {[llength $moved] || [llength $extra]} {
    lappend pin_faults "$name moved: layout [lindex $moved 0], LEF [lindex $extra 0] ([llength $moved] of [llength $shapes] shapes differ)"
  }
  if {$name ni $liberty} {
    lappend pin_faults "$name missing from the Liberty"
  }
}
foreach name [dict keys $lef] {
  if {![dict exists $layout $name]} {
    lappend pin_faults "$name in the LEF, not in the layout"
  }
}
foreach name $liberty {
  if {![dict exists $lef $name]} {
    lappend pin_faults "$name in the Liberty, not in the LEF"
  }
}
foreach fault $pin_faults {
  puts "views_check: pin $fault"
}

# the model alone under a wrapper
set buses {}
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus]} {
    continue
  }
  set name [get_name $pin]
  set base $name
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } elseif {![dict exists $buses $base]} {
    dict set buses $base {}
  }
  dict set directions $base [get_property $pin direction]
}
set declarations {}
set connections {}
dict for {name indices} $buses {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $::env(WORK)/view_top.v
set channel [open $wrapper w]
puts $channel "module view_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design view_top

# constraints as the reference read them, with the port delays at 0
set reference [read_table $::env(REFERENCE)]
set first ""
foreach row $reference {
  switch [lindex $row 0] {
    clock {
      lassign $row - name period source
      create_clock -name $name -period $period [get_ports $source]
      if {$first eq ""} {
        set first $name
      }
    }
    load {
      set_load [lindex $row 2] [get_ports [lindex $row 1]]
    }
  }
}
if {$first eq ""} {
  fail_all "$::env(REFERENCE) names no clock"
}
set_propagated_clock [all_clocks]
# The view's delay arcs take the constraints' cell derate, as at the level above,
# which the reference applies too; its checks carry their variation already.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
# an input with no clocked arrival, such as a reset under a maximum delay, is
# timed against the first clock
foreach row $reference {
  if {[lindex $row 0] eq "input"} {
    set add {}
    set clocks [lrange $row 2 end]
    foreach clock [expr {[llength $clocks] ? $clocks : $first}] {
      set_input_delay 0 -clock $clock {*}$add [get_ports [lindex $row 1]]
      set add -add_delay
    }
  }
}
set_output_delay 0 -clock $first [all_outputs]

# comparison
set model [port_timing_merge [concat [port_timing_inputs] [port_timing_outputs]]]
set flat {}
foreach row $reference {
  if {[lindex $row 0] eq "row"} {
    dict set flat [lrange $row 1 4] [lrange $row 5 6]
  }
}

# The model keeps one arc a pin pair, the latest, so the earliest
# clock-to-output and the fastest input to output are shown and not held to it.
set compared {setup hold late through_max}
set shown {early through_min}
set arc_faults {}
set classes {}
foreach id [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  lassign $id port class transition key
  set in_flat [dict exists $flat $id]
  set in_model [dict exists $model $id]
  if {$class in $shown} {
    if {!$in_flat} {
      continue
    }
    set late_id [list $port [dict get {early late through_min through_max} $class] $transition $key]
    if {![dict exists $model $late_id]} {
      continue
    }
    set model_value [lindex [dict get $model $late_id] 0]
  } elseif {!$in_model} {
    dict lappend arc_faults "$port $class $key" "no arc in the model for $transition, flat [lindex [dict get $flat $id] 0] ps at [lindex [dict get $flat $id] 1]"
    continue
  } elseif {!$in_flat} {
    dict lappend arc_faults "$port $class $key" "$transition in the model at [format %.1f [lindex [dict get $model $id] 0]] ps, no path in the layout"
    continue
  } else {
    set model_value [lindex [dict get $model $id] 0]
  }
  lassign [dict get $flat $id] flat_value flat_pin
  set difference [expr {$model_value - $flat_value}]
  dict lappend classes $class [list $difference $port $transition $key $model_value $flat_value $flat_pin]
}
dict for {arc faults} $arc_faults {
  puts "views_check: arc $arc: [join $faults {; }]"
}

# table
# the ten worst items of a class beyond the tolerance are listed, and the rest counted
set labels {setup setup hold hold late clock-to-output through_max input-to-output
  early "earliest output *" through_min "fastest through *"}
set beyond 0
set worst 0.0
set listed {}
puts [format "%-18s %6s %10s  %-26s %10s %10s  %s" class arcs difference port model flat "flat path end or start"]
foreach class [concat $compared $shown] {
  set label [dict get $labels $class]
  if {![dict exists $classes $class]} {
    puts [format "%-18s %6d" $label 0]
    continue
  }
  set items [dict get $classes $class]
  set ranked [lsort -real -decreasing -index 0 [lmap item $items {list [expr {abs([lindex $item 0])}] {*}$item}]]
  lassign [lindex $ranked 0] size difference port transition key model_value flat_value flat_pin
  puts [format "%-18s %6d %+10.1f  %-26s %10.1f %10.1f  %s" $label [llength $items] $difference "$port $transition" \
    $model_value $flat_value $flat_pin]
  if {$class ni $compared} {
    continue
  }
  set worst [expr {max($worst, $size)}]
  set count 0
  foreach item $ranked {
    if {[lindex $item 0] <= $tolerance} {
      break
    }
    incr beyond
    if {[incr count] <= 10} {
      lassign $item size difference port transition key model_value flat_value flat_pin
      lappend listed [format "views_check: %s %s %s to %s, model %.1f ps, flat %.1f ps, beyond %s ps" \
        $label $port $transition $key $model_value $flat_value $tolerance]
    }
  }
  if {$count > 10} {
    lappend listed "views_check: [expr {$count - 10}] more $label figures beyond $tolerance ps"
  }
}
puts "* shown and not held, because the model keeps the latest path of each arc"
foreach line $listed {
  puts $line
}

report views_${level}_${corner}_pins [llength $pin_faults] 0 [expr {[llength $pin_faults] == 0}]
report views_${level}_${corner}_arcs [dict size $arc_faults] 0 [expr {[dict size $arc_faults] == 0}]
report views_${level}_${corner}_ps [format %.1f $worst] $tolerance [expr {$beyond == 0}]
exit [expr {$failures > 0}]
