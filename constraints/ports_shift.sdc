# ----------------------------------------------------------------------------
# ports_shift.sdc : port budgets on the scan clock
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Every data port on scan_clk
# The delays are added, because the flow's own constraints also hold the
# functional budgets on these ports.
set outside_scan [at_mean_arrival scan_clk]
set scan_clock_inputs  [get_ports -filter "direction == input" {div_align scan_mode scan_en scan_in* rx* tx* s_axi_*}]
set scan_clock_outputs [all_outputs]
set_input_delay  {*}$outside_scan -add_delay -max 4000.0 $scan_clock_inputs
set_input_delay  {*}$outside_scan -add_delay -min 0.0    $scan_clock_inputs
set_output_delay {*}$outside_scan -add_delay -max 4000.0 $scan_clock_outputs
set_output_delay {*}$outside_scan -add_delay -min 0.0    $scan_clock_outputs
