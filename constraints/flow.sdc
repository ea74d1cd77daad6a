set here [file dirname [info script]]
# the flow reads a copy of this file from its own results folder
if {![file exists $here/clocks.sdc]} {
  set here [file dirname $::env(SDC_FILE)]
}
source $here/grade.sdc
set ring_period 5000
set tck_period 40000
source $here/clocks.sdc

# scan_mode, scan_en and the BIST select stay free, so that one pass of repair sees mission, shift and MBIST paths
source $here/ports.sdc
source $here/resets.sdc

# The three clocks are asynchronous in functional mode, so crossings get a bound of one core period in place of setup.
# Hold stays timed with the edges aligned, as the tester runs the clocks together in shift, except into the
# flip-flops' functional D pins, which capture, one clock at a time, never races (test_crossings.sdc).
# Synthesis takes any exception on a register's enable path as a reason to keep its multiplexer, and hold
# is repaired only once the clock tree stands, so these hold exceptions are read with the tree.

# ring requests and write data into the core, asynchronous
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# register answers and status levels held for the ring side, asynchronous
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# the MBIST start level from the TAP, asynchronous
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] $core_period
# MBIST done and the status bits it qualifies, asynchronous
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] $core_period

# scan_mode is static in every mode, and the tester changes scan_en only from 1 ns to 4 ns after a
# rising edge of the 10 ns test cycle, so both start on the core clock with a bound of half that cycle
# in place of the setup check and no hold check. make test_window times the window on the layout,
# also into the TAP's falling-edge flip-flops.
set_input_delay 0 -clock core_clk [get_ports {scan_mode scan_en}]
# test controls, bounded
set_max_delay -ignore_clock_latency -from [get_ports {scan_mode scan_en}] 5000
# test controls, no hold check
set_false_path -hold -from [get_ports {scan_mode scan_en}]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  source $here/test_crossings.sdc
  # The scan inputs run the longest wires from a pin to a flip-flop, and their
  # hold, repaired on estimated wires, came out over 10 ps lower once routed
  # (R16: scan_in[1] at +10.3 ps at FF in sign-off, below the plan's +13.7 ps,
  # with every other endpoint at +16.5 ps or more). The flow alone repairs
  # them with 10 ps more; sign-off keeps the minimum delay of 0.
  set_input_delay {*}[at_mean_arrival core_clk] -min -10 [get_ports {scan_in[*]}]
}
