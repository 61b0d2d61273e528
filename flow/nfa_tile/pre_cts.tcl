# clock wires
# the tree is routed on M4 and M5, whose resistance is well under the platform's
# clock wire estimate (51 ohm/um), so the tree is built and timed against M5
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder gives macro clock pins a tree of their own, which lands them
# well ahead of the flops. They are taken off the clock here and joined to the
# register tree once it is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    utl::info FLW 950 "[$inst getName]/clk taken off [[$pin getNet] getName] for the tree"
    $pin disconnect
  }
}
