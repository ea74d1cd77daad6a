# Metal-only ECO on the routed base: the change script in ECO_CHANGE rewires
# existing pins and takes unused spare cells near the logic it changes. No cell
# is added, removed, moved or resized, and only the nets that the change
# touches lose their wiring and are routed again.

read_db $::env(ECO_DB)
set block [ord::get_db_block]

# The incremental session opens before the edits, so that it sees which nets
# they touch. The base's layer range stays: lowering its top layer on a routed
# database left hundreds of violations that the router could not clear.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set radius [expr {round($::env(ECO_RADIUS_UM) * $dbu)}]
set ::eco_touched {}
set ::eco_used {}
set ::eco_log {}
set ::eco_net_count 0
set cells_before [llength [$block getInsts]]

proc eco_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 950 "ECO: no instance $name in the base"
  }
  return $inst
}

proc eco_iterm { inst_name pin } {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 951 "ECO: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_touch { net } {
  if { $net != "NULL" && [lsearch -exact $::eco_touched $net] < 0 } {
    lappend ::eco_touched $net
  }
}

# net on a pin of a cell, checked against the kind of cell that the change was written for
proc eco_net { inst_name pin master } {
  set inst [eco_inst $inst_name]
  if { ![string match $master [[$inst getMaster] getName]] } {
    utl::error FLW 952 "ECO: $inst_name is [[$inst getMaster] getName], the change expects $master"
  }
  set net [[eco_iterm $inst_name $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 953 "ECO: $inst_name/$pin is not connected"
  }
  return $net
}

proc eco_connect { iterm net } {
  eco_touch [$iterm getNet]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# move a load pin to another net
proc eco_move { inst_name pin net } {
  set iterm [eco_iterm $inst_name $pin]
  lappend ::eco_log [format "moved %s/%s from %s to %s" $inst_name $pin [[$iterm getNet] getName] [$net getName]]
  eco_connect $iterm $net
}

# an unused spare: every input on its group's tie net and its output open
proc spare_unused { inst } {
  if { ![string match spare_* [$inst getName]] || [lsearch -exact $::eco_used $inst] >= 0 } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net != "NULL" } {
        return 0
      }
    } elseif { $net == "NULL" || ![string match spare_*_tie [$net getName]] } {
      return 0
    }
  }
  return 1
}

# Take the unused spare of the master nearest to the anchor instance, within
# the radius, wire its inputs and drive the load pins from its output.
proc eco_spare { master anchor inputs loads } {
  set anchor_box [[eco_inst $anchor] getBBox]
  set anchor_x [expr {([$anchor_box xMin] + [$anchor_box xMax]) / 2}]
  set anchor_y [expr {([$anchor_box yMin] + [$anchor_box yMax]) / 2}]
  set best "NULL"
  set best_distance 1e30
  set masters_near {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $anchor_x, ([$box yMin] + [$box yMax]) / 2 - $anchor_y)}]
    if { $distance > $::radius } {
      continue
    }
    if { [spare_unused $inst] } {
      dict incr masters_near [[$inst getMaster] getName]
    }
    if { [[$inst getMaster] getName] eq $master && [spare_unused $inst] && $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    set offer [join [lmap {name count} $masters_near { format "%s %d" $name $count }] ", "]
    utl::error FLW 954 [format "ECO refused: no unused %s within %.1f um of %s; unused spares there: %s" \
      $master [expr {double($::radius) / $::dbu}] $anchor $offer]
  }
  lappend ::eco_used $best

  # the spare and its tie net are dont_touch, which also bars rewiring
  set tie_net [[lindex [lmap iterm [$best getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  $best setDoNotTouch 0
  $tie_net setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$best findITerm $pin]
    if { $iterm == "NULL" || [$iterm isOutputSignal] } {
      utl::error FLW 955 "ECO: $master has no input $pin"
    }
    eco_connect $iterm $net
  }
  foreach iterm [$best getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal] && [string match spare_*_tie [[$iterm getNet] getName]] } {
      utl::error FLW 956 "ECO: input [[$iterm getMTerm] getName] of [$best getName] is left on its tie"
    }
  }

  set output [lindex [lmap iterm [$best getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [odb::dbNet_create [ord::get_db_block] eco_net_$::eco_net_count]
  incr ::eco_net_count
  $output connect $net
  eco_touch $net
  foreach {inst_name pin} $loads {
    eco_connect [eco_iterm $inst_name $pin] $net
  }
  $best setDoNotTouch 1
  $tie_net setDoNotTouch 1
  set box [$best getBBox]
  lappend ::eco_log [format "used %s (%s) at %.3f %.3f um, %.1f um from %s, driving %s" [$best getName] $master \
    [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] [expr {$best_distance / $::dbu}] $anchor \
    [expr {$loads eq {} ? "[$net getName] for a later spare's input" : [join [lmap {inst_name pin} $loads { string cat $inst_name / $pin }] " "]}]]
  return $best
}

source $::env(ECO_CHANGE)

if { [llength [$block getInsts]] != $cells_before } {
  utl::error FLW 957 "ECO: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

foreach line $::eco_log {
  utl::info FLW 958 $line
}

# A net that lost a pin loses its wire in the incremental session and is
# routed again; one that only gained a pin keeps its wire and gets a branch.
# The hook keeps the touched nets at or below ECO_TOP_LAYER, so that the
# layers above stay as the base has them.
foreach net $::eco_touched {
  utl::info FLW 959 "touched [$net getName]"
}
if { [info exists ::env(ECO_ROUTING_HOOK)] } {
  source $::env(ECO_ROUTING_HOOK)
}
global_route -end_incremental
detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  utl::error FLW 960 "ECO: $violations routing violations remain"
}

write_db $::env(ECO_RESULT)
