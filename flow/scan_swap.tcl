# Scan inputs stay open here and are joined when the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "no scan_en net"
}

# The twin has more pins, which an in-place master swap refuses, so the
# instance is built again under its own name with the same connections.
proc replace_master { inst master } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    if { [$master findMTerm $pin] != "NULL" } {
      [$twin findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  return $twin
}

set swapped 0
set inverted 0
set kept 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]

  # plain flops: DFFHQN and DFFLQN keep QN, DFFHQx4 and DFFLQx4 need an inverter behind QN
  if { [regexp {^DFF([HL])Q(N?)x([0-9])_(ASAP7_75t_.*)$} $name -> edge negative drive flavour] } {
    set twin_master [$db findMaster "SDF${edge}x${drive}_$flavour"]
    if { $twin_master == "NULL" } {
      utl::error FLW 911 "no scan twin for $name"
    }
    set q_net "NULL"
    if { $negative != "N" } {
      set q_net [[$inst findITerm Q] getNet]
    }
    set twin [replace_master $inst $twin_master]
    if { $q_net != "NULL" } {
      set qn_net [odb::dbNet_create $block "[$twin getName]_qn"]
      [$twin findITerm QN] connect $qn_net
      set inverter [odb::dbInst_create $block [$db findMaster "INVx2_$flavour"] "[$twin getName]_q"]
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect $q_net
      incr inverted
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
    continue
  }

  # The TAP's asynchronous-reset flops carry their own scan multiplexers in the
  # RTL and form the head of chain 15, so they are left as they are.
  if { [string match DFFASR* $name] } {
    incr kept
  }
}

utl::info FLW 912 "scan swap: $swapped flops to scan twins ($inverted with an output inverter), $kept asynchronous-reset flops left in their own segment"

# Clock gates that synthesis inferred come with the test enable tied low, so
# that their registers would not shift while the enable is off. Scan insertion
# joins each such SE pin to scan_en, as the RTL's own gates are, and removes
# the tie cells and buffers that then drive nothing.
proc driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set tied_nets {}
set gates_joined 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if { $net == $scan_enable } {
    continue
  }
  if { $net != "NULL" } {
    dict set tied_nets [$net getName] 1
    $se disconnect
  }
  $se connect $scan_enable
  incr gates_joined
}

# sweep the tie network backwards while a driver has no load left
set removed 0
set pending [dict keys $tied_nets]
while { [llength $pending] > 0 } {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [driver_inst $net]
  if { $driver == "NULL" } {
    odb::dbNet_destroy $net
    continue
  }
  if { ![regexp {^(TIELO|TIEHI|BUF|HB|INV)} [[$driver getMaster] getName]] } {
    utl::error FLW 914 "clock-gate test enable net $name is driven by [$driver getName], no tie network"
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { ![$iterm isOutputSignal] && $input != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend pending [$input getName]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 913 "scan swap: $gates_joined inferred clock gates joined to scan_en, $removed tie cells and buffers removed"
