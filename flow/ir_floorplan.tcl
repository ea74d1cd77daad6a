# Static IR drop on the floorplan, before any cell is placed. The logic load
# is spread evenly over the tap cells, which fill every row at a fixed pitch,
# and each SRAM carries its own load. Sources are the bump sites.

source [file join [file dirname [info script]] ir_grid.tcl]

set load_scale 1.0
set limit_pct 2.4

# load at 1.0: the sustained workload, 56 mW in all, of which the SRAMs take 27 mW
set total_mw 56.0

# loads
set taps {}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set power [expr {$load_scale * $macro_mw([$master getName]) / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macro_total [expr {$macro_total + $power}]
  } elseif { [$inst isPlaced] && [string match TAPCELL* [$master getName]] } {
    lappend taps $inst
  } elseif { ![$inst isPlaced] } {
    odb::dbInst_destroy $inst
  }
}
set logic_total [expr {$load_scale * $total_mw / 1000.0 - $macro_total}]
set tap_power [expr {$logic_total / [llength $taps]}]
foreach inst $taps {
  set_pdnsim_inst_power -inst [$inst getName] -power $tap_power
}
puts [format "ir load: %.1f mW in the SRAMs, %.1f mW of logic over %d tap cells" \
  [expr {1000 * $macro_total}] [expr {1000 * $logic_total}] [llength $taps]]

# sources
foreach net {VDD VSS} {
  set sources($net) [bump_sites $net $die_width $die_height]
}

# Sign-off takes point sources: a few points on each M9 strap of the net under the pad.
set toml [open [file join $::env(IR_DIR) bumps.toml] w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach bump $sources($net) {
    lassign $bump bump_x bump_y
    set pad_llx [expr {round(($bump_x - $bump_pad / 2) * $dbu)}]
    set pad_urx [expr {round(($bump_x + $bump_pad / 2) * $dbu)}]
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
          continue
        }
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if { $strap_x < $pad_llx || $strap_x > $pad_urx } {
          continue
        }
        for {set step -2} {$step <= 2} {incr step} {
          set y [expr {$bump_y + $step * $bump_pad / 4.0}]
          if { $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax] } {
            lappend points [format {["M9", %.3f, %.3f]} [expr {double($strap_x) / $dbu}] $y]
          }
        }
      }
    }
  }
  puts $toml "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $toml

set worst_pct 0.0
foreach {net level} [list VDD $supply VSS 0.0] {
  set drop [rail_drop $net $level $sources($net) $::env(IR_DIR)]
  set drop_pct [expr {100.0 * $drop / $supply}]
  set worst_pct [expr {max($worst_pct, $drop_pct)}]
  puts [format "ir %s: %d bumps, worst drop %.2f mV, %.2f%% of %.2f V at 1.0 load, %.2f%% at 1.25" \
    $net [llength $sources($net)] [expr {1000 * $drop}] $drop_pct $supply [expr {1.25 * $drop_pct}]]
}

if { $worst_pct > $limit_pct } {
  puts [format "ir: FAIL, %.2f%% over the limit of %.1f%% at 1.0 load" $worst_pct $limit_pct]
  exit 1
}
puts [format "ir: pass, %.2f%% within %.1f%% at 1.0 load" $worst_pct $limit_pct]
