set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M5]
set pitch 0.192
set strap_clearance 0.072

# supply pins at the cluster's via landings
# The cluster drops stacked vias onto the M5 straps only where its 1.6 um M8 straps
# cross them, so the supply pins are those areas and the tile's own drop analysis
# counts the straps between them. The M8 straps repeat every 10.8 um, one 1.6 um
# either side of the spine's middle, which lies 7.02 um beyond the south edge. The
# lower row of tiles is mirrored, which swaps the two rails, so each rail takes both
# bands and a placed tile is fed on half of its pins.
set landing_pitch 10.8
set landing_width 1.6
set spine_middle -7.02
set bands {}
foreach offset {-1.6 1.6} {
  set centre [expr {fmod($spine_middle + $offset, $landing_pitch)}]
  if {$centre < 0} {
    set centre [expr {$centre + $landing_pitch}]
  }
  for {set y $centre} {$y + $landing_width / 2 <= [$die yMax] / double($dbu)} {set y [expr {$y + $landing_pitch}]} {
    lappend bands [list [expr {round(($y - $landing_width / 2) * $dbu)}] [expr {round(($y + $landing_width / 2) * $dbu)}]]
  }
}
set bands [lsort -integer -index 0 $bands]

# the rails reach the west and east die edges and pdngen makes pins of their ends,
# which the cluster never connects, so every pin is dropped and rebuilt on the straps
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape getTechLayer] eq $layer && [$shape yMin] <= [$die yMin] && [$shape yMax] >= [$die yMax]} {
        lappend straps [list [$shape xMin] [$shape xMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach strap [lsort -unique $straps] {
    lassign $strap low high
    foreach band $bands {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $low [lindex $band 0] $high [lindex $band 1]
      $bpin setPlacementStatus FIRM
    }
  }
  utl::info FLW 922 "[$bterm getName]: [llength [$bterm getBPins]] pins on [llength [lsort -unique $straps]] M5 straps"
}

# free M5 tracks on the south edge, clear of the straps
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer && [$wire yMin] <= [$die yMin]} {
        lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
      }
    }
  }
}
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  set x [expr {$x / double($dbu)}]
  set clear 1
  foreach strap $straps {
    lassign $strap low high
    if {$x > $low - $strap_clearance && $x < $high + $strap_clearance} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend tracks $x
  }
}

# SRAM edges, halos included
set halo_x $::env(MACRO_ROWS_HALO_X)
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set low [expr {[$box xMin] / double($dbu) - $halo_x}]
  set high [expr {[$box xMax] / double($dbu) + $halo_x}]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {$low < 0} {
        set west_limit $high
      } else {
        set east_limit $low
      }
    }
    fakeram7_64x28 {
      set report_limit $low
    }
  }
}

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# places names eastward from x on free tracks at least one pitch apart, and returns the next x
proc place_group {names x limit} {
  upvar tracks tracks pitch pitch
  foreach name $names {
    set slot ""
    foreach track $tracks {
      if {$track >= $x - 0.001} {
        set slot $track
        break
      }
    }
    if {$slot eq "" || $slot > $limit + 0.001} {
      utl::error FLW 920 "pin $name does not fit below x = $limit um"
    }
    place_pin -pin_name $name -layer M5 -location [list $slot 0] -pin_size {0.024 0.288} \
      -force_to_die_boundary
    set x [expr {$slot + $pitch}]
  }
  return $x
}

# clock and reset
# clk takes the free track nearest the centre, reset the nearest one a pitch west of it
set centre [expr {[$die dx] / 2.0 / $dbu}]
set clock_x [lindex $tracks 0]
set reset_x [lindex $tracks 0]
foreach track $tracks {
  if {abs($track - $centre) < abs($clock_x - $centre)} {
    set clock_x $track
  }
}
foreach track $tracks {
  if {$track <= $clock_x - $pitch + 0.001} {
    set reset_x $track
  }
}
place_group rst_n $reset_x $reset_x
place_group clk $clock_x $clock_x
set x [place_group scan_en [expr {$clock_x + $pitch}] [expr {$clock_x + 1.0}]]

# reports
set names [concat rpt_credit rpt_valid [bits rpt_data 28]]
place_group $names [expr {$x + $pitch}] $report_limit

# stream, configuration and scan
# the stream pins start beside the west SRAM's address pins
set names [concat [bits sym_byte 8] sym_valid sym_first sym_stream sym_stall [bits sym_offset 20]]
lappend names cfg_req cfg_write {*}[bits cfg_addr 8] {*}[bits cfg_wdata 32] {*}[bits cfg_rdata 32] cfg_ack
lappend names {*}[bits scan_in 4] {*}[bits scan_out 4]
place_group $names $west_limit [expr {$reset_x - $pitch}]

# nothing may be left for the pin placer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 921 "pin [$bterm getName] has no place"
  }
}
