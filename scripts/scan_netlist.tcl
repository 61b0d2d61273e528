# the scan shift simulation's view of SCAN_DB, written to SCAN_OUT with flop
# models in SCAN_CELLS; a cluster also needs its tile's chains in SCAN_TILE_CHAINS

set out $::env(SCAN_OUT)
set cell_out $::env(SCAN_CELLS)
file mkdir $out $cell_out

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set design [$block getName]
puts "scan_netlist: $design from $::env(SCAN_DB)"

set tile_chains {}
if {[info exists ::env(SCAN_TILE_CHAINS)]} {
  set file [open $::env(SCAN_TILE_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 4} {
      lassign $line chain status length inversions
      dict set tile_chains $chain [list $status $length $inversions]
    }
  }
  close $file
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_\w+$} [$master getName]]
}

# Follows a net through buffers and inverters to the scan inputs, hardened
# block pins and output ports that it reaches. Each result is
# {kind object inversions}: si (flop), block (iterm) or port (bterm).
proc reach {net inversions depth} {
  set found {}
  if {$depth > 64} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend found [list block $iterm $inversions]
    } elseif {[is_flop $master]} {
      if {$pin eq "SI"} {
        lappend found [list si $inst $inversions]
      }
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found {*}[reach [$term getNet] [expr {$inversions + ($kind eq "INV")}] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

# chains
# each chain runs from scan_in[c] to scan_out[c], and every link is one flop,
# whose QN inverts, or one tile chain
set flop_count 0
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]]} {
    incr flop_count
  }
}

set chains {}
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set inversions 0
  set status broken
  set reason ""
  for {set step 0} {$step <= $flop_count + 64} {incr step} {
    if {$net eq "NULL"} {
      set reason "an open scan net after $length flops"
      break
    }
    set next {}
    set ended {}
    foreach target [reach $net 0 0] {
      lassign $target kind object through
      if {$kind eq "port"} {
        if {[$object getName] eq "scan_out\[$index\]"} {
          set ended $through
        }
      } elseif {$kind eq "si" || ($kind eq "block" && [string match scan_in* [[$object getMTerm] getName]])} {
        lappend next $target
      }
    }
    if {[llength $next] == 0 && $ended ne ""} {
      incr inversions $ended
      set status complete
      break
    }
    if {[llength $next] == 0} {
      set reason "it reaches neither a scan input nor scan_out\[$index\] after $length flops"
      break
    }
    if {[llength $next] > 1} {
      set reason "it reaches [llength $next] scan inputs after $length flops"
      break
    }
    lassign [lindex $next 0] kind object through
    incr inversions $through
    if {$kind eq "si"} {
      incr length
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      set inst [$object getInst]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> tile_chain
      if {![dict exists $tile_chains $tile_chain]} {
        set reason "no chain table for [$inst getName] scan_in\[$tile_chain\]"
        break
      }
      lassign [dict get $tile_chains $tile_chain] tile_status tile_length tile_inversions
      if {$tile_status ne "complete"} {
        set reason "[$inst getName] chain $tile_chain is broken"
        break
      }
      incr length $tile_length
      incr inversions $tile_inversions
      set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
    }
  }
  if {$status eq "complete"} {
    puts "scan_netlist: chain $index holds $length flops and inverts [expr {$inversions % 2}]"
  } else {
    puts "scan_netlist: chain $index is broken, $reason"
    set length 0
  }
  lappend chains [list $index $status $length $inversions]
  incr index
}
if {$index == 0} {
  puts "scan_netlist: $design has no scan_in ports"
}

set file [open $out/chains.txt w]
foreach chain $chains {
  puts $file $chain
}
close $file

# flop models
# The kit's flops update QN with zero delay, as its clock buffers do, so in a
# zero-delay simulation a flop could take its neighbour's new value. Each flop
# master is therefore wrapped with a 10 ps output delay around the kit's RVT
# model of the same function.
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_flop $master]} {
    dict set masters [$master getName] $master
  }
}
dict for {name master} $masters {
  regexp {^(\w+)_ASAP7_75t_\w+$} $name -> base
  set ports {}
  set declarations {}
  set connections {}
  set delays {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    lappend ports $pin
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend declarations "  output $pin;" "  wire ${pin}_cell;"
      lappend connections ".$pin\(${pin}_cell)"
      lappend delays "  assign #0.01 $pin = ${pin}_cell;"
    } else {
      lappend declarations "  input $pin;"
      lappend connections ".$pin\($pin)"
    }
  }
  set file [open $cell_out/${base}_shift.v w]
  puts $file "`timescale 1ns/1ps"
  puts $file "module ${base}_shift ([join $ports {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  ${base}_ASAP7_75t_R u_cell ([join $connections {, }]);"
  puts $file [join $delays "\n"]
  puts $file "endmodule"
  close $file
}

# netlist
# Kit models exist in RVT only, and every threshold has the same function, so
# other cells take the RVT model. Cells without signal pins are dropped.
write_verilog $out/netlist_raw.v
set input [open $out/netlist_raw.v]
set output [open $out/$design.v w]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*\S+\s+\S+\s+\(\);$} $line]} {
    continue
  }
  if {[regexp {^(\s*)(\w+)_ASAP7_75t_(L|R|SL)(\s.*)$} $line -> indent base vt rest]} {
    if {[dict exists $masters ${base}_ASAP7_75t_$vt]} {
      set line "$indent${base}_shift$rest"
    } else {
      set line "$indent${base}_ASAP7_75t_R$rest"
    }
  }
  puts $output $line
}
close $input
close $output
file delete $out/netlist_raw.v
