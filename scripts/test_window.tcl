# Every path from scan_en and the two reset pins under the tester's window
# (constraints/test_window.sdc), at one corner: the endpoints timed and the
# worst setup and hold slack of each pin.
source [file join [file dirname [info script]] .. flow report_load.tcl]
set ::env(SDC_FILE) [file normalize $::env(REPORT_SDC)]
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set scan_flops 0
foreach cell [get_cells -hierarchical *] {
  if { [string match SDF* [get_property $cell ref_name]] } {
    incr scan_flops
  }
}
puts "window: corner $::env(REPORT_CORNER), $scan_flops scan flip-flops, [file tail $::env(REPORT_SDC)]"

set faults 0
foreach port {scan_en core_rst_n ring_rst_n} {
  foreach delay {max min} {
    set kind [expr {$delay == "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $delay -from [get_ports $port] -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    set count [llength $paths]
    if { $count == 0 } {
      puts "window: FAIL $port has no timed path for $kind"
      incr faults
      continue
    }
    set worst [lindex $paths 0]
    set slack [sta::time_sta_ui [$worst slack]]
    puts [format "window: %-10s %-5s %5d endpoints, worst %.1f ps at %s" $port $kind $count $slack \
      [get_full_name [$worst endpoint]]]
    # scan_en reaches every scan flip-flop
    if { $port == "scan_en" && $count < $scan_flops } {
      puts "window: FAIL scan_en times $count endpoints for $kind, fewer than the $scan_flops scan flip-flops"
      incr faults
    }
    if { $slack < 0 } {
      puts "window: FAIL $port misses $kind by [format %.1f [expr {-$slack}]] ps"
      incr faults
    }
  }
}
if { $faults > 0 } {
  exit 1
}
puts "window: pass"
