# copies BAD_SOURCE to BAD_OUT with the scan input of one flop cut, so that its chain is broken

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
if {[llength $flops] == 0} {
  utl::error CHK 1 "no scan flops in $::env(BAD_SOURCE)"
}

# the middle flop by name, so that the cut falls well inside some chain
set name [lindex [lsort $flops] [expr {[llength $flops] / 2}]]
set input [[$block findInst $name] findITerm SI]
puts "cut_scan_input: $name SI was on [[$input getNet] getName]"
$input disconnect
write_db $::env(BAD_OUT)
