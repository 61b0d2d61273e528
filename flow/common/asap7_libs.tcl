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
