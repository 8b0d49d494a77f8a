# ----------------------------------------------------------------------------
# report.tcl : placed design summary at the slow corner
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage placed
estimate_parasitics -placement

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ============================================================================
# Cells
# ============================================================================
set cells 0
set slvt 0
set flops 0
set latches 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} { incr slvt }
  if {[string match SDFH* $name] || [string match DFF* $name]} { incr flops }
  if {[string match DLL* $name]} { incr latches }
}
puts [format "cells %d, flops %d, lockup latches %d, SLVT %d (%.1f%%)" \
  $cells $flops $latches $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area

# ============================================================================
# Timing
# ============================================================================
# One path group per capture clock, with the derates and uncertainties of
# flow.sdc, so shift paths on scan_clk are listed too.
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format end -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
