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

# Shift data
# scan_en is held at 0, so every scan flop takes D and no SI pin is ever
# selected. The case analysis does not disable the SI setup and hold arcs of
# the SDFH cells, so paths into SI, lockup latches included, are false here
# and are timed in shift mode. tests/check_scan_enable proves that every SE
# pin is driven from scan_en through buffers alone.
set_false_path -to [get_pins */SI]
