# Each low and high pair is mirrored so that the M4 pins of both face one
# channel, which keeps room for the BIST multiplexers and hold buffers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set ::core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set ::core_ury [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_urx - $core_llx}]

# placement grid: sites and M5 tracks in x, rows and M4 tracks in y
set ::grid_x 0.432
set ::grid_y 2.16

# A pair has about 290 macro inputs, each of which may need five hold buffers.
set ::channel 12.0
set ::halo 1.0

# The north row stays clear of the ring and TAP pins (x up to 60 um), with
# the ring node, TAP and MBIST controller below them. The south row starts
# nearer the west edge, so that pipeline 0's logic lies over its macros and
# not west of them, where every read would cross the row on M6.
set row_start(north) [expr {$core_llx + 0.33 * $core_width}]
set row_start(south) [expr {$core_llx + 0.18 * $core_width}]

# Buses from the logic beside a macro row to the far end of the die pass the
# row in a corridor of one grid step between the row and the core edge, where
# only M6 would be left over the macros themselves.
set ::corridor $::grid_y

# room for the desc_* and cpl_* port registers
set east_margin 12.0

proc find_macro { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap { value grid mode } {
  set steps [expr {$value / $grid}]
  switch $mode {
    down { set steps [expr {floor($steps + 1e-6)}] }
    up { set steps [expr {ceil($steps - 1e-6)}] }
  }
  return [expr {$grid * $steps}]
}

# The pins of an R0 macro lie on its west edge, where every grid step puts an
# M5 track through them, and the router then stacks vias for neighbouring
# pins on that one track. Three sites further east no track crosses them,
# as on the east edge of a mirrored macro, and each pin is reached on M4.
proc put_macro { inst x y orientation } {
  if { $orientation == "R0" } {
    set x [expr {$x + 3 * 0.054}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

proc keep_out { llx lly urx ury } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  return [odb::dbBlockage_create $block [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]]
}

# a pair from x: west macro, channel, east macro R0 with pins west; the west
# macro is mirrored (MY) so that its pins face the same channel
proc place_pair { west east x edge {west_orientation MY} } {
  lassign [macro_size $west] width height
  if { $edge == "north" } {
    set y [snap [expr {$::core_ury - $height - $::corridor}] $::grid_y down]
  } else {
    set y [snap [expr {$::core_lly + $::corridor}] $::grid_y up]
  }
  set x_west [snap $x $::grid_x up]
  set x_east [snap [expr {$x_west + $width + $::channel}] $::grid_x up]
  put_macro $west $x_west $y $west_orientation
  put_macro $east $x_east $y R0

  # Global placement fills the channel to 40% at most. The wrappers' BIST
  # multiplexers then sit at the pins of both macros, and the hold buffers
  # added later still find room there. An empty channel pushed the west
  # macro's multiplexers behind it, so that every pin net crossed the macro.
  set channel_blockage [keep_out [expr {$x_west + $width + $::halo}] $y [expr {$x_east - $::halo}] [expr {$y + $height}]]
  $channel_blockage setMaxDensity 40
  return [expr {$x_east + $width}]
}

# pipelines: state pair then bitmap pair, back to back
foreach {pipe edge} {1 north 0 south} {
  set x $row_start($edge)
  foreach {kind master} {st fakeregfile_128x64 bm fakeregfile_64x64} {
    set low [find_macro $master "*${kind}${pipe}_lo*"]
    set high [find_macro $master "*${kind}${pipe}_hi*"]
    set x [place_pair $low $high $x $edge]
  }
}

# R2T table at the southeast. All its logic lies to the west, so both macros
# face west and the low one takes its nets without crossing the other.
set rt_low [find_macro fakeregfile_64x64 "*rt_lo*"]
set rt_high [find_macro fakeregfile_64x64 "*rt_hi*"]
lassign [macro_size $rt_low] rt_width rt_height
set rt_x [expr {$core_urx - $east_margin - 2 * $rt_width - $::channel}]
place_pair $rt_low $rt_high $rt_x south R0

# completion ring at the northeast, pins west towards the status sequencer
set ring [find_macro fakeram_256x64 "*cring*"]
lassign [macro_size $ring] ring_width ring_height
put_macro $ring [snap [expr {$core_urx - $east_margin - $ring_width}] $::grid_x down] \
  [snap [expr {$::core_ury - $ring_height - $::corridor}] $::grid_y down] R0

# Halos are hard. The corridor and strip between a macro and the core edge
# keep logic out only during global placement, because the rows there keep
# their taps.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set llx [expr {double([$box xMin]) / $dbu - $::halo}]
  set lly [expr {double([$box yMin]) / $dbu - $::halo}]
  set urx [expr {double([$box xMax]) / $dbu + $::halo}]
  set ury [expr {double([$box yMax]) / $dbu + $::halo}]
  if { $ury > $::core_ury - 2 * $::halo - $::corridor } {
    [keep_out $llx $ury $urx $::core_ury] setSoft
  }
  if { $lly < $::core_lly + 2 * $::halo + $::corridor } {
    [keep_out $llx $::core_lly $urx $lly] setSoft
  }
  keep_out $llx $lly $urx $ury
  puts [format "macro %-28s %-20s %4s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
