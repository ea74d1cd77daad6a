# Macros as the outline arranges them (flow/outline_settings.tcl): rows of
# pairs along the north and south edges of the landscape outline, columns
# along the west and east edges of the portrait one. In a row, each low and
# high pair is mirrored so that the M4 pins of both face one channel, which
# keeps room for the BIST multiplexers and hold buffers; in a column, every
# macro faces the core.
source [file join [file dirname [info script]] outline_settings.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_llx [expr {double([$core xMin]) / $dbu}]
set ::core_lly [expr {double([$core yMin]) / $dbu}]
set ::core_urx [expr {double([$core xMax]) / $dbu}]
set ::core_ury [expr {double([$core yMax]) / $dbu}]
set ::core_width [expr {$::core_urx - $::core_llx}]

# placement grid: sites and M5 tracks in x, rows and M4 tracks in y
set ::grid_x 0.432
set ::grid_y 2.16

# A pair has about 290 macro inputs, each of which may need five hold buffers.
set ::channel 12.0
set ::halo 1.0

# Buses from the logic beside a macro row to the far end of the die pass the
# row in a corridor of one grid step between the row and the core edge, where
# only M6 would be left over the macros themselves.
set ::corridor $::grid_y

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "expected one macro matching $pattern, found [llength $found]"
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

# the height of a row's macros on its edge: a corridor from the core edge
proc row_y { edge height } {
  if { $edge == "north" } {
    return [snap [expr {$::core_ury - $height - $::corridor}] $::grid_y down]
  }
  return [snap [expr {$::core_lly + $::corridor}] $::grid_y up]
}

# a pair from x at height y: west macro, channel, east macro R0 with pins
# west; the west macro is mirrored (MY) so that its pins face the same channel
proc place_pair { west east x y {west_orientation MY} } {
  lassign [macro_size $west] width height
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

# A row of pipelines: state pair then bitmap pair, back to back, from a share
# of the core width. The landscape north row stays clear of the ring and TAP
# pins (x up to 60 um), with the ring node, TAP and MBIST controller below
# them. The south row starts nearer the west edge, so that pipeline 0's logic
# lies over its macros and not west of them, where every read would cross the
# row on M6.
proc macro_row { edge share kinds } {
  set x [expr {$::core_llx + $share * $::core_width}]
  foreach kind $kinds {
    set low [find_macro "*${kind}_lo*"]
    set high [find_macro "*${kind}_hi*"]
    set x [place_pair $low $high $x [row_y $edge [lindex [macro_size $low] 1]]]
  }
}

# A pair against the east core edge, a margin away for the port registers.
# The landscape R2T table's logic lies to the west, so both macros face west
# and the low one takes its nets without crossing the other.
proc macro_east_pair { edge margin kind orientation } {
  set low [find_macro "*${kind}_lo*"]
  set high [find_macro "*${kind}_hi*"]
  lassign [macro_size $low] width height
  place_pair $low $high [expr {$::core_urx - $margin - 2 * $width - $::channel}] [row_y $edge $height] $orientation
}

# one macro against the east core edge, a margin away; R0 puts its pins west
proc macro_east_single { edge margin kind orientation } {
  set inst [find_macro "*${kind}*"]
  lassign [macro_size $inst] width height
  put_macro $inst [snap [expr {$::core_urx - $margin - $width}] $::grid_x down] [row_y $edge $height] $orientation
}

# A column on the west or east edge, standing on the south edge, the macros
# from south to north with their halos between them. No bus passes a column
# on its outer side, so it stands flush with the core edges, where a corridor
# would hold rows too narrow for a spare group. The west column is mirrored
# (MY) and the east one R0, so that the pins of both face the core. Beside
# the pins, global placement fills a strip of half a channel to 40% at most,
# for the BIST multiplexers and hold buffers.
proc macro_column { edge orientation names } {
  set y [snap $::core_lly $::grid_y up]
  set bottom $y
  foreach name $names {
    set inst [find_macro "*${name}*"]
    lassign [macro_size $inst] width height
    if { $edge == "west" } {
      set x [snap $::core_llx $::grid_x up]
    } else {
      set x [snap [expr {$::core_urx - $width - 3 * 0.054}] $::grid_x down]
    }
    put_macro $inst $x $y $orientation
    set y [snap [expr {$y + $height + 2 * $::halo}] $::grid_y up]
  }
  set top [expr {$y - 2 * $::halo}]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { $edge == "west" } {
    set pin_edge [expr {double([$box xMax]) / $dbu + $::halo}]
    set strip [keep_out $pin_edge $bottom [expr {$pin_edge + $::channel / 2}] $top]
  } else {
    set pin_edge [expr {double([$box xMin]) / $dbu - $::halo}]
    set strip [keep_out [expr {$pin_edge - $::channel / 2}] $bottom $pin_edge $top]
  }
  $strip setMaxDensity 40
}

# a pair between the columns, from a share of the core width, a margin above
# the south core edge for the port registers, facing its channel
proc macro_inner_pair { share margin kind } {
  set low [find_macro "*${kind}_lo*"]
  set high [find_macro "*${kind}_hi*"]
  place_pair $low $high [expr {$::core_llx + $share * $::core_width}] \
    [snap [expr {$::core_lly + $margin}] $::grid_y up]
}

# one macro between the columns, from a share of the core width, a margin
# above the south core edge
proc macro_inner_single { share margin kind orientation } {
  set inst [find_macro "*${kind}*"]
  put_macro $inst [snap [expr {$::core_llx + $share * $::core_width}] $::grid_x up] \
    [snap [expr {$::core_lly + $margin}] $::grid_y up] $orientation
}

foreach item $::outline(macros) {
  macro_[lindex $item 0] {*}[lrange $item 1 end]
}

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
  if { $lly < $::core_lly + 2 * $::halo + $::corridor && $lly > $::core_lly } {
    [keep_out $llx $::core_lly $urx $lly] setSoft
  }
  if { $llx < $::core_llx + 2 * $::halo + $::corridor && $llx > $::core_llx } {
    [keep_out $::core_llx $lly $llx $ury] setSoft
  }
  if { $urx > $::core_urx - 2 * $::halo - $::corridor && $urx < $::core_urx } {
    [keep_out $urx $lly $::core_urx $ury] setSoft
  }
  keep_out $llx $lly $urx $ury
  puts [format "macro %-28s %-20s %4s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
