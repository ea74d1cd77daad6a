source [file join [file dirname [info script]] report_load.tcl]

set ::env(SDC_FILE) [file normalize $::env(REPORT_SDC)]
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Insertion delay and skew are those of the tree itself, so the derates for
# variation are taken off.
unset_timing_derate

# every edge-triggered sink of each clock: flops, SRAMs and lockup latches
set corner $::env(REPORT_CORNER)
set misses 0
foreach clock {core_clk ring_clk tck} {
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if { [string match DLL* $master] } {
      set group lockup
    } elseif { [string match fake* $master] } {
      set group sram
    } else {
      set group flop
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      continue
    }

    # a register on the falling edge counts from that edge
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    if { $arrival >= $half } {
      set arrival [expr {$arrival - $half}]
    }
    dict lappend groups $group [list $arrival [get_full_name $pin]]
  }
  set all {}
  dict for {group entries} $groups {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    puts [format "clock: %s %-8s %-6s %5d sinks, latency %6.1f to %6.1f ps (%s, %s)" $corner $clock $group \
      [llength $entries] $low $high $low_pin $high_pin]
    if { $group != "lockup" } {
      lappend all {*}$entries
    }
  }
  set sorted [lsort -real -index 0 $all]
  set low [lindex $sorted 0 0]
  set high [lindex $sorted end 0]
  puts [format "clock: %s %-8s insertion %.1f ps, skew %.1f ps over flops and SRAMs" $corner $clock $high [expr {$high - $low}]]

  # the specification's limits, to match the neighbouring blocks
  if { $high > 350.0 || $high - $low > 80.0 } {
    puts [format "clock: FAIL %s %s over the limits of 350 ps insertion and 80 ps skew" $corner $clock]
    incr misses
  }
}
# The tree's top buffer stands apart from the SRAM clock buffers: two strong
# clock buffers side by side made release 1.3's worst VDD drop (design plan,
# section Portrait derivative). At least 10 um between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [$block findInst clkbuf_0_core_clk]
if { $top == "NULL" } {
  puts "clock: FAIL no top buffer clkbuf_0_core_clk"
  incr misses
} else {
  lassign [$top getLocation] top_x top_y
  set nearest ""
  set nearest_um 1e9
  foreach inst [$block getInsts] {
    if { [string match clkbuf_macro_* [$inst getName]] } {
      lassign [$inst getLocation] x y
      set distance [expr {double(abs($x - $top_x) + abs($y - $top_y)) / $dbu}]
      if { $distance < $nearest_um } {
        set nearest_um $distance
        set nearest [$inst getName]
      }
    }
  }
  if { $nearest eq "" } {
    puts "clock: FAIL no SRAM clock buffer clkbuf_macro_*"
    incr misses
  } else {
    puts [format "clock: top buffer clkbuf_0_core_clk %.1f um from the nearest SRAM clock buffer, %s" $nearest_um $nearest]
    if { $nearest_um < 10.0 } {
      puts "clock: FAIL the top buffer stands within 10 um of an SRAM clock buffer"
      incr misses
    }
  }
}
if { $misses > 0 } {
  exit 1
}
