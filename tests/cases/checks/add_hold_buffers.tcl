# copies BAD_SOURCE to BAD_OUT with a buffer named as repair_timing names hold buffers
# (hold<N>) in front of the D pin of every scan flop, about 10% of a tile's cell area

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set added 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set data [$inst findITerm D]
  set net [$data getNet]
  if {$net eq "NULL"} {
    continue
  }
  incr added
  set hold [odb::dbInst_create $block $buffer hold$added]
  set delayed [odb::dbNet_create $block hold_net$added]
  [$hold findITerm A] connect $net
  [$hold findITerm Y] connect $delayed
  $data disconnect
  $data connect $delayed
  $hold setLocation {*}[$inst getLocation]
  $hold setPlacementStatus PLACED
}
puts "add_hold_buffers: $added buffers added"
write_db $::env(BAD_OUT)
