# ----------------------------------------------------------------------------
# views_timing.tcl : Liberty timing model of one corner
# ----------------------------------------------------------------------------

source flow/corners.tcl

set views $::env(VIEWS)
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
  error "views_timing: CORNER must be slow or fast"
}
set corner $::env(CORNER)

# One corner only. With both loaded, the fast model took the slow corner's
# clock-to-output delays, which hides hold misses at the chip level.
read_corner_libraries
read_db $build/trim.odb
read_spef $views/weywot_xbar.spef

# The model constraints have every clock on the clk_core port, no driving
# cell, because the writer counts a clock port's driving cell into every arc,
# and no load, which the writer tabulates itself. The port budgets pick their
# reference pins only when the tree is marked.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name weywot_xbar_$corner -cell_name weywot_xbar $views/weywot_xbar_$corner.lib.tmp
file rename -force $views/weywot_xbar_$corner.lib.tmp $views/weywot_xbar_$corner.lib
