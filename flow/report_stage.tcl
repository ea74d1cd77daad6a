source [file join [file dirname [info script]] report_load.tcl]
set stage $::env(REPORT_STAGE)

# the stage's clocks: ideal up to placement, propagated from the tree on
set ::env(SDC_FILE) [file normalize $::env(REPORT_SDC)]
set ::clock_tree_built [expr {$stage ni {floorplan placed}}]
read_sdc $::env(REPORT_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

puts [format "report: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $::env(REPORT_CORNER) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set paths [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 4] {
  puts [format "report: slack %7.1f ps  %s -> %s" [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1
