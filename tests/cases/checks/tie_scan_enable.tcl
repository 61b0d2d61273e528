# copies BAD_SOURCE to BAD_OUT with the scan enable of one flop tied low, which leaves
# every chain connected but makes that flop capture its D input while the others shift

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
if {[llength $flops] == 0} {
  utl::error CHK 2 "no scan flops in $::env(BAD_SOURCE)"
}

set flop [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 3}]]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_enable_tie]
set low [odb::dbNet_create $block scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
puts "tie_scan_enable: [$flop getName] SE tied low"
write_db $::env(BAD_OUT)
