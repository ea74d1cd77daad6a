# Spare cell groups for metal-only changes after tapeout. A group sits at the
# centre of each cell of a grid over the core, 11 x 7 in the landscape
# outline and 7 x 11 in the portrait one (flow/outline_settings.tcl), or on the nearest free
# rows where that centre falls on a macro or its halo. Groups then fill the
# gaps, the channels and corridors among them, until every row point has a
# whole group within the plan's reach. Every input is tied low, the cells are
# locked in place, and the tie nets and all but the flip-flops are dont_touch.
# A dont_touch flip-flop stops the tree builder, so the flip-flops are left free
# and are checked unchanged after routing instead.

set ::block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$::block getDbUnitsPerMicron]
set core [$::block getCoreArea]

source [file join [file dirname [info script]] outline_settings.tcl]
lassign $::outline(spare_grid) grid_columns grid_rows
# a whole group within this reach of every row point, in um: the plan's
# about 15 um, less the sampling step of the check on the final layout
set reach_um 14.5
set pitch_x [expr {double([$core dx]) / $grid_columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]

# the two strips of one group, in two neighbouring rows
set ::logic_strip {
  inv_0 INVx2 inv_1 INVx2 buf_0 BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
  aoi21_0 AOI21x1 oai21_0 OAI21x1 aoi22_0 AOI22x1 oai22_0 OAI22x1 ao22_0 AO22x1 xor2_0 XOR2x1
}
set ::state_strip {
  flop_0 SDFHx1 flop_1 SDFHx1 tie_lo TIELOx1 tie_hi TIEHIx1
}

proc strip_width { strip } {
  set width 0
  foreach {name cell} $strip {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    if { $master == "NULL" } {
      utl::error FLW 940 "spare cell master ${cell}_ASAP7_75t_R not found"
    }
    incr width [$master getWidth]
  }
  return $width
}

set logic_width [strip_width $::logic_strip]
set state_width [strip_width $::state_strip]
set ::group_width [expr {max($logic_width, $state_width)}]

# row segments and what is fixed on them (taps, macro halos and groups placed
# so far), each by the height of its row; the channels and corridors are soft
# blockages by now and take groups like any other row
set ::rows {}
set ::blockages {}
foreach row [$::block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend ::segments $y [list [$box xMin] [$box xMax] [$row getOrient]]
  dict set ::occupied $y {}
  lappend ::rows $y
}
set ::rows [lsort -integer -unique $::rows]
set ::site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
set ::row_height [expr {[lindex $::rows 1] - [lindex $::rows 0]}]

proc mark { x0 y0 x1 y1 } {
  foreach y $::rows {
    if { $y < $y1 && $y + $::row_height > $y0 } {
      dict lappend ::occupied $y [list $x0 $x1]
    }
  }
}

foreach inst [$::block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
    set box [$inst getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$::block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# orientation of the row segment that holds [x_low, x_low + width) free at height y, or nothing
proc free_span { x_low y width } {
  if { ![dict exists $::segments $y] } {
    return ""
  }
  set orient ""
  foreach segment [dict get $::segments $y] {
    lassign $segment x0 x1 row_orient
    if { $x_low >= $x0 && $x_low + $width <= $x1 } {
      set orient $row_orient
    }
  }
  if { $orient eq "" } {
    return ""
  }
  foreach span [dict get $::occupied $y] {
    lassign $span x0 x1
    if { $x0 < $x_low + $width && $x1 > $x_low } {
      return ""
    }
  }
  return $orient
}

# lower left corner of the nearest place for both strips, searched outwards
# from the target row by row and site by site
proc find_place { target_x target_y } {
  set candidates {}
  foreach y $::rows {
    lappend candidates [list [expr {abs($y + $::row_height - $target_y)}] $y]
  }
  set best {}
  set best_distance 1e30
  set origin [lindex [dict get $::segments [lindex $::rows 0]] 0 0]
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance_y y
    if { $distance_y >= $best_distance } {
      break
    }
    set x_start [expr {$origin + round(($target_x - $::group_width / 2.0 - $origin) / double($::site_width)) * $::site_width}]
    for { set step 0 } { $step * $::site_width < $best_distance } { incr step } {
      foreach sign {1 -1} {
        set x_low [expr {$x_start + $sign * $step * $::site_width}]
        set distance [expr {hypot($distance_y, $x_low + $::group_width / 2.0 - $target_x)}]
        if { $distance >= $best_distance } {
          continue
        }
        if { [free_span $x_low $y $::group_width] ne "" && [free_span $x_low [expr {$y + $::row_height}] $::group_width] ne "" } {
          set best [list $x_low $y]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

proc place_strip { group strip x_low y tie_net } {
  set orient [free_span $x_low $y $::group_width]
  set x $x_low
  foreach {name cell} $strip {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    set inst [odb::dbInst_create $::block $master spare_${group}_${name}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr x [$master getWidth]
    if { $cell ni {TIELOx1 TIEHIx1} } {
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" } {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
    }
    lappend ::spare_cells $inst
  }
}

proc add_group { group target_x target_y } {
  set place [find_place $target_x $target_y]
  if { $place eq "" } {
    utl::error FLW 941 "no place for spare group $group"
  }
  lassign $place x_low y
  set tie_net [odb::dbNet_create $::block spare_${group}_tie]
  place_strip $group $::logic_strip $x_low $y $tie_net
  place_strip $group $::state_strip $x_low [expr {$y + $::row_height}] $tie_net
  [[$::block findInst spare_${group}_tie_lo] findITerm L] connect $tie_net
  $tie_net setDoNotTouch 1
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
  [$::block findInst spare_${group}_tie_hi] setDoNotTouch 1
  mark $x_low $y [expr {$x_low + $::group_width}] [expr {$y + 2 * $::row_height}]
  lappend ::groups [list $group [expr {$x_low + $::group_width / 2.0}] [expr {$y + $::row_height}]]
}

# Reach of a group from a row point: the distance to its farthest corner,
# as the reach check on the final layout measures it. Every row's middle is
# sampled every 1 um, and each point keeps its distance to the nearest group.
set ::points {}
foreach y $::rows {
  foreach segment [dict get $::segments $y] {
    lassign $segment x0 x1
    for { set x $x0 } { $x <= $x1 } { incr x $::dbu } {
      lappend ::points $x [expr {$y + $::row_height / 2.0}]
    }
  }
}
set ::reach [lrepeat [expr {[llength $::points] / 2}] 1e30]

proc cover { group_x group_y } {
  set half_x [expr {$::group_width / 2.0}]
  set half_y [expr {double($::row_height)}]
  set i 0
  set next {}
  foreach {x y} $::points {
    set distance [expr {hypot(abs($x - $group_x) + $half_x, abs($y - $group_y) + $half_y)}]
    lappend next [expr {min($distance, [lindex $::reach $i])}]
    incr i
  }
  set ::reach $next
}

proc farthest_point { } {
  set worst {0 0 0}
  set i 0
  foreach {x y} $::points {
    set distance [lindex $::reach $i]
    if { $distance > [lindex $worst 0] } {
      set worst [list $distance $x $y]
    }
    incr i
  }
  return $worst
}

set ::spare_cells {}
set ::groups {}
for { set row 0 } { $row < $grid_rows } { incr row } {
  for { set column 0 } { $column < $grid_columns } { incr column } {
    add_group ${column}_${row} [expr {[$core xMin] + ($column + 0.5) * $pitch_x}] [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
  }
}
foreach group $::groups {
  cover [lindex $group 1] [lindex $group 2]
}

# Groups pushed off macros leave gaps, and channels and corridors lie between
# grid points: the farthest row point gets a group of its own until every
# point lies within the reach.
set limit [expr {$reach_um * $::dbu}]
set extra 0
while { 1 } {
  lassign [farthest_point] worst worst_x worst_y
  if { $worst <= $limit } {
    break
  }
  if { $extra == 40 } {
    utl::error FLW 943 [format "spare cells: %d groups filling gaps leave a row point at (%.1f, %.1f) %.1f um from a whole group" \
      $extra [expr {$worst_x / $::dbu}] [expr {$worst_y / $::dbu}] [expr {$worst / $::dbu}]]
  }
  add_group extra_$extra $worst_x $worst_y
  lassign [lindex $::groups end] name group_x group_y
  cover $group_x $group_y
  incr extra
}
global_connect

utl::info FLW 942 [format "spare cells: %d groups (%d on the grid, %d filling gaps), %d cells, group %.2f x %.2f um, pitch %.2f x %.2f um, farthest row point %.1f um from a whole group" \
  [llength $::groups] [expr {[llength $::groups] - $extra}] $extra [llength $::spare_cells] [expr {double($::group_width) / $::dbu}] \
  [expr {2.0 * $::row_height / $::dbu}] [expr {$pitch_x / $::dbu}] [expr {$pitch_y / $::dbu}] [expr {$worst / $::dbu}]]
