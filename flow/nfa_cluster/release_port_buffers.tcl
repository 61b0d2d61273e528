# port buffers may move again in repair and legalization
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}
