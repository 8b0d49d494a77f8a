# ----------------------------------------------------------------------------
# cts_repair.tcl : setup and hold repair at both corners after the tree
# ----------------------------------------------------------------------------

source flow/corners.tcl

load_corner_stage clock_balance
estimate_parasitics -placement

puts "cts: before repair"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ============================================================================
# Repair
# ============================================================================
# Hold at both corners. The hold margin covers the difference between this
# estimate and extracted wires. Setup is left to the repair on the routed
# database, because a setup repair bounded to the worst 5% of endpoints had
# not finished its first pass after 20 minutes at this size.
repair_design
if {![info exists ::env(REPAIR_TIMING)] || $::env(REPAIR_TIMING)} {
  repair_timing -hold -hold_margin 5
}

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "cts: after repair"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_corner_stage cts
