# The budgets that the outline's wire lengths move, read on a final layout at
# one corner under the func constraints: the worst setup and hold slack from
# each input group's pins to its first registers and from the last registers
# to each output group's pins, the worst setup slack from the distributor to
# each pipeline, the latest clock arrival at a macro, and the spread of the
# port registers' clock arrivals around the mean arrival of core_clk's
# flip-flops, against the 5% of the period that sign-off allows.
source [file join [file dirname [info script]] .. flow report_load.tcl]
set ::env(SDC_FILE) [file normalize $::env(REPORT_SDC)]
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set corner $::env(REPORT_CORNER)
set period [expr {$::env(CORE_PERIOD_PS) / 1.0}]

proc slack_of { paths } {
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format "%.1f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc worst { kind args } {
  return [slack_of [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -sort_by_slack]]
}

# ports to and from their registers
set port_registers {}
foreach {group direction} {cmd in hdr in desc out cpl out} {
  set ports [get_ports "${group}_*"]
  if { [llength $ports] == 0 } {
    error "budgets: no port ${group}_*"
  }
  if { $direction == "in" } {
    puts [format "budget: %s %s inputs to registers, setup %s ps, hold %s ps" $corner $group \
      [worst max -from $ports] [worst min -from $ports]]
    foreach path [find_timing_paths -path_delay max -from $ports -group_path_count 10000 -endpoint_path_count 1] {
      lappend port_registers [get_full_name [$path endpoint]]
    }
  } else {
    puts [format "budget: %s %s registers to outputs, setup %s ps, hold %s ps" $corner $group \
      [worst max -to $ports] [worst min -to $ports]]
    foreach path [find_timing_paths -path_delay max -to $ports -group_path_count 10000 -endpoint_path_count 1] {
      lappend port_registers [get_full_name [$path startpoint]]
    }
  }
}

# the distributor to each pipeline
foreach pipe {u_pipe0 u_pipe1} {
  puts [format "budget: %s distributor to %s, setup %s ps" $corner $pipe \
    [worst max -from [get_cells u_distributor.*] -to [get_cells ${pipe}.*]]]
}

# clock arrivals: the flip-flops' mean, the latest macro, the port registers
set sum 0.0
set count 0
set macro_latest 0.0
set macro_name ""
foreach pin [get_pins -hierarchical */CLK] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    continue
  }
  if { [regexp {^(SDF|DFF)} $ref] && ![string match u_tap.* [get_full_name $pin]] && ![string match u_ring_node.* [get_full_name $pin]] } {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
foreach cell [get_cells -hierarchical *] {
  if { ![string match fake* [get_property $cell ref_name]] } {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && $arrival < 1e6 && $arrival > $macro_latest } {
      set macro_latest $arrival
      set macro_name [get_full_name $pin]
    }
  }
}
if { $macro_name eq "" } {
  error "budgets: no macro clock pin with an arrival"
}
set mean [expr {$sum / $count}]
puts [format "budget: %s core_clk flip-flops' mean arrival %.1f ps over %d, latest macro clock %.1f ps (%s)" \
  $corner $mean $count $macro_latest $macro_name]

set low 1e9
set high -1e9
set registers 0
foreach name [lsort -unique $port_registers] {
  regsub {/[A-Z]+$} $name {} cell
  set pin [get_pins -quiet $cell/CLK]
  if { $pin eq "" || ![regexp {^(SDF|DFF)} [get_property [get_cells $cell] ref_name]] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    continue
  }
  incr registers
  if { $arrival - $mean < $low } {
    set low [expr {$arrival - $mean}]
    set low_name $cell
  }
  if { $arrival - $mean > $high } {
    set high [expr {$arrival - $mean}]
    set high_name $cell
  }
}
puts [format "budget: %s %d port registers' arrivals %+.1f to %+.1f ps around the mean (%s, %s), window +-%.1f ps (5%% of %.0f ps)" \
  $corner $registers $low $high $low_name $high_name [expr {0.05 * $period}] $period]
