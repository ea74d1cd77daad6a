# Static IR drop of each rail on the final layout at 1.25 times the load. Cell
# power comes from the sign-off power runs of the sustained workload and of
# the all-macro MBIST run; the SRAMs carry the specification's loads. Every
# load is solved, and the heavier one is the figure that is judged.

source [file join [file dirname [info script]] .. flow ir_grid.tcl]

set load_scale 1.25
set limit_pct 3.0

# database names escape the brackets that the power tables print plainly
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}

# cell power of each load, in watts, from an instance table with total_w last
proc read_load { path } {
  global by_name
  set stream [open $path r]
  gets $stream header
  if { [lindex [split $header \t] 0] != "instance" || [lindex [split $header \t] end] != "total_w" } {
    error "ir: $path has no instance table"
  }
  set load {}
  set missing 0
  while { [gets $stream line] >= 0 } {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if { ![string is double -strict $watts] } {
      error "ir: unreadable line in $path: $line"
    }
    if { ![info exists by_name($name)] } {
      incr missing
      continue
    }
    if { $watts > 0.0 } {
      lappend load $name $watts
    }
  }
  close $stream
  if { $missing > 0 } {
    error "ir: $missing instances of $path are not in the layout"
  }
  return $load
}

set results {}
foreach {load_name path} $::env(IR_LOADS) {
  set cell_total 0.0
  set macro_total 0.0
  foreach inst [$block getInsts] {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
  foreach {name watts} [read_load $path] {
    set inst $by_name($name)
    if { [[$inst getMaster] getType] == "BLOCK" } {
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$load_scale * $watts}]
    set cell_total [expr {$cell_total + $load_scale * $watts}]
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [info exists macro_mw($master)] } {
      set power [expr {$load_scale * $macro_mw($master) / 1000.0}]
      set_pdnsim_inst_power -inst [$inst getName] -power $power
      set macro_total [expr {$macro_total + $power}]
    }
  }
  set total_mw [expr {1000 * ($cell_total + $macro_total)}]
  puts [format "ir %s: %.2f mW at %.2f times the load, %.2f mW in cells, %.2f mW in the SRAMs" \
    $load_name $total_mw $load_scale [expr {1000 * $cell_total}] [expr {1000 * $macro_total}]]

  set load_dir [file join $::env(IR_DIR) $load_name]
  file mkdir $load_dir
  foreach {net level} [list VDD $supply VSS 0.0] {
    set drop [rail_drop $net $level [bump_sites $net $die_width $die_height] $load_dir]
    set drop_pct [expr {100.0 * $drop / $supply}]
    puts [format "ir %s %s: worst drop %.2f mV, %.2f%% of %.2f V" $load_name $net [expr {1000 * $drop}] \
      $drop_pct $supply]
    lappend results [list $load_name $total_mw $net $drop_pct]
  }
}

# the heavier load is the one judged; any rail over the limit fails
set heaviest [lindex [lsort -real -decreasing -index 1 $results] 0 0]
set failed 0
foreach result $results {
  lassign $result load_name total_mw net drop_pct
  set verdict [expr {$drop_pct > $limit_pct ? "FAIL" : "pass"}]
  if { $drop_pct > $limit_pct } {
    set failed 1
  }
  set role [expr {$load_name == $heaviest ? "heavier load" : "lighter load"}]
  puts [format "ir: %s %s, %s, %.2f%% against %.1f%% at %.2f times the load" $verdict $net $role $drop_pct \
    $limit_pct $load_scale]
  if { $load_name == $heaviest } {
    puts [format "FIGURE ir_drop_%s_pct %.2f" [string tolower $net] $drop_pct]
  }
}
if { [llength $results] != 4 } {
  puts "ir: FAIL, expected two loads on two rails"
  exit 1
}
exit $failed
