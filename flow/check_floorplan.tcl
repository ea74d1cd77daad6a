# The floorplan and placed design against the outline that the flow setting
# FLOW_OUTLINE names: outline, utilization, macro edges, orientation and
# keep-outs, pin edges and layers, and the scan chains.
source [file join [file dirname [info script]] outline_settings.tcl]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault { message } {
  puts "check: FAIL $message"
  incr ::faults
}

proc um { value } {
  return [expr {double($value) / $::dbu}]
}

# flow settings
set config [read [open $::env(FLOW_CONFIG)]]
foreach {name want} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if { ![regexp "export $name = (\\S+)" $config -> value] || $value != $want } {
    fault "$name is not $want in the flow settings"
  }
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
lassign $::outline(aspect) aspect_min aspect_max
foreach {what ratio} [list core [expr {$core_width / $core_height}] die [expr {$die_width / $die_height}]] {
  if { $ratio < $aspect_min || $ratio > $aspect_max } {
    fault [format "%s aspect %.3f outside %.2f to %.2f" $what $ratio $aspect_min $aspect_max]
  }
}
puts [format "check: %s outline, core %.2f x %.2f um, die %.2f x %.2f um" $::outline_name $core_width $core_height $die_width $die_height]
lassign $::outline(core) want_core_width want_core_height
lassign $::outline(margin) margin_x margin_y
set want_die_width [expr {$want_core_width + 2 * $margin_x}]
set want_die_height [expr {$want_core_height + 2 * $margin_y}]
if { abs($die_width - $want_die_width) > 0.001 || abs($die_height - $want_die_height) > 0.001 } {
  fault [format "die %.3f x %.3f um is not the %.3f x %.3f um of the outline" $die_width $die_height $want_die_width $want_die_height]
}

# utilization of the floorplan, taps left out
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif { ![string match TAPCELL* [$master getName]] && [$master getType] == "CORE" } {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "check: utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if { $stage == "floorplan" && $utilization > 55.0 } {
  fault [format "utilization %.1f%% at the floorplan, above the 54%% of RTL freeze by more than one point" $utilization]
}

# macros: count, orientation, side, grid, keep-out
set halo [expr {round(1.0 * $dbu)}]
# an edge macro leaves a routing corridor and at most one grid step more to the core edge
set edge_reach [expr {round(4.4 * $dbu)}]
if { [llength $macros] != 11 } {
  fault "[llength $macros] macros, not 11"
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
    lappend hard_blockages [$blockage getBBox]
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    fault "$name is turned to [$inst getOrient]"
  }
  if { ![$inst isFixed] } {
    fault "$name is not fixed"
  }
  if { [$box xMin] % 54 != 0 || [$box yMin] % 48 != 0 } {
    fault "$name at ([um [$box xMin]], [um [$box yMin]]) is off the site and track grid"
  }
  set matched 0
  foreach {pattern edges orientation half south} $::outline(check_macros) {
    if { ![string match $pattern $name] } {
      continue
    }
    set matched 1
    foreach edge $edges {
      if { $edge == "north" && [$core yMax] - [$box yMax] > $edge_reach } {
        fault "$name is not on the north edge"
      }
      if { $edge == "south" && [$box yMin] - [$core yMin] > $edge_reach } {
        fault "$name is not on the south edge"
      }
      if { $edge == "west" && [$box xMin] - [$core xMin] > $edge_reach } {
        fault "$name is not on the west edge"
      }
      if { $edge == "east" && [$core xMax] - [$box xMax] > $edge_reach } {
        fault "$name is not on the east edge"
      }
    }
    if { [$inst getOrient] != $orientation } {
      fault "$name is [$inst getOrient], not $orientation with its pins towards the core"
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    if { $half == "east" && $centre < $middle } {
      fault "$name is not in the east half"
    }
    if { $half == "west" && $centre > $middle } {
      fault "$name is not in the west half"
    }
    if { $south != "none" } {
      lassign $south south_min south_max
      set distance [um [expr {[$box yMin] - [$core yMin]}]]
      if { $distance < $south_min || $distance > $south_max } {
        fault [format "%s stands %.1f um above the south core edge, outside %g to %g" $name $distance $south_min $south_max]
      }
    }
    break
  }
  if { !$matched } {
    fault "$name is no macro of the floorplan"
  }

  # a hard keep-out at least the halo wide on every side that faces the core
  set covered 0
  foreach keep_out $hard_blockages {
    if { [$keep_out xMin] <= [$box xMin] - $halo && [$keep_out xMax] >= [$box xMax] + $halo
      && [$keep_out yMin] <= max([$box yMin] - $halo, [$core yMin])
      && [$keep_out yMax] >= min([$box yMax] + $halo, [$core yMax]) } {
      set covered 1
    }
  }
  if { !$covered } {
    fault "$name has no keep-out of 1 um around it"
  }
}

# no cell inside a keep-out once the design is placed
if { $stage == "placed" } {
  set intruders 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    set box [$inst getBBox]
    foreach keep_out $hard_blockages {
      if { [$box xMin] < [$keep_out xMax] && [$box xMax] > [$keep_out xMin]
        && [$box yMin] < [$keep_out yMax] && [$box yMax] > [$keep_out yMin] } {
        incr intruders
        break
      }
    }
  }
  if { $intruders > 0 } {
    fault "$intruders cells inside macro keep-outs"
  }
}

# pins by edge
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] == "NONE" } {
    fault "port $name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$x <= [$die xMin] + $halo ? "west" : $x >= [$die xMax] - $halo ? "east" :
    $y <= [$die yMin] + $halo ? "south" : $y >= [$die yMax] - $halo ? "north" : "inside"}]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  # west and east pins on M4, north and south pins on M5, as the plan places them
  set want_layer [expr {$edge in {west east} ? "M4" : "M5"}]
  if { $edge != "inside" && $layer != $want_layer } {
    fault "port $name on the $edge edge is on $layer, not $want_layer"
  }
  set matched 0
  foreach {pattern want unit from to} $::outline(check_pins) {
    if { ![string match $pattern $name] } {
      continue
    }
    set matched 1
    if { $edge != $want } {
      fault "port $name is on the $edge edge, not $want"
      break
    }
    # position along the edge, from its west or south end
    if { $want in {west east} } {
      set along [expr {$y - [$die yMin]}]
      set length [$die dy]
    } else {
      set along [expr {$x - [$die xMin]}]
      set length [$die dx]
    }
    if { $unit == "share" } {
      set share [expr {double($along) / $length}]
      if { $share < $from || $share > $to } {
        fault [format "port %s at %.0f%% of the %s edge, outside %.0f%% to %.0f%%" $name [expr {100 * $share}] $want [expr {100 * $from}] [expr {100 * $to}]]
      }
    } elseif { [um $along] < $from || [um $along] > $to } {
      fault [format "port %s at %.1f um along the %s edge, outside %g to %g" $name [um $along] $want $from $to]
    }
    break
  }
  if { !$matched } {
    fault "port $name has no edge in the floorplan"
  }
}

# scan chains, traced from each scan_in through buffers, lockup latches and scan flops
# the next scan input on a net, searched through buffers that repair put in
proc scan_sink { net } {
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { ($pin == "SI" && [string match SDF* $master])
        || ($pin == "D" && [string match DLL* $master]) } {
        return [list pin $iterm]
      }
      if { $pin == "A" && [regexp {^(BUF|HB)} $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# the net on which the TAP segment hands over to the stitched part of chain 15
proc segment_exit { } {
  set exits {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match DFFASR* [[$inst getMaster] getName]] } {
      continue
    }
    set nets [list [[$inst findITerm QN] getNet]]
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if { $net == "NULL" } {
        continue
      }
      if { [lindex [scan_sink $net] 0] != "NULL" } {
        lappend exits $net
        continue
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master] } {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
  }
  return $exits
}

if { $stage == "placed" } {
  set segment_length 0
  foreach inst [$block getInsts] {
    if { [string match DFFASR* [[$inst getMaster] getName]] } {
      incr segment_length
    }
    if { [string match *_scan_mux [$inst getName]] } {
      fault "[$inst getName] is a scan multiplexer added by the flow"
    }
  }
  set exits [segment_exit]
  if { [llength $exits] != 1 } {
    fault "the TAP segment hands over to [llength $exits] chain nets, not one"
  }

  # scan_in[15] must still feed the TAP, through buffers only
  set nets [list [[$block findBTerm "scan_in\[15\]"] getNet]]
  set feeds_tap 0
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [string match u_tap.* [$inst getName]] && [$iterm isInputSignal] } {
        set feeds_tap 1
      }
    }
  }
  if { !$feeds_tap } {
    fault "scan_in\[15\] does not reach the TAP segment"
  }

  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    if { $chain == 15 } {
      set net [lindex $exits 0]
      set length $segment_length
    } else {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set length 0
    }
    set end ""
    set limit [llength [$block getInsts]]
    while { $net != "NULL" && $net != "" && $length <= $limit } {
      lassign [scan_sink $net] kind sink
      if { $kind == "NULL" } {
        break
      }
      if { $kind == "port" } {
        set end $sink
        break
      }
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDF* $master] } {
        incr length
        set net [[$inst findITerm QN] getNet]
      } elseif { [string match DLL* $master] } {
        set net [[$inst findITerm Q] getNet]
      }
    }
    if { $end != "scan_out\[$chain\]" } {
      fault "chain $chain does not reach scan_out\[$chain\] (after $length flops)"
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "check: chain lengths $shortest to $longest"
  if { $longest == 0 || $longest - $shortest > 0.02 * $longest } {
    fault "chain lengths $shortest to $longest differ by more than 2%"
  }
}

if { $faults > 0 } {
  puts "check: $faults faults"
  exit 1
}
puts "check: $stage pass"
