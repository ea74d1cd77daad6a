# The tester changes scan_en and the reset pins only from 1 ns to 4 ns after
# a rising edge of the 10 ns test cycle (Lichen-DSEQ test modes and scan
# chains, section Shifting). The modes fix scan_en by case analysis and take
# hold off the reset pins; this file times all three against that window
# instead, with scan_en free, so that both its edges are timed into shift and
# capture paths alike.
set core_period 10000
set ring_period 10000
set tck_period 10000
set here [file dirname [info script]]
source $here/clocks.sdc

set_case_analysis 1 [get_ports scan_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en core_rst_n ring_rst_n}]

# a wider window, for the check's failing test
set window_from 1000
set window_to 4000
if { [info exists ::env(TEST_WINDOW_FROM_PS)] } {
  set window_from $::env(TEST_WINDOW_FROM_PS)
}
if { [info exists ::env(TEST_WINDOW_TO_PS)] } {
  set window_to $::env(TEST_WINDOW_TO_PS)
}

# scan enable, into the flip-flops and clock gates of every clock
foreach clock {core_clk ring_clk tck} {
  set_input_delay -clock $clock -min $window_from -add_delay [get_ports scan_en]
  set_input_delay -clock $clock -max $window_to -add_delay [get_ports scan_en]
}

# reset pins, test data of the first synchronizer stage
set_input_delay -clock core_clk -min $window_from [get_ports core_rst_n]
set_input_delay -clock core_clk -max $window_to [get_ports core_rst_n]
set_input_delay -clock ring_clk -min $window_from [get_ports ring_rst_n]
set_input_delay -clock ring_clk -max $window_to [get_ports ring_rst_n]
