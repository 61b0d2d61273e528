# copies BAD_SOURCE to BAD_OUT with every third LVT or RVT cell swapped for its SLVT twin,
# which takes the share well past the limit

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

set count 0
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(\w+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  incr count
  set twin [$db findMaster ${base}SL]
  if {$count % 3 == 0 && $twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swap_to_slvt: $swapped cells swapped to SLVT"
write_db $::env(BAD_OUT)
