# SLVT share of the standard cells at each level, from TILE_DB and CLUSTER_DB
# (placed or later). Taps, fillers and decaps are not counted as cells.

set limit 25.0
set failures 0

proc report {name value ok} {
  if {!$ok} {
    incr ::failures
  }
  puts "CHECK $name $value $::limit [expr {$ok ? "PASS" : "FAIL"}]"
}

# returns {cells slvt blocks}, blocks as a dict of master name to count
proc count_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells 0
  set slvt 0
  set blocks {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr blocks [$master getName]
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $slvt $blocks]
}

proc database {variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    return ""
  }
  return $::env($variable)
}

# tile
set tile_db [database TILE_DB]
if {$tile_db eq ""} {
  puts "vt_share: no tile database ([expr {[info exists ::env(TILE_DB)] ? $::env(TILE_DB) : "TILE_DB unset"}])"
  report vt_share_nfa_tile none 0
} else {
  lassign [count_cells $tile_db] tile_cells tile_slvt
  set share [expr {100.0 * $tile_slvt / max($tile_cells, 1)}]
  puts "vt_share: $tile_db has $tile_slvt SLVT of $tile_cells cells"
  report vt_share_nfa_tile [format %.1f $share] [expr {$tile_cells > 0 && $share <= $limit}]
}

# cluster, its own cells and then flat with every tile
set cluster_db [database CLUSTER_DB]
if {$cluster_db eq ""} {
  puts "vt_share: no cluster database ([expr {[info exists ::env(CLUSTER_DB)] ? $::env(CLUSTER_DB) : "CLUSTER_DB unset"}])"
  report vt_share_nfa_cluster_top none 0
  report vt_share_nfa_cluster none 0
} else {
  lassign [count_cells $cluster_db] top_cells top_slvt blocks
  set share [expr {100.0 * $top_slvt / max($top_cells, 1)}]
  puts "vt_share: $cluster_db has $top_slvt SLVT of $top_cells cells of its own"
  report vt_share_nfa_cluster_top [format %.1f $share] [expr {$top_cells > 0 && $share <= $limit}]

  set tiles [expr {[dict exists $blocks nfa_tile] ? [dict get $blocks nfa_tile] : 0}]
  if {$tile_db eq "" || $tiles != 8} {
    puts "vt_share: the flat count needs the tile database and eight tiles ($tiles placed)"
    report vt_share_nfa_cluster none 0
  } else {
    set cells [expr {$top_cells + $tiles * $tile_cells}]
    set slvt [expr {$top_slvt + $tiles * $tile_slvt}]
    set share [expr {100.0 * $slvt / $cells}]
    puts "vt_share: $slvt SLVT of $cells cells with $tiles tiles"
    report vt_share_nfa_cluster [format %.1f $share] [expr {$share <= $limit}]
  }
}

exit [expr {$failures > 0}]
