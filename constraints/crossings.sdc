# core_clk, ring_clk and tck are asynchronous, and every crossing lands on a synchronizer or on data held stable behind one.
# A bound of one core period stands in for the setup check, and keeps the bits of a held word within one sampling cycle.

# ring requests and write data into the core
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# ring to core is asynchronous, so no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# register answers and status levels held for the ring side
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# core to ring is asynchronous, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# the MBIST start level from the TAP
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] $core_period
# tck to core is asynchronous, so no hold check
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# MBIST done, and the status bits that it qualifies, into the TAP
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] $core_period
# core to tck is asynchronous, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
