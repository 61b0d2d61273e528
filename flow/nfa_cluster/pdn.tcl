# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine, found between the two rows of tiles
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nfa_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]

# cluster grid
# Rails run in the spine only, where the rows are. M5 straps lift them to the
# M8 and M9 mesh, which covers the whole cluster and is its supply pin layer.
# M8 straps come in pairs, VDD and VSS 3.2 um apart. One pair is centred in
# the spine, so every spine strap meets both nets and the neighbouring pairs
# stay over the tiles, clear of the spine's edges. The offset is to the centre
# of the first VDD strap.
define_pdn_grid -name cluster -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
set strap_width 1.6
set strap_pitch 10.8
set m8_offset [expr {fmod($spine_middle - $strap_width, $strap_pitch)}]
add_pdn_stripe -grid cluster -layer M8 -width $strap_width -spacing $strap_width \
  -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid cluster -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset 2.8
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}

# The stock via arrays between M6 and M7, and between M8 and M9, are closer
# than the DRC deck allows, so their cut pitch is set here. A stack filling
# the whole width of an M8 strap would close every M6 track under that strap
# along the spine, where the routing cut is tightest, so the spine's stacks
# take two rows of cuts. The spine's own logic draws about 2 mW.
add_pdn_connect -grid cluster -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# tiles
# Each tile's M5 supply pins take stacked vias from the M8 straps crossing
# them. Full stacks would close M6 under a third of every tile, which the
# top's wires need near the middle of the spine, so these take four rows of
# cuts. A tile draws about 12 mA over some 160 stacks of each rail.
define_pdn_grid -name tiles -macro -cells nfa_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
