# the kit's Liberty for one corner (SS, TT or FF), as the platform lists it, for all three
# thresholds, with the SRAMs' typical view, which serves at every corner
proc asap7_libs {corner} {
  set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs \
      $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libs $dir/fakeram_256x64.lib $dir/fakeram7_64x28.lib
  return $libs
}

# The derated copies of the same Liberty that make derated-libs writes
# (scripts/derated_libs.py), read early for minimum and late for maximum
# analysis, so that write_timing_model, which sets set_timing_derate aside,
# writes views that carry the constraints' on-chip variation. DERATED_LIBS
# names their folder (default build/derated_libs); a missing copy is an error.
proc asap7_read_derated_libs {corner} {
  set folder [expr {[info exists ::env(DERATED_LIBS)] ? $::env(DERATED_LIBS) : "build/derated_libs"}]
  foreach lib [asap7_libs $corner] {
    set name [file tail [regsub {\.gz$} $lib {}]]
    foreach {side flag} {early -min late -max} {
      set copy $folder/$corner/$side/$name
      if {![file exists $copy]} {
        error "no derated library $copy (make derated-libs)"
      }
      read_liberty $flag $copy
    }
  }
}
