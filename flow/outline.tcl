# Core and die outline, fixed at RTL freeze from 54% starting utilization of
# the frozen netlist, in the outline that the flow setting FLOW_OUTLINE names
# (flow/outline_settings.tcl). The starting utilization of the current
# netlist is reported against it, with every plain flop at its scan twin's
# area, because the swap follows the floorplan.
source [file join [file dirname [info script]] outline_settings.tcl]
foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(OUTLINE_TOP)

# margins in the ratio of the outline, so that die and core have one aspect
lassign $::outline(margin) margin_x margin_y

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc master_area { master } {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if { [regexp {^DFF([HL])Q(N?)x([0-9])_(ASAP7_75t_.*)$} $name -> edge inverted drive suffix] } {
    set twin [$db findMaster "SDF${edge}x${drive}_$suffix"]
    if { $twin != "NULL" } {
      set master $twin
      incr swapped
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

lassign $::outline(core) core_width core_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "outline: cells %.1f um2 (%d flops at scan area), macros %.1f um2" $cell_area $swapped $macro_area]
puts "outline: $::outline_name"
puts [format "outline: core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set out [open $::env(OUTLINE_FILE) w]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $out
