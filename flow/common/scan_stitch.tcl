# chains are stitched by location once global placement has put each flop beside its logic.
# each chain takes a strip of equal count, climbs its west half and comes down its east half,
# so that both ends lie at the south edge by the scan pins. SDFH has only QN, so every link
# inverts the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
set per_chain [expr {($count + $chains - 1) / $chains}]
if {$per_chain > $limit} {
  utl::error FLW 930 "$count scan flops need chains longer than $limit"
}

set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  # scan_in, each flop's QN to the next SI, last QN to scan_out
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net

  # the RTL tied scan_out low; drop the tie cell once nothing else reads it
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 931 "scan chain $chain holds [llength $order] flops"
}

# port buffers
# buffer_ports ran before the chains existed and skips scan_en, which case analysis holds,
# so these ports get their buffer here
proc buffer_scan_port {block master name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[$port getIoType] eq "INPUT" && [llength $loads] == 1
      && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return
  }

  set base [string map {[ "" ] ""} $name]
  set buffer [odb::dbInst_create $block $master "${base}_buffer"]
  set inner [odb::dbNet_create $block "${base}_buffered"]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $port disconnect
    $port connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner

  set box [$port getBBox]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + $dbu}]
  $buffer setPlacementStatus PLACED
}

for {set chain 0} {$chain < $chains} {incr chain} {
  buffer_scan_port $block $buffer_master "scan_in\[$chain\]"
  buffer_scan_port $block $buffer_master "scan_out\[$chain\]"
}
buffer_scan_port $block $buffer_master scan_en
