# Every path into a lockup latch's D and through its Q, in one mode at one
# corner: the count and the worst setup and hold slack of each kind.
source [file join [file dirname [info script]] .. flow report_load.tcl]
set ::env(SDC_FILE) [file normalize $::env(REPORT_SDC)]
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set latches [get_cells -quiet scan_lockup_*]
if { [llength $latches] == 0 } {
  puts "latch: FAIL no lockup latch in the layout"
  exit 1
}
set faults 0
puts "latch: [llength $latches] lockup latches, corner $::env(REPORT_CORNER), [file tail $::env(REPORT_SDC)]"
foreach {kind pins} [list into [get_pins scan_lockup_*/D] outof [get_pins scan_lockup_*/Q]] {
  foreach delay {max min} {
    if { $kind == "into" } {
      set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    }
    set worst ""
    set count 0
    foreach path $paths {
      incr count
      set slack [sta::time_sta_ui [$path slack]]
      if { $worst == "" || $slack < [lindex $worst 0] } {
        set worst [list $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
      }
    }
    puts [format "latch: %-6s %-4s %4d paths, worst %s" $kind [expr {$delay == "max" ? "setup" : "hold"}] $count $worst]
    # each latch must be timed on both sides, and no path may fail
    if { $count < [llength $latches] } {
      puts "latch: FAIL only $count timed paths $kind [llength $latches] latches for [expr {$delay == "max" ? "setup" : "hold"}]"
      incr faults
    } elseif { [lindex $worst 0] < 0 } {
      puts "latch: FAIL negative slack $kind the latches"
      incr faults
    }
  }
}
if { $faults > 0 } {
  exit 1
}
puts "latch: pass"
