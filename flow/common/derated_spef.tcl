# Reads a SPEF for timing views as the constraints' wire derate would time it:
# write_timing_model sets set_timing_derate aside, so the resistances are
# scaled instead (scripts/derated_spef.py), 0.95 for minimum and 1.05 for
# maximum analysis, as constraints/nfa_tile.func.sdc and nfa_cluster.func.sdc
# derate the wires. The copies are written to FOLDER.
proc read_derated_spef {spef folder} {
  file mkdir $folder
  foreach {side factor flag} {early 0.95 -min late 1.05 -max} {
    set copy $folder/[file rootname [file tail $spef]]_$side.spef
    puts [exec python3 scripts/derated_spef.py $spef $copy $factor]
    read_spef $flag $copy
  }
}
