# Detailed placement takes a partial blockage for a hard one, over the taps
# of the channel rows, so the channels are soft blockages from here on.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# Stitching moves scan_in[15] onto the TAP segment after the port buffers were
# placed, so any input port that now meets logic directly gets its buffer here.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if { $name in {core_clk ring_clk tck} } {
    continue
  }
  set net [get_nets -of_objects $port]
  if { $net eq "" } {
    continue
  }
  set direct 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { ![string match BUF* $master] } {
      set direct 1
    }
  }
  if { $direct } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] \
      -buffer_name port_buffer -net_name port_buffer_net
    utl::info FLW 930 "input port $name buffered"
  }
}

# The timing repair after the clock tree removes buffers where that gains
# slack, port buffers too: release 1.3.1's first layout lost those of
# core_rst_n, ring_rst_n and scan_in[15], and sign-off's electrical check
# failed on the ports meeting logic. Every buffer that a port's net drives,
# or that drives a port, is kept from here on.
set kept 0
foreach port [get_ports *] {
  if { [get_full_name $port] in {core_clk ring_clk tck} } {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if { $net eq "" } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    if { [string match BUF* [get_property $cell ref_name]] } {
      set_dont_touch $cell
      incr kept
    }
  }
}
utl::info FLW 934 "$kept port buffers kept from repair"

# spare cells go in after the chains are stitched, so that they stay off them
source [file join [file dirname [info script]] spare_cells.tcl]
