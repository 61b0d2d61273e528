# Each chain keeps its flops but visits them one clock leaf at a time, so that
# neighbours in a chain share a leaf buffer and shift with almost no skew. Chained
# by location alone, two thirds of the links crossed leaves and took hold buffers.
# Leaves follow each other in the order of their middle flop along the old chain,
# and flops within a leaf keep their old order.

set block [ord::get_db_block]

# flops whose SI a net reaches, through buffers
proc ::scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_next $output]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    }
  }
  return $found
}

proc ::scan_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[llength [set next [scan_next $net]]] == 1} {
    set inst [lindex $next 0]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set flops [scan_chain $block $chain]

  # leaves in the order of their middle flop
  set leaves {}
  set position 0
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set ranked {}
  dict for {leaf members} $leaves {
    lappend ranked [list [lindex $members [expr {[llength $members] / 2}] 0] $members]
  }
  set order {}
  foreach leaf [lsort -integer -index 0 $ranked] {
    foreach member [lindex $leaf 1] {
      lappend order [lindex $member 1]
    }
  }

  # restitch from the old first SI net and move the scan_out buffer to the new end
  set net [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set output [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  while {[string match BUF* [[[[[[$output findITerm A] getNet] getFirstOutput] getInst] getMaster] getName]]} {
    set output [[[[$output findITerm A] getNet] getFirstOutput] getInst]
  }
  [$output findITerm A] disconnect
  [$output findITerm A] connect $net

  set check [scan_chain $block $chain]
  if {[llength $check] != [llength $flops] || [lindex $check end] ne [lindex $order end]} {
    utl::error FLW 960 "chain $chain lost its path when reordered"
  }
  utl::info FLW 961 "scan chain $chain holds [llength $order] flops on [dict size $leaves] clock leaves"
}
