# clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# the flow sets NFA_SCAN_FREE and leaves scan_en free, so that its tree is
# buffered and the shift paths get hold repair; sign-off holds it low
if {![info exists ::env(NFA_SCAN_FREE)]} {
  # every flop captures through D and every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port electrical
# the views are written without the driver, because write_timing_model would count the clock port's driver into every arc
if {![info exists ::nfa_cluster_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set apb_reference [at_mean_arrival apb_clk]

# stream inputs
set stream_inputs [get_ports {s0_axis_tdata* s0_axis_tkeep* s0_axis_tlast s0_axis_tvalid
                              s1_axis_tdata* s1_axis_tkeep* s1_axis_tlast s1_axis_tvalid}]
set_input_delay {*}$core_reference -max 500 $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set_output_delay {*}$core_reference -max 500 [get_ports {s0_axis_tready s1_axis_tready}]
set_output_delay {*}$core_reference -min 0 [get_ports {s0_axis_tready s1_axis_tready}]

# report stream
set_input_delay {*}$core_reference -max 625 [get_ports m_axis_tready]
set_input_delay {*}$core_reference -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_reference -max 625 [get_ports {m_axis_tdata* m_axis_tvalid}]
set_output_delay {*}$core_reference -min 0 [get_ports {m_axis_tdata* m_axis_tvalid}]

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 4500 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4500 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# scan ports, idle in this mode
# chains 0 to 34 shift on core_clk and chain 35 on apb_clk
set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [concat scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_reference -max 250 $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max 250 $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$apb_reference -max 250 [get_ports {scan_in[35]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_reference -max 250 [get_ports {scan_out[35]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[35]}]

# The reset ports are asynchronous. They set and clear the reset
# synchronizers' flops, and through them the outputs that are held low in
# reset. One core period bounds them, and their hold check is dropped, since
# the release is resynchronized two edges later.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# The configuration handshake crosses between the two clocks through two-flop
# synchronizers, with address, data and response held while the request or
# acknowledge is high. One core period bounds every crossing path, so a held
# word settles before the synchronized strobe that samples it. Hold has no
# meaning between unrelated clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
