# the cluster flat in sta, for clock_tree.tcl and flat_timing.tcl: netlists from
# TILE_NETLIST and CLUSTER_NETLIST, CORNER.spef from TILE_PARASITICS and
# CLUSTER_PARASITICS, mended views to LIBERTY_OUT. load_flat returns what it
# left out and stops with an error when a netlist is missing. load_view_cluster
# loads the cluster with each tile as its timing view instead.

# kit libraries of one corner
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as in
# shift mode, because a condition on the falling arc disables its default
# arc. The SEQ views are read from copies without that condition.
proc read_kit_libraries {corner} {
  suppress_msg 1212
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $::env(LIBERTY_OUT)
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      if {[string match *_SEQ_* $lib]} {
        set file [open $lib]
        set text [read $file]
        close $file
        set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
        set lib $::env(LIBERTY_OUT)/[file tail $lib]
        set file [open $lib w]
        puts -nonewline $file $mended
        close $file
      }
      read_liberty $lib
    }
  }
  read_liberty $kit/fakeram_256x64.lib
  read_liberty $kit/fakeram7_64x28.lib
}

# With an SDC file given, it is read in place of constraints/nfa_cluster.MODE.sdc.
proc load_flat {corner mode {sdc ""}} {
  set missing {}
  foreach variable {TILE_NETLIST CLUSTER_NETLIST} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
      error "no netlist $variable ([expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}])"
    }
  }
  read_kit_libraries $corner

  # netlists
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(CLUSTER_NETLIST)
  link_design nfa_cluster
  set tiles [lsort [lmap cell [get_cells -filter "ref_name == nfa_tile" *] {get_full_name $cell}]]
  if {[llength $tiles] != 8} {
    error "[llength $tiles] nfa_tile instances in the cluster netlist"
  }

  # parasitics
  foreach {variable paths} [list CLUSTER_PARASITICS {{}} TILE_PARASITICS $tiles] {
    set spef [expr {[info exists ::env($variable)] ? "$::env($variable)/$corner.spef" : "$variable/$corner.spef"}]
    if {![file exists $spef]} {
      lappend missing "parasitics $spef"
      continue
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    foreach path $paths {
      if {$path eq ""} {
        read_spef $spef
      } else {
        read_spef -path $path $spef
      }
    }
    sta::set_path_divider /
  }

  # constraints
  # The tile's own SDC is not read flat, so its derate of the SRAMs, whose
  # views are typical only, is repeated here.
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc [expr {$sdc eq "" ? "constraints/nfa_cluster.$mode.sdc" : $sdc}]
  set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
  set_timing_derate -early 1.10 -cell_check $srams
  set_timing_derate -late 1.10 -cell_check $srams
  set_propagated_clock [all_clocks]
  return $missing
}

# The cluster with each tile as its timing view, the way the cluster's own flow
# and sign-off time it: CLUSTER_NETLIST, the view of the corner from TILE_VIEWS
# (nfa_tile_slow, _typical or _fast.lib), CORNER.spef from CLUSTER_PARASITICS,
# and the functional constraints, clock propagated. The kit's libraries are
# read as they are, since functional mode holds no clock gate's SE at 1. A
# missing file ends the session with exit status 1, printed as PREFIX: no FILE.
proc load_view_cluster {corner prefix} {
  set view [dict get {SS slow TT typical FF fast} $corner]
  set library $::env(TILE_VIEWS)/nfa_tile_$view.lib
  set spef $::env(CLUSTER_PARASITICS)/$corner.spef
  foreach file [list $library $::env(CLUSTER_NETLIST) $spef] {
    if {![file exists $file]} {
      puts "$prefix: no $file"
      exit 1
    }
  }
  suppress_msg 1212
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  read_liberty $kit/fakeram_256x64.lib
  read_liberty $kit/fakeram7_64x28.lib
  read_liberty $library
  read_verilog $::env(CLUSTER_NETLIST)
  link_design nfa_cluster
  read_spef $spef
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc constraints/nfa_cluster.func.sdc
  set_propagated_clock [all_clocks]
}
