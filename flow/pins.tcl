# Pins by edge, each bus in bit order, on the edges and stretches that the
# outline gives (flow/outline_settings.tcl). West and east pins are on M4,
# north and south pins on M5, each centred on a routing track.
source [file join [file dirname [info script]] outline_settings.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]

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

# the pins of the outline, group by group, each spread over its stretch of
# its edge
foreach {groups edge begin end} $::outline(pins) {
  set names {}
  foreach patterns $groups {
    set names [concat $names [ports {*}$patterns]]
  }
  set length [expr {$edge in {west east} ? $::die_height : $::die_width}]
  place_edge $names $edge [expr $begin] [expr $end]
}

# every port must have found its edge
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" \
    && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 903 "port [$bterm getName] has no edge"
  }
}
