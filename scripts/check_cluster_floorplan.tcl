set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

read_db $::env(CLUSTER_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# limits
set channel_limit [expr {10 * $dbu}]
set spine_nominal [expr {round(14.04 * $dbu)}]
set spine_tolerance [expr {round(0.5 * $dbu)}]
set west_reach [expr {5 * $dbu}]
set clock_reach [expr {1 * $dbu}]
set edge_reach [expr {round(0.5 * $dbu)}]

# tiles
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nfa_tile"} {
    dict set tiles [$inst getName] $inst
  }
}
if {[dict size $tiles] != 8} {
  fail "expected 8 nfa_tile instances, found [dict size $tiles]"
}
for {set index 0} {$index < 8} {incr index} {
  if {![dict exists $tiles u_tile$index]} {
    fail "u_tile$index is missing"
    exit 1
  }
}

# orientation and rows
set spine_bottom [$die yMin]
set spine_top [$die yMax]
for {set index 0} {$index < 8} {incr index} {
  set inst [dict get $tiles u_tile$index]
  set box [$inst getBBox]
  set wanted [expr {$index < 4 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} {
    fail "u_tile$index is [$inst getOrient], not $wanted"
  }
  if {![string match {*FIRM} [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "u_tile$index is [$inst getPlacementStatus], not fixed"
  }
  if {$index < 4} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
foreach inst [dict values $tiles] {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] reaches outside the die"
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach {north south} {0 4 1 5 2 6 3 7} {
  set upper [[dict get $tiles u_tile$north] getBBox]
  set lower [[dict get $tiles u_tile$south] getBBox]
  if {[$upper xMin] != [$lower xMin]} {
    fail "u_tile$north and u_tile$south are not in one column"
  }
  if {[$upper yMin] <= [$lower yMax]} {
    fail "u_tile$north is not north of u_tile$south"
  }
}

# spine
set spine_height [expr {$spine_top - $spine_bottom}]
if {abs($spine_height - $spine_nominal) > $spine_tolerance} {
  fail "spine is [um $spine_height] um high, not [um $spine_nominal] within [um $spine_tolerance]"
}
puts "spine [um $spine_bottom] to [um $spine_top] um, [um $spine_height] um high"

# channels, no wider than the limit and free of cells and rows
set channels {}
foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
  set left [[dict get $tiles u_tile$west] getBBox]
  set right [[dict get $tiles u_tile$east] getBBox]
  set width [expr {[$right xMin] - [$left xMax]}]
  if {$width < 0 || $width > $channel_limit} {
    fail "channel between u_tile$west and u_tile$east is [um $width] um"
  }
  lappend channels [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  puts "channel u_tile$west to u_tile$east [um $width] um"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      fail "[$inst getName] lies in a channel"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    fail "row [$row getName] lies outside the spine"
  }
}

# tile pins face the spine
for {set index 0} {$index < 8} {incr index} {
  set inst [dict get $tiles u_tile$index]
  set box [$inst getBBox]
  set edge [expr {$index < 4 ? [$box yMin] : [$box yMax]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {abs([$pin yMin] - $edge) > $edge_reach && abs([$pin yMax] - $edge) > $edge_reach} {
      fail "u_tile$index/[[$iterm getMTerm] getName] is not on the spine edge"
    }
  }
}

# cluster ports
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set north_span [list [[[dict get $tiles u_tile1] getBBox] xMin] [[[dict get $tiles u_tile2] getBBox] xMax]]
set south_span [list [[[dict get $tiles u_tile5] getBBox] xMin] [[[dict get $tiles u_tile6] getBBox] xMax]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    fail "$name has [llength $bpins] pins"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {[string match {s[01]_axis_*} $name] || $name eq "core_clk"} {
    set side north
    set ok [expr {[$shape yMax] == [$die yMax] && $layer eq "M7" && $x >= [lindex $north_span 0] && $x <= [lindex $north_span 1]}]
    if {$name eq "core_clk" && abs($x - $middle) > $clock_reach} {
      set ok 0
    }
  } elseif {[string match {m_axis_*} $name]} {
    set side south
    set ok [expr {[$shape yMin] == [$die yMin] && $layer eq "M7" && $x >= [lindex $south_span 0] && $x <= [lindex $south_span 1]}]
  } else {
    set side west
    set ok [expr {[$shape xMin] == [$die xMin] && $layer eq "M6" && $y >= $spine_bottom - $west_reach && $y <= $spine_top + $west_reach}]
  }
  if {!$ok} {
    fail "$name is on $layer at ([um $x], [um $y]) um, not at its place on the $side edge"
  }
}

# routing layers
# signals route up to M7 and the supply grid up to M9
set config [open flow/nfa_cluster/config.mk]
set settings [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> top_layer] || $top_layer ne "M7"} {
  fail "the flow's MAX_ROUTING_LAYER is not M7"
}
set highest [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $highest} {
      fail "[$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer M9] getRoutingLevel]} {
        fail "[$net getName] has a strap on [[$box getTechLayer] getName]"
      }
    }
  }
}

# scan flops
# The reset synchronizers' set and reset flops have no scan twin and stay out
# of the chains. Every other register must be a scan flop.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {SDFH*} $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    if {![string match {DFFASRHQN*} $master] || ![regexp {^u_(core|apb)_reset\.u_(first|second|gate)$} [$inst getName]]} {
      fail "[$inst getName] ($master) is not a scan flop"
    }
  }
}
if {$scan_flops == 0} {
  fail "no scan flops found"
}
puts "scan flops $scan_flops"

# scan chains
# Chains 32 to 34 hold core_clk flops and chain 35 apb_clk flops, at most
# 2,600 each, and none ends on a synchronizer's first stage. Tile t chain c
# runs from scan_in[4t+c] to scan_out[4t+c].
set chain_limit 2600

# loads reached from a net through buffers and inverters: {pin iterm} or {port bterm}
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {[llength $nets] && $depth < 64} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend found [list pin $iterm]
        }
      }
    }
    set nets $next
  }
  return $found
}

# clock port behind a pin, through clock buffers and clock gates
proc scan_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

for {set index 0} {$index < 36} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set end "scan_out\[$index\]"
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  set status ""
  while {$status eq ""} {
    set links {}
    set ended 0
    foreach load [scan_loads $net] {
      lassign $load kind object
      if {$kind eq "port"} {
        set ended [expr {$ended || [$object getName] eq $end}]
      } elseif {[[$object getMTerm] getName] eq "SI" || [string match scan_in* [[$object getMTerm] getName]]} {
        lappend links $object
      }
    }
    if {[llength $links] == 0} {
      set status [expr {$ended ? "complete" : "it reaches neither a scan input nor $end"}]
    } elseif {[llength $links] > 1} {
      set status "it reaches [llength $links] scan inputs"
    } elseif {$length > $chain_limit} {
      set status "it runs past $chain_limit flops"
    } else {
      set link [lindex $links 0]
      set inst [$link getInst]
      if {[[$inst getMaster] isBlock]} {
        regexp {\[(\d+)\]} [[$link getMTerm] getName] -> tile_chain
        if {$index >= 32 || [$inst getName] ne "u_tile[expr {$index / 4}]" || $tile_chain != $index % 4} {
          set status "it enters [$inst getName]/[[$link getMTerm] getName]"
        } else {
          set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
          set last [$inst getName]
          if {$net eq "NULL"} {
            set status "[$inst getName]/scan_out\[$tile_chain\] is open"
          }
        }
      } else {
        incr length
        dict incr clocks [scan_clock [$inst findITerm CLK]]
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set status "[$inst getName]/QN is open"
        }
      }
    }
  }
  if {$status ne "complete"} {
    fail "scan chain $index is broken after $length flops, $status"
    continue
  }
  if {$index < 32} {
    if {$length != 0 || $last ne "u_tile[expr {$index / 4}]"} {
      fail "scan chain $index does not run through u_tile[expr {$index / 4}] chain [expr {$index % 4}] alone"
    }
    continue
  }
  set wanted [expr {$index < 35 ? "core_clk" : "apb_clk"}]
  if {[dict keys $clocks] ne [list $wanted]} {
    fail "scan chain $index holds flops of [join [dict keys $clocks] {, }], not $wanted alone"
  }
  if {$length > $chain_limit} {
    fail "scan chain $index holds $length flops, over $chain_limit"
  }
  if {[regexp {(_sync\.meta|_reset\.reset_meta)\$} $last]} {
    fail "scan chain $index ends on the synchronizer stage $last"
  }
  puts "scan chain $index holds $length $wanted flops, last $last"
}

if {$failures} {
  puts "cluster floorplan: $failures failures"
  exit 1
}
puts "cluster floorplan: all checks passed"
