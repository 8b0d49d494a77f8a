# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching and timing repair
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage clock_gates

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}

# ============================================================================
# Ports
# ============================================================================
buffer_ports -inputs -outputs

# ============================================================================
# Global placement
# ============================================================================
# Timing-driven placement keeps resizer changes from every timing iteration,
# which had not finished its first one after 20 minutes at 190,000 cells, so
# timing is repaired once after stitching instead.
global_placement -density 0.60 -routability_driven -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================
set scan_step stitch
source flow/scan.tcl
global_connect
save_stage global_place

# ============================================================================
# Repair at the slow corner
# ============================================================================
estimate_parasitics -placement
repair_design
# Repair is bounded to the worst tenth of the failing endpoints and ten
# passes, because the RTL is still about a nanosecond short and an unbounded
# repair had not finished its first pass after several minutes.
# Continuous integration stops short of timing repair, which takes most of
# this stage's time, and judges only constraints, legality and the floorplan.
if {![info exists ::env(REPAIR_TIMING)] || $::env(REPAIR_TIMING)} {
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 10 -max_passes 10
}

# ============================================================================
# Detailed placement
# ============================================================================
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair buffers and lockup latches join the supplies
global_connect
save_stage placed
