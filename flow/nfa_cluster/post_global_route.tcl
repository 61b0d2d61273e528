# The router takes some clock nets around the crowded middle of the spine,
# which has spread the spine's flops over 150 ps and moved the tile pins.
# The tree is balanced again on the routed estimate, and the flow's own
# repair, which is skipped for this, follows here.
source $::env(CLUSTER_ROOT)/flow/nfa_cluster/clock_balance.tcl
source $::env(CLUSTER_ROOT)/flow/nfa_cluster/timing_report.tcl
lassign [cluster_tile_span] tile_early tile_late
set tile_middle [expr {($tile_early + $tile_late) / 2.0}]

# The branches' delay buffers come out, and early leaves, the tile pins
# among them, are brought within 90 ps of the latest sink. That balances the
# tiles against the spine, and adds nothing in front of the latest sinks,
# which set the insertion.
cluster_strip_delays
cluster_lift $tile_early $tile_late 90.0
cluster_gap -global_routing $tile_middle

# slew, capacitance, setup and hold at both corners
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
cluster_timing_report $::env(REPORTS_DIR)/5_cluster_timing.rpt
