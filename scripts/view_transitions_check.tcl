# Holds the transitions that an extracted cluster delivers at the tile's inputs
# (the view_transition lines of scripts/view_transitions.tcl, one log a corner)
# to the table that the tile's views were written with: every minimum at most
# TOLERANCE ps below the table's, every maximum at most TOLERANCE ps above it.
# Within that, the tile's views hold for this cluster (specification, Clocking,
# tile views).
#   tclsh scripts/view_transitions_check.tcl TABLE TOLERANCE SS.log TT.log FF.log
# One CHECK line a corner: the largest excess over the table's range in ps.
# A port of the table with no figure, a figure for a port outside the table or
# an unreadable line fails.

lassign $argv table tolerance
set logs [lrange $argv 2 end]
if {![file exists $table] || ![string is double -strict $tolerance] || [llength $logs] != 3} {
  puts "view_transitions_check: usage TABLE TOLERANCE SS.log TT.log FF.log"
  exit 1
}
source $table
set failed 0
set measured {}
foreach log $logs {
  if {![file exists $log]} {
    puts "view_transitions_check: no $log"
    exit 1
  }
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[string match {view_transition *} $line]} {
      if {[llength $line] != 7 || ![string is double -strict [lindex $line 6]]} {
        puts "view_transitions_check: cannot read '$line' in $log"
        exit 1
      }
      lassign $line - corner port a b c d
      dict set measured $corner $port [list $a $b $c $d]
    }
  }
  close $file
}
puts "view_transitions_check: $::nfa_tile_view_transitions_source, tolerance $tolerance ps"
foreach corner {SS TT FF} {
  set worst none
  set ok 1
  if {![dict exists $measured $corner]} {
    puts "view_transitions_check: no figures at $corner"
    puts "CHECK view_transitions_$corner none $tolerance FAIL"
    incr failed
    continue
  }
  set expected [dict get $::nfa_tile_view_transitions $corner]
  set got [dict get $measured $corner]
  foreach port [dict keys $got] {
    if {![dict exists $expected $port]} {
      puts "view_transitions_check: $port at $corner is not in the table"
      set ok 0
    }
  }
  dict for {port range} $expected {
    if {![dict exists $got $port]} {
      puts "view_transitions_check: no figure for $port at $corner"
      set ok 0
      continue
    }
    lassign $range min_rise min_fall max_rise max_fall
    lassign [dict get $got $port] got_min_rise got_min_fall got_max_rise got_max_fall
    foreach {name excess} [list \
        "minimum rise" [expr {$min_rise - $got_min_rise}] "minimum fall" [expr {$min_fall - $got_min_fall}] \
        "maximum rise" [expr {$got_max_rise - $max_rise}] "maximum fall" [expr {$got_max_fall - $max_fall}]] {
      if {$worst eq "none" || $excess > $worst} {
        set worst $excess
        set where "$port $name"
      }
      if {$excess > $tolerance} {
        puts [format "view_transitions_check: %s %s at %s lies %.1f ps outside the table" $port $name $corner $excess]
        set ok 0
      }
    }
  }
  if {$worst ne "none"} {
    puts [format "view_transitions_check: %s largest excess %.1f ps (%s)" $corner $worst $where]
    set worst [format %.1f $worst]
  }
  puts "CHECK view_transitions_$corner $worst $tolerance [expr {$ok ? "PASS" : "FAIL"}]"
  if {!$ok} {
    incr failed
  }
}
exit [expr {$failed > 0}]
