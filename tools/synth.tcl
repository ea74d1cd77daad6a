lassign $argv top out sdc
file mkdir $out

set_thread_count 4

# slow corner; the first library sets ps and fF, and the macros come last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts {RVT LVT}
if {[info exists ::env(SYNTH_VT)]} { set vts $::env(SYNTH_VT) }
set libs {}
foreach vt $vts {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  lappend libs $lib_dir/$macro.lib
}
read_liberty {*}$libs

# Flip-flops are limited to those with a scan twin, so that layout can swap every one of them.
# The asynchronous-reset DFFASRHQNx1 stays usable for the TAP, which has no other way to honour trst_n.
# Lockup latches and the RTL's clock gates are instantiated and stay; the weak cells are barred as in the layout.
# ICGx1_ASAP7_75t_R, the RTL's own gate, stays free for the clock gates that synthesis infers.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L
  *x1p*_ASAP7* *xp*_ASAP7*}

# SYNTH_RTL names another RTL folder, such as the ECO's patched copy
set rtl_dir rtl
if {[info exists ::env(SYNTH_RTL)]} { set rtl_dir $::env(SYNTH_RTL) }
read_rtl -top $top -include $rtl_dir -library_dir $rtl_dir $rtl_dir/$top.v

# registers keep their names, values and polarity for equivalence and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# without constraints the top is a unit built alone for a first look at its paths,
# and it sees its neighbours' registers and macros at a fifth of the cycle on each side
if {$sdc ne ""} {
  read_sdc -read_dir /opt/signoff $sdc
} else {
  set clock_port [lindex [get_ports {clk ring_clk tck}] 0]
  create_clock -name unit_clk -period $::env(CORE_PERIOD_PS) $clock_port
  set_clock_uncertainty -setup 35 [all_clocks]
  set_timing_derate -late 1.05 -cell_delay
  set_input_delay -clock unit_clk 222 [delete_from_list [all_inputs] $clock_port]
  set_output_delay -clock unit_clk 222 [all_outputs]
}

# Registers that load under an enable get a clock gate in place of their
# hold multiplexer: in release 1.2, 1,827 such flip-flops without a gate were
# clocked on every edge and took 2.15 mW of the 15.07 mW in cells at the 1.0 GHz
# workload. The gates' test enables are tied low here and joined to scan_en
# when the layout inserts scan. Each gate is a clock-gate branch, and every
# branch that a scan chain leaves costs a lockup latch, so an enable of up to
# 8 bits gets one gate rather than two of 4 (127 inferred gates for the same
# 903 bits, where release 1.3 had 212).
set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits 8

# high effort: at medium the 1.0 GHz grade's estimate missed the clock by 245 ps, at high by 25 ps
set effort high
if {[info exists ::env(SYNTH_EFFORT)]} { set effort $::env(SYNTH_EFFORT) }
synthesize -effort $effort -stages $out/stages -removed $out/removed.txt

report_results > $out/results.txt

# cells, flip-flops, area and threshold mix for each instance of the top, from the path that begins every flat name
set columns {cells flops async_flops rvt lvt slvt area_um2}
set units {}
foreach cell [get_cells *] {
  set unit (top)
  regexp {^(u_[^./]+)[./]} [get_full_name $cell] -> unit
  if {![dict exists $units $unit]} { dict set units $unit [lrepeat [llength $columns] 0] }
  set master [get_property $cell ref_name]
  set row [dict get $units $unit]
  set add [list 1 [regexp {^(DFF|SDF)} $master] [regexp {^DFFASR} $master] \
    [regexp {_R$} $master] [regexp {_L$} $master] [regexp {_SL$} $master] [get_property $cell area]]
  dict set units $unit [lmap total $row value $add { expr {$total + $value} }]
}
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-18s %8s %8s %12s %8s %8s %8s %10s" unit {*}$columns]
set totals [lrepeat [llength $columns] 0]
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  puts $report [format "%-18s %8d %8d %12d %8d %8d %8d %10.1f" $unit {*}$row]
  set totals [lmap total $totals value $row { expr {$total + $value} }]
}
puts $report [format "%-18s %8d %8d %12d %8d %8d %8d %10.1f" total {*}$totals]
puts $report [format "SLVT share %.1f%% of cells" [expr {100.0 * [lindex $totals 5] / [lindex $totals 0]}]]
close $report
report_cell_usage > $out/cells_by_module.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 30 -format end > $out/worst_ends.txt
report_checks -path_count 10 > $out/worst_paths.txt
write_netlist -flat -paths $out/$top.v
