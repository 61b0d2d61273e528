set block [ord::get_db_block]
set dbu [$block getDefUnits]
set column_pitch $::cluster_column_pitch
set spine_bottom $::cluster_spine_bottom
set spine_top $::cluster_spine_top

# tiles
# u_tile0 to u_tile3 stand upright on the spine with their pins on their south
# edge, and u_tile4 to u_tile7 below it are mirrored so that their pins face north
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nfa_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  error "expected 8 nfa_tile instances, found [llength $tiles]"
}
foreach inst $tiles {
  regexp {u_tile(\d)$} [$inst getName] -> index
  set x [expr {double(($index % 4) * $column_pitch) / $dbu}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {double($spine_top) / $dbu}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# channels
# the gaps between tile columns carry only the top's M6 to M9 wiring, so no
# cell may be placed in them
set tile_width [[[lindex $tiles 0] getMaster] getWidth]
set die [$block getDieArea]
for {set column 0} {$column < 3} {incr column} {
  set left [expr {double($column * $column_pitch + $tile_width) / $dbu}]
  set right [expr {double(($column + 1) * $column_pitch) / $dbu}]
  create_blockage -region [list $left 0 $right [expr {double($spine_bottom) / $dbu}]]
  create_blockage -region [list $left [expr {double($spine_top) / $dbu}] $right [expr {double([$die yMax]) / $dbu}]]
}

# pins
# Streams and the clock enter over tiles 1 and 2, with core_clk at the middle
# of the north edge, and reports leave over tiles 5 and 6, all on M7. APB,
# resets, apb_clk and scan sit at the west end of the spine on M6. Every pin
# takes every other track, in bus order.
proc place_port_row {ports layer side start} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set width [expr {double([$layer_object getWidth]) / $dbu}]
  set grid [$block findTrackGrid $layer_object]
  if {$side eq "west"} {
    set tracks [lsort -integer [$grid getGridY]]
    set size [list 0.5 $width]
  } else {
    set tracks [lsort -integer [$grid getGridX]]
    set size [list $width 0.5]
  }
  set track [expr {[lsearch -bisect -integer $tracks [expr {round($start * $dbu) - 1}]] + 1}]
  foreach port $ports {
    set position [expr {double([lindex $tracks $track]) / $dbu}]
    switch $side {
      north {set location [list $position [expr {double([$die yMax]) / $dbu}]]}
      south {set location [list $position [expr {double([$die yMin]) / $dbu}]]}
      west {set location [list [expr {double([$die xMin]) / $dbu}] $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr track 2
  }
}

proc port_bits {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

set middle [expr {double([$die xMax]) / 2 / $dbu}]
set pin_step [expr {2 * 0.064}]
set clock_gap 1.0
set stream0 [concat s0_axis_tvalid s0_axis_tready s0_axis_tlast [port_bits s0_axis_tkeep*] [port_bits s0_axis_tdata*]]
set stream1 [concat s1_axis_tvalid s1_axis_tready s1_axis_tlast [port_bits s1_axis_tkeep*] [port_bits s1_axis_tdata*]]
place_port_row [list core_clk] M7 north [expr {$middle - $pin_step / 2}]
place_port_row $stream0 M7 north [expr {$middle - $clock_gap - [llength $stream0] * $pin_step}]
place_port_row $stream1 M7 north [expr {$middle + $clock_gap}]

set reports [concat m_axis_tvalid m_axis_tready [port_bits m_axis_tdata*]]
place_port_row $reports M7 south [expr {$middle - [llength $reports] * $pin_step / 2}]

set west [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite \
  [port_bits apb_paddr*] [port_bits apb_pwdata*] [port_bits apb_prdata*] apb_pready apb_pslverr \
  core_rst_n scan_en [port_bits scan_in*] [port_bits scan_out*]]
set spine_middle [expr {double($spine_bottom + $spine_top) / 2 / $dbu}]
place_port_row $west M6 west [expr {$spine_middle - [llength $west] * $pin_step / 2}]
