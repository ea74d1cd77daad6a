foreach name {LEF_FILES LIB_FILES HOLD_DEF HOLD_BEFORE_DEF HOLD_SPEF HOLD_SDC} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "hold: $name is not set"
  }
}
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(HOLD_DEF) $::env(HOLD_BEFORE_DEF) \
    $::env(HOLD_SPEF) $::env(HOLD_SDC)] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    error "hold: $file is missing or empty"
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read after the parasitics, as in the flow's last repair.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMin]) / $dbu}]
set die_y [expr {double([$die yMin]) / $dbu}]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# instances of the layout before the post-route repair
set file [open $::env(HOLD_BEFORE_DEF)]
set inside 0
set before_count 0
while { [gets $file line] >= 0 } {
  if { [regexp {^COMPONENTS\s} $line] } {
    set inside 1
  } elseif { [regexp {^END COMPONENTS} $line] } {
    break
  } elseif { $inside && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name] } {
    set before([string map {\\ {}} $name]) 1
    incr before_count
  }
}
close $file
if { $before_count == 0 } {
  error "hold: no components in $::env(HOLD_BEFORE_DEF)"
}

# buffers that the post-route repair added
set buffers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { ![info exists before($name)] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
    lappend buffers $inst
    set added_by_repair($name) 1
  }
}
puts "hold: [llength $buffers] buffers added after [file tail $::env(HOLD_BEFORE_DEF)],\
  die [format %.1f $die_width] x [format %.1f $die_height] um"

# Launch and capture clock arrivals are read from the path report, where the
# line before the first data point holds the launch edge (or the reference pin
# plus the input delay for a port) and the line before the uncertainty holds
# the capture edge. The skew returned is net of reconvergence pessimism.
proc path_times { input start end } {
  with_output_to_variable text [list report_checks -path_delay min -through $input \
    -format full_clock_expanded -digits 4]
  set launch ""
  set capture ""
  set hold_time 0.0
  set pessimism 0.0
  set previous ""
  set section launch
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*(.*)$} $line -> delay time description] } {
      if { [string match "*data arrival time*" $line] } {
        set section capture
      }
      continue
    }
    if { $section == "launch" && $launch == ""
         && ([string first "$start " $description] == 0 || $description == "input external delay") } {
      set launch $previous
    }
    if { $section == "capture" && $description == "clock uncertainty" } {
      set capture $previous
    }
    if { $description == "library hold time" } {
      set hold_time $delay
    }
    if { $description == "clock reconvergence pessimism" } {
      set pessimism $delay
    }
    set previous $time
  }
  if { $launch == "" || $capture == "" } {
    error "hold: no clock arrivals in the path to $end"
  }
  return [list [expr {$capture + $pessimism - $launch}] $hold_time]
}

proc unit_of { name } {
  set head [lindex [split $name .] 0]
  if { $head == $name } {
    return top
  }
  return $head
}

# one row per buffer, from the worst hold path through its input
set rows {}
set groups {}
set grid {}
foreach inst $buffers {
  set name [$inst getName]
  set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
  set path_end [lindex [find_timing_paths -path_delay min -through $input] 0]
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  if { $path_end == "" } {
    lappend rows [list $name [[$inst getMaster] getName] $x $y - - - - - unconstrained 0 0 0 0 0 0]
    continue
  }

  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set end_inst [$end instance]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set slack [expr {[$path_end slack] * 1e12}]

  # delay of this repair's buffers on the path, and the hold buffers of earlier stages
  set added 0.0
  set earlier 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set owner [$pin instance]
    if { $owner != "NULL" && [get_property $pin direction] == "output" && $previous != "" } {
      set owner_name [get_full_name $owner]
      if { [info exists added_by_repair($owner_name)] } {
        set added [expr {$added + $arrival - $previous}]
      } elseif { [regexp {^hold[0-9]+$} $owner_name] } {
        incr earlier
      }
    }
    set previous $arrival
  }

  if { [$start is_top_level_port] } {
    regsub {\[[0-9]+\]$} [get_full_name $start] {[*]} source
  } else {
    set source [unit_of [get_full_name [$start instance]]]
  }
  set pin_name [get_property $end lib_pin_name]
  if { [[[sta::sta_to_db_inst $end_inst] getMaster] isBlock] } {
    set kind "macro pins"
  } elseif { $pin_name == "SI" } {
    set kind shift
  } elseif { $pin_name == "D" } {
    set kind data
  } else {
    set kind $pin_name
  }

  # The report searches again and frees the path above, so it comes last.
  lassign [path_times $input [get_full_name $start] [get_full_name $end]] skew hold_time
  lappend rows [list $name [[$inst getMaster] getName] $x $y \
    [get_full_name $start] [get_full_name $end] [get_name $start_clock] [get_name $end_clock] \
    $source "[unit_of [get_full_name $end_inst]] $kind" $slack $skew $hold_time $added $earlier \
    [expr {$slack - $added}]]
}

# per-buffer table
if { [info exists ::env(HOLD_REPORT)] && $::env(HOLD_REPORT) != "" } {
  set out [open $::env(HOLD_REPORT) w]
  puts $out [join {buffer cell x_um y_um startpoint endpoint launch_clock capture_clock source group \
    slack_ps skew_ps hold_time_ps buffer_ps earlier_hold_buffers slack_without_ps} "\t"]
  foreach row $rows {
    puts $out [join [lmap value $row {
      expr {[string is double -strict $value] && ![string is integer -strict $value]
            ? [format %.1f $value] : $value}
    }] "\t"]
  }
  close $out
}

# groups by endpoint unit and pin, and clocks
foreach row $rows {
  dict lappend groups [list [lindex $row 9] "[lindex $row 6]>[lindex $row 7]"] $row
}
set order {}
dict for {key members} $groups {
  lappend order [list [llength $members] $key]
}
set order [lsort -index 0 -integer -decreasing [lsort -index 1 $order]]
puts [format "hold: %-26s %-18s %5s %6s %6s %6s %6s %7s %5s %-9s %s" endpoints clocks count slack skew \
  hold_t buffer without "<10" "centre um" "from"]
foreach item $order {
  lassign $item total key
  lassign $key group clocks
  set members [dict get $groups $key]
  foreach sum {skew hold_time added without x y} {
    set $sum 0.0
  }
  set worst ""
  set under 0
  set sources {}
  foreach row $members {
    lassign $row name cell row_x row_y start end start_clock end_clock source group row_slack row_skew \
      row_hold row_added earlier row_without
    set worst [expr {$worst == "" ? $row_slack : min($worst, $row_slack)}]
    set skew [expr {$skew + $row_skew}]
    set hold_time [expr {$hold_time + $row_hold}]
    set added [expr {$added + $row_added}]
    set without [expr {$without + $row_without}]
    set x [expr {$x + $row_x}]
    set y [expr {$y + $row_y}]
    if { $row_without < 10 } {
      incr under
    }
    dict incr sources $source
  }
  set from [lmap {source count} [lsort -stride 2 -index 1 -integer -decreasing $sources] {
    format "%s %d" $source $count
  }]
  puts [format "hold: %-26s %-18s %5d %6.1f %6.1f %6.1f %6.1f %7.1f %5d %-9s %s" $group $clocks $total $worst \
    [expr {$skew / $total}] [expr {$hold_time / $total}] [expr {$added / $total}] [expr {$without / $total}] \
    $under [format "%.0f,%.0f" [expr {$x / $total}] [expr {$y / $total}]] [join [lrange $from 0 2] ", "]]
}

# where they sit, on a 6 by 4 grid of the die, north row first
set columns 6
set bands 4
foreach row $rows {
  set column [expr {min($columns - 1, int(([lindex $row 2] - $die_x) / $die_width * $columns))}]
  set band [expr {min($bands - 1, int(([lindex $row 3] - $die_y) / $die_height * $bands))}]
  dict incr grid "$band $column"
}
for { set band [expr {$bands - 1}] } { $band >= 0 } { incr band -1 } {
  set counts {}
  for { set column 0 } { $column < $columns } { incr column } {
    lappend counts [format %5d [expr {[dict exists $grid "$band $column"] ? [dict get $grid "$band $column"] : 0}]]
  }
  puts "hold: grid [join $counts {}]"
}
