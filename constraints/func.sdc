# ----------------------------------------------------------------------------
# func.sdc : functional mode of weywot_xbar
# ----------------------------------------------------------------------------

source constraints/clocks_functional.sdc

# The root clock mux selects clk_core and every scan mux passes functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/ports_functional.sdc
source constraints/reset.sdc
