# ----------------------------------------------------------------------------
# detail.tcl : filler cells and detailed routing
# ----------------------------------------------------------------------------

source flow/corners.tcl

load_corner_stage route
file mkdir $build/reports

set_routing_layers -signal M2-M7 -clock M6-M7

# ============================================================================
# Filler cells
# ============================================================================
# Fillers and decaps go in ahead of the router, which then routes around
# their shapes instead of leaving spacing faults next to them.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
check_placement -verbose
global_connect

# ============================================================================
# Detailed route
# ============================================================================
detailed_route \
  -output_drc $build/reports/detail_drc.rpt \
  -output_maze $build/reports/maze.log \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas
global_connect

save_corner_stage final
file mkdir $build/gds
write_def $build/gds/final.def
