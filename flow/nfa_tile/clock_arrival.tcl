# late arrival of the rising clock edge at a pin, in ps, at one corner
proc ::tile_clock_arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

proc ::tile_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::tile_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
