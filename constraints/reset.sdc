# ----------------------------------------------------------------------------
# reset.sdc : asynchronous reset input
# ----------------------------------------------------------------------------

# rst_n asserts asynchronously and is released through the two-stage
# synchronizer in xbar_reset, so only its wire to the synchronizer's reset
# pins is bounded and its removal is not checked. The bound is two clk_core
# periods, because the port budget counts from the clock arrival at a
# mid-tree register, which ignoring clock latency does not remove.
set_max_delay -ignore_clock_latency 1683.5 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
