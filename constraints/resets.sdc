# The reset pins are asynchronous, and each lands on a synchronizer, or on the reset tree in scan mode.
# Each starts on its own clock, with a bound of one core period in place of the setup check and no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]
# asynchronous reset pins, bounded
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n trst_n}] $core_period
# asynchronous reset pins, no hold check
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n trst_n}]
