# Why the hold buffers of a layout are there: the layout's DEF is read with
# its hold buffers taken out again (instances named holdNNNN), wires are
# estimated from placement, and every endpoint whose hold slack then falls
# below the flow's repair margin is listed for one set of constraints at one
# corner, with its start and end and their clocks. scripts/hold_causes.py
# joins the lists of all modes and both corners with the buffers' endpoints.
#
# environment: LEF_FILES, LIB_FILES (one corner), CAUSE_DEF, CAUSE_SDC,
# CAUSE_MARGIN_PS, CAUSE_REPORT (TSV written), CORE_PERIOD_PS for the SDC.
# With CAUSE_BUFFER_MAP set, the buffers stay in, and the file named there
# gets, for each hold buffer, the endpoint of the worst hold path through it.
foreach name {LEF_FILES LIB_FILES CAUSE_DEF CAUSE_SDC CAUSE_MARGIN_PS CAUSE_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "hold causes: $name is not set"
  }
}
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(CAUSE_DEF) $::env(CAUSE_SDC)] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    error "hold causes: $file is missing or empty"
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CAUSE_DEF)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

if { [info exists ::env(CAUSE_BUFFER_MAP)] && $::env(CAUSE_BUFFER_MAP) != "" } {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(CAUSE_SDC)
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set out [open $::env(CAUSE_BUFFER_MAP) w]
  # CAUSE_BUFFER_SLICE k/n maps every n-th buffer from the k-th, so that runs can share the work
  lassign [split [expr {[info exists ::env(CAUSE_BUFFER_SLICE)] ? $::env(CAUSE_BUFFER_SLICE) : "0/1"}] /] slice slices
  if { $slice == 0 } {
    puts $out [join {buffer endpoint slack_ps} "\t"]
  }
  set count 0
  set index -1
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![regexp {^hold[0-9]+$} $name] || [incr index] % $slices != $slice } {
      continue
    }
    set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
    set path [lindex [find_timing_paths -path_delay min -through $input] 0]
    if { $path == "" } {
      puts $out [join [list $name - -] "\t"]
    } else {
      puts $out [join [list $name [get_full_name [get_property $path endpoint]] \
        [format %.1f [expr {[$path slack] * 1e12}]]] "\t"]
    }
    incr count
  }
  close $out
  puts "causes: $count hold buffers mapped to their endpoints"
  exit 0
}

set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    lappend names [$inst getName]
  }
}
if { [llength $names] > 0 } {
  # with no names remove_buffers would strip every buffer, the tree too
  remove_buffers {*}$names
}
puts "causes: [llength $names] hold buffers taken out"

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CAUSE_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

set margin $::env(CAUSE_MARGIN_PS)
set paths [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
set out [open $::env(CAUSE_REPORT) w]
puts $out [join {endpoint pin end_kind startpoint start_kind launch_clock capture_clock slack_ps} "\t"]
set count 0
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if { [$end is_top_level_port] } {
    set end_kind port
    set pin_name -
  } else {
    set pin_name [get_property $end lib_pin_name]
    if { [[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock] } {
      set end_kind macro
    } elseif { $pin_name == "SI" } {
      set end_kind scan
    } elseif { $pin_name == "D" } {
      set end_kind data
    } elseif { $pin_name == "ENA" || $pin_name == "SE" } {
      set end_kind gate_enable
    } else {
      set end_kind other
    }
  }
  if { [$start is_top_level_port] } {
    set start_kind port
  } elseif { [[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock] } {
    set start_kind macro
  } else {
    set start_kind register
  }
  puts $out [join [list [get_full_name $end] $pin_name $end_kind [get_full_name $start] $start_kind \
    [expr {$start_clock == "NULL" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock == "NULL" ? "-" : [get_name $end_clock]}] \
    [format %.1f [expr {[$path slack] * 1e12}]]] "\t"]
  incr count
}
close $out
puts "causes: $count endpoints below $margin ps"
