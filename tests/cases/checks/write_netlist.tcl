# writes the netlist of NETLIST_DB to NETLIST_OUT without taps, fillers and decaps

read_db $::env(NETLIST_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
