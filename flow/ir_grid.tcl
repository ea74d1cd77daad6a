# design, grid, bump sites and the static solve of one rail, shared by the
# floorplan and final IR scripts

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
source $::env(IR_RC)
file mkdir $::env(IR_DIR)

set supply 0.7

# Each macro's load in mW, from the [power] table of the locked limits of the
# configuration that is measured (IR_LIMITS): 3 and 2 mW at 900 MHz, 3.34 and
# 2.23 mW at 1.0 GHz. A macro of the design without a load stops the script.
proc read_macro_loads { path } {
  set stream [open $path r]
  set table ""
  set loads {}
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^\[([^]]*)\]$} $line -> name] } {
      set table $name
    } elseif { $table eq "power" && [regexp {^macro_mw\.(\S+)\s*=\s*(\S+)$} $line -> macro value] } {
      if { ![string is double -strict $value] } {
        close $stream
        error "ir: unreadable macro load in $path: $line"
      }
      dict set loads $macro $value
    }
  }
  close $stream
  if { [dict size $loads] == 0 } {
    error "ir: $path gives no macro load"
  }
  return $loads
}
array set macro_mw [read_macro_loads $::env(IR_LIMITS)]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] == "BLOCK" && ![info exists macro_mw($master)] } {
    error "ir: $::env(IR_LIMITS) gives no load for the macro $master"
  }
}
puts "ir: macro loads from $::env(IR_LIMITS): [lsort -stride 2 [array get macro_mw]] mW"

# M8 and M9 have no resistance in the platform: 0.4 ohm a square at their least width, as in sign-off
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# bumps on a 50 um array from (25, 25), VDD and VSS in a checkerboard, 16 um pads
set bump_pitch 50.0
set bump_origin 25.0
set bump_pad 16.0

proc bump_sites { net die_width die_height } {
  set sites {}
  for {set column 0} {$::bump_origin + $column * $::bump_pitch < $die_width} {incr column} {
    for {set row 0} {$::bump_origin + $row * $::bump_pitch < $die_height} {incr row} {
      if { ($column + $row) % 2 == ($net == "VSS") } {
        lappend sites [list [expr {$::bump_origin + $column * $::bump_pitch}] \
          [expr {$::bump_origin + $row * $::bump_pitch}]]
      }
    }
  }
  return $sites
}

# Solves one rail fed at its bumps and returns the worst departure from the
# source level, in volts, over every instance pin.
proc rail_drop { net level sites out_dir } {
  set vsrc [file join $out_dir $net.vsrc]
  set stream [open $vsrc w]
  foreach site $sites {
    puts $stream [format "%.3f, %.3f, %.1f, %.3f" {*}$site $::bump_pad $level]
  }
  close $stream

  set voltages [file join $out_dir $net.csv]
  set_pdnsim_net_voltage -net $net -voltage $level
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

  set stream [open $voltages r]
  set drop 0.0
  set pins 0
  while { [gets $stream line] >= 0 } {
    set volts [lindex [split $line ,] end]
    if { ![string is double -strict $volts] } {
      continue
    }
    incr pins
    set drop [expr {max($drop, abs($volts - $level))}]
  }
  close $stream
  if { $pins == 0 } {
    error "ir $net: no pin voltage in $voltages"
  }
  return $drop
}
