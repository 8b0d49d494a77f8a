# ----------------------------------------------------------------------------
# corners.tcl : slow and fast corners for the clock tree and routing
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD)
set rams     {fakeram_256x64 fakeram7_256x32 fakeram_32x46}

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
} else {
  set_thread_count 8
}

# ============================================================================
# Libraries
# ============================================================================
# The RAMs have one typical view, read at both corners and derated in
# environment.sdc. CORNER names one corner for a session of its own: with
# both loaded, a divided clock takes the slow latency up to its divider at the
# fast corner too, and repair then chases hold misses that a one-corner
# timing does not show.
# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA,
# because the default arc of its falling output carries a condition. In
# shift mode scan_mode holds the phase enables at 1, so a shift session reads
# the sequential cells from a copy without that condition.
proc sequential_library {vt tag} {
  global platform build
  set name asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  if {[repair_mode] ne "shift"} { return $platform/lib/NLDM/$name }
  set file [open $platform/lib/NLDM/$name]
  set text [read $file]
  close $file
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} { error "corners: no clock gate condition found in $name" }
  file mkdir $build/liberty
  set file [open $build/liberty/$name w]
  puts -nonewline $file $text
  close $file
  return $build/liberty/$name
}

# REPAIR_MODE shift times the shift mode alone with its own constraints,
# where every register takes scan_clk through its gate. The flow's own
# constraints stop scan_clk at the gates that carry the divided clocks, so
# only such a session sees shift-mode hold.
proc repair_mode {} {
  if {[info exists ::env(REPAIR_MODE)]} { return $::env(REPAIR_MODE) }
  return flow
}

proc read_corner_libraries {} {
  global platform rams
  suppress_message STA 1212
  set corners {slow fast}
  if {[info exists ::env(CORNER)]} { set corners $::env(CORNER) }
  define_corners {*}$corners
  foreach {corner tag} {slow SS fast FF} {
    if {$corner ni $corners} continue
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner [sequential_library $vt $tag]
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    foreach ram $rams {
      read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
    }
  }
}

# ============================================================================
# Stages
# ============================================================================
# After the tree, at_mean_arrival in the port budgets gives each input and
# output a reference pin, so the constraints are read again once it exists.
proc load_corner_stage {name} {
  global build platform
  read_corner_libraries
  read_db $build/$name.odb
  if {$name ne "placed"} { set ::clock_tree_built 1 }
  read_sdc constraints/[repair_mode].sdc
  source $platform/setRC.tcl
  # Clock wires take M6's resistance and the capacitance that extraction gives
  # an M6 wire of minimum width (specification 2.5).
  set_wire_rc -clock -resistance 1.18619E-02 -capacitance 1.03E-01
  if {$name ne "placed"} { set_propagated_clock [all_clocks] }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}
}

proc save_corner_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}
