# ----------------------------------------------------------------------------
# route_repair.tcl : one repair step on global-route parasitics, at one corner
# ----------------------------------------------------------------------------
# Environment: CORNER (slow or fast), REPAIR_STEP (setup, hold, shift_hold
# or both), REPAIR_MODE (shift for a shift-mode session),
# REPAIR_INPUT and REPAIR_OUTPUT (stage names in BUILD).

source flow/corners.tcl

set step $::env(REPAIR_STEP)
load_corner_stage $::env(REPAIR_INPUT)
file mkdir $build/reports
estimate_parasitics -global_routing

puts "route: $step at the $::env(CORNER) corner, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ============================================================================
# Repair
# ============================================================================
# The estimate here is the routed one, so the hold margin is smaller than
# after the tree. Each step holds one corner only: with both loaded, a
# divided clock takes the slow latency up to its divider at the fast corner
# too. Setup at the slow corner is repaired first; hold at the fast corner
# then adds delay, and the last step at the slow corner takes back what that
# cost in setup and mends hold at the slow corner.
set_placement_padding -global -left 1 -right 1
switch -- $step {
  setup { repair_timing -setup }
  hold  { repair_timing -hold -hold_margin 3 }
  shift_hold { repair_timing -hold -hold_margin 3 }
  both  {
    repair_timing -setup
    repair_timing -hold -hold_margin 0
  }
  default { error "route_repair: unknown step $step" }
}

global_route -start_incremental
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $build/reports/congestion_$::env(REPAIR_OUTPUT).rpt
global_connect

estimate_parasitics -global_routing
puts "route: $step at the $::env(CORNER) corner, after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
catch {puts "route: setup violators [sta::endpoint_violation_count max]"}
catch {puts "route: hold violators [sta::endpoint_violation_count min]"}

save_corner_stage $::env(REPAIR_OUTPUT)
