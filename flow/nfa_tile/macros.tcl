set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set south [expr {[[$block getCoreArea] yMin] / double($dbu)}]

set match_srams {}
set report_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend match_srams [$inst getName] }
    fakeram7_64x28 { lappend report_srams [$inst getName] }
  }
}
if {[llength $match_srams] != 2 || [llength $report_srams] != 1} {
  utl::error FLW 910 "expected two match SRAMs and one report SRAM, found $match_srams $report_srams"
}
lassign [lsort -dictionary $match_srams] west_sram east_sram
set report_sram [lindex $report_srams 0]

# SRAM pins on M4 tracks
# The kit's SRAM obstruction covers its M4 pins, so the router reaches a pin only
# along an M4 track that runs through it. Each SRAM is placed and then raised by less
# than one M4 pitch, until its pins lie on tracks.
proc place_on_tracks {block name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set raise [expr {($origin - $centre) % $step}]
      break
    }
  }
  lassign [$inst getLocation] left bottom
  $inst setPlacementStatus PLACED
  $inst setLocation $left [expr {$bottom + $raise}]
  $inst setPlacementStatus LOCKED
}

# match SRAMs
# bank 0 (states 0 to 63) stands on the west edge and bank 1 on the east edge, both on
# the core's south edge. the kit draws the pins on the west side with the address near the top,
# so R180 and MX turn the data pins toward the state array and the address toward the spine.
set match_width [expr {[[[$block findInst $west_sram] getMaster] getWidth] / double($dbu)}]
place_on_tracks $block $west_sram 0 $south R180
place_on_tracks $block $east_sram [expr {$die_width - $match_width}] $south MX

# report SRAM
# on the core's south edge with its halo against the east SRAM's, pins facing west toward the
# encoder and the report pins, which sit between it and the clock pin
set report_width [expr {[[[$block findInst $report_sram] getMaster] getWidth] / double($dbu)}]
set report_x [expr {$die_width - $match_width - 2 * $::env(MACRO_ROWS_HALO_X) - $report_width}]
set report_x [expr {floor($report_x / 0.432) * 0.432}]
place_on_tracks $block $report_sram $report_x $south R0

# halos
# no cell within 3 um beside an SRAM or 2 um above it, so that its pins stay reachable
set halo_x [expr {int(round($::env(MACRO_ROWS_HALO_X) * $dbu))}]
set halo_y [expr {int(round($::env(MACRO_ROWS_HALO_Y) * $dbu))}]
foreach name [list $west_sram $east_sram $report_sram] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}
