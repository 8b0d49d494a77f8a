# ----------------------------------------------------------------------------
# detail.tcl : filler cells and detailed routing
# ----------------------------------------------------------------------------

source flow/corners.tcl

load_corner_stage route
file mkdir $build/reports

set_routing_layers -signal M2-M7 -clock M6-M7

# ============================================================================
# Detailed route
# ============================================================================
# The router is driven one pass at a time (flow/drt_passes.tcl), so that
# passes that reroute every net run on larger workers.
detailed_route -single_step_dr \
  -output_drc $build/reports/detail_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

source flow/drt_passes.tcl
foreach pass $drt_passes {
  drt::detailed_route_step_drt {*}$pass
  if {[drt::detailed_route_num_drvs] == 0} break
}
drt::step_end
puts "detail: [drt::detailed_route_num_drvs] violations after routing"

check_antennas
global_connect

# ============================================================================
# Filler cells
# ============================================================================
# Fillers go in after routing. With their 302,000 instances placed first,
# the router's first pass ran out of the machine's 48 GB. The placer matches each gap to the threshold implant of its neighbours, so every
# flavor in use needs its own fillers. Decaps carry M1 shapes of their own and
# are left out next to routed wires.
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

save_corner_stage final
file mkdir $build/gds
write_def $build/gds/final.def
