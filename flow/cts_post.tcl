set block [ord::get_db_block]
source [file join [file dirname [info script]] outline_settings.tcl]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# inverters between a clock net and core_clk, or -1 where the way back leaves
# the tree through a clock gate or another source
proc inversions { net } {
  if { [info exists ::tree_inversions($net)] } {
    return $::tree_inversions($net)
  }
  set result -1
  if { [llength [$net getBTerms]] > 0 } {
    set result [expr {[[lindex [$net getBTerms] 0] getName] == "core_clk" ? 0 : -1}]
  } else {
    set driver [driver_of $net]
    if { $driver != "NULL" } {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        set above [inversions [[$inst findITerm A] getNet]]
        if { $above >= 0 } {
          set result [expr {$above + [regexp {^(INV|CKINV)} $master]}]
        }
      }
    }
  }
  set ::tree_inversions($net) $result
  return $result
}

# leaves of the core_clk register tree: nets at flop clock pins with no gate above them
set leaves {}
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" || [dict exists $leaves $net] } {
    continue
  }
  set count [inversions $net]
  if { $count >= 0 && $count % 2 == 0 && [driver_of $net] != "NULL" } {
    dict set leaves $net [[driver_of $net] getAvgXY]
  }
}
if { [dict size $leaves] == 0 } {
  utl::error FLW 931 "no leaf of the core_clk tree found"
}

# One buffer per SRAM, next to its clock pins and driven from a net above
# the nearest leaf, so that the SRAM sits at the depth of the registers and
# its pin load stays off their leaves.
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
foreach iterm $::macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {inst pins} $macro_pins {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set best ""
  set best_distance 0
  dict for {net location} $leaves {
    lassign $location found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[driver_of $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  # The macro's own buffer, its pin load and the wire to its pins put it behind
  # the flip-flops of that leaf, which cost hold buffers on nearly every macro
  # input, so it hangs higher: as many levels as the outline gives
  # (flow/outline_settings.tcl, sram_clock_levels).
  for {set level 0} {$level < $::outline(sram_clock_levels)} {incr level} {
    set above [driver_of $parent]
    if { $above != "NULL" && [regexp {^(BUF|HB)} [[[$above getInst] getMaster] getName]] } {
      set parent [[[$above getInst] findITerm A] getNet]
    }
  }

  set name [lindex [split [$inst getName] .] 0]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$name"]
  set net [odb::dbNet_create $block "clknet_macro_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # beside the pins, just outside the keep-out on the side that they face
  set box [$inst getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set buffer_x [expr {$x + $side * round(2.0 * $dbu) - ($side < 0 ? [[$leaf_buffer getMaster] getWidth] : 0)}]
  $buffer setLocation $buffer_x [expr {$y - [[$leaf_buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 [format "%s clocked by %s from %s, %.1f um from that leaf's buffer" \
    [$inst getName] [$buffer getName] [$parent getName] [expr {double($best_distance) / $dbu}]]
}
global_connect

# Port budgets count from the mean clock arrival, which the constraints find
# once the tree is built, so they are read again before timing repair.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(LAYOUT_SDC_FILE)

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
