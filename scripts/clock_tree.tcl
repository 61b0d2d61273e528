# Flat insertion and skew of core_clk at SS in functional mode, from the
# cluster's core_clk port to every flop and SRAM clock pin of the top and the
# eight tiles. A sink's latency is its late arrival of the rising edge, with
# the constraints' derates.

set insertion_limit 600.0
set domain_limit 100.0
set tile_limit 80.0
set failures 0

proc report {name value limit ok} {
  if {!$ok} {
    incr ::failures
  }
  puts "CHECK $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]"
}

proc fail_all {reason} {
  puts "clock_tree: $reason"
  report clock_insertion_ps none $::insertion_limit 0
  report clock_skew_ps none $::domain_limit 0
  exit 1
}

source scripts/flat_design.tcl
if {[catch {load_flat SS func} missing]} {
  fail_all $missing
}
puts "clock_tree: $::env(TILE_NETLIST) in $::env(CLUSTER_NETLIST)"
foreach item $missing {
  puts "clock_tree: no $item, so its wires are not counted"
}

# sink latencies
sta::worst_slack_cmd max
proc latency {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

set sinks [all_registers -clock core_clk -clock_pins]
set srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set groups {}
set unreached 0
foreach pin [concat $sinks $srams] {
  set name [get_full_name $pin]
  if {[dict exists $groups seen $name]} {
    continue
  }
  dict set groups seen $name 1
  set time [latency $pin]
  if {$time eq ""} {
    incr unreached
    continue
  }
  set group [expr {[regexp {^(u_tile\d+)/} $name -> tile] ? $tile : "top"}]
  dict lappend groups $group $time
  dict lappend groups all $time
}
if {![dict exists $groups all]} {
  fail_all "core_clk reaches no flop or SRAM clock pin"
}
if {$unreached} {
  puts "clock_tree: $unreached sinks get no propagated core_clk edge"
}

# figures
set all [dict get $groups all]
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
puts [format "clock_tree: %d sinks from %.1f to %.1f ps" [llength $all] $earliest $latest]
foreach group [lsort [dict keys $groups]] {
  if {$group in {seen all}} {
    continue
  }
  set times [dict get $groups $group]
  # the clk pin of a tile is hierarchical, so the loads just inside it stand for it
  set port ""
  if {$group ne "top"} {
    set inside {}
    set pins [[get_nets $group/clk] connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_leaf] && [string match $group/* [get_full_name $pin]] && [set time [latency $pin]] ne ""} {
        lappend inside $time
      }
    }
    $pins finish
    if {[llength $inside]} {
      set port [format ", first loads inside its clk pin at %.1f ps" [tcl::mathfunc::min {*}$inside]]
    }
  }
  puts [format "clock_tree: %s %d sinks from %.1f to %.1f ps%s" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $port]
}

set complete [expr {[llength $missing] == 0 && $unreached == 0}]
report clock_insertion_ps [format %.1f $latest] $insertion_limit [expr {$complete && $latest <= $insertion_limit}]
set skew [expr {$latest - $earliest}]
report clock_skew_ps [format %.1f $skew] $domain_limit [expr {$complete && $skew <= $domain_limit}]
for {set tile 0} {$tile < 8} {incr tile} {
  if {![dict exists $groups u_tile$tile]} {
    report clock_skew_u_tile${tile}_ps none $tile_limit 0
    continue
  }
  set times [dict get $groups u_tile$tile]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  report clock_skew_u_tile${tile}_ps [format %.1f $skew] $tile_limit [expr {$complete && $skew <= $tile_limit}]
}

exit [expr {$failures > 0}]
