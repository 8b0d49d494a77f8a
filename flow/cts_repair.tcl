# ----------------------------------------------------------------------------
# cts_repair.tcl : one repair step after the tree, at one corner
# ----------------------------------------------------------------------------

source flow/corners.tcl

set step $::env(REPAIR_STEP)
load_corner_stage $::env(REPAIR_INPUT)
estimate_parasitics -placement

puts "cts: $step at the $::env(CORNER) corner, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ============================================================================
# Repair
# ============================================================================
# Hold is repaired at the fast corner and setup at the slow one, each in a
# session with that corner alone, and shift-mode hold at both corners in
# sessions of that mode. The hold margin covers the difference between this
# estimate and extracted wires.
switch -- $step {
  hold {
    repair_design
    repair_timing -hold -hold_margin 5
  }
  shift_hold { repair_timing -hold -hold_margin 5 }
  setup      { repair_timing -setup }
  default    { error "cts_repair: unknown step $step" }
}

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "cts: $step at the $::env(CORNER) corner, after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_corner_stage $::env(REPAIR_OUTPUT)
