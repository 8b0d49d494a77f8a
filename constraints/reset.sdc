# ----------------------------------------------------------------------------
# reset.sdc : asynchronous reset input
# ----------------------------------------------------------------------------

# rst_n asserts asynchronously and is released through the two-stage
# synchronizer in xbar_reset, so only its wire to the synchronizer's reset
# pins is bounded, at one clk_core period, and its removal is not checked.
set_max_delay -ignore_clock_latency 841.75 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
