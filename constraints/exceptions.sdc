# Kingpost exceptions

# Bound the tck crossings
# tck is asynchronous to the core clock, and the MBIST run request and status cross through synchronizers
# or held registers, so the paths are bounded to one core period instead of timed edge to edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# Hold between edges of unrelated clocks has no meaning on a synchronized crossing.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# Bound the reset inputs
# Resets are asserted asynchronously and released through synchronizers, and each ready and outgoing valid is gated
# by its raw reset on the way to the port, so these inputs get a one-period bound and no hold check.
set resets [get_ports {rst_core_n rst_cfg_n trst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
