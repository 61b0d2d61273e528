# the stock scan_replace crashes on asap7, so each DFFHQN flop is rebuilt as the SDFH flop of
# the same drive and threshold; both drive D inverted on QN. SI stays open until the chains
# are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan flop for $master_name"
  }

  # keep the nets, then replace the instance under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# any other register would stay out of the chains; SRAMs and clock gates are no registers here
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
      && ![string match SDFH* [$master getName]]} {
    utl::error FLW 902 "[$inst getName] ([$master getName]) has no scan replacement"
  }
}

utl::info FLW 903 "replaced $swapped flip-flops with scan flip-flops"
