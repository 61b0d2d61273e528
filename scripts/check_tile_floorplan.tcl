# placed tile against the floorplan and scan targets

set failures 0
proc result {ok text} {
  upvar failures failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# flow settings
set config [read [open flow/nfa_tile/config.mk]]
foreach name {TILE_UTILIZATION MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS SCAN_CHAIN_LIMIT} {
  if {![regexp -line "^export $name\\s*=\\s*(\\S+)" $config -> setting($name)]} {
    result 0 "config.mk sets $name"
    exit 1
  }
}

read_db $::env(TILE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  upvar dbu dbu
  return [expr {$value / double($dbu)}]
}

set match_srams {}
set report_srams {}
set cells {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram_256x64 { lappend match_srams $inst }
    fakeram7_64x28 { lappend report_srams $inst }
    default { lappend cells $inst }
  }
}

# utilization
# cells, taps and SRAMs over the core, within 4 points of the target
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
result [expr {abs($utilization - $setting(TILE_UTILIZATION)) <= 4.0}] \
  [format "utilization %.1f%% against %s%%" $utilization $setting(TILE_UTILIZATION)]
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {$aspect > 0.95 && $aspect < 1.05}] \
  [format "tile %.3f x %.3f um, near square" [um [$die dx]] [um [$die dy]]]

# SRAM pins
# each SRAM stands less than one M4 pitch above the core's south edge, so that every
# pin lies on an M4 track, the only way in past the SRAM's obstruction
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
foreach inst [concat $match_srams $report_srams] {
  set off 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch} {
      incr off
    }
  }
  result [expr {$off == 0}] "[$inst getName] pins on M4 tracks ($off off)"
}

# match SRAMs
# one flush against each of the west and east edges, on the core's south edge, with the data
# pins on the side toward the array and the address pins in the half toward the south
result [expr {[llength $match_srams] == 2 && [llength $report_srams] == 1}] "two match SRAMs and one report SRAM"
set sides {}
foreach inst $match_srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set west [expr {[$box xMin] == [$die xMin]}]
  set east [expr {[$box xMax] == [$die xMax]}]
  result [expr {$west || $east}] "$name flush with the west or east edge"
  lappend sides [expr {$west ? "west" : ($east ? "east" : "neither")}]
  result [expr {[$box yMin] >= [$core yMin] && [$box yMin] - [$core yMin] < $m4_pitch}] "$name on the south edge of the core"
  set inner_edge [expr {$west ? [$box xMax] : [$box xMin]}]
  set facing 1
  set address_y 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] > $inner_edge || [$pin xMax] < $inner_edge} {
      set facing 0
    }
    if {[string match addr_in* [[$iterm getMTerm] getName]]} {
      set address_y [expr {max($address_y, [$pin yMax])}]
    }
  }
  result $facing "$name has its pins toward the state array ([$inst getOrient])"
  result [expr {$address_y - [$box yMin] < [$box getDY] / 2}] \
    [format "%s address pins within %.1f um of the south edge" $name [um [expr {$address_y - [$box yMin]}]]]
}

result [expr {[lsort $sides] eq {east west}}] "one match SRAM on each side ($sides)"

# report SRAM
# on the core's south edge, within 25 um of the report pins
set report_pins {}
foreach bterm [$block getBTerms] {
  if {[string match rpt_* [$bterm getName]]} {
    set pin [$bterm getBBox]
    lappend report_pins [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
}
foreach inst $report_srams {
  set box [$inst getBBox]
  result [expr {[$box yMin] >= [$core yMin] && [$box yMin] - [$core yMin] < $m4_pitch}] "[$inst getName] on the south edge of the core"
  set far 0
  foreach x $report_pins {
    set far [expr {max($far, abs($x - [$box xMin]))}]
  }
  result [expr {[llength $report_pins] && [um $far] <= 25.0}] \
    [format "report pins within %.1f um of the report SRAM's pin side" [um $far]]
}

# keep-outs
# every SRAM carries a halo, and no cell lies inside it
set halo_x [expr {round($setting(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($setting(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [concat $match_srams $report_srams] {
  set halo [$inst getHalo]
  result [expr {$halo ne "NULL" && [$halo xMin] >= $halo_x && [$halo yMin] >= $halo_y}] "[$inst getName] has a halo"
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set intruders 0
  foreach cell $cells {
    set c [$cell getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] "no cell within the halo of [$inst getName] ($intruders found)"
}

# pins
# every signal pin on M5 on the south edge, clk at its centre
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  set ok [expr {[llength $bpins] == 1}]
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] ne "M5" || [$shape yMin] != [$die yMin]} {
        set ok 0
      }
    }
  }
  if {!$ok} {
    lappend misplaced [$bterm getName]
  }
}
result [expr {[llength $misplaced] == 0}] "every signal pin on the south edge on M5 ([llength $misplaced] not: [lrange $misplaced 0 9])"
set clock [[$block findBTerm clk] getBBox]
set offset [um [expr {([$clock xMin] + [$clock xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
result [expr {abs($offset) <= 1.0}] [format "clk %.2f um from the centre of the edge" $offset]

# routing layers
# signals stop at M5 in the flow, in the database, and in the supply pins
set top_level [[$tech findLayer $setting(MAX_ROUTING_LAYER)] getRoutingLevel]
result [expr {$setting(MAX_ROUTING_LAYER) eq "M5"}] "flow routes signals up to $setting(MAX_ROUTING_LAYER)"
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
result [expr {$high == 0}] "no wire or pin above M5 ($high found)"
foreach name {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach shape [$bpin getBoxes] {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  result [expr {[dict keys $layers] eq "M5"}] "$name pins on M5 only ($layers)"
}

# supply pins
# the pins are the cluster's via landing areas, 1.6 um of strap each, never whole straps
foreach name {VDD VSS} {
  set tallest 0
  set count 0
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach shape [$bpin getBoxes] {
      set tallest [expr {max($tallest, [$shape getDY])}]
      incr count
    }
  }
  result [expr {$count > 0 && [um $tallest] <= 1.6}] \
    [format "%s pins are %d landing areas, the tallest %.2f um" $name $count [um $tallest]]
}

# scan
# every register a scan flop, every SE on scan_en, and each chain from scan_in to scan_out
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[loads $next]
      }
    } else {
      lappend found [list pin [[$iterm getMTerm] getName] $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $bterm]
    }
  }
  return $found
}

set flops {}
set others {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  } elseif {[string match DFF* [$master getName]] || [string match SDF* [$master getName]] || [string match DHL* [$master getName]] || [string match DLL* [$master getName]]} {
    lappend others $inst
  }
}
result [expr {[llength $others] == 0 && [llength $flops] > 0}] \
  "every flop a scan flop ([llength $flops] SDFH, [llength $others] others)"

set enabled {}
foreach load [loads [[$block findBTerm scan_en] getNet]] {
  lassign $load kind name object
  if {$kind eq "pin" && $name eq "SE"} {
    dict set enabled [$object getName] 1
  }
}
set unenabled 0
foreach inst $flops {
  if {![dict exists $enabled [$inst getName]]} {
    incr unenabled
  }
}
result [expr {$unenabled == 0}] "every scan flop's SE on scan_en ($unenabled not)"

set stitched {}
for {set chain 0} {$chain < $setting(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$length <= [llength $flops]} {
    set next {}
    foreach load [loads $net] {
      lassign $load kind name object
      if {$kind eq "pin" && $name eq "SI"} {
        lappend next $object
      } elseif {$kind eq "port" && $name eq "scan_out\[$chain\]"} {
        set ended 1
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    dict incr stitched [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  result [expr {$ended && $length > 0 && $length <= $setting(SCAN_CHAIN_LIMIT)}] \
    "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
}
set covered [expr {[dict size $stitched] == [llength $flops]}]
foreach count [dict values $stitched] {
  if {$count != 1} {
    set covered 0
  }
}
result $covered "every scan flop in exactly one chain"

# threshold voltage
set slvt 0
set counted 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  incr counted
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($counted, 1)}]
result [expr {$share <= 25.0}] [format "SLVT %.1f%% of %d cells, at most 25%%" $share $counted]

exit [expr {$failures > 0}]
