# Core and die outline, fixed at RTL freeze from 54% starting utilization of
# the frozen netlist. The starting utilization of the current netlist is
# reported against it, with every plain flop at its scan twin's area, because
# the swap follows the floorplan.
foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(OUTLINE_TOP)

set aspect 1.5
set site_width 0.054
set row_height 0.27

# margins in the ratio of the outline, so that die and core are both 3:2
set margin_y 2.16
set margin_x [expr {$aspect * $margin_y}]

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

set core_width 177.822
set core_height 118.530
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "outline: cells %.1f um2 (%d flops at scan area), macros %.1f um2" $cell_area $swapped $macro_area]
puts [format "outline: core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set out [open $::env(OUTLINE_FILE) w]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $out
