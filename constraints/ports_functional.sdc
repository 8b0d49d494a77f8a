# ----------------------------------------------------------------------------
# ports_functional.sdc : port budgets on the functional clocks
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Port links on clk_div4
set outside_div4 [at_mean_arrival clk_div4]
set link_inputs  [get_ports -filter "direction == input"  {rx* tx*}]
set link_outputs [get_ports -filter "direction == output" {rx* tx*}]
set_input_delay  {*}$outside_div4 -max 1350.0 $link_inputs
set_input_delay  {*}$outside_div4 -min 0.0    $link_inputs
set_output_delay {*}$outside_div4 -max 1350.0 $link_outputs
set_output_delay {*}$outside_div4 -min 0.0    $link_outputs

# AXI4-Lite on clk_div2
set outside_div2 [at_mean_arrival clk_div2]
set axi_inputs   [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs  [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$outside_div2 -max 930.0 $axi_inputs
set_input_delay  {*}$outside_div2 -min 0.0   $axi_inputs
set_output_delay {*}$outside_div2 -max 930.0 $axi_outputs
set_output_delay {*}$outside_div2 -min 0.0   $axi_outputs

# Scan ports on clk_div2
# Every chain starts and ends on a clk_div2 register near the west edge, so
# this is the clock of every scan port outside shift mode.
set scan_inputs  [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$outside_div2 -max 673.4 $scan_inputs
set_input_delay  {*}$outside_div2 -min 0.0   $scan_inputs
set_output_delay {*}$outside_div2 -max 673.4 $scan_outputs
set_output_delay {*}$outside_div2 -min 0.0   $scan_outputs

# Align and reset on clk_core
set outside_core [at_mean_arrival clk_core]
set_input_delay  {*}$outside_core -max 336.7 [get_ports {div_align rst_n}]
set_input_delay  {*}$outside_core -min 0.0   [get_ports {div_align rst_n}]
