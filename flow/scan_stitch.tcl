# Flops are grouped by clock root and clock-gate branch. Each group is
# ordered in serpentine bands, the groups of one clock follow each other by
# placement, and the sequence is cut into 16 chains of equal length, each cut
# moved a few flops onto a group boundary where one lies near. A lockup latch
# on the launching clock goes wherever a chain passes from one clock root, or
# from one clock-gate branch, to another, free-running to gated and gated to
# free-running included.
# The TAP's asynchronous-reset flops are a segment of the RTL from scan_in[15]
# to scan_out[15]; it heads chain 15 and counts in its length.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band [expr {round(10.0 * $dbu)}]

proc driver_of { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return "NULL"
}

# clock root and branch of a clock net, through buffers, inverters and clock gates
proc clock_group { net } {
  if { [info exists ::clock_groups($net)] } {
    return $::clock_groups($net)
  }
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    set group [list none none]
  } elseif { [$driver getTypeName] == "dbBTerm" } {
    set group [list [$driver getName] root]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set group [list [lindex [clock_group [[$inst findITerm CLK] getNet]] 0] [$inst getName]]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set group [clock_group [[$inst findITerm A] getNet]]
    } else {
      set group [list [$inst getName] root]
    }
  }
  set ::clock_groups($net) $group
  return $group
}

# where the data of a flop comes from, behind its scan mux if it has one
proc data_source { flop } {
  set net [[$flop findITerm D] getNet]
  set driver [driver_of $net]
  if { $driver != "NULL" && [$driver getTypeName] == "dbITerm"
    && [string match *_scan_mux [[$driver getInst] getName]] } {
    set driver [driver_of [[[$driver getInst] findITerm B1] getNet]]
  }
  # flops here have only QN, so a crossing often passes an inverter as well as buffers
  while { $driver != "NULL" && [$driver getTypeName] == "dbITerm"
    && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]] } {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

# scan elements: flop, the pin that takes scan data, group, position
set elements {}
set segment_length 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFFASR* $master] } {
    incr segment_length
    continue
  }
  if { ![string match SDF* $master] } {
    continue
  }
  set group [clock_group [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend elements [list [join $group /] $row $key $inst [$inst findITerm SI]]
}

# Within each group the flops keep their serpentine order. The groups of one
# clock root are ordered by their centroids in serpentine bands of four flop
# bands, and each is entered from the end nearer to where the one before it
# left off. tck comes first, so that chain 15 goes on from the TAP segment in
# its own domain.
set elements [lsort -index 2 -integer $elements]
set elements [lsort -index 1 -integer $elements]
set elements [lsort -index 0 $elements]
set group_members [dict create]
foreach element $elements {
  dict lappend group_members [lindex $element 0] $element
}
proc element_xy { element } {
  return [[lindex $element 3] getLocation]
}
set roots {}
foreach group [dict keys $group_members] {
  set root [lindex [split $group /] 0]
  set members [dict get $group_members $group]
  set sum_x 0
  set sum_y 0
  foreach element $members {
    lassign [element_xy $element] x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr {$sum_x / [llength $members]}]
  set cy [expr {$sum_y / [llength $members]}]
  set group_row [expr {$cy / (4 * $band)}]
  dict lappend roots $root [list $group $group_row [expr {$group_row % 2 ? -$cx : $cx}]]
}
set root_order [lsort [dict keys $roots]]
if { "tck" in $root_order } {
  set root_order [concat tck [lsearch -all -inline -not -exact $root_order tck]]
}
set elements {}
set group_count 0
set gated_count 0
foreach root $root_order {
  set groups [lsort -integer -index 2 [dict get $roots $root]]
  set groups [lsort -integer -index 1 $groups]
  foreach entry $groups {
    set group [lindex $entry 0]
    incr group_count
    if { [lindex [split $group /] 1] ne "root" } {
      incr gated_count
    }
    set members [dict get $group_members $group]
    if { [llength $elements] > 0 } {
      lassign [element_xy [lindex $elements end]] px py
      lassign [element_xy [lindex $members 0]] fx fy
      lassign [element_xy [lindex $members end]] lx ly
      if { abs($lx - $px) + abs($ly - $py) < abs($fx - $px) + abs($fy - $py) } {
        set members [lreverse $members]
      }
    }
    lappend elements {*}$members
  }
}

set total [llength $elements]
if { $total < $chain_count } {
  utl::error FLW 921 "only $total scan flops"
}

# first stages of synchronizers: data from another clock root, a port or a tie
proc first_stage { element } {
  set flop [lindex $element 3]
  set source [data_source $flop]
  if { $source == "NULL" || [$source getTypeName] == "dbBTerm" } {
    return 1
  }
  set source_inst [$source getInst]
  set source_master [[$source_inst getMaster] getName]
  if { [string match TIE* $source_master] } {
    return 1
  }
  if { [regexp {^(SDF|DFF|DLL|DHL)} $source_master] } {
    set own [lindex [split [lindex $element 0] /] 0]
    set other [lindex [clock_group [[$source_inst findITerm CLK] getNet]] 0]
    return [expr {$own != $other}]
  }
  return 0
}

# A lockup latch takes the last flop of a group on its data pin, with no scan
# multiplexer between, so a synchronizer's first stage must not end a group's
# run: it would then feed a second cell beside its second stage.
set count [llength $elements]
for {set i 0} {$i < $count - 1} {incr i} {
  set here [lindex $elements $i]
  set group [lindex $here 0]
  if { $group eq [lindex $elements [expr {$i + 1}] 0] || ![first_stage $here] } {
    continue
  }
  for {set j [expr {$i - 1}]} {$j >= 0 && [lindex $elements $j 0] eq $group \
    && [first_stage [lindex $elements $j]]} {incr j -1} {}
  if { $j >= 0 && [lindex $elements $j 0] eq $group } {
    lset elements $i [lindex $elements $j]
    lset elements $j $here
  }
}

proc connect_pin { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# output net of a scan element, made if the flop drives nothing
proc output_net { inst } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $qn connect $net
  }
  return $net
}

# removes buffers and ties left driving nothing once a port has moved to a chain
proc drop_dead { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set next "NULL"
    if { $driver != "NULL" } {
      set master [[$driver getMaster] getName]
      if { ![regexp {^(BUF|TIE)} $master] } {
        return
      }
      if { [string match BUF* $master] } {
        set next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# the TAP segment ends where scan_out[15] was joined in the RTL
set segment_port [$block findBTerm "scan_out\[15\]"]
set segment_exit [$segment_port getNet]
set port_driver [driver_of $segment_exit]
if { $port_driver != "NULL" && [$port_driver getTypeName] == "dbITerm"
  && [string match BUF* [[[$port_driver getInst] getMaster] getName]] } {
  set segment_exit [[[$port_driver getInst] findITerm A] getNet]
}
set segment_end [driver_of $segment_exit]
while { $segment_end != "NULL" && [$segment_end getTypeName] == "dbITerm"
  && [regexp {^(BUF|INV|HB)} [[[$segment_end getInst] getMaster] getName]] } {
  set segment_end [driver_of [[[$segment_end getInst] findITerm A] getNet]]
}
if { $segment_end == "NULL" || [$segment_end getTypeName] != "dbITerm"
  || ![string match DFFASR* [[[$segment_end getInst] getMaster] getName]] } {
  utl::error FLW 924 "scan_out\[15\] is not driven by the TAP segment"
}
set segment_flop [$segment_end getInst]
set segment_group [join [clock_group [[$segment_flop findITerm CLK] getNet]] /]

set lockups 0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lengths {}
set length_total [expr {$total + $segment_length}]

# Cuts between chains: each equal share is moved by up to cut_reach flops onto
# a group boundary where one lies that near, since a chain's end and the next
# chain's start need no latch. The lengths then differ by at most twice that
# reach plus one, well inside the 2% that the chains may differ.
set cut_reach 5
set cuts [list [expr {-$segment_length}]]
for {set slice 1} {$slice < $chain_count} {incr slice} {
  set cut [expr {$slice * $length_total / $chain_count - $segment_length}]
  foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
    set at [expr {$cut + $offset}]
    if { abs($offset) <= $cut_reach && $at > 0 && $at < $total
      && [lindex $elements [expr {$at - 1}] 0] ne [lindex $elements $at 0] } {
      set cut $at
      break
    }
  }
  lappend cuts $cut
}
lappend cuts $total

# chain 15 takes the head of the sequence, after the segment, and chain 0 its tail
set crossings 0
for {set slice 0} {$slice < $chain_count} {incr slice} {
  set chain [expr {$chain_count - 1 - $slice}]
  set first [lindex $cuts $slice]
  set last [expr {[lindex $cuts [expr {$slice + 1}]] - 1}]
  set members [lrange $elements [expr {max($first, 0)}] $last]

  # the chain must not end on a synchronizer's first stage
  set end [expr {[llength $members] - 1}]
  for {set index $end} {$index >= 0 && [first_stage [lindex $members $index]]} {incr index -1} {}
  if { $index < 0 } {
    utl::error FLW 922 "chain $chain holds only synchronizer first stages"
  }
  if { $index != $end } {
    set moved [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $moved
  }

  if { $chain == 15 } {
    set net $segment_exit
    set previous [list $segment_group 0 0 $segment_flop {}]
  } else {
    # behind the port buffer, if the flow put one there
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set previous ""
  }
  foreach element $members {
    lassign $element group row key inst scan_pin
    if { $previous != "" && [lindex $previous 0] ne $group } {
      incr crossings
      set launch [lindex $previous 3]
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$lockup findITerm Q] connect $net
      $lockup setLocation {*}[$launch getLocation]
      $lockup setPlacementStatus PLACED
      incr lockups
    }
    connect_pin $scan_pin $net
    set net [output_net $inst]
    set previous $element
  }

  # scan_out takes the last flop, through its port buffer if it has one, in place of the tie or segment that held it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  set port_driver [driver_of $old_net]
  if { $port_driver != "NULL" && [$port_driver getTypeName] == "dbITerm"
    && [string match BUF* [[[$port_driver getInst] getMaster] getName]] } {
    set sink [[$port_driver getInst] findITerm A]
    set old_net [$sink getNet]
    connect_pin $sink $net
  } else {
    $port disconnect
    $port connect $net
  }
  drop_dead $old_net
  lappend lengths [expr {[llength $members] + ($chain == 15 ? $segment_length : 0)}]
}

# the lockup latches join the supply nets
global_connect

utl::info FLW 923 "scan chains: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops; [llength $root_order] clock roots, $group_count clock groups of which $gated_count gated branches; $crossings crossings, $lockups lockup latches"
