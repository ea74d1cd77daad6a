# Paths between two clocks in the test modes and the flow's own constraints.
#
# Capture pulses one clock at a time (Lichen-DSEQ test modes and scan chains,
# section Shifting): core_clk, ring_clk and tck each get a capture cycle of
# their own, so a path from one clock to another launches from a flip-flop
# that holds its loaded value while the other clock captures, and never races
# it. In shift, scan_en selects the
# scan input, so what reaches a functional D pin is not stored. A path between
# two clocks into a functional D pin therefore has no hold check in these
# modes. The exception names only the D pins of scan flip-flops; scan
# inputs, the lockup latches of the chains, clock-gate enables and macro pins
# stay timed, and setup between the clocks stays as each mode sets it.

# D pins of each clock's scan flip-flops; the TAP's asynchronous-reset
# flip-flops take scan data through D from the RTL's own scan multiplexers,
# so theirs stay timed
foreach capture {core_clk ring_clk tck} {
  set functional_d($capture) {}
  foreach register [all_registers -clock [get_clocks $capture] -edge_triggered -cells] {
    if { [string match SDF* [get_property $register ref_name]] } {
      lappend functional_d($capture) {*}[get_pins -of_objects $register -filter "lib_pin_name == D"]
    }
  }
  if { [llength $functional_d($capture)] == 0 } {
    error "test crossings: no scan flip-flop D pin on $capture"
  }
}

# ring requests and answers, MBIST start and results; ring_clk and tck share no path
foreach {launch capture} {ring_clk core_clk core_clk ring_clk tck core_clk core_clk tck} {
  set_false_path -hold -from [get_clocks $launch] -to $functional_d($capture)
}
