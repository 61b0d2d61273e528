# Transition budget at the tile's input pins (specification, Clocking, tile
# views): for each corner and input, {floor_rise floor_fall ceiling_rise
# ceiling_fall} in ps. The tile's views are written with the floors as minimum
# and the ceilings as maximum transitions on its ports (flow/nfa_tile/view_edges.tcl),
# and carry each ceiling (the larger of rise and fall) as the Liberty
# max_transition of the pin, which the cluster's repair_design and sign-off's
# electrical check hold. make check-view-transitions holds an extracted cluster
# to the whole budget within 5 ps.
#
# Ceilings: 120 ps at every data and control input but two, which the cluster
# must repair where a net is long (rst_n, scan_en, sym_stream and rpt_credit
# lay at 188 to 332 ps at SS in release 1.2); at clk, which the trunk drives and
# no repair touches, 2 ps above the larger of the edges measured on the
# clusters of releases 1.0 and 1.2 (runs nfa_cluster_signoff_4 and
# nfa_cluster_signoff_6). At sym_byte and scan_in the ceilings are tight
# (45 and 16 ps at SS, 22 and 10 ps at FF), because a view stands for eight
# tiles: its hold at sym_byte is taken at the floor and its setup at scan_in
# at the ceiling, so the spread of the edges between tiles reads as
# pessimism against flat timing, which make boundary-hold and make
# check-views bound to 5 and 10 ps. Floors: at clk about 1 ps below the edges
# measured on those clusters, and at sym_byte at FF (where make boundary-hold
# times it) likewise; elsewhere low enough for a repaired net that ends in a
# strong buffer.
set ::nfa_tile_view_transitions_source "the transition budget"
# each line: corner, then the figures of clk, sym_byte, scan_in and every other input
set ::nfa_tile_view_transitions [apply {{budget} {
  set table {}
  foreach {corner clk sym_byte scan_in other} $budget {
    set ports [dict create clk $clk]
    foreach {bus width figures} [list sym_byte 8 $sym_byte scan_in 4 $scan_in \
        cfg_addr 8 $other cfg_wdata 32 $other sym_offset 20 $other] {
      for {set bit 0} {$bit < $width} {incr bit} {
        dict set ports "$bus\[$bit\]" $figures
      }
    }
    foreach port {cfg_req cfg_write rpt_credit rst_n scan_en sym_first sym_stream sym_valid} {
      dict set ports $port $other
    }
    dict set table $corner $ports
  }
  return $table
}} {
  SS {29.0 24.0 58.0 50.5} {17.0 13.0 45 45} {8.5 8.0 16 16} {14.0 11.0 120 120}
  TT {20.5 18.0 47.0 43.5} {11.0 9.0 32 32} {6.0 5.5 12 12} {9.0 7.5 120 120}
  FF {15.9 14.4 42.0 40.5} {9.4 8.1 22 22} {4.8 4.5 10 10} {6.5 5.5 120 120}
}]
