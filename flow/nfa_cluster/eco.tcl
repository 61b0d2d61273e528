set platform $::env(PLATFORM_DIR)
set source $::env(CLUSTER_ECO_SOURCE)
source $::env(CLUSTER_ROOT)/flow/common/asap7_libs.tcl
source $::env(CLUSTER_ROOT)/flow/nfa_cluster/timing_report.tcl
source $::env(CLUSTER_ROOT)/flow/nfa_cluster/clock_balance.tcl

# libraries
# The typical corner is loaded as well, because sign-off holds the clock pins'
# slew at typical and times hold there too.
source $platform/liberty_suppressions.tcl
define_corners slow typical fast
foreach {corner kit} {slow SS typical TT fast FF} {
  foreach lib [asap7_libs $kit] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(TILE_ABSTRACT)/nfa_tile_$corner.lib
}

read_db $source/6_final.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The platform bars the HB delay cells along with every other *xp* cell. Hold
# repair may use them, as one replaces two or three buffers on a short path.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# parasitics
# The technology LEF gives the cuts no resistance, so they take the platform's
# values before any extraction.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc eco_extract {path} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $path
  foreach corner {slow typical fast} {
    read_spef -corner $corner $path
  }
}

# A sign-off run's SPEF (CLUSTER_ECO_SPEF, a folder with SS, TT and FF) can
# stand in for extraction, so that repair starts from the figures that failed.
if {$::env(CLUSTER_ECO_SPEF) ne ""} {
  foreach {corner kit} {slow SS typical TT fast FF} {
    read_spef -corner $corner $::env(CLUSTER_ECO_SPEF)/$kit.spef
  }
} else {
  set spef $::env(RESULTS_DIR)/6_eco_source.spef
  set ::env(ECO_EXTRACT_DB) $source/6_final.odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit $::env(CLUSTER_ROOT)/flow/nfa_cluster/eco_extract.tcl \
    >$::env(RESULTS_DIR)/6_eco_source_spef.log 2>@1
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}

# Nets that repair adds or changes are estimated from placement, and every other
# net keeps its SPEF. Without a source the resizer timed new nets with no wire
# (EST-0027), and its buffers left routed slews of up to 888 ps in
# nfa_cluster_eco_1. estimate_parasitics would replace the SPEF, and a SPEF read
# over an estimate stops repair with EST-0104.
est::set_parasitics_src placement

# The constraints are read again once the parasitics are in, so that the port
# budgets count from this layout's mean clock arrival. The source's written
# SDC keeps the reference pins of global routing, up to 10 ps off.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

# reports
# sign-off's limit on clock pin slew at typical is 60 ps
set clock_slew_limit 57.0

proc eco_slow_clock_pins {limit} {
  set scene [sta::find_scene typical]
  set found {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [tcl::mathfunc::max [$vertex slew_scenes_string rise $scene max 0 3] \
                [$vertex slew_scenes_string fall $scene max 0 3]]
    if {$slew > $limit} {
      lappend found [list $pin $slew]
    }
  }
  return $found
}

proc eco_report {path limit} {
  cluster_timing_report $path
  set channel [open $path a]
  set scene [sta::find_scene typical]
  puts $channel [format "typical setup wns %s, hold wns %s ps" \
    [sta::format_time [sta::worst_slack_scene $scene max] 1] \
    [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  foreach entry [eco_slow_clock_pins $limit] {
    lassign $entry pin slew
    puts $channel [format "clock pin %s slew %.1f ps at typical" [get_full_name $pin] $slew]
  }
  close $channel
  report_check_types -max_slew -max_capacitance -violators >> $path
}

eco_report $::env(REPORTS_DIR)/6_eco_before.rpt $clock_slew_limit

# room for the changes
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# instances and connections before the changes
set placed {}
set connections {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [eco_net_pins $net]
  }
}

# clock skew
# On the extracted layout, registers heads and clock gates of the core domain
# that start more than 85 ps before its latest sink are lifted, before hold is
# repaired (cluster_lift_spine in clock_balance.tcl).
cluster_lift_spine -spef 85.0
set_propagated_clock [all_clocks]

# clock drivers
# A clock pin over the limit gets the next larger tree buffer on its driver.
set tree_buffers $::env(CTS_BUF_LIST)
set resized {}
foreach entry [eco_slow_clock_pins $clock_slew_limit] {
  set pin [lindex $entry 0]
  set inst ""
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq ""} {
    puts "clock pin [get_full_name $pin]: driven from a port"
    continue
  }
  set name [$inst getName]
  if {$name in $resized} {
    continue
  }
  set index [lsearch -exact $tree_buffers [[$inst getMaster] getName]]
  if {$index < 0 || $index == [llength $tree_buffers] - 1} {
    puts "clock pin [get_full_name $pin]: driver $name ([[$inst getMaster] getName]) has no larger tree buffer"
    continue
  }
  replace_cell $name [lindex $tree_buffers [expr {$index + 1}]]
  lappend resized $name
}
puts "clock drivers resized: $resized"

# Loads at the end of long wires on the extracted parasitics, which the
# estimates above do not see (eco_wire_slew.tcl, in a session of its own): each
# such net gets a buffer halfway between its driver and the centroid of its far
# loads, which drives them. The limit keeps the 10% slew margin of repair_design.
# They go in before repair_design, whose buffers would otherwise take some of
# the listed loads off the nets that the list was made on (the first round of
# the release build stopped so on net1983), and repair_design then sees them.
set ::env(ECO_SLEW_DB) $source/6_final.odb
set ::env(ECO_SLEW_SPEF) [expr {$::env(CLUSTER_ECO_SPEF) ne "" ? "$::env(CLUSTER_ECO_SPEF)/SS.spef" : $spef}]
set ::env(ECO_SLEW_OUT) $::env(RESULTS_DIR)/6_eco_wire_slew.txt
set ::env(ECO_SLEW_LIMIT) 288
exec openroad -no_init -no_splash -exit $::env(CLUSTER_ROOT)/flow/nfa_cluster/eco_wire_slew.tcl \
  >$::env(RESULTS_DIR)/6_eco_wire_slew.log 2>@1
puts [exec grep {^eco_wire_slew} $::env(RESULTS_DIR)/6_eco_wire_slew.log]
set channel [open $::env(ECO_SLEW_OUT)]
set wire_buffers 0
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} {
    continue
  }
  if {[lindex $line 0] eq "DRIVE"} {
    # a strong buffer beside the weak driver takes all its loads
    lassign $line - net_name dx dy
    set sta_net [sta::find_net [string map {\\ {}} $net_name]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "eco_wire_slew: the timer has no net $net_name"
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -net $sta_net -location [list $dx $dy] \
      -buffer_name eco_drive_buffer_$wire_buffers -net_name eco_drive_net_$wire_buffers
    puts [format "eco_wire_slew: BUFx8 beside the driver of %s at %.1f %.1f um" $net_name $dx $dy]
    incr wire_buffers
    continue
  }
  lassign $line net_name dx dy
  set loads [lrange $line 3 end]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_wire_slew: no net $net_name in the round's database"
  }
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    set sx [expr {$sx + [lindex $load 1]}]
    set sy [expr {$sy + [lindex $load 2]}]
  }
  set x [expr {($dx + $sx / [llength $loads]) / 2.0}]
  set y [expr {($dy + $sy / [llength $loads]) / 2.0}]
  # the database escapes brackets in names and the timer does not
  set names [lmap load $loads {string map {\\ {}} [lindex $load 0]}]
  set sta_net [sta::find_net [string map {\\ {}} $net_name]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "eco_wire_slew: the timer has no net $net_name"
  }
  set pins {}
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_full_name $pin] in $names} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [llength $loads]} {
    error "eco_wire_slew: [llength $pins] of the pins $names found on $net_name"
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $sta_net -load_pins $pins -location [list $x $y] \
    -buffer_name eco_wire_buffer_$wire_buffers -net_name eco_wire_net_$wire_buffers
  puts [format "eco_wire_slew: buffer at %.1f %.1f um on %s for %d loads" $x $y $net_name [llength $loads]]
  incr wire_buffers
}
close $channel
puts "eco_wire_slew: $wire_buffers buffers inserted"

# slew, capacitance, setup and hold
# Margins are small, because only new nets rest on estimates. Slew keeps 10%,
# as 4 of the nets repaired at 5% in nfa_cluster_eco_1 came out up to 6 ps over
# once routed, and hold keeps 8 ps, as the fast corner lost 4.5 ps of 5 there.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 8 -verbose

# Hold buffers load the nets that they split, and in nfa_cluster_signoff_1 those
# on reset inputs slowed a gate that also drove 15 outputs, which missed setup
# by 17.3 ps and took a second round. Setup is repaired once more here, by
# sizing and Vt only, so that one round leaves both met.
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose


# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net whose pins changed or moved are destroyed, so that
# the detailed router routes them again from the new guides.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]
      || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set changed $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [eco_net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

# A new or moved cell can leave a neighbour's pin without an access point while
# that pin's old wire still lands on it: in the first round of nfa_cluster_route_6
# the router stopped with DRT-1231 at u_apb.request_wdata[13]'s SI. The signal
# nets of every cell that stands in a row of a changed cell and within 2 um of
# it are routed again as well (clock nets keep their wires).
proc eco_destroy_net {net} {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}
set reach [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set boxes {}
dict for {name -} $changed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach near $boxes {
    lassign $near x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          incr neighbours [eco_destroy_net $net]
        }
      }
      break
    }
  }
}
puts "instances new, resized or moved: [dict size $changed]; nets rerouted: $rerouted, and $neighbours of their neighbours"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# route
# Should the router still find a pin without an access point (DRT-1231), the
# net on that pin loses its wires and the route runs again, at most three times.
set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
set log $::env(LOG_DIR)/6_eco.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
                 -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  set pins {}
  if {[string match *DRT-1231* $message] && $attempt < 4 && [file exists $log]} {
    set channel [open $log]
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set pins [lsort -unique [lmap {match pin} $found {set pin}]]
  }
  set nets 0
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      incr nets [eco_destroy_net [$iterm getNet]]
    }
  }
  if {$nets == 0} {
    error "detailed route stopped: $message"
  }
  puts "detailed route attempt $attempt stopped on pins without access points ([join $pins {, }]); $nets nets routed again"
}
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/6_eco-failed.odb
  error "detailed route left $violations violations, see $drc_report"
}
if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/6_eco-failed.odb
  error "unrouted nets after the ECO route"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written ahead of the extraction, which drops the router's
# patches. Written after it in nfa_cluster_eco_1, it failed sign-off's routing
# check with 7,234 minimum area markers on M2 alone.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

eco_extract $::env(RESULTS_DIR)/6_eco.spef
eco_report $::env(REPORTS_DIR)/6_eco_after.rpt $clock_slew_limit
