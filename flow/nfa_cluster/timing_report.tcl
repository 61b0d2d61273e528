# worst slack at each corner, read alone, then the worst endpoints
proc ::cluster_timing_report {path} {
  set channel [open $path w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%s setup wns %s tns %s, hold wns %s tns %s ps" $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $path
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $path
}
