# Every signal port is buffered here, and each buffer is fixed in the spine
# row nearest its pin for global placement. The stream and report pins lie
# over the tiles, about 95 um from the nearest row, and buffers left free to
# follow them drag the placer into the tiles until it diverges (GPL-0305).
# The buffers are released again after global placement.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# spine rows, bottom to top, each with the cells already in it
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set occupied [dict create]
foreach row $rows {
  dict set occupied $row {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    if {[[$row getBBox] yMin] == [$box yMin]} {
      dict lappend occupied $row [list [$box xMin] [$box xMax]]
    }
  }
}

# first free site at or after x in a row, taken for a cell of the given width
proc take_site {row x width} {
  upvar occupied occupied site_width site_width
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + (max($x, $origin) - $origin + $site_width - 1) / $site_width * $site_width}]
  foreach span [lsort -integer -index 0 [dict get $occupied $row]] {
    lassign $span left right
    if {$x < $right && $x + $width > $left} {
      set x [expr {$origin + ($right - $origin + $site_width - 1) / $site_width * $site_width}]
    }
  }
  dict lappend occupied $row [list $x [expr {$x + $width}]]
  return $x
}

# port buffers by side, in pin order
set die [$block getDieArea]
set sides [dict create north {} south {} west {}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[sta::find_instance [$inst getName]] liberty_cell]
    if {$cell eq "NULL" || ![$cell is_buffer]} {
      continue
    }
    if {[$pin yMax] == [$die yMax]} {
      dict lappend sides north [list [$pin xMin] $inst]
    } elseif {[$pin yMin] == [$die yMin]} {
      dict lappend sides south [list [$pin xMin] $inst]
    } else {
      dict lappend sides west [list [$pin yMin] $inst]
    }
  }
}

# north and south buffers take the four rows nearest their edge, in turn, under their pins
set bands [dict create north [lrange [lreverse $rows] 0 3] south [lrange $rows 0 3]]
dict for {side band} $bands {
  set rank 0
  foreach entry [lsort -integer -index 0 [dict get $sides $side]] {
    lassign $entry pin_x inst
    set row [lindex $band [expr {$rank % 4}]]
    set width [[$inst getMaster] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation [take_site $row [expr {$pin_x - $width / 2}] $width] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr rank
  }
}

# west buffers spread over the spine rows in pin order, from the west end
set west [lsort -integer -index 0 [dict get $sides west]]
set rank 0
foreach entry $west {
  set inst [lindex $entry 1]
  set row [lindex $rows [expr {$rank * [llength $rows] / [llength $west]}]]
  set width [[$inst getMaster] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [take_site $row [[$row getBBox] xMin] $width] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr rank
}
