foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(SCAN_DEF)

set block [ord::get_db_block]
set chain_count 16
set faults 0

proc fault { message } {
  puts "scan: FAIL $message"
  incr ::faults
}

# cell functions
# Each cell's outputs are kept as Tcl expressions over their input pins, with
# the sense of every input (pos, neg, both, none) taken from the truth table. A
# cell whose outputs read an internal state (flops, latches, clock gates) or
# that has no Liberty view counts as sequential or physical and is never traced
# through.
proc cell_info { master } {
  if { [info exists ::cell_infos($master)] } {
    return $::cell_infos($master)
  }
  set kind other
  set outputs {}
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if { $cell != "" } {
    set kind comb
    set iterator [$cell liberty_port_iterator]
    while { [$iterator has_next] } {
      set port [$iterator next]
      if { [sta::liberty_port_direction $port] != "output" } {
        continue
      }
      set function [$port function]
      if { $function == "" || [regexp {IQ} $function] } {
        set kind sequential
        continue
      }
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} expression
      set expression [string map {* && + ||} $expression]
      set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
      lappend outputs [list [$port bus_name] $expression $inputs [input_senses $expression $inputs]]
    }
    $iterator finish
  }
  if { $kind != "comb" } {
    set outputs {}
  }
  set ::cell_infos($master) [list $kind $outputs]
  return $::cell_infos($master)
}

proc evaluate { expression values } {
  array set v $values
  return [expr $expression]
}

proc assignment { inputs code } {
  set values {}
  set bit 0
  foreach pin $inputs {
    lappend values $pin [expr {($code >> $bit) & 1}]
    incr bit
  }
  return $values
}

proc input_senses { expression inputs } {
  set count [llength $inputs]
  if { $count > 12 } {
    return [lrepeat $count both]
  }
  set table {}
  for {set code 0} {$code < (1 << $count)} {incr code} {
    lappend table [evaluate $expression [assignment $inputs $code]]
  }
  set senses {}
  for {set bit 0} {$bit < $count} {incr bit} {
    set rises 0
    set falls 0
    for {set code 0} {$code < (1 << $count)} {incr code} {
      if { ($code >> $bit) & 1 } {
        continue
      }
      set low [lindex $table $code]
      set high [lindex $table [expr {$code | (1 << $bit)}]]
      if { $high > $low } {
        set rises 1
      } elseif { $high < $low } {
        set falls 1
      }
    }
    lappend senses [lindex {none neg pos both} [expr {$rises * 2 + $falls}]]
  }
  return $senses
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}

# the value of a net in shift mode: 0, 1 or X
proc shift_value { net } {
  if { [info exists ::constant($net)] } {
    return $::constant($net)
  }
  return X
}

# three-valued output of a cell
# The result is 0 or 1 only if every value of the unknown inputs gives it.
# Unknown unate inputs are set to the two extremes, and only the binate ones
# (an XOR, or a multiplexer select) are enumerated.
proc output_value { inst output lookup } {
  lassign $output pin expression inputs senses
  set fixed {}
  set low {}
  set high {}
  set binate {}
  foreach input $inputs sense $senses {
    set net [pin_net $inst $input]
    set value [expr {$net == "NULL" ? "X" : [{*}$lookup $net]}]
    if { $value != "X" || $sense == "none" } {
      lappend fixed $input [expr {$value == "X" ? 0 : $value}]
    } elseif { $sense == "both" } {
      lappend binate $input
    } else {
      lappend low $input [expr {$sense == "pos" ? 0 : 1}]
      lappend high $input [expr {$sense == "pos" ? 1 : 0}]
    }
  }
  if { [llength $binate] > 10 } {
    return X
  }
  set result ""
  for {set code 0} {$code < (1 << [llength $binate])} {incr code} {
    set values [concat $fixed [assignment $binate $code]]
    set minimum [evaluate $expression [concat $values $low]]
    if { $minimum != [evaluate $expression [concat $values $high]] } {
      return X
    }
    if { $result == "" } {
      set result $minimum
    } elseif { $result != $minimum } {
      return X
    }
  }
  return $result
}

# 0 or 1 for an output that follows one input, or its inverse, in shift mode
# with every other input at its shift value; -1 otherwise
proc follows { inst output input } {
  set ::forced_net [pin_net $inst $input]
  set results {}
  foreach ::forced_bit {0 1} {
    lappend results [output_value $inst $output forced_value]
  }
  lassign $results low high
  if { $low == "X" || $high == "X" || $low == $high } {
    return -1
  }
  return $low
}

proc forced_value { net } {
  if { $net == $::forced_net } {
    return $::forced_bit
  }
  return [shift_value $net]
}

# shift mode constants
# scan_mode and scan_en at 1 and the tie cells are propagated through the
# combinational cells, so that the scan multiplexers of the TAP segment and the
# clock gates' test enables can be followed.
set queue {}
proc set_constant { net value } {
  if { $net == "NULL" || [info exists ::constant($net)] } {
    return
  }
  set ::constant($net) $value
  lappend ::queue $net
}

foreach port {scan_mode scan_en} {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    fault "no port $port"
    continue
  }
  set_constant [$bterm getNet] 1
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match TIEHI* $master] } {
    set_constant [pin_net $inst H] 1
  } elseif { [string match TIELO* $master] } {
    set_constant [pin_net $inst L] 0
  }
}

while { [llength $queue] > 0 } {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    lassign [cell_info [[$inst getMaster] getName]] kind outputs
    if { $kind != "comb" } {
      continue
    }
    foreach output $outputs {
      set out_net [pin_net $inst [lindex $output 0]]
      if { $out_net == "NULL" || [info exists ::constant($out_net)] } {
        continue
      }
      set value [output_value $inst $output shift_value]
      if { $value != "X" } {
        set_constant $out_net $value
      }
    }
  }
}
puts "scan: [array size constant] nets constant in shift"

# clocks
# A clock pin is traced back through buffers, inverters and clock gates to a
# port. The nearest clock gate names the branch, and the inversions give the edge.
proc clock_source { net } {
  if { $net == "NULL" } {
    return [list none "" 0]
  }
  if { [info exists ::clock_sources($net)] } {
    return $::clock_sources($net)
  }
  set result [list none "" 0]
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set result [list [$bterm getName] "" 0]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      lassign [clock_source [pin_net $inst CLK]] root branch inverted
      set result [list $root [$inst getName] $inverted]
      break
    }
    set result [list [$inst getName] "" 0]
    lassign [cell_info $master] kind outputs
    foreach output $outputs {
      lassign $output pin expression inputs
      if { $pin != [[$iterm getMTerm] getName] } {
        continue
      }
      set traced {}
      foreach input $inputs {
        set polarity [follows $inst $output $input]
        if { $polarity >= 0 } {
          lappend traced $input $polarity
        }
      }
      if { [llength $traced] == 2 } {
        lassign $traced input polarity
        lassign [clock_source [pin_net $inst $input]] root branch inverted
        set result [list $root $branch [expr {$inverted ^ $polarity}]]
      }
    }
    break
  }
  set ::clock_sources($net) $result
  return $result
}

proc domain_name { source } {
  lassign $source root branch inverted
  if { $branch == "" } {
    return $root
  }
  return "$root/$branch"
}

# scan elements
# The data pin that shift uses, the output and its inversion, and the phase in
# which the element takes data: rising or falling edge, or transparent while the
# clock is low (low) or high (high).
proc element_kind { master } {
  if { [regexp {^SDF([HL])} $master -> edge] } {
    return [list flop SI QN 1 [expr {$edge == "H" ? "rise" : "fall"}]]
  }
  if { [regexp {^DFF([HL]|ASRH)Q(N?)} $master -> edge negative] } {
    set output [expr {$negative == "N" ? "QN" : "Q"}]
    return [list segment D $output [expr {$negative == "N"}] [expr {$edge == "L" ? "fall" : "rise"}]]
  }
  if { [regexp {^D([HL])L} $master -> level] } {
    return [list latch D Q 0 [expr {$level == "H" ? "high" : "low"}]]
  }
  return ""
}

proc opposite { phase } {
  return [dict get {rise fall fall rise low high high low} $phase]
}

# The scan-data pins and scan_out ports that a net sets in shift mode, each
# with its inversion. The fan-out cone is simulated in three values twice,
# with the net at 0 and at 1 and every net off the cone at its shift value, so
# that paths through merged multiplexers and reconvergent gates are followed. A
# successor must be known in both runs and differ between them. The depth
# limit counts every cell, repair buffers included, and is kept well above the
# 20 levels within which the deepest cone of the final layout settles.
set trace_depth 64

proc trial_value { net } {
  if { [info exists ::trial($::trial_case,$net)] } {
    return $::trial($::trial_case,$net)
  }
  return [shift_value $net]
}

proc scan_successors { start_net } {
  if { $start_net == "NULL" } {
    return {}
  }
  array unset ::trial
  set ::trial(0,$start_net) 0
  set ::trial(1,$start_net) 1
  set cone [list $start_net]
  set frontier [list $start_net]
  for {set depth 0} {$depth < $::trace_depth && [llength $frontier] > 0} {incr depth} {
    set cells {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          dict set cells [$iterm getInst] 1
        }
      }
    }
    set frontier {}
    foreach inst [dict keys $cells] {
      lassign [cell_info [[$inst getMaster] getName]] kind outputs
      if { $kind != "comb" } {
        continue
      }
      foreach output $outputs {
        set out_net [pin_net $inst [lindex $output 0]]
        if { $out_net == "NULL" } {
          continue
        }
        foreach ::trial_case {0 1} {
          if { [info exists ::trial($::trial_case,$out_net)] || [info exists ::constant($out_net)] } {
            continue
          }
          set value [output_value $inst $output trial_value]
          if { $value != "X" } {
            set ::trial($::trial_case,$out_net) $value
            if { $out_net ni $frontier } {
              lappend frontier $out_net
            }
          }
        }
      }
    }
    lappend cone {*}$frontier
  }

  set found {}
  foreach net [lsort -unique $cone] {
    if { ![info exists ::trial(0,$net)] || ![info exists ::trial(1,$net)] } {
      continue
    }
    set parity $::trial(0,$net)
    if { $parity == $::trial(1,$net) } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        dict set found $bterm [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set kind [element_kind [[$inst getMaster] getName]]
      if { $kind != "" && [[$iterm getMTerm] getName] == [lindex $kind 1] } {
        dict set found $inst [list element $inst $parity]
      }
    }
  }
  return [dict values $found]
}

# the first stage of a two-flop synchronizer, or a flop whose data comes
# straight from a register of another clock
proc first_stage { inst } {
  if { [regexp {sync[^.]*\.meta} [$inst getName]] } {
    return 1
  }
  set own [lindex [clock_source [pin_net $inst CLK]] 0]
  set net [pin_net $inst D]
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^(SDF|DFF|DLL|DHL)} $master] } {
      return [expr {[lindex [clock_source [pin_net $driver CLK]] 0] != $own}]
    }
    if { ![regexp {^(BUF|HB|INV)} $master] } {
      return 0
    }
    set net [pin_net $driver A]
  }
  return 0
}

# chains
set on_chain {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  set elements {}
  set parity 0
  set end ""
  set problem ""
  if { $in_port == "NULL" } {
    set problem "no port scan_in\[$chain\]"
    set net "NULL"
  } else {
    set net [$in_port getNet]
  }
  while { $problem == "" } {
    set successors [scan_successors $net]
    if { [llength $successors] == 0 } {
      set problem "broken after [llength $elements] elements: [expr {$net == "NULL" ? "no net" : "net [$net getName]"}] reaches no scan input"
      break
    }
    if { [llength $successors] > 1 } {
      set names {}
      foreach successor $successors {
        lappend names [[lindex $successor 1] getName]
      }
      set problem "net [$net getName] feeds [llength $successors] scan inputs ([join [lrange $names 0 3] {, }])"
      break
    }
    lassign [lindex $successors 0] type object inversions
    set parity [expr {$parity ^ $inversions}]
    if { $type == "port" } {
      set end [$object getName]
      break
    }
    if { [dict exists $on_chain $object] } {
      set problem "loops back to [$object getName]"
      break
    }
    dict set on_chain $object $chain
    set master [[$object getMaster] getName]
    lassign [element_kind $master] type data_pin output_pin inverting phase
    set source [clock_source [pin_net $object CLK]]
    if { [lindex $source 2] } {
      set phase [opposite $phase]
    }
    set se [$object findITerm SE]
    if { $se != "NULL" && [lindex [array get constant [$se getNet]] 1] != 1 } {
      fault "chain $chain: SE of [$object getName] is not held at 1 in shift"
    }
    lappend elements [list $object $master $type [domain_name $source] $phase]
    set parity [expr {$parity ^ $inverting}]
    set net [pin_net $object $output_pin]
  }
  if { $problem == "" && $end != $out_name } {
    set problem "ends on $end, not on $out_name"
  }
  if { $problem != "" } {
    fault "chain $chain: $problem"
  }
  lappend chains [list $chain $elements $parity $problem]
}

# every flop on a chain, but unused spares: every input on their group's tie net
proc unused_spare { inst } {
  if { ![string match spare_* [$inst getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net == "NULL" || ![string match spare_*_tie [$net getName]] } {
        return 0
      }
    }
  }
  return 1
}

set off_chain {}
set spares_off 0
foreach inst [$block getInsts] {
  set kind [element_kind [[$inst getMaster] getName]]
  if { [lindex $kind 0] in {flop segment} && ![dict exists $on_chain $inst] } {
    if { [unused_spare $inst] } {
      incr spares_off
    } else {
      lappend off_chain [$inst getName]
    }
  }
}
if { [llength $off_chain] > 0 } {
  fault "[llength $off_chain] flip-flops on no chain, such as [join [lrange $off_chain 0 2] {, }]"
}

# clock gates pass the clock in shift
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set net [pin_net $inst SE]
    if { $net == "NULL" || ![info exists constant($net)] || $constant($net) != 1 } {
      fault "clock gate [$inst getName] is not enabled in shift"
    }
  }
}

# domains, lockups, shift cycles
set crossings 0
set all_domains {}
# Time counts in half periods from scan_in, which changes just after a rising
# edge. A shift cycle is one rising edge, and scan_out is strobed before the next.
set lengths {}
set summaries {}
foreach record $chains {
  lassign $record chain elements parity problem
  set length 0
  set time 0
  set domains {}
  set lockups {}
  set previous ""
  set pending ""
  foreach element $elements {
    lassign $element inst master type domain phase
    switch $phase {
      rise { set time [expr {$time + 2 - $time % 2}] }
      fall { set time [expr {$time + 1 + $time % 2}] }
      low { set time [expr {$time + 1 - $time % 2}] }
      high { set time [expr {$time + $time % 2}] }
    }
    if { $type == "latch" } {
      if { $previous != "" && $domain != [lindex $previous 3] } {
        fault "chain $chain: lockup [$inst getName] runs on $domain, not on the launching clock [lindex $previous 3]"
      }
      set pending $element
      continue
    }
    incr length
    dict set all_domains $domain 1
    if { [lindex $domains end] != $domain } {
      lappend domains $domain
    }
    # a lockup latch is needed wherever the clock root or the clock-gate branch changes
    if { $previous != "" && [lindex $previous 3] != $domain } {
      incr ::crossings
    }
    if { $previous != "" && [lindex $previous 3] != $domain && $pending == "" } {
      fault "chain $chain: [[lindex $previous 0] getName] ([lindex $previous 3]) to [$inst getName] ($domain) without a lockup latch"
    }
    if { $pending != "" } {
      lappend lockups [list [[lindex $pending 0] getName] [lindex $pending 1] [lindex $previous 3] $domain]
    }
    set previous $element
    set pending ""
  }
  if { $pending != "" } {
    lappend lockups [list [[lindex $pending 0] getName] [lindex $pending 1] [lindex $previous 3] scan_out]
  }
  if { $previous != "" && [first_stage [lindex $previous 0]] } {
    fault "chain $chain ends on the synchronizer first stage [[lindex $previous 0] getName]"
  }
  set cycles [expr {$time / 2}]
  lappend lengths $length
  lappend summaries [list $chain $length $cycles $parity $domains $lockups $elements]
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if { $longest == 0 || $longest - $shortest > 0.02 * $longest } {
  fault "chain lengths $shortest to $longest differ by more than 2%"
}

# hand-off description
set report [open $::env(SCAN_REPORT) w]
puts $report "design lichen_dseq"
puts $report "layout $::env(SCAN_DEF)"
puts $report "chains $chain_count"
puts $report "mode shift scan_mode 1 scan_en 1 clocks core_clk ring_clk tck period_ns 10 one_phase"
puts $report "mode capture scan_mode 1 scan_en 0 clocks core_clk ring_clk tck period_ns 10 one_at_a_time"
puts $report "ports scan_in\[15:0\] scan_out\[15:0\] scan_mode scan_en"
puts $report "timing scan_in changes after a rising edge, scan_out is strobed before the next rising edge"
foreach summary $summaries {
  lassign $summary chain length cycles parity domains lockups elements
  puts $report ""
  puts $report "chain $chain length $length shift $cycles parity [expr {$parity ? "inverted" : "true"}] lockups [llength $lockups] in scan_in\[$chain\] out scan_out\[$chain\]"
  puts $report "  domains [string map {\\ ""} [join $domains { > }]]"
  foreach lockup $lockups {
    lassign $lockup name master from to
    puts $report [string map {\\ ""} "  lockup $name $master from $from to $to"]
  }
  set position 0
  foreach element $elements {
    lassign $element inst master type domain phase
    if { $type != "latch" } {
      incr position
    }
    puts $report [format "  %4s %-8s %-24s %-5s %s %s" [expr {$type == "latch" ? "-" : $position}] $type $master $phase \
      [string map {\\ ""} $domain] [string map {\\ ""} [$inst getName]]]
  }
}
close $report

foreach summary $summaries {
  lassign $summary chain length cycles parity domains lockups
  puts [format "scan: chain %2d length %4d shift %4d parity %-8s lockups %2d domains %d" \
    $chain $length $cycles [expr {$parity ? "inverted" : "true"}] [llength $lockups] [llength $domains]]
}
set lockup_total 0
set gated 0
foreach summary $summaries {
  incr lockup_total [llength [lindex $summary 5]]
}
foreach domain [dict keys $all_domains] {
  if { [string first / $domain] >= 0 } {
    incr gated
  }
}
puts "scan: [dict size $all_domains] clock groups on the chains, $gated of them clock-gate branches; $crossings crossings of a clock or branch, $lockup_total lockup latches"
puts "scan: lengths $shortest to $longest, [expr {[llength $off_chain] == 0 ? "every flip-flop on a chain" : "[llength $off_chain] flip-flops off the chains"}], $spares_off unused spare flip-flops off them"
if { $faults > 0 } {
  puts "scan: $faults faults"
  exit 1
}
puts "scan: pass"
