# placed cluster, clocks still ideal
set report $::env(REPORTS_DIR)/3_cluster_timing.rpt

set block [ord::get_db_block]
set top_cells 0
set top_area 0
set tiles 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "nfa_tile"} {
    incr tiles
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    incr top_cells
    set top_area [expr {$top_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set top_area [expr {$top_area / [$block getDefUnits] / [$block getDefUnits]}]

# report_wns and report_tns take the worst over both corners, so each is read alone
set channel [open $report w]
puts $channel [format "top cells %d (taps and end caps aside), %.1f um2, tiles %d" $top_cells $top_area $tiles]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $channel [format "%s setup wns %s tns %s, hold wns %s ps" $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
    [sta::format_time [sta::worst_slack_scene $scene min] 1]]
}
close $channel

report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
