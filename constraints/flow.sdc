# ----------------------------------------------------------------------------
# flow.sdc : both modes at once for synthesis and layout
# ----------------------------------------------------------------------------

source constraints/clocks_functional.sdc
source constraints/clock_scan.sdc

# scan_mode and scan_en stay free, so repair sees shift paths too. The root
# clock mux passes scan_clk or clk_core, never both, so scan_clk is exclusive
# of the functional clocks.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {clk_core clk_div2 clk_div4}]

source constraints/environment.sdc
source constraints/ports_functional.sdc
source constraints/ports_shift.sdc
source constraints/reset.sdc

# Scan control and shift data
# scan_en and scan_mode change only while scan_mode is high, when scan_clk
# drives every register, and shift data reaches an SI pin only then. Paths
# from them on the functional clocks are false, so repair leaves them alone.
# The scan pins do not exist before the flops are swapped.
set_false_path -from [get_ports {scan_en scan_mode}] -to [get_clocks {clk_core clk_div2 clk_div4}]
set_false_path -from [get_clocks {clk_core clk_div2 clk_div4}] -to [get_pins -quiet */SI]
