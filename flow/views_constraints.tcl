# ----------------------------------------------------------------------------
# views_constraints.tcl : self-contained SDC of one mode
# ----------------------------------------------------------------------------

source flow/corners.tcl

set views $::env(VIEWS)
set mode  $::env(MODE)
if {$mode ni {func shift}} { error "views_constraints: MODE must be func or shift" }

# The port budgets take a reference pin at the register nearest the mean
# clock arrival, so they are read on the extracted tree of the slow corner.
read_corner_libraries
read_db $build/trim.odb
read_spef $views/weywot_xbar.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $views/weywot_xbar_$mode.sdc.tmp
file rename -force $views/weywot_xbar_$mode.sdc.tmp $views/weywot_xbar_$mode.sdc
