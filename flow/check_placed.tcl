foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault { message } {
  puts "placed: FAIL $message"
  incr ::faults
}

# constraints that match nothing
# The SDC is read again on the placed design and every warning about a name
# that was not found counts, since the timer only warns and goes on.
set ::env(SDC_FILE) [file normalize $::env(CHECK_SDC)]
utl::teeStringBegin
set sdc_status [catch { read_sdc $::env(CHECK_SDC) } sdc_error]
set sdc_log [utl::teeStringEnd]
if { $sdc_status } {
  fault "the SDC stops: $sdc_error"
}
set unmatched 0
foreach line [split $sdc_log "\n"] {
  if { [regexp -nocase {not found|matched nothing|no objects|no such} $line] } {
    fault "SDC: [string trim $line]"
    incr unmatched
  }
}
puts "placed: SDC read, $unmatched names that match nothing"

# unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
set unconstrained 0
set listed {}
foreach line [split $setup_log "\n"] {
  if { [regexp {There (is|are) ([0-9]+) unconstrained endpoint} $line -> verb count] } {
    set unconstrained $count
  } elseif { $unconstrained > 0 && [regexp {^\s+(\S+)$} $line -> pin] && [llength $listed] < 5 } {
    lappend listed $pin
  }
}
if { $unconstrained > 0 } {
  fault "$unconstrained unconstrained endpoints, such as $listed"
} else {
  puts "placed: no unconstrained endpoint"
}

# legal placement
if { [catch { check_placement -verbose } placement_error] } {
  fault "check_placement: $placement_error"
} else {
  puts "placed: check_placement clean"
}

# macros: fixed, inside the core, legal orientation, on the placement grid, apart
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    fault "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fault "macro $name lies outside the core"
  }
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    fault "macro $name is turned to [$inst getOrient]"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 } {
    fault "macro $name is off the site grid"
  }
  foreach other $macros {
    if { $other == $inst || [$other getName] < $name } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fault "macros $name and [$other getName] overlap"
    }
  }
}
puts "placed: [llength $macros] macros scanned"

# every supply pin on its own net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type == "POWER" ? "VDD" : "VSS"}]
    if { $net == "NULL" || [$net getName] != $want } {
      if { $open_pins < 5 } {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
      incr open_pins
    }
  }
}
if { $open_pins > 5 } {
  fault "[expr {$open_pins - 5}] more supply pins are not on their net"
}

# the grid reaches every supply pin
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } grid_error] } {
    fault "check_power_grid on $net: $grid_error"
  } else {
    puts "placed: $net grid connected"
  }
}

if { $faults > 0 } {
  puts "placed: $faults faults"
  exit 1
}
puts "placed: pass"
