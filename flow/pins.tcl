# Pins by edge, each bus in bit order. West and east pins are on M4, north and
# south pins on M5, each centred on a routing track.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]
set middle [expr {$::die_height / 2}]

proc ports { args } {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

# spreads the pins evenly over a stretch of one edge, from begin towards end
proc place_edge { names edge begin end } {
  if { $edge == "west" || $edge == "east" } {
    set layer M4
    set pitch 0.048
    set offset 0.012
  } else {
    set layer M5
    set pitch 0.048
    set offset 0.012
  }
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr {($end - $begin) / max($count, 1)}]
  if { abs($step) < 2 * $pitch } {
    utl::error FLW 902 "[llength $names] pins do not fit on the $edge edge from $begin to $end"
  }
  set position [expr {$begin + $step / 2}]
  foreach name $names {
    set track [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
    switch $edge {
      west { set location [list 0 $track] }
      east { set location [list $::die_width $track] }
      south { set location [list $track 0] }
      north { set location [list $track $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# west: clock and reset at the southwest corner, commands below the middle, headers above
place_edge [list core_clk core_rst_n] west 3.0 5.0
place_edge [ports cmd_valid cmd_ready cmd_data*] west 7.0 [expr {$middle - 1.0}]
place_edge [ports hdr_valid hdr_ready hdr_data*] west [expr {$middle + 1.0}] [expr {$::die_height - 3.0}]

# east: descriptors below the middle, completions above
place_edge [ports desc_valid desc_ready desc_data*] east 3.0 [expr {$middle - 1.0}]
place_edge [ports cpl_valid cpl_ready cpl_data*] east [expr {$middle + 1.0}] [expr {$::die_height - 3.0}]

# north, west part: register ring then TAP
set ring [concat [ports ring_clk ring_rst_n] [ports ring_in_valid ring_in_data*] \
  [ports ring_out_valid ring_out_data*]]
set tap [list tck trst_n tms tdi tdo]
place_edge [concat $ring $tap] north 10.0 60.0

# south: scan
place_edge [concat [ports scan_mode scan_en] [ports scan_in*] [ports scan_out*]] south 10.0 60.0

# every port must have found its edge
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" \
    && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 903 "port [$bterm getName] has no edge"
  }
}
