# The reset pins are asynchronous in the mission modes, and each lands on its two-flop synchronizer.
# In capture core_rst_n and ring_rst_n are test data of the first synchronizer stage, which the tester
# changes only from 1 ns to 4 ns after a rising edge, and make test_window times that window.
# Each starts on its own clock, with a bound of one core period in place of the setup check and no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]
# asynchronous reset pins, bounded
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n trst_n}] $core_period
# asynchronous reset pins, no hold check
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n trst_n}]
