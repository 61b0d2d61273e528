# clock wires
# the spine's tree runs on M4 and M5, well below the platform's clock wire
# estimate (51 ohm/um), so the tree is built against M5
set_wire_rc -clock -layer M5

# tile clock pins
# The tree builder would put the eight tiles on a macro tree of their own and
# balance it against the spine flops without regard to the tiles' own latency.
# They are taken off core_clk here and fed by the tile tree after the spine's
# tree is built.
set ::cluster_tile_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "nfa_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  utl::info FLW 970 "[$inst getName]/clk taken off [[$pin getNet] getName] for the tree"
  $pin disconnect
  lappend ::cluster_tile_pins $pin
}
if {[llength $::cluster_tile_pins] != 8} {
  utl::error FLW 971 "expected 8 tile clock pins, found [llength $::cluster_tile_pins]"
}
