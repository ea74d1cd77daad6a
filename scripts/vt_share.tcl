foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(VT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slvt_limit 28.0

# The SLVT share counts the standard cells that have a function. Fill, decap
# and tap cells are left out, since counting them would dilute the share.
set cells 0
set slvt 0
set taps 0
set macros 0
set spacers 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { $type == "CORE_SPACER" } {
    incr spacers
    continue
  }
  set area [expr {$area + $size}]
  if { $type == "BLOCK" } {
    incr macros
  } elseif { $type == "CORE_WELLTAP" } {
    incr taps
  } else {
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set slvt_pct [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
set utilization_pct [expr {100.0 * $area / $core_area}]

puts [format "vt: %d cells, %d SLVT, %d taps, %d macros, %d fill and decap cells left out" \
  $cells $slvt $taps $macros $spacers]
puts [format "vt: %.1f um2 of cells, taps and macros in a core of %.1f um2" $area $core_area]
puts [format "FIGURE slvt_pct %.2f" $slvt_pct]
puts [format "FIGURE utilization_pct %.2f" $utilization_pct]

if { $cells == 0 } {
  puts "vt: FAIL no cells in [file tail $::env(VT_DEF)]"
  exit 1
}
if { $slvt_pct > $slvt_limit } {
  puts [format "vt: FAIL SLVT at %.2f%% of cells, over the %.0f%% limit" $slvt_pct $slvt_limit]
  exit 1
}
puts "vt: pass"
